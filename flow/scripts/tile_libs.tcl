# ==============================================================
# tile_libs.tcl: slow-corner timing view of the tile stages
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
