# ==============================================================
# eco_check.tcl: extracted timing and misses of an ECO pass
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]
set eco_out    $results/$::env(ECO_OUT)
set eco        $reports/[file rootname $::env(ECO_OUT)]
set eco_pass   $::env(ECO_PASS)

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
source $script_dir/eco_procs.tcl
read_db $eco_out
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Figures of the repair session and of each route session
set file [open ${eco}_figures.txt]
set saved [read $file]
close $file
set before   [dict get $saved before]
set repaired [dict get $saved repaired]
set counts   [dict get $saved counts]
set start    [dict get $saved start]

set file [open ${eco}_route_sessions.txt]
set sessions [split [string trim [read $file]] \n]
close $file
set access_retries 0
set markers ""
foreach line $sessions {
    switch -- [lindex $line 0] {
        access {
            incr access_retries
            dict incr counts nets_rerouted [lindex $line 1]
        }
        routed {
            set markers [lindex $line 1]
        }
        default {
            error "eco_check: unknown route status '$line'"
        }
    }
}
if {$markers eq ""} {
    error "eco_check: no route session of [file tail $eco_out] ended routed"
}

# ==============================================================
# Timing after
# ==============================================================

extract_corners $eco_out $results/[file rootname $::env(ECO_OUT)].spef

# Port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), and that register is chosen when the
# constraints are read. They are read again here, with this
# session's parasitics in place, so that the choice is made on the
# same delays as the timing that follows.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set after [timing_figures]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${eco}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${eco}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${eco}_electrical.rpt

dict set counts access_retries $access_retries
dict set counts router_markers $markers
dict set counts minutes        [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_summary ${eco}_summary.txt $before $repaired $after $counts

# ==============================================================
# Misses
# ==============================================================
# Sign-off judges the result, so a miss is listed in the summary and
# the database is kept for the final stage. Hold must be met after
# routing, and setup must not fall below its value before the ECO.

set misses {}
set route_markers 0
set route_summary $reports/[file rootname $::env(ECO_IN)]_summary.txt
if {[file exists $route_summary]} {
    set summary [open $route_summary]
    regexp -line {^router_markers\s+([0-9]+)} [read $summary] -> route_markers
    close $summary
}
if {$markers > $route_markers} {
    lappend misses "router markers up from $route_markers to $markers"
}
# A trim pass leaves setup and hold to the repair pass after it.
foreach corner [expr {$eco_pass eq "repair" ? {SS FF} : {}}] {
    set hold [dict get $after hold_wns_${corner}_ps]
    if {$hold < 0} {
        lappend misses [format "hold WNS %.1f ps at %s" $hold $corner]
    }
    set setup [dict get $after setup_wns_${corner}_ps]
    set floor [expr {min(0.0, [dict get $before setup_wns_${corner}_ps])}]
    if {$setup < $floor - 0.05} {
        lappend misses [format "setup WNS %.1f ps at %s, below %.1f ps" $setup $corner $floor]
    }
}
foreach name {slew_violations cap_violations} {
    if {[dict get $after $name] > [dict get $before $name]} {
        lappend misses "$name up from [dict get $before $name] to [dict get $after $name]"
    }
}

set summary [open ${eco}_summary.txt a]
if {[llength $misses] > 0} {
    foreach miss $misses {
        puts $summary "miss               $miss"
        puts "eco_check: miss, $miss"
    }
} else {
    puts $summary "miss               none"
    puts "eco_check: $eco_pass pass, [dict get $counts cells_added] cells added, $markers markers, no miss"
}
close $summary
