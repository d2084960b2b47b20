# ==============================================================
# clock_balance.tcl: delay chains that balance the top's clock
# ==============================================================
# The top's clock has three kinds of balance point, each a chain of
# delay buffers ahead of one clock pin:
#   - clock_root_tile / clock_root_regs: ahead of the tile trunk's
#     root and of the register trees' root, both beside the clk pin;
#   - tile_tap_I: ahead of the tile trunk's tap of column I;
#   - gate_delay_G: ahead of the clock pin of the clock gate G.
# A chain's buffers are named PREFIX_K and its nets PREFIX_net_K, so
# that a later stage can find a chain and lengthen or shorten it on
# better parasitics. Buffers are made in the database, not by
# insert_buffer, which stopped with a floating-point exception in
# the detailed placer's macro check during an incremental global
# route. The caller legalizes them afterwards.
#
# Arrivals are the late rising arrivals at the slow corner, which is
# the corner the tile's insertion delay is given for.

namespace eval clock_balance {
    variable master $::env(CLOCK_DELAY_BUFFER)
    variable step   $::env(CLOCK_BALANCE_STEP_PS)
}

# Arrivals are read from the timer's last search, so each procedure
# that reads them starts a full search first.
proc clock_balance::search {} {
    worst_slack -max
}

proc clock_balance::arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "clock_balance: [get_full_name $pin] has no clock arrival"
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_balance::mean {values} {
    if {![llength $values]} {
        error "clock_balance: mean of no values"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Number of buffers in the chain PREFIX
proc clock_balance::length {prefix} {
    set block [ord::get_db_block]
    set count 0
    while {[$block findInst ${prefix}_$count] ne "NULL"} {
        incr count
    }
    return $count
}

# Sets the chain PREFIX ahead of the load pin LOAD (a dbITerm) to
# COUNT buffers, at X Y in microns.
proc clock_balance::set_length {prefix load count x y} {
    variable master
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set length [length $prefix]
    if {$count < 0} {
        set count 0
    }
    if {$length > 0} {
        set source [[[$block findInst ${prefix}_0] findITerm A] getNet]
    } else {
        set source [$load getNet]
    }
    if {$count < $length} {
        set end [expr {$count == 0 ? $source : [$block findNet ${prefix}_net_[expr {$count - 1}]]}]
        $load disconnect
        $load connect $end
        for {set k $count} {$k < $length} {incr k} {
            odb::dbInst_destroy [$block findInst ${prefix}_$k]
            odb::dbNet_destroy  [$block findNet ${prefix}_net_$k]
        }
    } elseif {$count > $length} {
        set previous [expr {$length == 0 ? $source : [$block findNet ${prefix}_net_[expr {$length - 1}]]}]
        set cell [[ord::get_db] findMaster $master]
        for {set k $length} {$k < $count} {incr k} {
            set net [odb::dbNet_create $block ${prefix}_net_$k]
            $net setSigType CLOCK
            set inst [odb::dbInst_create $block $cell ${prefix}_$k]
            $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $previous
            [$inst findITerm Y] connect $net
            set previous $net
        }
        $load disconnect
        $load connect $previous
    }
    return [expr {$count - $length}]
}

# Location of an instance's origin in microns
proc clock_balance::location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Registers clocked through a clock gate's output net
proc clock_balance::gated_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend registers $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend registers {*}[gated_registers [$out getNet]]
            }
        }
    }
    return $registers
}

# Clock gates on clk with the registers behind each
proc clock_balance::gate_branches {} {
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[get_full_name $clocks] ne "clk"} continue
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} continue
        set registers [gated_registers $gclk]
        if {[llength $registers]} {
            dict set branches $inst $registers
        }
    }
    return $branches
}

# Mean arrival of the top's registers that no gate clocks
proc clock_balance::ungated_mean {branches} {
    set gated [dict create]
    dict for {gate registers} $branches {
        foreach register $registers {
            dict set gated $register 1
        }
    }
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] getName] ne $::env(TOP_TILE_MASTER) && ![dict exists $gated $inst]} {
            lappend arrivals [arrival $pin]
        }
    }
    return [mean $arrivals]
}

