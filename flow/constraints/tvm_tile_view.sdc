# ==============================================================
# tvm_tile_view.sdc: constraints for the tile's timing views
# ==============================================================

# --------------------------------------------------------------
# Core clock
# --------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# --------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------
# The views model the functional mode, in which scan_en is held low
# and only changes with the clock stopped.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------
# The views take no driving cell and no port budget. A driver on
# clk would be counted into every arc and hide hold at the top, and
# the top applies its own uncertainty and budgets.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
