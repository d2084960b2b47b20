# ==============================================================
# cts.tcl: clock trees of the top and timing repair
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $script_dir/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wire at 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# ==============================================================
# Spine geometry
# ==============================================================
# The clock enters at the west end of the spine's centre line. It
# runs on repeaters to the spine's centre, where it splits into the
# tile tree and the register tree, so that top-to-tile paths share
# everything up to the centre.

set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_span  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set centre_x   [expr {$core_west + $core_span / 2}]
set clk_box    [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x      [expr {[$clk_box xMax] / double($dbu) + 2}]
set spine_y    [expr {([$clk_box yMin] + [$clk_box yMax]) / 2.0 / $dbu}]
set clk_net    [[$block findBTerm clk] getNet]

# Each station of the register tree serves one stretch of the spine.
set stations       $::env(CLOCK_STATIONS)
set station_pitch  [expr {$core_span / $stations}]
set station_levels [expr {int(round(log($stations) / log(2)))}]
if {(1 << $station_levels) != $stations} {
    error "cts: CLOCK_STATIONS must be a power of two"
}

proc station_of {x} {
    set index [expr {int(floor(($x - $::core_west) / $::station_pitch))}]
    return [expr {max(0, min($::stations - 1, $index))}]
}

proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Halves a set of clock pins across its longer side until no part
# holds more than LIMIT pins
proc bisect {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[centre_of [list [$iterm getInst]]]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Buffer at X Y in microns
proc clock_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# A run of buffers along the spine from FROM to TO, no segment
# longer than CLOCK_SEGMENT_UM. Returns the net that reaches TO.
proc clock_run {name from to y input} {
    set segments [expr {max(1, int(ceil(abs($to - $from) / $::env(CLOCK_SEGMENT_UM))))}]
    set net $input
    for {set k 0} {$k < $segments} {incr k} {
        set x [expr {$from + ($to - $from) * $k / double($segments)}]
        set out [clock_net ${name}_net_$k]
        clock_buffer ${name}_$k $::env(CTS_ROOT_BUFFER) $x $y $net $out
        set net $out
    }
    return $net
}

# A small gate whose enable arrives late gets no tree of its own
# below it. The tree builder put two levels of buffers under the
# intake's 16-register gates, so their clock pins took the clock
# 170 ps ahead of their registers and the enable lost those 170 ps:
# -36.0 ps at global route on tvm_top_route_10, from 92 to 170 ps
# with ideal clocks at placement. A gate of at most
# CLOCK_GATE_DIRECT_REGS registers whose enable has less than
# CLOCK_GATE_DIRECT_SLACK_PS of slack drives them directly as
# CLOCK_GATE_DIRECT_CELL, and the balance puts the gate that much
# later: -20.9 ps after the tree's repair on route_10's placement,
# against -25.1 ps, with no small gate among the 20 worst paths. A
# trial that split the large gates (604 registers) into such pieces
# too gave each enable 38 loads, spread the top's registers over
# 44 ps and read -281.9 ps after repair, on quad_data inputs that
# hold repair had lengthened, so large gates keep their trees. The
# slacks are read while the gates are still on the clock net.
#
# A late gate of more than CLOCK_GATE_DIRECT_REGS registers and at
# most CLOCK_GATE_SPLIT_REGS is cut into pieces of at most
# CLOCK_GATE_SPLIT_PIECE registers, each a gate of its own that
# drives its piece directly, so that its enable (rec_ready's into the
# output record register) loses no tree's insertion delay.
estimate_parasitics -placement
set direct [dict create]
set split  [dict create]
foreach iterm [$clk_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set slack [get_property [get_pins [string map {\[ \\\[ \] \\\]} [$gate getName]]/ENA] slack_max]
    set gclk [[$gate findITerm GCLK] getNet]
    if {$slack >= $::env(CLOCK_GATE_DIRECT_SLACK_PS) || $gclk eq "NULL"} continue
    set registers 0
    foreach load [$gclk getITerms] {
        if {[$load isInputSignal]} {
            incr registers
        }
    }
    if {$registers <= $::env(CLOCK_GATE_DIRECT_REGS)} {
        dict set direct $gate 1
    } elseif {$registers <= $::env(CLOCK_GATE_SPLIT_REGS)} {
        dict set direct $gate 1
        dict set split $gate 1
    }
}
puts "cts: [dict size $direct] clock gates with enable slack under $::env(CLOCK_GATE_DIRECT_SLACK_PS) ps drive their registers directly, [dict size $split] of them in pieces of at most $::env(CLOCK_GATE_SPLIT_PIECE) registers"

# ==============================================================
# Clock sinks
# ==============================================================
# Every sink leaves the clock net: the tiles' clk pins, the clock
# gates' clock pins and the ungated registers' clock pins.

set tile_pins {}
set gates     {}
set ungated   {}
foreach iterm [$clk_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(TOP_TILE_MASTER)} {
        lappend tile_pins $iterm
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } else {
        lappend ungated $iterm
    }
    $iterm disconnect
}
puts "cts: [llength $tile_pins] tile clock pins, [llength $gates] clock gates, [llength $ungated] ungated registers"

# ==============================================================
# Clock gates split by station
# ==============================================================
# A gate whose registers spread over several stations is copied
# once for each further station, with the same enable and scan
# enable, and takes only its own station's registers. A piece of
# more than CLOCK_BRANCH_REGS registers is halved until it fits.

proc gate_registers {gate} {
    set registers {}
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        return {}
    }
    foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend registers $iterm
        }
    }
    return $registers
}


