# ==============================================================
# pdn.tcl: spine grid and M8/M9 mesh over the whole die
# ==============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Spine and end cells
# ==============================================================
# Rails on M1 and M2 and straps on M5 and M6 as in the tile. The
# straps stop at the tiles, whose own straps take over below M7.

set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# ==============================================================
# Mesh
# ==============================================================
# Each rail has a 1.6 um strap on M8 and M9. 1.6 um stays below the
# 1.805 um at which M8 needs two cuts. The M9 straps repeat every
# 10 um, so a bump of either rail on a 50 um pitch lands on its own
# M9 strap.
#
# M8 is cut at the tiles and runs along the spine beside its M6
# straps. A stack from M5 to M8 is dropped wherever its M6 landing
# meets the other rail's M6 strap, so M8 repeats at twice the M6
# pitch with each strap centred between two M6 pairs. At a 10 um
# pitch only one M8 strap of five had stacks on VDD and two on VSS
# (run tvm_top_final_01).

set m6_pair   [expr {2 * $m6_width + $m6_spacing}]
set m8_offset [expr {$m6_offset - $m6_width / 2 + ($m6_pair + $m6_pitch) / 2}]
add_pdn_stripe  -grid top -layer M8 -width 1.6 -spacing [expr {$m6_pitch - 1.6}] -pitch [expr {2 * $m6_pitch}] \
    -offset $m8_offset
add_pdn_stripe  -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Vias
# A stack from the spine's M6 straps to M9 as well leaves pdngen
# unable to repair the spine as a channel (PDN-0179). Cut pitches of
# 0.114 um keep the V5 to V8 arrays to the deck's spacing, since
# pdngen packs them at 34 nm by default. Each M5 to M8 stack keeps
# four rows of cuts, so its M6 and M7 landings take about seven M6
# tracks in place of the 25 under a full 1.6 um array.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================
# Tiles
# ==============================================================
# Stacked vias join the M9 straps to each tile's M6 straps where
# they cross. A full array under a 1.6 um M9 strap leaves M7 landings
# 1.54 um wide, and M7 may be at most 0.64 um wide across its
# direction (M7.W.2, 176 markers in run tvm_top_eco_01), so each stack
# keeps four columns of cuts.
#
# The grid's halo is one row short of the placement halo. The rows
# start exactly at the placement halo, so with the same halo the
# spine's M5 straps stopped short of the outer rail of the first and
# last rows (VSS at the south edge, VDD at the north edge), which
# then carried their rows' current along M1 and M2 alone.

set grid_halo_y [expr {$::env(TOP_HALO_Y) - $row_height}]
define_pdn_grid -name tile -macro -cells $::env(TOP_TILE_MASTER) -voltage_domains CORE \
    -halo [list $::env(TOP_HALO_X) $grid_halo_y $::env(TOP_HALO_X) $grid_halo_y]
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4

pdngen
