# ==============================================================
# grt_repair.tcl: repair of the top on global-route parasitics
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
read_db $results/5_1_balance.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $script_dir/layer_rc.tcl
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The clock balance's cells were made in the database during an
# incremental route, and repair in that session stopped with EST-0104
# (inconsistent parasitics state). It runs here, in a session of its
# own, on the guides stored with the balanced database.
estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), and that register is chosen when the
# constraints are read. They are read again here, with this
# session's parasitics in place, so that the choice is made on the
# same delays as the timing that follows.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ==============================================================
# Repair on global-route parasitics
# ==============================================================
# As after the tree, every pin is held to the library's 320 ps for
# repair, since the tiles' input pins carry no limit of their own.
# The extracted slews of the routed top reached 377 ps on select nets
# that repair had left below 288 ps here (run tvm_top_eco_01, 83
# pins over 320 ps), so repair keeps a margin of 20%.

set_max_transition 320 [current_design]

# Repair swaps clock buffers to faster cells, which unbalances the
# tree, so the clock cells get their masters back afterwards.
source $script_dir/clock_balance.tcl
set clock_masters [clock_balance::clock_masters]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(CTS_REPAIR_TNS) -max_passes $::env(REPAIR_PASSES) -skip_last_gasp

# Setup repair removes buffers as one of its moves, and once left a
# 244 um net on one buffer with 1,385 ps of slew, so the electrical
# limits are repaired again after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# Hold was repaired after the tree. Its repair here reroutes every net
# it changes, and made no progress in 5 to 13 minutes, so it runs only
# when asked for, and then without regard to setup.
if {$::env(ROUTE_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
}

clock_balance::restore_masters $clock_masters
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt

# The incremental route leaves the repaired nets on detours round the
# guides already placed, and read setup 26 ps worse than a full route
# of the same netlist (-76.5 against -50.4 ps, tvm_top_route_09). At
# the routing stage's adjustments a full route ends without overflow,
# so the guides for the router come from one.
global_route -congestion_report_file $reports/5_route_congestion_final.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_route_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_route_grt_hold.rpt

set summary [open $reports/5_route_grt_summary.txt w]
foreach corner {SS FF} {
    puts $summary [format "setup_wns_%s_ps    %.1f" $corner [worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_%s_ps    %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ps     %.1f" $corner [worst_slack -min -scene $corner]]
    puts $summary [format "hold_tns_%s_ps     %.1f" $corner [total_negative_slack -min -scene $corner]]
}
close $summary
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $results/5_1_grt.odb
