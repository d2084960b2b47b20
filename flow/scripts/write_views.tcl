# ==============================================================
# write_views.tcl: hand-off views of the tile, one corner
# ==============================================================

set corner       $::env(VIEW_CORNER)
set tile_corners $corner
source flow/scripts/tile_libs.tcl
read_db $::env(TILE_BUILD)/6_final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/tvm_tile_view.sdc
set_propagated_clock [all_clocks]

set views    $::env(TILE_BUILD)/views
set platform $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tvm_tile_$corner.spef
read_spef $views/tvm_tile_$corner.spef

# --------------------------------------------------------------
# Clock insertion delay
# --------------------------------------------------------------
# The arrival of each register is taken midway between its early
# and late arrival, as the top's balance sees it.
report_worst_slack -max -digits 1
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      error "write_views: [get_full_name $pin] has no clock arrival"
    }
    lappend arrivals [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
  }
  return [lsort -real $arrivals]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The tile's tree is held to its target with the clk pin driven by an
# ideal edge, as the tile's clock tree stage built it. A tile that
# moved away from the target must not hand off views silently; the
# check fails only after the report is written.
set ideal_mean [mean [register_arrivals]]
set offset     [expr {$ideal_mean - $::env(CLOCK_INSERTION_PS)}]

# The views are written with the slew that the top's clock taps give
# the clk pin, which makes the tile's tree slower (by about 11 ps at
# SS on the tile of tvm_top_route_11); the top balances its registers
# to the insertion delay reported here.
set clock_slew $::env(VIEW_CLOCK_SLEW_${corner}_PS)
set_input_transition $clock_slew [get_ports clk]
report_worst_slack -max -digits 1
set arrivals [register_arrivals]
set mean     [mean $arrivals]
set spread   [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]

set report [open $views/tvm_tile_clock_$corner.txt w]
puts $report [format "corner             %s" $corner]
puts $report [format "registers          %d" [llength $arrivals]]
puts $report [format "clock_pin_slew_ps  %.1f" $clock_slew]
puts $report [format "insertion_mean_ps  %.1f" $mean]
puts $report [format "insertion_min_ps   %.1f" [lindex $arrivals 0]]
puts $report [format "insertion_max_ps   %.1f" [lindex $arrivals end]]
puts $report [format "spread_ps          %.1f" $spread]
puts $report [format "ideal_edge_mean_ps %.1f" $ideal_mean]
close $report

if {$corner eq "SS" && abs($offset) > $::env(CLOCK_INSERTION_TOLERANCE_PS)} {
  error [format "write_views: SS insertion delay %.1f ps (ideal clk edge) is %.1f ps from the target of %s ps" \
    $ideal_mean $offset $::env(CLOCK_INSERTION_PS)]
}

# --------------------------------------------------------------
# Timing view
# --------------------------------------------------------------
write_timing_model -library_name tvm_tile_$corner $views/tvm_tile_${corner}_model.lib

# --------------------------------------------------------------
# Input checks
# --------------------------------------------------------------
# write_timing_model leaves the timing derates out and writes each
# input's setup and hold as one scalar at the session's input
# transition, 0 ps. The top applies its derates to the tile's arcs
# but not to checks, so the tile's on-chip variation was missing from
# every input check, and the top's slower edges were not seen: on
# tvm_top_route_11 the view gave in_data[108] a setup of -110.4 ps
# where the tile's own paths with derates and the top's 192 ps edge
# give -51.7 ps, and the flat analysis of the top missed by 47.6 ps.
#
# Each data input's checks are therefore measured here with the
# derates, from an input delay of 0 at the clk port's edge: setup is
# the period less the worst setup slack, at the slowest edge that the
# top may give the pin (VIEW_INPUT_SLEW_PS, which the view sets as
# the pin's max_transition); hold is the negated worst hold slack, at
# an ideal edge, which gives the largest hold. view_checks.py writes
# them into the model's check arcs.
# scan_en is held by the views' case analysis and has no checks.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend data_inputs $port
  }
}
set period      [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk $data_inputs
set checks [open $views/tvm_tile_checks_$corner.tsv w]
puts $checks "# write_views.tcl: input checks of tvm_tile at $corner, in ps (generated)"
puts $checks [join {port setup_rise setup_fall hold_rise hold_fall} \t]
set_input_transition $::env(VIEW_INPUT_SLEW_PS) $data_inputs
foreach port $data_inputs {
  set name [get_full_name $port]
  set row($name) {}
  foreach edge {rise fall} {
    set slack [get_property $port slack_max_$edge]
    lappend row($name) [expr {$slack eq "INF" ? "-" : [format %.3f [expr {$period - $slack}]]}]
  }
}
set_input_transition 0 $data_inputs
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slack [get_property $port slack_min_$edge]
    lappend row($name) [expr {$slack eq "INF" ? "-" : [format %.3f [expr {-$slack}]]}]
  }
  puts $checks [join [concat [list $name] $row($name)] \t]
}
close $checks
unset_input_delay -clock clk $data_inputs

# --------------------------------------------------------------
# Clock-to-output arrivals
# --------------------------------------------------------------
# The top reads hold from the model's one clock-to-output arc, which
# write_timing_model takes from the late path. view_arcs.py puts the
# early arrivals into the views of VIEW_EARLY_CORNERS.
set arrivals_file  $views/tvm_tile_arcs_$corner.tsv
set arrivals_model $views/tvm_tile_${corner}_model.lib
source flow/scripts/output_arrivals.tcl

# --------------------------------------------------------------
# Abstract, netlist and constraints
# --------------------------------------------------------------
# The supply pins are the M6 straps, which the top joins from its
# mesh by stacked vias.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tvm_tile.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/tvm_tile.v
  read_sdc flow/constraints/tvm_tile.sdc
  write_sdc -no_timestamp $views/tvm_tile.sdc
}
