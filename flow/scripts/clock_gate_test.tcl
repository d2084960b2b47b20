# ==============================================================
# clock_gate_test.tcl: clock-gate test enables onto scan_en
# ==============================================================

set block       [ord::get_db_block]
set scan_port   [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "clock_gate_test: port scan_en is missing or unconnected"
}
set scan_enable [$scan_port getNet]

# Yosys tied every inserted gate's SE low
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr moved
}
puts "clock_gate_test: $moved clock-gate test enables moved onto scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set tie_net "NULL"
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { set tie_net [$pin getNet] }
  }
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
}
