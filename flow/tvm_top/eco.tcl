# ==============================================================
# eco.tcl: post-route clock trim and timing repair of the top
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]
set eco_in     $results/$::env(ECO_IN)
set eco_work   $results/[file rootname $::env(ECO_OUT)]_work.odb
set eco        $reports/[file rootname $::env(ECO_OUT)]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
source $script_dir/route_steps.tcl
source $script_dir/eco_procs.tcl
read_db $eco_in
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

set block [ord::get_db_block]
set start [clock seconds]

# Each pass does one of two jobs, chosen in top.mk. A trim pass sets
# the clock tree's trims, on estimates for the nets that it changes,
# which need the estimator's placement source. A repair pass repairs
# setup and hold on the extracted parasitics. The resizer stops with
# EST-0104 (inconsistent parasitics state) when estimates and SPEF
# meet in one session, so the two jobs run in passes of their own.
set eco_pass $::env(ECO_PASS)
if {$eco_pass ni {trim repair}} {
    error "eco: ECO_PASS is '$eco_pass', not trim or repair"
}
set trim_pass [expr {$eco_pass eq "trim" && $::env(ECO_CLOCK_TRIM)}]

# ==============================================================
# Procedures
# ==============================================================

# Wire capacitance of the clock nets with a load, in farads
proc clock_wire_capacitance {} {
    set total 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getITermCount] + [$net getBTermCount] < 2} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} continue
        set total [expr {$total + [$sta_net wire_capacitance [sta::cmd_scene] max]}]
    }
    return $total
}

# Size, and the pin shapes and obstructions on routing and cut
# layers, of a master. The threshold twins of one ASAP7 cell share
# them and differ only in their implant layers, so a swap between
# twins leaves the cell's routed wires valid.
proc master_layout {name} {
    global layouts
    if {![info exists layouts($name)]} {
        set master [[ord::get_db] findMaster $name]
        set boxes  {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[$layer getType] ni {ROUTING CUT}} continue
            lappend boxes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set layouts($name) [list [$master getWidth] [$master getHeight] [lsort $boxes]]
    }
    return $layouts($name)
}

# A cell is unchanged for the router when it keeps its place and its
# master or a twin of the same layout.
proc routed_as_before {inst} {
    global cell_before
    set name [$inst getName]
    if {![info exists cell_before($name)]} {
        return 0
    }
    lassign $cell_before($name) master x y
    set now [[$inst getMaster] getName]
    return [expr {[list $x $y] eq [$inst getLocation] && ($master eq $now || [master_layout $master] eq [master_layout $now])}]
}

# Only the new and changed cells are legalised, so that the routed
# cells keep their pin access. A chain buffer that the clock trim
# removed and made again keeps its name and master but not its place.
proc legalise_changed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[routed_as_before $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# ==============================================================
# Timing before
# ==============================================================

# The trim's estimates (clock_balance::estimate_touched) are made only
# while the estimator has a source, so every net is estimated here
# and then given its SPEF. The clock wire capacitance per micron of
# those estimates is scaled by the ratio of the extracted to the
# estimated wire capacitance of the routed clock nets.
set clock_cap_scale -
if {$trim_pass} {
    estimate_parasitics -placement
    set clock_cap_estimated [clock_wire_capacitance]
}
extract_corners $eco_in $results/[file rootname $::env(ECO_IN)].spef

# Port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), and that register is chosen when the
# constraints are read. They are read again here, with this
# session's parasitics in place, so that the choice is made on the
# same delays as the timing that follows.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$trim_pass} {
    set clock_cap_extracted [clock_wire_capacitance]
    if {$clock_cap_estimated <= 0.0} {
        error "eco: the clock nets carry no estimated wire capacitance"
    }
    set clock_cap_scale [format %.3f [expr {$clock_cap_extracted / $clock_cap_estimated}]]
    set scene [sta::cmd_scene]
    set_wire_rc -clock -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
        -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9 * $clock_cap_scale}]
    puts [format "eco: clock wire capacitance %.3f pF estimated, %.3f pF extracted, estimate scaled by %s to %.4f fF/um" \
        [expr {$clock_cap_estimated * 1e12}] [expr {$clock_cap_extracted * 1e12}] $clock_cap_scale \
        [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
}
set before [timing_figures]
report_checks -path_delay min -group_path_count 20 -digits 1 > ${eco}_before_hold.rpt
dict for {name value} $before {
    puts [format "eco: before %-18s %.1f" $name $value]
}

# ==============================================================
# Snapshot
# ==============================================================
# Cells are compared by master and origin, nets by their pins, so
# that every net that the repair or the legaliser touched is found.

foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [lsort -integer [concat \
        [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-[$bterm getId]}}]]]
}

