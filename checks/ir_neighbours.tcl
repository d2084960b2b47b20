# ==============================================================
# ir_neighbours.tcl: static IR drop of the top's grid
# ==============================================================

set out    $::env(IR_OUT)
set master $::env(IR_TILE_MASTER)
file mkdir $out

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Tiles and floorplan outline
# --------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master} {
    lappend tiles $inst
  }
}

# The map reads the die and the tiles' places from a DEF, so a DEF of
# just those is written rather than the whole design's.
set orients {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FE MXR90 FW}
set die [$block getDieArea]
set handle [open $out/floorplan.def w]
puts $handle "VERSION 5.8 ;"
puts $handle "DESIGN [$block getName] ;"
puts $handle "UNITS DISTANCE MICRONS $dbu ;"
puts $handle "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
puts $handle "COMPONENTS [llength $tiles] ;"
foreach inst $tiles {
  lassign [$inst getLocation] x y
  puts $handle "- [$inst getName] $master + PLACED ( $x $y ) [dict get $orients [$inst getOrient]] ;"
  puts "IR_TILE [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
puts $handle "END COMPONENTS"
puts $handle "END DESIGN"
close $handle

set handle [open $out/tile_outline.lef w]
foreach inst [lrange $tiles 0 0] {
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  puts $handle "MACRO $master"
  puts $handle "  SIZE $width BY $height ;"
  puts $handle "END $master"
}
close $handle

if {$::env(IR_MODE) eq "inventory"} {
  puts "IR_COMPLETE"
  exit
}

# --------------------------------------------------------------
# Layer resistances
# --------------------------------------------------------------
# setRC.tcl gives kilohms per micron of minimum-width wire and kilohms
# per cut. A layer that it leaves out (M8, M9 and V9 on ASAP7) takes
# the value of the nearest layer of its type below, as the sign-off
# does, because the database holds no usable value for them.
set kit [dict create]
set handle [open $::env(IR_KIT_RC)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name value
  dict set kit $name $value
}
close $handle

set below [dict create ROUTING {} CUT {}]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  set name   [$layer getName]
  set stored [$layer getResistance]
  if {[dict exists $kit $name]} {
    set ohms [expr {[dict get $kit $name] * 1e3}]
    if {$type eq "ROUTING"} {
      set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}]
    }
    set origin kit
    dict set below $type [list $ohms $name]
  } elseif {[dict get $below $type] ne ""} {
    lassign [dict get $below $type] ohms from
    set origin as_$from
  } else {
    set ohms 0.0
    set origin none
  }
  $layer setResistance $ohms
  puts "IR_RESISTANCE $name $type $ohms $origin $stored"
}

# --------------------------------------------------------------
# Instance power
# --------------------------------------------------------------
set powers [dict create]
set handle [open $::env(IR_POWERS)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name cell watts
  dict set powers $name [list $cell $watts]
}
close $handle

set scene     [sta::cmd_scene]
set matched   0
set unpowered {}
set differs   {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    lappend unpowered $name
    continue
  }
  lassign [dict get $powers $name] cell watts
  if {$cell ne [[$inst getMaster] getName]} {
    lappend differs $name
  }
  if {$watts > 0.0} {
    psm::set_inst_power $inst $scene $watts
  }
  incr matched
}
puts "IR_INSTANCES [llength [$block getInsts]] $matched"
foreach name [lrange $unpowered 0 9] {
  puts "IR_UNPOWERED $name"
}
foreach name [lrange $differs 0 9] {
  puts "IR_MASTER_DIFFERS $name"
}
if {[dict size $powers] > $matched} {
  puts "IR_UNMATCHED [expr {[dict size $powers] - $matched}]"
}

# --------------------------------------------------------------
# Supplies and sources
# --------------------------------------------------------------
set supply $::env(IR_SUPPLY)
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

set points [dict create]
set handle [open $::env(IR_SOURCES)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name layer x y
  dict lappend points $name [list $layer $x $y]
}
close $handle

# The solver ties each source square to the nearest node of the net's
# top layer when the square misses the net, so every point is first
# held to a wire of its own net and layer, and must be on the top layer.
set off 0
foreach name $::env(IR_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "IR_SOURCE_OFF $name has no net"
    incr off
    continue
  }
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]

  set boxes [dict create]
  set top_level 0
  set top_layer ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      dict lappend boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }
  puts "IR_TOP_LAYER $name $top_layer"

  set handle [open $out/$name.vsrc w]
  foreach point [expr {[dict exists $points $name] ? [dict get $points $name] : {}}] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size 0
    if {$layer eq $top_layer && [dict exists $boxes $layer]} {
      foreach box [dict get $boxes $layer] {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set size [expr {max($size, min($x1 - $x0, $y1 - $y0))}]
        }
      }
    }
    if {$size == 0} {
      puts "IR_SOURCE_OFF $name $layer $x $y"
      incr off
      continue
    }
    puts "IR_SOURCE $name $layer $x $y [expr {$size / double($dbu)}]"
    puts $handle "$x, $y, [expr {$size / double($dbu)}], $volts"
  }
  close $handle
}

# --------------------------------------------------------------
# Solve
# --------------------------------------------------------------
if {$off > 0} {
  puts "IR_COMPLETE"
  exit
}
foreach name $::env(IR_NETS) {
  analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv
}
puts "IR_COMPLETE"
