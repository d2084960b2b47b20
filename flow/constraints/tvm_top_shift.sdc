# ==============================================================
# tvm_top_shift.sdc: scan shift constraints of the marker top
# ==============================================================
# Both clocks run at the tester's 100 MHz, with scan_en held high.
# Everything else is the functional file's.

set tvm_top_mode  shift
set clk_period    10000
set pclk_period   10000

source [file join [file dirname [info script]] tvm_top.sdc]
