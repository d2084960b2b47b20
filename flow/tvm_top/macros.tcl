# ==============================================================
# macros.tcl: tile rows on both sides of the spine
# ==============================================================
# Tiles 2k and 2k+1 form pair k in column k from the west. The even
# tile sits in the north row (R0) and the odd one in the south row
# (MX), so every port edge faces the spine.

set pitch [expr {$tile_width + $channel}]

foreach inst $tiles {
    set index  [tile_index $inst]
    set column [expr {$index / 2}]
    set x [expr {$margin + $end_slack + $column * $pitch}]
    if {$index % 2 == 0} {
        set y           $spine_top
        set orientation R0
    } else {
        set y           $margin
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