# Each gate's registers are brought to the mean of the ungated
# registers. Returns the number of buffers added (negative: removed).
proc clock_balance::balance_gates {} {
    search
    variable step
    set branches [gate_branches]
    set target   [ungated_mean $branches]
    set changed  0
    set moved    0
    dict for {gate registers} $branches {
        set arrivals [lmap register $registers {arrival [get_pins [$register getName]/CLK]}]
        set shift    [expr {int(round(($target - [mean $arrivals]) / double($step)))}]
        if {$shift == 0} continue
        set prefix gate_delay_[string map {/ _ . _ \[ _ \] _} [$gate getName]]
        set count  [expr {[length $prefix] + $shift}]
        incr changed [set_length $prefix [$gate findITerm CLK] $count {*}[location $gate]]
        incr moved
    }
    puts [format "clock_balance: %d gate branches against ungated registers at %.1f ps, %d moved, %+d delay buffers" \
        [dict size $branches] $target $moved $changed]
    return $changed
}

# Every tap of the tile trunk is brought to the latest tap.
proc clock_balance::balance_taps {} {
    search
    variable step
    set block [ord::get_db_block]
    set taps {}
    for {set i 0} {[$block findInst tile_tap_$i] ne "NULL"} {incr i} {
        lappend taps [$block findInst tile_tap_$i]
    }
    if {![llength $taps]} {
        error "clock_balance: no tile trunk taps"
    }
    set arrivals [lmap tap $taps {arrival [get_pins [$tap getName]/Y]}]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set counts   {}
    foreach tap $taps arrival $arrivals {
        lappend counts [expr {[length [$tap getName]_delay] + int(round(($latest - $arrival) / double($step)))}]
    }
    set common [tcl::mathfunc::min {*}$counts]
    set changed 0
    foreach tap $taps count $counts {
        incr changed [set_length [$tap getName]_delay [$tap findITerm A] [expr {$count - $common}] {*}[location $tap]]
    }
    puts [format "clock_balance: tile taps from %.1f to %.1f ps, %+d delay buffers" \
        [tcl::mathfunc::min {*}$arrivals] $latest $changed]
    return $changed
}

# Mean arrivals of the top's registers and of the tiles' registers,
# the latter as the tile's clk pin plus its mean insertion delay.
proc clock_balance::means {tile_insertion} {
    search
    set top  {}
    set tile {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [$pin instance] ref_name] ne $::env(TOP_TILE_MASTER)} {
            lappend top [arrival $pin]
        } else {
            lappend tile [expr {[arrival $pin] + $tile_insertion}]
        }
    }
    return [list [mean $top] [mean $tile] \
        [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top]}] \
        [expr {[tcl::mathfunc::max {*}$tile] - [tcl::mathfunc::min {*}$tile]}]]
}

# The earlier of the two trees gets delay at its root.
proc clock_balance::balance_roots {tile_insertion} {
    variable step
    set block [ord::get_db_block]
    lassign [means $tile_insertion] top_mean tile_mean top_spread tile_spread
    set shift [expr {int(round(($top_mean - $tile_mean) / double($step)))}]
    set tile_count [expr {[length clock_root_tile] + $shift}]
    set regs_count [length clock_root_regs]
    set common [expr {min($tile_count, $regs_count)}]
    set changed 0
    foreach {prefix root count} [list clock_root_tile tile_clock_root [expr {$tile_count - $common}] \
                                      clock_root_regs clock_regs_root [expr {$regs_count - $common}]] {
        set inst [$block findInst $root]
        if {$inst eq "NULL"} {
            error "clock_balance: no $root"
        }
        incr changed [set_length $prefix [$inst findITerm A] $count {*}[location $inst]]
    }
    puts [format "clock_balance: top registers at %.1f ps (spread %.1f), tiles' registers at %.1f ps (spread %.1f), %+d delay buffers" \
        $top_mean $top_spread $tile_mean $tile_spread $changed]
    return $changed
}

# The tile's mean insertion delay at SS, as its views measured it
proc clock_balance::tile_insertion {} {
    set report [open [file dirname $::env(TOP_TILE_LIB)]/tvm_tile_clock_SS.txt]
    set text [read $report]
    close $report
    if {![regexp -line {^insertion_mean_ps\s+([0-9.]+)} $text -> insertion]} {
        error "clock_balance: no insertion_mean_ps in the tile's SS clock report"
    }
    return $insertion
}
