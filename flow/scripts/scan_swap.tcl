# ==============================================================
# scan_swap.tcl: scan flops in place of the plain flops
# ==============================================================

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has two more pins than DFFHQN, so swapMaster refuses it and
# each flop is rebuilt under its own name. SI stays open until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops replaced by SDFH"

# Any other register type would leave a hole in the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan_swap: [$inst getName] ($master) has no scan twin"
  }
}
