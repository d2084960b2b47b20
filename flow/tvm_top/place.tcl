# ==============================================================
# place.tcl: placement of the top at the slow corner
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set script_dir [file dirname [info script]]

source $::env(PLATFORM_TCL)
foreach lib [concat $::env(LIB_FILES) $::env(TOP_TILE_LIB)] {
    read_liberty $lib
}
read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $script_dir/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ==============================================================
# Global placement
# ==============================================================

# The resizer skips a net under case analysis, which would leave
# every SE pin on one unbuffered scan_en net. scan_en is released
# for port buffering and slew repair, and held low again before
# timing repair.
unset_case_analysis [get_ports scan_en]
buffer_ports
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} $::env(PLACE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$::env(PLACE_PAD_SITES) > 0} {
    set_placement_padding -global -left $::env(PLACE_PAD_SITES) -right $::env(PLACE_PAD_SITES)
}
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# Scan chains, now that the flops have their places
source $script_dir/scan_stitch.tcl

# ==============================================================
# Repair and legalization
# ==============================================================

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Gate cloning copied a clock gate, whose branch then sat 44 ps ahead
# of the others on the routed first pass, so clock gates are left to
# the clock stage. Repair after the tree covers only the worst path,
# so every path is repaired here with the margin that the tree and
# global routing take (PLACE_SETUP_MARGIN_PS).
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $results/3_place.odb

# ==============================================================
# Reports
# ==============================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
report_cell_usage
check_setup -verbose

# Threshold-voltage mix
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts "Cells by flavour: $flavours"

# Congestion and picture
foreach {layer adjustment} $::env(PLACE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/3_place_congestion.rpt

# The picture leaves out the wiring and supply straps, so the spine's
# cells show between the tiles.
set ::env(QT_QPA_PLATFORM) offscreen
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
save_image -resolution 0.25 {*}[concat {*}[lmap item $hidden {list -display_option [list $item false]}]] $reports/3_place.png
