# ==============================================================
# route.tcl: detailed routing of the top
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl

# ==============================================================
# Resume point
# ==============================================================
# A full route of the top takes longer than a working session, and
# the router keeps its state in memory until it ends. Each run of this
# script therefore routes one chunk (iterations 0 to
# ROUTE_CHUNK_END_ITER) and keeps its database with the stage's stamp,
# and a run whose stamp matches resumes from that database. The router
# keeps the wires that it reads and starts its iteration schedule again.

set part       $results/5_2_route_part.odb
set part_state $results/5_2_route_part.txt
set chunk      0
if {[file exists $part] && [file exists $part_state]} {
    set state [open $part_state]
    set text  [read $state]
    close $state
    if {![regexp -line {^stamp\s+(\S+)} $text -> saved] || ![regexp -line {^chunk\s+([0-9]+)} $text -> done]} {
        error "route: $part_state cannot be read"
    }
    if {$saved eq $::env(ROUTE_STAMP)} {
        set chunk $done
    }
}

if {$chunk > 0} {
    puts "route: resuming after chunk $chunk from [file tail $part]"
    read_db $part
} else {
    file delete -force $part $part_state
    read_db $results/5_1_grt.odb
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

set start [clock seconds]
detailed_route \
    -output_drc           $reports/5_route_drc.rpt \
    -droute_end_iter      $::env(ROUTE_CHUNK_END_ITER) \
    -drc_report_iter_step 10 \
    -verbose              1
incr chunk

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set drc [open $reports/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
if {$markers != [drt::detailed_route_num_drvs]} {
    error "route: the router counts [drt::detailed_route_num_drvs] markers and 5_route_drc.rpt lists $markers"
}
set log [open $reports/5_route_chunks.txt [expr {$chunk == 1 ? "w" : "a"}]]
puts $log [format "chunk %2d  iterations %d  markers %6d  minutes %.1f" \
    $chunk [expr {$::env(ROUTE_CHUNK_END_ITER) + 1}] $markers [expr {([clock seconds] - $start) / 60.0}]]
close $log

# ==============================================================
# Stage end or next chunk
# ==============================================================

if {$markers > 0 && $chunk < $::env(ROUTE_CHUNKS)} {
    write_db $part.new
    file rename -force $part.new $part
    set state [open $part_state w]
    puts $state "stamp   $::env(ROUTE_STAMP)"
    puts $state "chunk   $chunk"
    puts $state "markers $markers"
    close $state
    puts "route: chunk $chunk left $markers router markers, database kept for the next chunk"
    exit
}

set summary [open $reports/5_route_summary.txt w]
puts $summary [format "router_markers     %d" $markers]
puts $summary [format "chunks             %d" $chunk]
close $summary
puts "route: $markers router markers left after $chunk chunks"

report_design_area
write_db $results/5_route.odb
file delete -force $part $part_state
