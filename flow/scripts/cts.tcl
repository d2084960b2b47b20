# ==============================================================
# cts.tcl: clock tree and timing repair of the tile
# ==============================================================

set tile_corners {SS FF}
source flow/scripts/tile_libs.tcl
read_db $::env(TILE_BUILD)/3_place.odb
read_sdc flow/constraints/tvm_tile.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wire at 51 ohm/um against 19 on M5,
# which makes the tree deeper and slower than it routes.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# The root gate stays fixed beside the clk pin, so the tree below
# it starts at the centre of the south edge.
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Gate branch balancing
# --------------------------------------------------------------
# The tree builder balances the branches behind the clock gates only
# coarsely, and left them up to 60 ps early at SS. Each early branch
# gets delay buffers on its gate's clock input, one per pass, until
# its mean arrival is within a step of the latest branch.
proc branch_registers {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend pins [$inst getName]/CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[branch_registers [$out getNet]]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set sum    [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set pins [branch_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $pins]} {
    dict set branches [$inst getName] $pins
  }
}

# Registers on the root gate or the clk port form one more branch
set gated {}
foreach pin [concat {*}[dict values $branches]] {
  dict set gated $pin 1
}
set others {}
foreach inst [$block getInsts] {
  set pin [$inst getName]/CLK
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $gated $pin]} {
    lappend others $pin
  }
}
puts "cts: [dict size $branches] gated branches, [llength $others] other registers"

# The target is the mean of the registers on no gate of their own,
# taken once, so that a branch that overshoots by part of a buffer
# does not raise the target of the next pass.
estimate_parasitics -placement
worst_slack -max
set target [mean_arrival $others]

set delay_count 0
for {set pass 0} {$pass < $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  set inserted 0
  dict for {gate pins} $branches {
    if {[mean_arrival $pins] > $target - $::env(CLOCK_BALANCE_STEP_PS)} continue
    set location [[$block findInst $gate] getLocation]
    insert_buffer \
      -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
      -load_pins   [get_pins $gate/CLK] \
      -location    [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clock_delay_$delay_count \
      -net_name    clock_delay_net_$delay_count
    incr delay_count
    incr inserted
  }
  puts [format "cts: balancing pass %d, target %.1f ps, %d delay buffers" $pass $target $inserted]
  if {!$inserted} break
  estimate_parasitics -placement
  worst_slack -max
}

# Port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc flow/constraints/tvm_tile.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source flow/scripts/join_bands.tcl

detailed_placement

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN_PS)
source flow/scripts/join_bands.tcl

detailed_placement
check_placement -verbose

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(TILE_BUILD)/4_cts

report_cts -out_file ${reports}_tree.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${reports}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${reports}_electrical.rpt

report_clock_latency -scenes SS -digits 1 >  ${reports}_clock.rpt
report_clock_skew    -scenes SS -digits 1 >> ${reports}_clock.rpt
report_clock_latency -scenes FF -digits 1 >> ${reports}_clock.rpt
report_clock_skew    -scenes FF -digits 1 >> ${reports}_clock.rpt

set summary [open ${reports}_summary.txt w]
puts $summary [format "setup_wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps        %.1f" [total_negative_slack -min]]
close $summary
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(TILE_BUILD)/4_cts.odb
