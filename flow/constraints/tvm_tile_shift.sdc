# ==============================================================
# tvm_tile_shift.sdc: scan shift constraints of the marker tile
# ==============================================================

# --------------------------------------------------------------
# Core clock
# --------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# --------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------
# Shift holds scan_en high, so every flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/tvm_tile_io.sdc
