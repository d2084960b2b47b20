# ==============================================================
# clock_trim.tcl: post-route trim of the top's clock
# ==============================================================
# Sourced after clock_balance.tcl, whose chains it lengthens and
# shortens. The ECO stage calls it on extracted parasitics.
# clock_balance.tcl still holds an earlier copy of these procedures,
# which the definitions here replace. It is kept until the top is next
# built from the tree stage, because that file is an input of the
# tree and global-route stages of the routed build.

# ==============================================================
# Fine trim
# ==============================================================
# A chain moves its branch in whole steps only. Each branch (and each
# root) therefore gets one trim buffer between its chain and its clock
# pin, named PREFIX_trim on the net PREFIX_trim_net, whose master sets
# the rest. The masters are measured at the trim buffer's own load.
# The LVT buffers alone span about 10 ps there, less than a chain
# step, and their RVT twins fill the gap, so that chain and trim
# together place a branch within about 2 ps. Every chain keeps at
# least one delay buffer ahead of its trim buffer, because a trim
# buffer on a shared station net moves the other branches on that net
# whenever its master changes.
namespace eval clock_balance {
    variable trim_cells {
        BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx3_ASAP7_75t_L
        BUFx10_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx4_ASAP7_75t_L
        BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx3_ASAP7_75t_R
        BUFx10_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_R
        BUFx4_ASAP7_75t_R
    }
}

# The trim buffer ahead of the pin LOAD, made at X Y in microns if
# the chain PREFIX has none yet
proc clock_balance::trim_cell {prefix load x y} {
    variable trim_cells
    set block [ord::get_db_block]
    set inst  [$block findInst ${prefix}_trim]
    if {$inst ne "NULL"} {
        return $inst
    }
    set dbu    [$block getDbUnitsPerMicron]
    set source [$load getNet]
    set net    [odb::dbNet_create $block ${prefix}_trim_net]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trim_cells 0]] ${prefix}_trim]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $load disconnect
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $load connect $net
    touch $source
    touch $net
    return $inst
}

# A net loses its parasitics when a pin leaves or joins it, so every
# touched net gets the placement estimate (Steiner tree, the clock
# wire RC), and the delays are found again.
proc clock_balance::estimate_touched {} {
    variable touched
    set block [ord::get_db_block]
    dict for {name flag} $touched {
        if {[$block findNet $name] ne "NULL"} {
            est::estimate_parasitic_net [get_nets [string map {[ \\[ ] \\]} $name]]
        }
    }
    sta::delays_invalid
}

proc clock_balance::set_master {inst cell} {
    if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
    }
}

# Clock pin of a register or of a tile
proc clock_balance::clock_pin {inst} {
    if {[[$inst getMaster] getName] eq $::env(TOP_TILE_MASTER)} {
        return [get_pins [$inst getName]/clk]
    }
    return [get_pins [$inst getName]/CLK]
}

# Taps of the tile tree, in the form of branches: each tap with its
# input pin, its chain's name and the tiles that it clocks
proc clock_balance::taps {} {
    set block [ord::get_db_block]
    set taps  [dict create]
    for {set i 0} {[set tap [$block findInst tile_tap_$i]] ne "NULL"} {incr i} {
        set tiles {}
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(TOP_TILE_MASTER)} {
                lappend tiles [$iterm getInst]
            }
        }
        if {![llength $tiles]} {
            error "clock_balance: tile_tap_$i clocks no tile"
        }
        dict set taps $tap [list [$tap findITerm A] tile_tap_${i}_delay $tiles]
    }
    if {![dict size $taps]} {
        error "clock_balance: no tile tree taps"
    }
    return $taps
}

# Mean clock arrival of each branch's registers (or tiles), by its
# driver
proc clock_balance::branch_means {branches} {
    set means [dict create]
    dict for {driver branch} $branches {
        lassign $branch input prefix registers
        dict set means $driver [mean [lmap register $registers {clock_arrival [clock_pin $register]}]]
    }
    return $means
}

# Chain change and trim master that bring MEAN nearest TARGET, from
# the trim buffer's delays DELAYS (cell to mean) with CELL in place
# and LENGTH chain buffers that can be removed, the chain kept as it
# is unless RESHAPE is set. Ties keep the chain and then the cell.
proc clock_balance::trim_choice {mean cell length delays target reshape} {
    variable step
    set now  [dict get $delays $cell]
    set best {}
    dict for {candidate delay} $delays {
        set base  [expr {$mean + $delay - $now}]
        set guess [expr {int(round(($target - $base) / double($step)))}]
        set shifts [expr {$reshape ? [list -$length [expr {$guess - 1}] $guess [expr {$guess + 1}]] : 0}]
        foreach shift $shifts {
            if {$shift < -$length} continue
            set error [expr {abs($base + $shift * $step - $target)}]
            set score [expr {$error + ($shift != 0 ? 0.25 : 0.0) + ($candidate ne $cell ? 0.05 : 0.0)}]
            if {![llength $best] || $score < [lindex $best 0]} {
                set best [list $score $shift $candidate [expr {$base + $shift * $step - $target}]]
            }
        }
    }
    return [lrange $best 1 end]
}