# ==============================================================
# Clock trim
# ==============================================================
# The branches, the tile tree's taps and the roots are trimmed on the
# extracted parasitics, in a pass before the one that repairs hold,
# since hold depends on the clock arrivals. The nets that the trim
# makes or reconnects carry the placement estimate (Steiner tree, the
# clock wire RC of CTS_CLOCK_LAYER, scaled as above) until the
# detailed route, and every other net keeps its SPEF. The incremental
# global route starts first, so that it routes them too.

global_route -start_incremental
set clock_trimmed 0
if {$trim_pass} {
    source $script_dir/clock_balance.tcl
    source $script_dir/clock_trim.tcl
    set tile_insertion [clock_balance::tile_insertion]
    # The second round sets the masters again after the legaliser has
    # moved the trim's cells, which shifted branches by up to 3 ps.
    foreach round {1 2} {
        incr clock_trimmed [clock_balance::trim_branches $tile_insertion]
        incr clock_trimmed [clock_balance::trim_branches $tile_insertion taps]
        incr clock_trimmed [clock_balance::trim_roots $tile_insertion]
        legalise_changed
        clock_balance::estimate_touched
    }
    set trimmed [timing_figures]
    dict for {name value} $trimmed {
        puts [format "eco: trimmed %-17s %.1f" $name $value]
    }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > ${eco}_trimmed_setup.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> ${eco}_trimmed_setup.rpt

# ==============================================================
# Setup repair
# ==============================================================
# On the routed database setup is repaired only by moves that keep
# every net as it is routed: a threshold swap keeps the cell's
# layout, and a larger cell or swapped inputs change only the pins of
# nets that the router takes again. New buffers would carry no wire
# parasitics in a repair pass, which has no estimator source, and are
# therefore not among the moves.

# ==============================================================
# Electrical repair
# ==============================================================
# The extracted slews of the routed top exceed the library's 320 ps
# on select and output nets that repair at global route had left
# within its 20% margin: 56 pins on tvm_top_route_10, 39 at the
# sign-off of tvm_top_route_09 (worst 372.9 ps). They are repaired
# here on the extracted parasitics, before setup, with the same
# release of scan_en as in the earlier stages. repair_design itself
# reads no wire in this pass (EST-0027), so size_slow_drivers then
# sizes the drivers of the pins that the extraction shows over the
# target: on tvm_top_route_11 the output buffers of tile scan chains,
# five of them over 320 ps at sign-off.

if {$eco_pass eq "repair"} {
    set_max_transition 320 [current_design]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
    set slew_target [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
    set tile_limit  [tile_input_slew_limit]
    set tile_target [expr {$tile_limit eq "" ? $slew_target : $tile_limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
    set slew_sized  [size_slow_drivers $slew_target $tile_target $::env(ECO_SLEW_ROUNDS)]
    puts [format "eco: slew sizing sized %d drivers" $slew_sized]
    set_case_analysis 0 [get_ports scan_en]
    set electrical [timing_figures]
    puts [format "eco: electrical repair leaves %d slew violations" [dict get $electrical slew_violations]]
}

set setup_moves [join $::env(ECO_SETUP_MOVES) ,]
if {$eco_pass eq "repair" && $setup_moves ne ""} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence $setup_moves \
        -repair_tns $::env(ECO_SETUP_REPAIR_TNS) -verbose
    set sized [timing_figures]
    dict for {name value} $sized {
        puts [format "eco: setup repair %-12s %.1f" $name $value]
    }
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > ${eco}_sized_setup.rpt
}

# ==============================================================
# Hold repair
# ==============================================================
# Nets that the repair makes carry no wire parasitics until they are
# routed, since a repair pass has no estimator source. The extraction
# after the route gives the figures that count.

if {$eco_pass eq "repair"} {
    repair_timing -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS)
}
set repaired [timing_figures]
legalise_changed

# ==============================================================
# Touched nets
# ==============================================================

set added   {}
set resized 0
set twins   0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![info exists cell_before($name)]} {
        lappend added $inst
    } elseif {$cell_before($name) eq $cell} {
        continue
    } elseif {[routed_as_before $inst]} {
        incr twins
        continue
    } else {
        incr resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort -integer [concat \
        [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-[$bterm getId]}}]]]
    if {![info exists pins_before($name)] || $pins_before($name) ne $pins} {
        dict set touched $name $net
    }
}
# Every net that the clock trim made or reconnected must be among
# them, or the router would keep its old wires.
if {$trim_pass} {
    dict for {name flag} $clock_balance::touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set pins [lsort -integer [concat \
            [lmap iterm [$net getITerms] {$iterm getId}] [lmap bterm [$net getBTerms] {expr {-[$bterm getId]}}]]]
        if {(![info exists pins_before($name)] || $pins_before($name) ne $pins) && ![dict exists $touched $name]} {
            error "eco: the clock trim's net $name was not found touched"
        }
    }
}

