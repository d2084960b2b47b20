# ==============================================================
# floorplan.tcl: die, tile rows, pins and grid of the top
# ==============================================================

set_thread_count $::env(NUM_CORES)
set results    $::env(RESULTS_DIR)
set script_dir [file dirname [info script]]

# Libraries and netlist
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(LIB_FILES) $::env(TOP_TILE_LIB)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(TOP_TILE_LEF)] {
    read_lef $lef
}
read_verilog $results/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Tile number from the instance name, such as g_tile[5].u_tile
proc tile_index {inst} {
    if {![regexp {u_tile\D*(\d+)} [$inst getName] -> index] && ![regexp {(\d+)} [$inst getName] -> index]} {
        error "no tile number in instance name [$inst getName]"
    }
    return $index
}

# ==============================================================
# Scan flops
# ==============================================================

source $script_dir/scan_swap.tcl

# ==============================================================
# Die
# ==============================================================
# Two rows of tiles face a spine whose height is set by its
# eastward wiring. The tile rows run flush with the core's west and
# east edges, and the intake and the drain arbiter take the ends of
# the spine itself.

set db          [ord::get_db]
set block       [ord::get_db_block]
set tile_master [$db findMaster $::env(TOP_TILE_MASTER)]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend tiles $inst
    }
}
set columns [expr {[llength $tiles] / 2}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

set channel      [snap_up $::env(TOP_CHANNEL) $site_width]
set spine_height [snap_up $::env(TOP_SPINE_HEIGHT) $row_height]
set margin       $::env(TOP_CORE_MARGIN)

# place_macro moves each tile onto its pin tracks by a few tens of
# nm, so two sites of slack at each end keep every tile in the core.
set end_slack   [expr {2 * $site_width}]
set core_width  [snap_up [expr {$columns * $tile_width + ($columns - 1) * $channel + 2 * $end_slack}] $site_width]
set core_height [expr {2 * [snap_up $tile_height $row_height] + $spine_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set spine_bottom [expr {$margin + [snap_up $tile_height $row_height]}]
set spine_top    [expr {$spine_bottom + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts "Die $die_width x $die_height um, $columns tile columns, spine $spine_bottom to $spine_top um"

# ==============================================================
# Tiles, taps, pins and power grid
# ==============================================================

source $script_dir/macros.tcl

# Rows are cut around each tile by the halo, so no cell lands in
# the 6 um channels and the tiles' port edges stay clear.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(TOP_HALO_X) \
    -halo_width_y   $::env(TOP_HALO_Y)

source $script_dir/pins.tcl
source $script_dir/pdn.tcl

# Tie cells
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    repair_tie_fanout -separation 0 [lindex [get_lib_pins */[join $tie /]] 0]
}

report_design_area
write_db $results/2_floorplan.odb
