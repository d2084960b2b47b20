# ==============================================================
# pins.tcl: top pins by interface and edge
# ==============================================================

set die_right [expr {$margin * 2 + $core_width}]
set die_top   [expr {$margin * 2 + $core_height}]

# ==============================================================
# Clocks
# ==============================================================
# clk enters on the spine's centre line at the west edge, where the
# trunk starts. pclk stays at the east end with the register block.

set clock_y [expr {0.016 + round(($spine_middle - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk  -layer M6 -location [list 0 $clock_y]          -pin_size {0.192 0.032} -force_to_die_boundary
place_pin -pin_name pclk -layer M6 -location [list $die_right $clock_y] -pin_size {0.192 0.032} -force_to_die_boundary

# ==============================================================
# Scan
# ==============================================================
# Each tile's scan pins sit on the die edge behind the tile, straight
# above its own scan pins, so the chains cross the tile on M7 and
# take no spine tracks. The top's own chains enter on the north edge
# and leave on the south edge, spread from west to east in index
# order, with the pclk chain last.

set m7_offset 0.016
set m7_pitch  0.064
set taken     [dict create]

proc place_scan_pin {port x edge} {
    global taken m7_offset m7_pitch die_top
    set track [expr {round(($x - $m7_offset) / $m7_pitch)}]
    while {[dict exists $taken $edge,$track] || [dict exists $taken $edge,[expr {$track - 1}]]} {
        incr track 2
    }
    dict set taken $edge,$track 1
    set y [expr {$edge eq "north" ? $die_top : 0}]
    place_pin -pin_name $port -layer M7 -location [list [expr {$m7_offset + $track * $m7_pitch}] $y] \
        -pin_size {0.032 0.192} -force_to_die_boundary
}

set tile_chains [llength [lsearch -all [lmap term [$tile_master getMTerms] {$term getName}] {scan_in*}]]
set all_chains  [llength [get_ports {scan_in[*]}]]
set top_chains  [expr {$all_chains - [llength $tiles] * $tile_chains}]

foreach inst $tiles {
    set orientation [$inst getOrient]
    set edge [expr {$orientation eq "R0" ? "north" : "south"}]
    set index [tile_index $inst]
    for {set k 0} {$k < $tile_chains} {incr k} {
        set bit [expr {$index * $tile_chains + $k}]
        foreach {tile_pin port} [list scan_in\[$k\] scan_in\[$bit\] scan_out\[$k\] scan_out\[$bit\]] {
            set box [[$inst findITerm $tile_pin] getBBox]
            set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            place_scan_pin $port $x $edge
        }
    }
}

for {set j 0} {$j < $top_chains} {incr j} {
    set bit [expr {$all_chains - $top_chains + $j}]
    set x [expr {$margin + ($j + 0.5) * $core_width / $top_chains}]
    place_scan_pin scan_in\[$bit\]  $x north
    place_scan_pin scan_out\[$bit\] $x south
}

place_scan_pin scan_en [expr {$die_right / 2}] north

# ==============================================================
# Quad stream, work records and APB
# ==============================================================
# The stream enters the intake at the west end of the spine, and the
# records and APB leave from the east end, all within the spine's
# height.

set spine_span "[expr {$spine_bottom + 1}]-[expr {$spine_top - 1}]"
set west_pins [get_ports {quad_valid[*] quad_data[*] quad_ready rst_n}]
set_io_pin_constraint -region left:$spine_span -pin_names $west_pins
set_io_pin_constraint -region right:$spine_span \
    -pin_names [get_ports {rec_valid rec_data[*] rec_ready presetn apb_*}]

# Left free, the pin placer packed the 646 west pins into 40 um of the
# 89 um spine, and global routing overflowed on 94 edges just inside
# that edge after the tree (12 tiles, commit d2f5e50). The minimum
# distance spreads them over the spine's height.
set pin_distance [expr {($spine_top - $spine_bottom - 2) / [llength $west_pins]}]
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance $pin_distance
