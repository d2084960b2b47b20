# ==============================================================
# join_bands.tcl: new cells join the band they sit in
# ==============================================================

# The two bands cover the core, and the legalizer keeps cells of no
# group out of both, so every buffer added since the last
# legalization must join a band before detailed_placement.
set block     [ord::get_db_block]
set band_edge [[lindex [[$block findRegion bitmap_band] getBoundaries] 0] yMin]
set joined    0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
  if {[lindex [$inst getLocation] 1] >= $band_edge} {
    [$block findGroup bitmap_cells] addInst $inst
  } else {
    [$block findGroup datapath_cells] addInst $inst
  }
  incr joined
}
puts "join_bands: $joined cells joined a band"
