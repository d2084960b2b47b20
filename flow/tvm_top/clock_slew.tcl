# ==============================================================
# clock_slew.tcl: clock-pin slew of the top at TT
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]
set stage      $::env(CLOCK_SLEW_STAGE)

# ==============================================================
# Typical corner
# ==============================================================
# The flow's sessions time SS and FF only, and sign-off judges
# clock-pin slew at TT, so this session loads TT alone.

source $::env(PLATFORM_TCL)
foreach lib $::env(TC_NLDM_LIB_FILES) {
    read_liberty $lib
}
read_liberty [file dirname $::env(TOP_TILE_LIB)]/tvm_tile_TT.lib
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SLEW_SPEF)] && $::env(CLOCK_SLEW_SPEF) ne ""} {
    read_spef $results/$::env(CLOCK_SLEW_SPEF)
    set parasitics "extracted ($::env(CLOCK_SLEW_SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $script_dir/layer_rc.tcl
    set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ==============================================================
# Clock pins
# ==============================================================
# Registers, clock gates and the tiles' clk pins

set pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set tiles [get_cells -quiet -filter "ref_name == $::env(TOP_TILE_MASTER)" *]
foreach pin [concat [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"] \
                    [get_pins -quiet -of_objects $tiles -filter "lib_pin_name == clk"]] {
    dict set pins [get_full_name $pin] $pin
}

set limit $::env(CLOCK_PIN_SLEW_PS)
set worst 0.0
set worst_pin ""
set over {}
dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}

# ==============================================================
# Report
# ==============================================================

set report [open $reports/${stage}_clock_slew_TT.txt w]
puts $report [format "stage              %s" $stage]
puts $report [format "parasitics         %s" $parasitics]
puts $report [format "clock_pins         %d" [dict size $pins]]
puts $report [format "limit_ps           %s" $limit]
puts $report [format "worst_ps           %.3f" $worst]
puts $report [format "worst_pin          %s" $worst_pin]
puts $report [format "over_limit         %d" [llength $over]]
foreach entry [lsort -real -decreasing -index 1 $over] {
    puts $report [format "  %-60s %.3f" {*}$entry]
}
close $report
puts [format "clock_slew: %s, %d clock pins, worst %.3f ps at TT on %s, %d over %s ps (%s)" \
    $stage [dict size $pins] $worst $worst_pin [llength $over] $limit $parasitics]

if {![dict size $pins]} {
    error "clock_slew: no clock pins found"
}
if {[llength $over]} {
    error "clock_slew: [llength $over] clock pins over $limit ps at TT"
}