set gate_station [dict create]
set clones 0
foreach gate $gates {
    set pieces [dict create]
    foreach iterm [gate_registers $gate] {
        lassign [centre_of [list [$iterm getInst]]] x y
        dict lappend pieces [station_of $x] $iterm
    }
    if {![dict size $pieces]} {
        lassign [centre_of [list $gate]] x y
        dict set gate_station $gate [station_of $x]
        continue
    }

    # A small piece joins the larger piece in a neighbouring station
    # if their centres lie within CLOCK_MERGE_UM. A piece with no such
    # neighbour keeps a gate of its own, because the tree builder would
    # otherwise copy the gate for it, on the home station's clock. One
    # merge over 150 um spread a branch's registers over 44 ps
    # (tvm_top_route_06).
    set merged 1
    while {$merged} {
        set merged 0
        foreach index [lsort -integer [dict keys $pieces]] {
            if {[llength [dict get $pieces $index]] >= $::env(CLOCK_SPLIT_MIN_REGS)} continue
            set piece_x [lindex [centre_of [lmap iterm [dict get $pieces $index] {$iterm getInst}]] 0]
            set target ""
            foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
                if {![dict exists $pieces $neighbour]} continue
                set neighbour_x [lindex [centre_of [lmap iterm [dict get $pieces $neighbour] {$iterm getInst}]] 0]
                if {abs($neighbour_x - $piece_x) > $::env(CLOCK_MERGE_UM)} continue
                if {$target eq "" || [llength [dict get $pieces $neighbour]] > [llength [dict get $pieces $target]]} {
                    set target $neighbour
                }
            }
            if {$target eq ""} continue
            dict set pieces $target [concat [dict get $pieces $target] [dict get $pieces $index]]
            dict unset pieces $index
            set merged 1
            break
        }
    }

    # The largest piece keeps the gate
    set parts {}
    set limit [expr {[dict exists $split $gate] ? $::env(CLOCK_GATE_SPLIT_PIECE) : $::env(CLOCK_BRANCH_REGS)}]
    dict for {index registers} $pieces {
        foreach part [bisect $registers $limit] {
            lappend parts [list [llength $part] $index $part]
        }
    }
    set parts [lsort -integer -decreasing -index 0 $parts]

    # The tree builder copies a gate that stands far from its
    # registers, and one such copy left 60 registers 300 ps late, so
    # every gate moves to the centre of its own registers.
    lassign [lindex $parts 0] count home registers
    dict set gate_station $gate $home
    lassign [centre_of [lmap iterm $registers {$iterm getInst}]] x y
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    if {[llength $parts] == 1} continue

    set ena [[$gate findITerm ENA] getNet]
    set se  [[$gate findITerm SE] getNet]
    set copies [dict create]
    foreach part [lrange $parts 1 end] {
        lassign $part count index registers
        dict incr copies $index
        set name  [$gate getName]_station_${index}_[dict get $copies $index]
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        set gclk  [clock_net ${name}_gclk]
        [$clone findITerm ENA] connect $ena
        [$clone findITerm SE] connect $se
        [$clone findITerm GCLK] connect $gclk
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $gclk
        }
        lassign [centre_of [lmap iterm $registers {$iterm getInst}]] x y
        $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $clone setPlacementStatus PLACED
        dict set gate_station $clone $index
        if {[dict exists $direct $gate]} {
            dict set direct $clone 1
        }
        incr clones
    }
}
puts "cts: $clones clock gates added by station and size"

