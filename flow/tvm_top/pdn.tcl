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

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ==============================================================
# Mesh
# ==============================================================
# Each rail has a 1.6 um strap every 10 um on M8 and M9, so a bump
# of either rail on a 50 um pitch lands on its own M9 strap. 1.6 um
# stays below the 1.805 um at which M8 needs two cuts.

add_pdn_stripe  -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe  -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Vias
# The spine's M5 straps reach the mesh through stacks to M8. A
# stack from its M6 straps to M9 as well leaves pdngen unable to
# repair the spine as a channel (PDN-0179). Cut pitches of 0.114 um
# keep the V5 to V8 arrays to the deck's spacing, since pdngen packs
# them at 34 nm by default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================
# Tiles
# ==============================================================
# Stacked vias join the M9 straps to each tile's M6 straps where
# they cross.

define_pdn_grid -name tile -macro -cells $::env(TOP_TILE_MASTER) -voltage_domains CORE \
    -halo [list $::env(TOP_HALO_X) $::env(TOP_HALO_Y) $::env(TOP_HALO_X) $::env(TOP_HALO_Y)]
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114}

pdngen
