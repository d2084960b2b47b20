# ==============================================================
# eco_procs.tcl: extraction and figures shared by the ECO stages
# ==============================================================

# extract_parasitics rewrites the wires that it reads, and a database
# written after it has lost the router's patches. Extraction therefore
# runs in a session of its own on a written database, and this
# session only reads the SPEF, once for each corner.
proc extract_corners {db spef} {
    set commands [join [list \
        "read_db $db" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
        "write_spef $spef"] \n]
    exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit << $commands >@ stdout 2>@ stderr
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc timing_figures {} {
    foreach corner {SS FF} {
        dict set figures setup_wns_${corner}_ps [worst_slack -max -scene $corner]
        dict set figures setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]
        dict set figures hold_wns_${corner}_ps  [worst_slack -min -scene $corner]
        dict set figures hold_tns_${corner}_ps  [total_negative_slack -min -scene $corner]
    }
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_endpoints  [sta::endpoint_violation_count min]
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures cap_violations  [sta::max_capacitance_violation_count]
    return $figures
}

proc write_summary {file before repaired after counts} {
    set summary [open $file w]
    puts $summary [format "%-20s %10s %10s %10s" figure before repair after]
    dict for {name value} $before {
        set columns [list [format %.1f $value] [format %.1f [dict get $repaired $name]]]
        lappend columns [expr {[dict exists $after $name] ? [format %.1f [dict get $after $name]] : "-"}]
        puts $summary [format "%-20s %10s %10s %10s" $name {*}$columns]
    }
    dict for {name value} $counts {
        puts $summary [format "%-20s %10s" $name $value]
    }
    close $summary
}

# ==============================================================
# Drivers of slow pins
# ==============================================================
# repair_design finds no wire in a repair pass (EST-0027: with no
# estimator source it falls back to wire-load models), so the pins
# that the extraction shows over the slew target are sized here. The
# driver of each such pin takes the next stronger cell of its family
# and threshold, round by round, until every pin meets the target or
# its driver has no stronger cell. On tvm_top_route_11 these were the
# output buffers of tile scan chains, which drive the M7 wire across
# their tile and the port's load.

# The next stronger cell of an ASAP7 master's family and threshold
# (<function>x<drive>[f]_ASAP7_75t_<threshold>), or "" at the top of
# the family. A dont-use cell is never chosen.
proc stronger_master {name} {
    global stronger_cache
    if {[info exists stronger_cache($name)]} {
        return $stronger_cache($name)
    }
    set pattern {^(.+)x([0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([A-Z]+)$}
    set choice ""
    if {[regexp $pattern $name -> base drive fast vt]} {
        set own [expr {[string map {p .} $drive] + ($fast eq "f" ? 0.1 : 0.0)}]
        set best ""
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set other [$master getName]
                if {![regexp $pattern $other -> obase odrive ofast ovt]} continue
                if {$obase ne $base || $ovt ne $vt} continue
                set dont_use 0
                foreach rule $::env(DONT_USE_CELLS) {
                    if {[string match $rule $other]} { set dont_use 1 }
                }
                if {$dont_use || [get_lib_cells -quiet */$other] eq ""} continue
                set value [expr {[string map {p .} $odrive] + ($ofast eq "f" ? 0.1 : 0.0)}]
                if {$value > $own && ($best eq "" || $value < $best)} {
                    set best   $value
                    set choice $other
                }
            }
        }
    }
    set stronger_cache($name) $choice
    return $choice
}

# The max_transition that the tile's view gives its data inputs
# (view_checks.py), in ps, or "" for a view without one
proc tile_input_slew_limit {} {
    set lib  [open $::env(TOP_TILE_LIB)]
    set text [read $lib]
    close $lib
    if {[regexp {max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
        return $limit
    }
    return ""
}

# Instance pins whose worst slew over the loaded corners exceeds
# target_ps, or tile_target_ps on a tile's data input, as a list of
# {pin slew driver}. The sign-off reads the slew of instance pins,
# and OpenSTA gives no slew property of a port.
proc slow_pins {target_ps tile_target_ps} {
    set tile_inputs [dict create]
    foreach tile [get_cells -quiet -filter "ref_name == tvm_tile" *] {
        foreach pin [get_pins -quiet -of_objects $tile -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "clk"} {
                dict set tile_inputs [get_full_name $pin] 1
            }
        }
    }
    set slow {}
    foreach pin [get_pins -quiet */*] {
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        set target [expr {[dict exists $tile_inputs $name] ? $tile_target_ps : $target_ps}]
        if {$slew eq "" || $slew <= $target} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set driver [expr {$driver eq "" ? "" : [get_full_name [lindex $driver 0]]}]
        lappend slow [list $name $slew $driver]
    }
    return $slow
}

# Sizes the drivers of slow pins; returns the number of cells sized.
# A pin whose driver is a tile or a top-level input port cannot be
# sized here and is reported.
proc size_slow_drivers {target_ps tile_target_ps rounds} {
    set sized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set slow [slow_pins $target_ps $tile_target_ps]
        puts [format "eco: slew sizing round %d: %d pins over %.0f ps (tile inputs %.0f ps)" \
            $round [llength $slow] $target_ps $tile_target_ps]
        if {[llength $slow] == 0} break
        set drivers [dict create]
        foreach entry $slow {
            lassign $entry pin slew driver
            dict set drivers $driver [expr {[dict exists $drivers $driver] ? max($slew, [dict get $drivers $driver]) : $slew}]
        }
        set changed 0
        dict for {driver slew} $drivers {
            set inst [expr {$driver eq "" ? "" : [get_cells -quiet -of_objects [get_pins -quiet $driver]]}]
            set master [expr {$inst eq "" ? "" : [get_property $inst ref_name]}]
            set next   [expr {$master eq "" ? "" : [stronger_master $master]}]
            if {$next eq ""} {
                puts [format "eco: slew sizing: %s (%s) %.1f ps has no stronger cell" $driver $master $slew]
                continue
            }
            replace_cell $inst [lindex [get_lib_cells */$next] 0]
            puts [format "eco: slew sizing: %s %s -> %s (%.1f ps)" [get_full_name $inst] $master $next $slew]
            incr changed
        }
        incr sized $changed
        if {$changed == 0} break
    }
    return $sized
}
