# ==============================================================
# tvm_top_view.sdc: constraints for the top's timing views
# ==============================================================
# ASAP7 units: ps and fF.

# ==============================================================
# Clocks
# ==============================================================

set clk_period   1000
set pclk_period  10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# On-chip variation
# The views take no driving cell, port budget or load. A driver on
# a clock pin would be counted into every arc and hide hold at the
# chip, and the chip applies its own uncertainty and budgets.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ==============================================================
# Mode
# ==============================================================
# The views model the functional mode, in which scan_en is held low
# and only changes with both clocks stopped.

set_case_analysis 0 [get_ports scan_en]

# ==============================================================
# Resets
# ==============================================================
# rst_n and presetn are asserted asynchronously and reach only the
# first flop of their reset synchronizer. Each pin is bounded to one
# period of its clock without a hold check, so the wire stays timed
# while the phase of the pin is free.

# Asynchronous core reset pin, bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Asynchronous APB reset pin, bounded to one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ==============================================================
# Crossings between clk and pclk
# ==============================================================
# Request and acknowledge cross as four-phase levels through two-flop
# synchronizers, and the buses they qualify are held while they are
# high. Each crossing is bounded to one destination period with no
# hold check, so a held bus settles before its synchronized level.

# APB request, address and write data into clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, read data and core reset state into pclk
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
