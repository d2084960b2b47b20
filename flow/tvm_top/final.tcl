# ==============================================================
# final.tcl: fill, netlist and final timing of the top
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
source $script_dir/corners.tcl
read_db $results/5_6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set final $results/6_final

# ==============================================================
# Dangling drivers
# ==============================================================
# Scan stitching moves the top's own scan_out ports off the RTL's
# tie-low nets, which keeps each tie with its output buffer but no
# load. write_verilog would then name two drivers for each of those
# ports, so buffers and ties that drive nothing are removed here,
# with their nets and wires.

proc driver_pin {inst} {
    foreach name {Y L H} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

set removed 0
set again   1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} continue
        set output [driver_pin $inst]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
    }
}
puts "final: $removed buffers and ties without a load removed"

# ==============================================================
# Fill and supplies
# ==============================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ==============================================================
# Database, DEF and netlist
# ==============================================================
# Written before extraction, which drops the router's patches.

write_db  $final.odb
write_def $final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final.v
write_sdc -no_timestamp $final.sdc

# ==============================================================
# Parasitics and timing
# ==============================================================
# The tiles are timed by their views here. Flat timing with the
# tiles' own netlists and SPEF is a check of its own.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $final.spef
}

# Port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), and that register is chosen when the
# constraints are read. They are read again here, with this
# session's parasitics in place, so that the choice is made on the
# same delays as the timing that follows.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.rpt

set summary [open $reports/6_final_summary.txt w]
foreach corner {SS FF} {
    puts $summary [format "setup_wns_%s_ps    %.1f" $corner [worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_%s_ps    %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ps     %.1f" $corner [worst_slack -min -scene $corner]]
    puts $summary [format "hold_tns_%s_ps     %.1f" $corner [total_negative_slack -min -scene $corner]]
}
set cells 0
foreach inst [$block getInsts] {
    if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts $summary [format "cells              %d" $cells]
close $summary
report_design_area

# ==============================================================
# Picture
# ==============================================================
# Supply straps and M1 are hidden, so the spine's wiring shows
# between the tiles.

set ::env(QT_QPA_PLATFORM) offscreen
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M8 Layers/M9}
save_image -resolution 0.25 {*}[concat {*}[lmap item $hidden {list -display_option [list $item false]}]] $reports/6_final.png
