# ==============================================================
# floorplan.tcl: tile outline, pins, bands, taps and power grid
# ==============================================================

source flow/scripts/tile_libs.tcl
read_db $::env(TILE_BUILD)/1_synth.odb
read_sdc flow/constraints/tvm_tile.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------
source flow/scripts/scan_swap.tcl

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin      $::env(CORE_MARGIN)
set row_pair    0.54

set cell_area   0.0
set bitmap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $::env(BITMAP_CELLS) [$inst getName]]} {
    set bitmap_area [expr {$bitmap_area + $area}]
  }
}
if {$bitmap_area == 0.0} {
  error "floorplan: no instance matches $::env(BITMAP_CELLS)"
}

# The die is exactly twice as wide as it is high. With the margin m
# on every side the core is (2h + 2m) wide and h high, so h solves
# 2h^2 + 2mh = cell area / utilization, rounded to whole row pairs.
set core_target [expr {$cell_area / $utilization}]
set core_height [expr {(-$margin + sqrt($margin * $margin + 2.0 * $core_target)) / 2.0}]
set core_height [expr {round($core_height / $row_pair) * $row_pair}]
set core_width  [expr {2.0 * $core_height + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {2.0 * $die_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $::env(PLACE_SITE)
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# --------------------------------------------------------------
# Bands
# --------------------------------------------------------------
# The bitmap takes the north band and everything else the south
# band, each sized by its own cell area so that both start at the
# core utilization.
set core        [$block getCoreArea]
set band_height [expr {$bitmap_area / ($utilization * $core_width)}]
set band_height [expr {round($band_height / $row_pair) * $row_pair}]
set band_edge   [expr {[$core yMax] - round($band_height * $dbu)}]

set bitmap_band [odb::dbRegion_create $block bitmap_band]
odb::dbBox_create $bitmap_band [$core xMin] $band_edge [$core xMax] [$core yMax]
set bitmap_cells [odb::dbGroup_create $bitmap_band bitmap_cells]

set datapath_band [odb::dbRegion_create $block datapath_band]
odb::dbBox_create $datapath_band [$core xMin] [$core yMin] [$core xMax] $band_edge
set datapath_cells [odb::dbGroup_create $datapath_band datapath_cells]

# Buffers added later join no group and may go in either band.
foreach inst [$block getInsts] {
  if {[string match $::env(BITMAP_CELLS) [$inst getName]]} {
    $bitmap_cells addInst $inst
  } else {
    $datapath_cells addInst $inst
  }
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------
tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------
set clk_x [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clk_x 0] -force_to_die_boundary

# The chains are cut into vertical slices of equal flop count that
# run north and back, so each slice's scan_in and scan_out sit at
# the foot of its west and east halves.
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
set chains $::env(SCAN_CHAINS)
if {$flop_count > $chains * $::env(SCAN_MAX_FLOPS)} {
  error "floorplan: $flop_count flops do not fit $chains chains of $::env(SCAN_MAX_FLOPS)"
}
set slice_width [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_x  [expr {$margin + ($chain + 0.25) * $slice_width}]
  set out_x [expr {$margin + ($chain + 0.75) * $slice_width}]
  place_pin -pin_name scan_in\[$chain\]  -layer $::env(IO_PLACER_V) -location [list $in_x 0]  -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $::env(IO_PLACER_V) -location [list $out_x 0] -force_to_die_boundary
}

place_pins \
  -hor_layers   $::env(IO_PLACER_H) \
  -ver_layers   $::env(IO_PLACER_V) \
  -exclude      top:* \
  -exclude      left:* \
  -exclude      right:* \
  -min_distance 0.192

# --------------------------------------------------------------
# Root clock gate
# --------------------------------------------------------------
# The root gate is the ICG on the clk port with the largest fanout.
# It is fixed in the first row beside the clk pin, clear of taps.
set clk_net   [[$block findBTerm clk] getNet]
set root_gate ""
set fanout    0
foreach pin [$clk_net getITerms] {
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > $fanout} {
    set root_gate $inst
    set fanout    $loads
  }
}
if {$root_gate eq ""} {
  error "floorplan: no clock gate on the clk port"
}

set first_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$first_row getBBox] yMin]} { set first_row $row }
}
set site_width [[$first_row getSite] getWidth]
set gate_width [[$root_gate getMaster] getWidth]
set gate_y     [[$first_row getBBox] yMin]
set gate_x     [expr {round($clk_x * $dbu) + $site_width}]
set gate_x     [expr {$gate_x - ($gate_x - [[$first_row getBBox] xMin]) % $site_width}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && ![string match TAP* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] != $gate_y} continue
  if {[$box xMax] > $gate_x && [$box xMin] < $gate_x + $gate_width} {
    set gate_x [$box xMax]
  }
}
$root_gate setOrient [$first_row getOrient]
$root_gate setLocation $gate_x $gate_y
$root_gate setPlacementStatus FIRM
puts "floorplan: root clock gate [$root_gate getName] ($fanout loads) at\
  [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]"

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------
source flow/scripts/pdn.tcl

# --------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------
set report [open $::env(TILE_BUILD)/2_floorplan_size.txt w]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "bitmap_area_um2    %.1f" $bitmap_area]
puts $report [format "die_um             %.3f %.3f" $die_width $die_height]
puts $report [format "core_um            %.3f %.3f" $core_width $core_height]
puts $report [format "bitmap_band_um     %.3f" $band_height]
puts $report [format "scan_flops         %d" $flop_count]
puts $report [format "scan_chains        %d" $chains]
puts $report [format "utilization_pct    %.1f" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

report_design_area
write_db  $::env(TILE_BUILD)/2_floorplan.odb
write_def $::env(TILE_BUILD)/2_floorplan.def
