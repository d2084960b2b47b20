# ==============================================================
# final.tcl: fill, netlist and final timing of the tile
# ==============================================================

set tile_corners {SS FF}
source flow/scripts/tile_libs.tcl
read_db $::env(TILE_BUILD)/5_route.odb
set ::clock_tree_built 1
read_sdc flow/constraints/tvm_tile.sdc
set_propagated_clock [all_clocks]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set block        [ord::get_db_block]
set final        $::env(TILE_BUILD)/6_final

# --------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# --------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  ${final}.odb
write_def ${final}.def
write_verilog -remove_cells {TAPCELL* FILLER*} ${final}.v

# --------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners read the
# same SPEF, each by name to keep the fast corner's own delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${final}.spef
foreach corner $tile_corners {
  read_spef -corner $corner ${final}.spef
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${final}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${final}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_electrical.rpt
report_clock_latency -scenes SS -digits 1 >  ${final}_clock.rpt
report_clock_latency -scenes FF -digits 1 >> ${final}_clock.rpt

set summary [open ${final}_summary.txt w]
foreach corner $tile_corners {
  puts $summary [format "setup_wns_%s_ps    %.1f" $corner [worst_slack -max -scene $corner]]
  puts $summary [format "setup_tns_%s_ps    %.1f" $corner [total_negative_slack -max -scene $corner]]
  puts $summary [format "hold_wns_%s_ps     %.1f" $corner [worst_slack -min -scene $corner]]
  puts $summary [format "hold_tns_%s_ps     %.1f" $corner [total_negative_slack -min -scene $corner]]
}
set cell_area 0.0
set cells     0
set dbu       [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
}
puts $summary [format "cells              %d" $cells]
puts $summary [format "cell_area_um2      %.1f" $cell_area]
close $summary
report_design_area

# Routed layout without the supply grid, which hides the cells
save_image -resolution 0.05 \
  -display_option {Layers/M1 false} \
  -display_option {Misc/Regions true} \
  ${final}.png