# ==============================================================
# Feed
# ==============================================================

set feed [clock_run clock_feed $clk_x $centre_x $spine_y $clk_net]

# ==============================================================
# Tile tree
# ==============================================================
# From the centre an arm runs to the middle column of each half, and
# from there a branch to each column of that half. The centre column
# has a branch of its own. A tap buffer in each column drives the
# column's two pins, and delay chains ahead of the taps equalise them
# (clock_balance.tcl).

set columns [dict create]
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend columns [expr {int(round($x / 10.0))}] $iterm
}
set column_x {}
foreach key [lsort -integer [dict keys $columns]] {
    set pins [dict get $columns $key]
    set sum 0.0
    foreach iterm $pins {
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    lappend column_x [expr {$sum / [llength $pins]}] $pins
}

set tile_y    [expr {$spine_y + 2}]
set tile_root [clock_net tile_trunk_root]
clock_buffer tile_clock_root $::env(CTS_ROOT_BUFFER) $centre_x $tile_y $feed $tile_root
set halves [dict create]
set index 0
foreach {x pins} $column_x {
    if {abs($x - $centre_x) < 0.25 * $station_pitch} {
        dict lappend halves centre $index
    } elseif {$x < $centre_x} {
        dict lappend halves west $index
    } else {
        dict lappend halves east $index
    }
    incr index
}
set taps 0
dict for {half indices} $halves {
    set node_x [lindex $column_x [expr {2 * [lindex $indices [expr {[llength $indices] / 2}]]}]]
    set arm [clock_run tile_arm_$half $centre_x $node_x $tile_y $tile_root]
    foreach index $indices {
        lassign [lrange $column_x [expr {2 * $index}] [expr {2 * $index + 1}]] x pins
        set branch [clock_run tile_branch_$index $node_x $x $tile_y $arm]
        set tap_net [clock_net tile_clock_$index]
        clock_buffer tile_tap_$index $::env(CTS_BUFFERS_TAP) $x $tile_y $branch $tap_net
        foreach iterm $pins {
            $iterm connect $tap_net
        }
        incr taps
    }
}
puts "cts: tile tree with $taps taps"

# ==============================================================
# Register tree
# ==============================================================
# A binary tree along the spine reaches every station at the same
# wire length. Each station drives its clock gates in groups of at
# most CLOCK_GATE_GROUP, and its ungated registers through tap
# buffers of at most CLOCK_BRANCH_REGS registers each, whose nets get
# trees of their own from the tree builder.

set station_gates [dict create]
dict for {gate index} $gate_station {
    dict lappend station_gates $index $gate
}
set station_regs [dict create]
foreach iterm $ungated {
    lassign [centre_of [list [$iterm getInst]]] x y
    dict lappend station_regs [station_of $x] $iterm
}

set regs_y    [expr {$spine_y - 2}]
set regs_root [clock_net clock_regs_root_net]
clock_buffer clock_regs_root $::env(CTS_ROOT_BUFFER) $centre_x $regs_y $feed $regs_root

# Nodes of level L sit at the centres of 2^L equal stretches.
proc spine_node {level index} {
    set width [expr {$::core_span / double(1 << $level)}]
    return [expr {$::core_west + ($index + 0.5) * $width}]
}

proc spine_used {level index} {
    set shift [expr {$::station_levels - $level}]
    for {set k [expr {$index << $shift}]} {$k < (($index + 1) << $shift)} {incr k} {
        if {[dict exists $::station_gates $k] || [dict exists $::station_regs $k]} {
            return 1
        }
    }
    return 0
}

set level_nets [dict create 0 $regs_root]
for {set level 1} {$level <= $station_levels} {incr level} {
    set nets [dict create]
    for {set index 0} {$index < (1 << $level)} {incr index} {
        if {![spine_used $level $index]} continue
        set parent [expr {$index >> 1}]
        dict set nets $index [clock_run clock_spine_${level}_$index \
            [spine_node [expr {$level - 1}] $parent] [spine_node $level $index] $regs_y \
            [dict get $level_nets $parent]]
    }
    set level_nets $nets
}

set branch_nets {}
set direct_gates 0
set direct_insts {}
dict for {index net} $level_nets {
    if {[dict exists $station_regs $index]} {
        set part 0
        foreach registers [bisect [dict get $station_regs $index] $::env(CLOCK_BRANCH_REGS)] {
            set tap_net [clock_net clock_regs_${index}_${part}_net]
            lassign [centre_of [lmap iterm $registers {$iterm getInst}]] x y
            clock_buffer clock_regs_${index}_$part $::env(CLOCK_STATION_BUFFER) $x $y $net $tap_net
            foreach iterm $registers {
                $iterm connect $tap_net
            }
            lappend branch_nets $tap_net
            incr part
        }
    }
    if {[dict exists $station_gates $index]} {
        set station [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} [dict get $station_gates $index]]
        set group 0
        for {set first 0} {$first < [llength $station]} {incr first $::env(CLOCK_GATE_GROUP)} {
            set members [lrange $station $first [expr {$first + $::env(CLOCK_GATE_GROUP) - 1}]]
            set group_net [clock_net clock_gates_${index}_${group}_net]
            lassign [centre_of $members] x y
            clock_buffer clock_gates_${index}_$group $::env(CLOCK_STATION_BUFFER) $x $y $net $group_net
            foreach gate $members {
                [$gate findITerm CLK] connect $group_net
                if {[dict exists $direct $gate]} {
                    $gate swapMaster [$db findMaster $::env(CLOCK_GATE_DIRECT_CELL)]
                    lappend direct_insts $gate
                    incr direct_gates
                } elseif {[llength [gate_registers $gate]]} {
                    lappend branch_nets [[$gate findITerm GCLK] getNet]
                }
            }
            incr group
        }
    }
}
puts "cts: register tree with [dict size $level_nets] stations and [llength $branch_nets] branch nets, $direct_gates clock gates driving their registers directly"

