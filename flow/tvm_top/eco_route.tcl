# ==============================================================
# eco_route.tcl: detailed route of an ECO pass's database
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set eco_work $results/[file rootname $::env(ECO_OUT)]_work.odb
set eco     $reports/[file rootname $::env(ECO_OUT)]
set status  ${eco}_route_status.txt

source [file dirname [info script]]/route_steps.tcl
file delete $status
read_db $eco_work

# The router can stop with DRT-1231 (a pin without access point) on
# a net that the repair never touched. The wires of each such net
# are removed, the database is written, and top.mk starts a new
# session, since a second router call in this one would start from
# the first call's state.
set arguments [list detailed_route \
    -output_drc           ${eco}_drc.rpt \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITER) \
    -drc_report_iter_step 10 \
    -verbose              1]
if {[catch {tee -variable route_log $arguments} message]} {
    set pins [lsort -unique [lmap {line name} [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log] {set name}]]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
        error "eco_route: detailed routing stopped ($message)"
    }
    set cleared [clear_access_pins $pins]
    if {$cleared == 0} {
        error "eco_route: DRT-1231 on [llength $pins] pins whose nets have no wires left to remove"
    }
    write_db $eco_work
    set file [open $status w]
    puts $file "access $cleared"
    close $file
    puts "eco_route: DRT-1231 on [llength $pins] pins, wires of $cleared nets removed, database written for a new session"
    exit
}

# Markers
set markers [drt::detailed_route_num_drvs]
set reported 0
if {[file exists ${eco}_drc.rpt]} {
    set drc [open ${eco}_drc.rpt]
    set reported [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
if {$reported != $markers} {
    error "eco_route: the router counts $markers markers and ${eco}_drc.rpt lists $reported"
}

global_connect
check_placement -verbose
report_design_area
write_db $eco_work

set file [open $status w]
puts $file "routed $markers"
close $file
puts "eco_route: $markers markers"