proc clock_balance::spread_text {values} {
    return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Each branch's registers are brought to one target within the trim
# step. The target is the latest mean that every branch can reach
# with its chain removed and its fastest trim master, so that no
# branch has to be earlier than it can be. KIND is branches (the
# register tree's gates and station taps) or taps (the tile tree's
# taps, whose branches are the tiles' clock pins). Returns the number
# of cells added, removed or given another master.
proc clock_balance::trim_branches {tile_insertion {kind branches}} {
    variable step
    variable trim_cells
    set branches [$kind]
    if {![dict size $branches]} {
        error "clock_balance: no clock $kind"
    }
    set before [branch_means $branches]
    lassign [means $tile_insertion] top_mean tile_mean top_spread tile_spread
    puts [format "clock_balance: before the trim, %d %s means from %s, top registers spread %.1f ps, tiles' %.1f ps" \
        [dict size $branches] $kind [spread_text [dict values $before]] $top_spread $tile_spread]

    # Trim buffers
    set changed 0
    set masters [dict create]
    dict for {driver branch} $branches {
        lassign $branch input prefix registers
        set existing [[ord::get_db_block] findInst ${prefix}_trim]
        dict set masters $driver [expr {$existing eq "NULL" ? "" : [[$existing getMaster] getName]}]
        if {$existing eq "NULL"} {
            set existing [trim_cell $prefix $input {*}[location $driver]]
            incr changed
        }
        if {[length $prefix] == 0} {
            incr changed [set_length $prefix [$existing findITerm A] 1 {*}[location $driver]]
        }
    }
    estimate_touched

    # Trim delays at each branch's load
    set delays [dict create]
    foreach cell $trim_cells {
        dict for {driver branch} $branches {
            set_master [[ord::get_db_block] findInst [lindex $branch 1]_trim] $cell
        }
        dict for {driver value} [branch_means $branches] {
            dict set delays $driver $cell $value
        }
    }
    set cell [lindex $trim_cells end]
    set target [tcl::mathfunc::max {*}[lmap driver [dict keys $branches] {
        expr {[tcl::mathfunc::min {*}[dict values [dict get $delays $driver]]] - ([length [lindex [dict get $branches $driver] 1]] - 1) * $step}
    }]]
    set current [dict create]
    dict for {driver branch} $branches {
        dict set current $driver [dict get $delays $driver $cell]
    }

    # Chains and masters, then masters alone on the new arrivals, since
    # a branch on the boundary of two chain lengths would otherwise
    # gain and lose a buffer in turn.
    for {set pass 1} {$pass <= 4} {incr pass} {
        set shifts 0
        set swaps  0
        dict for {driver branch} $branches {
            lassign $branch input prefix registers
            if {$pass > 1 && abs([dict get $current $driver] - $target) <= 1.0} continue
            set trim   [[ord::get_db_block] findInst ${prefix}_trim]
            set length [length $prefix]
            lassign [trim_choice [dict get $current $driver] [[$trim getMaster] getName] [expr {$length - 1}] \
                [dict get $delays $driver] $target [expr {$pass == 1}]] shift cell
            if {$shift != 0} {
                incr changed [expr {abs([set_length $prefix [$trim findITerm A] [expr {$length + $shift}] {*}[location $driver]])}]
                incr shifts
            }
            if {$cell ne [[$trim getMaster] getName]} {
                set_master $trim $cell
                incr swaps
            }
        }
        if {$shifts} {
            estimate_touched
        }
        set current [branch_means $branches]
        set errors  [lmap value [dict values $current] {expr {$value - $target}}]
        puts [format "clock_balance: trim pass %d, %d chains changed, %d trim masters changed, %s %s from %.1f ps" \
            $pass $shifts $swaps $kind [spread_text $errors] $target]
        if {!$shifts && !$swaps} break
    }

    dict for {driver branch} $branches {
        set master [dict get $masters $driver]
        set trim   [[ord::get_db_block] findInst [lindex $branch 1]_trim]
        if {$master ne "" && $master ne [[$trim getMaster] getName]} {
            incr changed
        }
    }
    lassign [means $tile_insertion] top_mean tile_mean top_spread tile_spread
    puts [format "clock_balance: after the trim, %s means from %s, top registers spread %.1f ps, tiles' %.1f ps, %d cells changed" \
        $kind [spread_text [dict values $current]] $top_spread $tile_spread $changed]
    return $changed
}

# The roots get the same trim, so that the top's register mean meets
# the tiles' to within the trim step and not the chain's step.
proc clock_balance::trim_roots {tile_insertion} {
    variable step
    variable trim_cells
    set block [ord::get_db_block]
    set roots [dict create clock_root_tile tile_clock_root clock_root_regs clock_regs_root]
    set changed 0
    set masters [dict create]
    dict for {prefix root} $roots {
        set inst [$block findInst $root]
        if {$inst eq "NULL"} {
            error "clock_balance: no $root"
        }
        set existing [$block findInst ${prefix}_trim]
        dict set masters $prefix [expr {$existing eq "NULL" ? "" : [[$existing getMaster] getName]}]
        if {$existing eq "NULL"} {
            set existing [trim_cell $prefix [$inst findITerm A] {*}[location $inst]]
            incr changed
        }
        if {[length $prefix] == 0} {
            incr changed [set_length $prefix [$existing findITerm A] 1 {*}[location $inst]]
        }
    }
    estimate_touched

    # Each root's trim delays, the other root's trim left as it is
    set tile_trim [$block findInst clock_root_tile_trim]
    set regs_trim [$block findInst clock_root_regs_trim]
    foreach trim [list $tile_trim $regs_trim] index {1 0} {
        set keep [[$trim getMaster] getName]
        foreach cell $trim_cells {
            set_master $trim $cell
            dict set delays [$trim getName] $cell [lindex [means $tile_insertion] $index]
        }
        set_master $trim $keep
    }

    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [means $tile_insertion] top_mean tile_mean top_spread tile_spread
        set tile_cell   [[$tile_trim getMaster] getName]
        set regs_cell   [[$regs_trim getMaster] getName]
        set tile_length [length clock_root_tile]
        set regs_length [length clock_root_regs]
        set best {}
        for {set tile_shift [expr {1 - $tile_length}]} {$tile_shift <= 3} {incr tile_shift} {
            for {set regs_shift [expr {1 - $regs_length}]} {$regs_shift <= 3} {incr regs_shift} {
                dict for {tile_candidate tile_value} [dict get $delays clock_root_tile_trim] {
                    set tile [expr {$tile_mean + $tile_value - [dict get $delays clock_root_tile_trim $tile_cell] + $tile_shift * $step}]
                    dict for {regs_candidate regs_value} [dict get $delays clock_root_regs_trim] {
                        set top [expr {$top_mean + $regs_value - [dict get $delays clock_root_regs_trim $regs_cell] + $regs_shift * $step}]
                        # Error first, then the lesser insertion delay
                        set score [expr {round(abs($top - $tile) * 2.0) * 1000.0 + ($top + $tile) / 2.0}]
                        if {![llength $best] || $score < [lindex $best 0]} {
                            set best [list $score $tile_shift $tile_candidate $regs_shift $regs_candidate]
                        }
                    }
                }
            }
        }
        lassign $best score tile_shift tile_cell regs_shift regs_cell
        set shifts 0
        foreach prefix {clock_root_tile clock_root_regs} shift [list $tile_shift $regs_shift] \
                trim [list $tile_trim $regs_trim] cell [list $tile_cell $regs_cell] {
            if {$shift != 0} {
                incr changed [expr {abs([set_length $prefix [$trim findITerm A] [expr {[length $prefix] + $shift}] \
                    {*}[location [$block findInst [dict get $roots $prefix]]]])}]
                incr shifts
            }
            set_master $trim $cell
        }
        if {$shifts} {
            estimate_touched
        }
        lassign [means $tile_insertion] top_mean tile_mean top_spread tile_spread
        puts [format "clock_balance: root trim pass %d, top registers at %.1f ps (spread %.1f), tiles' registers at %.1f ps (spread %.1f), chains %+d %+d, trims %s %s" \
            $pass $top_mean $top_spread $tile_mean $tile_spread $tile_shift $regs_shift $tile_cell $regs_cell]
        if {!$shifts && abs($top_mean - $tile_mean) < 1.0} break
    }
    foreach prefix {clock_root_tile clock_root_regs} {
        set master [dict get $masters $prefix]
        set trim   [$block findInst ${prefix}_trim]
        if {$master ne "" && $master ne [[$trim getMaster] getName]} {
            incr changed
        }
    }
    return $changed
}
