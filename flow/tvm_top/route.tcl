# ==============================================================
# route.tcl: detailed routing of the top
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
read_db $results/5_1_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing starts only from a database close to closure, as
# the global route stage measured it. The guides are in the database.
set grt_summary [open $reports/5_route_grt_summary.txt]
if {![regexp -line {^setup_wns_SS_ps\s+(-?[0-9.]+)} [read $grt_summary] -> setup_wns]} {
    error "route: no SS setup WNS in 5_route_grt_summary.txt"
}
close $grt_summary
if {$setup_wns < $::env(ROUTE_SLACK_FLOOR_PS)} {
    error "route: setup WNS [format %.1f $setup_wns] ps at global route is below $::env(ROUTE_SLACK_FLOOR_PS) ps"
}

# ==============================================================
# Detailed route
# ==============================================================

detailed_route \
    -output_drc           $reports/5_route_drc.rpt \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITER) \
    -drc_report_iter_step 10 \
    -verbose              1

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set drc [open $reports/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set summary [open $reports/5_route_summary.txt w]
puts $summary [format "router_markers     %d" $markers]
close $summary
puts "route: $markers router markers left"

report_design_area
write_db $results/5_route.odb
