# ==============================================================
# top_write_views.tcl: tile abstract and timing view, one corner
# ==============================================================
# Run once per corner: with several corners loaded, every view
# gets the slow clock-to-output.

set corner   $::env(VIEW_CORNER)
set database $::env(TILE_DB)
set views    $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_CORES)

# Libraries of this corner
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_db $database
set block [ord::get_db_block]
set cell  [$block getName]

# Clock
# The view is written without a driving cell on any port: a driver
# would be counted into every arc and hide hold at the top.
create_clock -name clk -period 1000 [get_ports clk]
set has_tree [expr {[llength [get_cells -quiet -filter "ref_name =~ *BUF*" *cts*]] > 0}]
if {$has_tree} {
    set_propagated_clock [all_clocks]
}

# Parasitics
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Timing view
file mkdir $views
write_timing_model -library_name ${cell}_${corner} $views/${cell}_${corner}.lib

# Abstract, written with the slow view
if {$corner eq "SS"} {
    write_abstract_lef $views/${cell}.lef
}
