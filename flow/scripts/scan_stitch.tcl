# ==============================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ==============================================================

set block [ord::get_db_block]

# --------------------------------------------------------------
# Flops by slice
# --------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
set chains     $::env(SCAN_CHAINS)
if {$flop_count > $chains * $::env(SCAN_MAX_FLOPS)} {
  error "scan_stitch: $flop_count flops do not fit $chains chains of $::env(SCAN_MAX_FLOPS)"
}

# Each slice runs north along its west half and back south along
# its east half, so both ends lie near the south edge.
set flops  [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last  [expr {($chain + 1) * $flop_count / $chains - 1}]
  set slice [lrange $flops $first $last]
  set half  [expr {[llength $slice] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
  lappend orders [concat $north $south]
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------
# SDFH has only QN, so every link inverts. Pattern generation
# reads the same cells, so this needs no lockup or inverter.
set report  [open $::env(TILE_BUILD)/3_scan_chains.txt w]
set dropped {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_net   [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_port [$block findBTerm scan_out\[$chain\]]
  lappend dropped [$out_port getNet]
  $out_port disconnect

  set previous $in_net
  foreach entry [lindex $orders $chain] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  $out_port connect $previous
  puts $report "chain $chain flops [llength [lindex $orders $chain]]"
}
close $report

# Tie cells that drove the scan outputs
foreach net [lsort -unique $dropped] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  foreach pin [$net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: $flop_count flops in $chains chains"