# ==============================================================
# Other clocks
# ==============================================================
# The APB clock and the nets behind its clock gates are left to the
# tree builder, which builds only the nets that it is given.

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$bterm getNet] eq $clk_net} continue
        set net [$bterm getNet]
        lappend branch_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [llength [gate_registers $inst]]} {
                lappend branch_nets [[$inst findITerm GCLK] getNet]
            }
        }
        puts "cts: [get_full_name $clock] tree from port [$bterm getName]"
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# ==============================================================
# Branch trees
# ==============================================================
# The tree builder works only below the station taps and the clock
# gates, so it neither buffers the spine again nor balances the
# gates against the registers. Every net goes in one call, since a
# second call in one session stopped with CTS-0065.

proc gate_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set gates_built [gate_count]

# The tree builder splits each net down to the design's fanout limit,
# or to 15 sinks without one, which left 449 leaf nets spanning more
# than 40 um. The SDC sets no limit, so one is set for the tree
# builder alone and raised out of reach afterwards.
#
# The tree gets no non-default rule. On the twelve-tile top, global
# routing gave up the rule one clock net at a time, and after 25 of its
# overflow iterations, about two minutes each, it had not finished;
# the detailed route takes the rule off read-back wires in any case
# (route_steps.tcl).
set_max_fanout $::env(CLOCK_LEAF_FANOUT) [current_design]
clock_tree_synthesis \
    -apply_ndr                    none \
    -clk_nets                     [join [lsort -unique [lmap net $branch_nets {$net getName}]] " "] \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -dont_use_dummy_load
set_max_fanout 1000000 [current_design]

puts "cts: [expr {[gate_count] - $gates_built}] clock gates copied by the tree builder"

# ==============================================================
# Balance
# ==============================================================
# Every branch (a clock gate or a station's ungated tap) is brought
# to the latest branch, the tile taps to the latest tap, and the two
# trees to each other at the centre, in that order.

source $script_dir/clock_balance.tcl
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement

