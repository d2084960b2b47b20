# ==============================================================
# flat_timing.tcl: flat timing of the top and its tiles
# ==============================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set reports  $::env(FLAT_REPORTS)
set tile     $::env(FLAT_TILE_MODULE)
set clock    $::env(FLAT_CLOCK)
file mkdir $reports

# --------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------
set tile_corners $corner
source flow/scripts/tile_libs.tcl

if {$::env(FLAT_TILE_NETLIST) ne ""} {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP_MODULE)

set tiles {}
foreach instance [get_cells -quiet -filter "ref_name == $tile" *] {
  lappend tiles [get_full_name $instance]
}
set tiles [lsort -dictionary $tiles]

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
# Every copy of the tile takes the tile's own SPEF below its
# instance, so the flat nets join at the tile pins.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $tiles {
  read_spef -path $instance $::env(FLAT_TILE_SPEF)
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE is held at
# 1, which leaves every gated register unclocked in shift mode. The
# test enables of the gates are held at 0 ahead of the SDC, so that
# its mean clock arrival counts every register. The gate then passes
# the clock by the same arcs, and every flop still shifts.
set gate_tests [get_pins -quiet -filter "lib_pin_name == SE" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
if {[llength $gate_tests]} {
  set_case_analysis 0 $gate_tests
}
suppress_msg 1521

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Parasitic annotation
# --------------------------------------------------------------
# A driver with no load has no wire to extract, so only drivers
# that reach a load count against the annotation.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

set section   ""
set floating  0
set loaded    {}
set partial   0
set handle    [open $reports/annotation.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "unannotated" && [string trim $line] ne "" && [llength $loaded] < 100} {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "flat_timing: unannotated driver $name is neither a pin nor a port"
    }
    # An unconnected port comes back from get_fanout as its own pin, a
    # different object from the port, so the two are compared by name.
    set loads [lsearch -all -inline -not -exact \
      [lmap pin [get_fanout -from $driver -flat -pin_levels 1] {get_full_name $pin}] [get_full_name $driver]]
    if {![llength $loads]} {
      incr floating
    } else {
      lappend loaded $name
    }
  }
}
close $handle

# --------------------------------------------------------------
# Slack and worst paths
# --------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt

# --------------------------------------------------------------
# Register clock arrivals
# --------------------------------------------------------------
# Each register is taken midway between its early and late rising
# arrival, as the tile views measure their insertion delay.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  return [list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
}

set unclocked 0
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[arrival $pin] eq ""} {
    incr unclocked
  }
}

set clock_pin_of [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

# The scan ports carry shift data at the tester's rate only, and
# the clock ports feed the tree, so none of them has a port register.
proc port_pins {instance} {
  if {$instance eq ""} {
    set candidates [concat [all_inputs] [all_outputs]]
  } else {
    set candidates [get_pins $instance/*]
  }
  set pins {}
  foreach pin $candidates {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regexp {^(clk|pclk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $port]} continue
    lappend pins $pin
  }
  return $pins
}

# Data pins and startpoints map to the clock pin of their register
proc register_of {pin} {
  upvar #0 clock_pin_of clock_pin_of
  if {[catch {$pin instance} instance] || $instance eq "NULL"} {
    return ""
  }
  set name [get_full_name $instance]
  if {![dict exists $clock_pin_of $name]} {
    return ""
  }
  return [dict get $clock_pin_of $name]
}

proc level_of {name} {
  upvar #0 tiles tiles
  if {![llength $tiles]} {
    return tile
  }
  foreach instance $tiles {
    if {[string first "$instance/" $name] == 0} {
      return tile
    }
  }
  return top
}

set rows [dict create]
foreach instance [expr {[llength $tiles] ? $tiles : [list ""]}] {
  foreach pin [port_pins $instance] {
    if {[get_property $pin direction] eq "input"} {
      set found [concat [get_fanout -from $pin -endpoints_only -flat] [get_fanin -to $pin -startpoints_only -flat]]
    } else {
      set found [concat [get_fanin -to $pin -startpoints_only -flat] [get_fanout -from $pin -endpoints_only -flat]]
    }
    foreach end $found {
      set register [register_of $end]
      if {$register eq ""} continue
      set name [get_full_name $register]
      if {![dict exists $rows $name]} {
        dict set rows $name [list [level_of $name] [expr {$instance eq "" ? "-" : $instance}] $register]
      }
    }
  }
}

set handle [open $reports/arrivals.tsv w]
puts $handle "level\tinstance\tpin\tearly_ps\tlate_ps\tmid_ps"
dict for {name row} $rows {
  lassign $row level instance register
  set times [arrival $register]
  if {$times eq ""} {
    puts $handle "$level\t$instance\t$name\tnone\tnone\tnone"
    continue
  }
  lassign $times early late
  puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $level $instance $name $early $late [expr {($early + $late) / 2.0}]]
}
close $handle

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
set handle [open $reports/summary.txt w]
puts $handle [format "mode                  %s" $mode]
puts $handle [format "corner                %s" $corner]
puts $handle [format "tiles                 %d" [llength $tiles]]
puts $handle [format "held_gate_tests       %d" [llength $gate_tests]]
puts $handle [format "registers             %d" $registers]
puts $handle [format "unclocked_registers   %d" $unclocked]
puts $handle [format "port_registers        %d" [dict size $rows]]
puts $handle [format "unannotated_drivers   %d" [llength $loaded]]
puts $handle [format "floating_drivers      %d" $floating]
puts $handle [format "partial_drivers       %d" $partial]
puts $handle [format "setup_wns_ps          %.1f" [worst_slack -max]]
puts $handle [format "setup_tns_ps          %.1f" [total_negative_slack -max]]
puts $handle [format "hold_wns_ps           %.1f" [worst_slack -min]]
puts $handle [format "hold_tns_ps           %.1f" [total_negative_slack -min]]
foreach name [lrange $loaded 0 19] {
  puts $handle "unannotated           $name"
}
puts $handle "complete              1"
close $handle
