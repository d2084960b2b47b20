# ==============================================================
# route.tcl: detailed routing of the top
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
source $script_dir/route_steps.tcl
# The top's route runs longer than a working session, so the router
# writes its database after each of its passes into a snapshot
# folder, and a later run resumes from the last of them. The folder
# holds the key of the route's inputs (ROUTE_START_KEY: the global
# route's stamp, corners.tcl and the "Detailed routing" settings);
# snapshots of other inputs are removed and the route starts anew.
set snapshots $results/5_route_snapshots
set key $::env(ROUTE_START_KEY)
if {![regexp {^[0-9a-f]{64}$} $key]} {
    error "route: ROUTE_START_KEY '$key' is not a stage stamp"
}
set resume_pass -1
set finished 0
if {[file exists $snapshots/key]} {
    set key_file [open $snapshots/key]
    set old_key [string trim [read $key_file]]
    close $key_file
    if {$old_key eq $key} {
        set finished [expr {[file exists $snapshots/done.odb] && [file exists $snapshots/done_drc.rpt]}]
        foreach snapshot [glob -nocomplain -directory $snapshots drt_iter*.odb] {
            if {[regexp {drt_iter([0-9]+)\.odb$} $snapshot -> pass] && $pass > $resume_pass} {
                set resume_pass $pass
            }
        }
    }
}

# A finished route of the same key is taken as it is: a change of
# route.tcl alone does not route the top again. Options of the router
# that change its result therefore belong in the "Detailed routing"
# section of config.mk, which is part of the key.
if {$finished} {
    puts "route: finished route of the same inputs taken from $snapshots/done.odb"
    read_db $snapshots/done.odb
    file copy -force $snapshots/done_drc.rpt $reports/5_route_drc.rpt
} elseif {$resume_pass < 0} {
    read_db $results/5_1_grt.odb
} else {
    read_db $snapshots/drt_iter$resume_pass.odb
}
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

set end_pass $::env(DETAILED_ROUTE_END_ITER)
if {$finished} {
    # nothing to route
} elseif {$resume_pass < 0} {
    file delete -force $snapshots
    file mkdir $snapshots
    set key_file [open $snapshots/key w]
    puts $key_file $key
    close $key_file
    puts "route: new route, snapshots in $snapshots"
    set_debug_level DRT snapshot 1
    detailed_route_debug -snapshot_dir $snapshots
    detailed_route \
        -output_drc           $reports/5_route_drc.rpt \
        -droute_end_iter      $end_pass \
        -drc_report_iter_step 10 \
        -verbose              1
} else {
    # A snapshot holds wires but no markers; the schedule goes on from
    # the pass after the snapshot's (route_steps.tcl).
    puts "route: resuming after pass $resume_pass from $snapshots/drt_iter$resume_pass.odb"
    route_in_steps [expr {$resume_pass + 1}] $end_pass \
        -output_drc $reports/5_route_drc.rpt \
        -verbose    1
}

# The router writes its report also when it is empty.
if {![file exists $reports/5_route_drc.rpt]} {
    error "route: the router wrote no $reports/5_route_drc.rpt"
}
set drc [open $reports/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if {!$finished && $markers != [drt::detailed_route_num_drvs]} {
    error "route: the router counts [drt::detailed_route_num_drvs] markers and 5_route_drc.rpt lists $markers"
}
set summary [open $reports/5_route_summary.txt w]
puts $summary [format "router_markers     %d" $markers]
if {[info exists ::route_access_retries]} {
    puts $summary [format "access_retries     %d" $::route_access_retries]
    puts $summary [format "ndr_nets_cleared   %d" $::route_ndr_cleared]
}
close $summary
puts "route: $markers router markers left"

report_design_area
write_db $results/5_route.odb
if {!$finished} {
    file copy -force $results/5_route.odb $snapshots/done.odb
    file copy -force $reports/5_route_drc.rpt $snapshots/done_drc.rpt
}
