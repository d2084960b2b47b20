# ==============================================================
# write_top_views.tcl: hand-off views of the top, one corner
# ==============================================================
# Run once per corner: with several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses.

set corner   $::env(VIEW_CORNER)
set handoff  $::env(TOP_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------
# Libraries of this corner
# --------------------------------------------------------------
foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $::env(TOP_TILE_VIEWS)/tvm_tile_$corner.lib

# --------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------
set database $::env(TOP_HANDOFF_DB)
read_db $database
set block [ord::get_db_block]

# A database without detailed routing has no wires to extract.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "write_top_views: [file tail $database] has no routed signal net"
}

set ::clock_tree_built 1
read_sdc flow/constraints/tvm_top_view.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/tvm_top_$corner.spef
read_spef $handoff/tvm_top_$corner.spef

# --------------------------------------------------------------
# Timing view
# --------------------------------------------------------------
# write_timing_model sets the timing derates aside, so every arc is
# nominal for its corner and the chip applies its own variation.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name tvm_top_$corner $handoff/tvm_top_$corner.lib

# --------------------------------------------------------------
# Abstract, netlist and constraints
# --------------------------------------------------------------
# The platform adds its decap cells of the R and SL flavours to the
# fill list, and they have no timing view, so they leave the netlist
# with the fill and tap cells. The written SDC is the functional one,
# with its port budgets resolved against this layout's clock arrival.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tvm_top.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/tvm_top.v
    read_sdc flow/constraints/tvm_top.sdc
    write_sdc -no_timestamp $handoff/tvm_top.sdc
}
