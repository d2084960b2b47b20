# ==============================================================
# tile_libs.tcl: timing corners of the tile stages
# ==============================================================

# A stage sets tile_corners before sourcing this file. The first
# corner is the slow one, the placement stages read it alone.
if {![info exists tile_corners]} {
  set tile_corners SS
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$tile_corners
foreach corner $tile_corners {
  foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
}
