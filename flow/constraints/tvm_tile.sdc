# ==============================================================
# tvm_tile.sdc: functional-mode constraints of the marker tile
# ==============================================================

# --------------------------------------------------------------
# Core clock
# --------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# --------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------
# Functional mode holds scan_en low. Left free, it is timed at
# 1 GHz through the buffer tree to every SE pin, which is a false
# requirement, since scan_en only changes with the clock stopped.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/tvm_tile_io.sdc