# The resizer has already removed the wires of the nets that it
# changed, so this catches the nets of the clock trim and of the
# cells that the legaliser moved.
destroy_wires [dict values $touched]
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr rerouted
    }
}
puts "eco: [llength $added] cells added, $resized changed, $twins swapped to a twin of the same layout, [dict size $touched] nets touched, $rerouted nets to route"

set buffers [open ${eco}_buffers.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $buffers [format "%-40s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $buffers

global_route -end_incremental -congestion_report_file ${eco}_congestion.rpt

set counts [dict create pass $eco_pass hold_margin_ps $::env(HOLD_MARGIN_PS) clock_cap_scale $clock_cap_scale clock_trim_cells $clock_trimmed \
    cells_added [llength $added] cells_changed $resized cells_twin_swapped $twins nets_rerouted $rerouted]

# A trial stops here, with the figures of the repair on estimated
# parasitics and no database.
if {[info exists ::env(ECO_SKIP_DETAILED_ROUTE)] && $::env(ECO_SKIP_DETAILED_ROUTE)} {
    dict set counts minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
    write_summary ${eco}_summary.txt $before $repaired {} $counts
    puts "eco: trial without detailed routing, [llength $added] cells added, no database written"
    exit
}

# ==============================================================
# Hand-over to the route
# ==============================================================
# The detailed route runs in sessions of its own (eco_route.tcl):
# after DRT-1231, a second router call in the same session counted
# 1,326 markers on a database that a new session's router found clean
# (run tvm_top_eco_01). This session therefore writes the database
# with its global-route guides, and eco_check.tcl extracts and judges
# the routed result. The router judges read-back wires of nets with a
# non-default rule against rails and pins (route_steps.tcl), so the
# rule is taken off first.

dict set counts ndr_nets_cleared [clear_nondefault_rules]
write_db $eco_work

set figures [open ${eco}_figures.txt w]
puts $figures [list before $before repaired $repaired counts $counts start $start]
close $figures
write_summary ${eco}_summary.txt $before $repaired {} $counts
puts "eco: $eco_pass pass written for routing, $rerouted nets to route"
