# ==============================================================
# scan_swap.tcl: scan flops, test enables and tile chains
# ==============================================================

set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_net  [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_net
}

# Remove a tie cell once it drives nothing
proc drop_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $terms 0] getInst]
        odb::dbNet_destroy $net
    }
}

# Flops
# scan_replace crashes on ASAP7, so each flop is rebuilt as its SDFH
# or SDFL twin under its own name. SI stays open until the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}
puts "Scan: $swapped flops swapped"

# Clock gate test enables
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set old    [$enable getNet]
    if {$old ne $scan_net} {
        $enable disconnect
        $enable connect $scan_net
        drop_idle_tie $old
    }
}

# Tile chains
# Bits TILE_CHAINS*t to TILE_CHAINS*t+TILE_CHAINS-1 of the scan
# ports run straight through tile t.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_TILE_MASTER)} {
        continue
    }
    set index  [tile_index $inst]
    set enable [$inst findITerm scan_en]
    set old    [$enable getNet]
    if {$old ne $scan_net} {
        $enable disconnect
        $enable connect $scan_net
        drop_idle_tie $old
    }
    set chains [llength [lsearch -all [lmap term [[$inst getMaster] getMTerms] {$term getName}] {scan_in*}]]
    for {set k 0} {$k < $chains} {incr k} {
        set bit [expr {$index * $chains + $k}]

        set port [$block findBTerm scan_in\[$bit\]]
        set net  [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in\[$bit\]]
            $port connect $net
        }
        set pin [$inst findITerm scan_in\[$k\]]
        set old [$pin getNet]
        if {$old ne $net} {
            $pin disconnect
            $pin connect $net
            drop_idle_tie $old
        }

        set port [$block findBTerm scan_out\[$bit\]]
        set pin  [$inst findITerm scan_out\[$k\]]
        set net  [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_out_$k]
            $pin connect $net
        }
        set old [$port getNet]
        if {$old ne $net} {
            $port disconnect
            $port connect $net
            drop_idle_tie $old
        }
    }
}

# Top chains
# Their scan outputs are freed from the RTL's tie now and driven by
# the stitched chains after global placement.
set tile_count [llength [get_cells -quiet -filter "ref_name == $::env(TOP_TILE_MASTER)" *]]
set all_chains [llength [get_ports {scan_out[*]}]]
set tile_chains [llength [lsearch -all [lmap term [[$db findMaster $::env(TOP_TILE_MASTER)] getMTerms] {$term getName}] {scan_in*}]]
for {set bit [expr {$tile_count * $tile_chains}]} {$bit < $all_chains} {incr bit} {
    set port [$block findBTerm scan_out\[$bit\]]
    set old  [$port getNet]
    $port disconnect
    drop_idle_tie $old
}