# ==============================================================
# Direct gate drive
# ==============================================================
# A gate that drives its registers directly has no tree to hold its
# slew. Each one steps up through CLOCK_GATE_DIRECT_SIZES until the
# slowest slew at its registers' clock pins, at SS, is within
# CLOCK_GATE_SLEW_PS. The sizes are set ahead of the balance, which
# then counts their delays.

proc direct_slew {gate} {
    set gclk  [get_pins [string map {\[ \\\[ \] \\\]} [$gate getName]]/GCLK]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set sizes   $::env(CLOCK_GATE_DIRECT_SIZES)
set resized 0
set worst   0.0
foreach gate $direct_insts {
    set step [lsearch -exact $sizes [[$gate getMaster] getName]]
    set slew [direct_slew $gate]
    while {$slew > $::env(CLOCK_GATE_SLEW_PS) && $step >= 0 && $step < [llength $sizes] - 1} {
        incr step
        $gate swapMaster [$db findMaster [lindex $sizes $step]]
        set slew [direct_slew $gate]
        incr resized
    }
    if {$slew > $::env(CLOCK_GATE_SLEW_PS)} {
        puts [format "cts: %s (%s, %d registers) keeps %.1f ps of clock slew at SS" [$gate getName] \
            [[$gate getMaster] getName] [llength [gate_registers $gate]] $slew]
    }
    set worst [expr {max($worst, $slew)}]
}
puts [format "cts: %d steps of direct gate size, worst direct clock slew %.1f ps at SS (bound %s ps)" \
    $resized $worst $::env(CLOCK_GATE_SLEW_PS)]
report_worst_slack -max -digits 1
clock_balance::balance_branches
estimate_parasitics -placement
clock_balance::balance_branches
estimate_parasitics -placement
clock_balance::balance_taps
estimate_parasitics -placement
clock_balance::balance_taps

set tile_insertion [clock_balance::tile_insertion]
estimate_parasitics -placement
clock_balance::balance_roots $tile_insertion
global_connect
detailed_placement
estimate_parasitics -placement
clock_balance::balance_roots $tile_insertion
global_connect
detailed_placement
estimate_parasitics -placement
lassign [clock_balance::means $tile_insertion] top_mean tile_mean top_spread tile_spread
puts [format "cts: balanced, top registers at %.1f ps (spread %.1f), tiles' registers at %.1f ps (spread %.1f)" \
    $top_mean $top_spread $tile_mean $tile_spread]
clock_balance::leaf_report 40

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $results/4_1_tree.odb

# ==============================================================
# Port budgets and repair
# ==============================================================
# Port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again with the trees built.

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/4_cts_tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/4_cts_tree_hold.rpt
foreach corner {SS FF} {
    puts [format "cts: tree only, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Repair here covers the worst paths only, and global route repairs
# again on better parasitics. The tiles' input pins have no slew
# limit in their views, so the flow gives every pin the library's
# 320 ps for repair; the SDC is unchanged.
set_max_transition 320 [current_design]

# Repair swapped 20 clock buffers to SLVT, which moved the top's
# registers 38 ps earlier and spread them from 35 to 60 ps, so every
# clock cell gets its master back afterwards.
set clock_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set input  [$inst findITerm A]
    if {[string match ICG* [$master getName]] || ($input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK")} {
        dict set clock_masters [$inst getName] $master
    }
}

# The clock gates' SE pins join scan_en's buffer tree. The resizer
# skips a net under case analysis, so scan_en is released while its
# tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(CTS_REPAIR_TNS) -max_passes $::env(REPAIR_PASSES) -skip_last_gasp -skip_gate_cloning
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN_PS)

set restored 0
set removed  0
dict for {name master} $clock_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "cts: $restored clock cells given their masters back, $removed removed by repair"
detailed_placement
check_placement -verbose

# ==============================================================
# Reports
# ==============================================================

estimate_parasitics -placement
report_cts -out_file $reports/4_cts_tree.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
lassign [clock_balance::means $tile_insertion] top_mean tile_mean
puts [format "cts: after repair, top registers at %.1f ps, tiles' registers at %.1f ps" $top_mean $tile_mean]
foreach corner {SS FF} {
    puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_design_area
write_db $results/4_cts.odb
