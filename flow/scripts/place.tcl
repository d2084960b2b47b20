# ==============================================================
# place.tcl: global and detailed placement of the tile
# ==============================================================

source flow/scripts/tile_libs.tcl
read_db $::env(TILE_BUILD)/2_floorplan.odb
read_sdc flow/constraints/tvm_tile.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------
global_placement -skip_io -density $::env(PLACE_DENSITY)

place_pins \
  -hor_layers   $::env(IO_PLACER_H) \
  -ver_layers   $::env(IO_PLACER_V) \
  -exclude      top:* \
  -exclude      left:* \
  -exclude      right:* \
  -min_distance 0.192

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------
source flow/scripts/scan_stitch.tcl

# --------------------------------------------------------------
# Port buffers and repair
# --------------------------------------------------------------
# The resizer leaves constant nets alone, so scan_en is released for
# the port buffer and the fanout tree to its SE pins, and held low
# again for timing repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp

# --------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------
source flow/scripts/join_bands.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(TILE_BUILD)/3_place

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${reports}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt

set summary [open ${reports}_summary.txt w]
puts $summary [format "setup_wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [worst_slack -min]]

# Flavour shares count logic cells, not taps
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![$inst isFixed]} {
    dict incr counts $vt
  }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts $summary [format "cells              %d" $logic_cells]
dict for {vt count} $counts {
  puts $summary [format "%-18s %.1f" ${vt}vt_share_pct [expr {100.0 * $count / $logic_cells}]]
}
close $summary
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db  $::env(TILE_BUILD)/3_place.odb
write_def $::env(TILE_BUILD)/3_place.def

# Cell outlines and bands only, since the rails hide the cells
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Misc/Regions true} \
  ${reports}.png
