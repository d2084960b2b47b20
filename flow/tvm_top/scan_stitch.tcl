# ==============================================================
# scan_stitch.tcl: chains of the top's own flops by location
# ==============================================================

set block     [ord::get_db_block]
set max_chain $::env(TOP_SCAN_MAX_CHAIN)

set tile_master [[ord::get_db] findMaster $::env(TOP_TILE_MASTER)]
set tile_chains [llength [lsearch -all [lmap term [$tile_master getMTerms] {$term getName}] {scan_in*}]]
set tile_count  [llength [get_cells -quiet -filter "ref_name == $::env(TOP_TILE_MASTER)" *]]
set all_chains  [llength [get_ports {scan_in[*]}]]
set top_chains  [expr {$all_chains - $tile_count * $tile_chains}]
set first_bit   [expr {$all_chains - $top_chains}]

# Domains
set domain [dict create]
foreach clock {clk pclk} {
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set domain $inst $clock
        }
    }
}
set unclocked 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        puts "Scan: no clock reaches [$inst getName]"
        incr unclocked
    }
}
if {$unclocked > 0} {
    error "Scan: $unclocked scan flops have no clock"
}

# A synchronizer's first stage takes its D from a port or from a
# flop of the other domain, through buffers and inverters at most.
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[dict exists $domain $source]} {
            return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
        }
        set inputs {}
        foreach term [$source getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Order a group by bands of 10 um from north to south, alternating
# west to east and east to west.
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend keyed [list $inst [expr {-int(floor($y / 10.0))}] $x]
    }
    set ordered {}
    set bands [lsort -unique -integer [lmap item $keyed {lindex $item 1}]]
    set west_first 1
    foreach band $bands {
        set members [lsearch -all -inline -index 1 -integer $keyed $band]
        set members [lsort -real -index 2 [expr {$west_first ? "-increasing" : "-decreasing"}] $members]
        lappend ordered {*}[lmap item $members {lindex $item 0}]
        set west_first [expr {!$west_first}]
    }
    return $ordered
}

# Registers of one clock branch in a row, branches in snake order of
# their centres. A scan link between two branches of different gates
# needs hold buffers once the trees are built, and with location
# order alone the top's chains needed 11,027.
proc by_branch {insts} {
    set branches [dict create]
    foreach inst $insts {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {branch members} $branches {
        set x 0.0
        set y 0.0
        foreach inst $members {
            lassign [location $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $members]
        lappend centres [list $branch [expr {-int(floor($y / $count / 10.0))}] [expr {$x / $count}]]
    }
    set ordered {}
    set west_first 1
    foreach band [lsort -unique -integer [lmap item $centres {lindex $item 1}]] {
        set members [lsearch -all -inline -index 1 -integer $centres $band]
        foreach item [lsort -real -index 2 [expr {$west_first ? "-increasing" : "-decreasing"}] $members] {
            lappend ordered {*}[snake [dict get $branches [lindex $item 0]]]
        }
        set west_first [expr {!$west_first}]
    }
    return $ordered
}

# A scan_out port that the RTL tied low leaves its tie and buffer
# behind when it moves to its chain.
proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# A buffer at the chain's first flop, between the scan_in port of
# BIT and the chain. The port sits on the die edge beyond a tile, so
# the buffer goes where the legalizer finds room: on the spine.
# Returns the net that the buffer drives.
proc head_buffer {bit port_net first} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SCAN_HEAD_BUFFER)] scan_head_$bit]
    $inst setLocation {*}[$first getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_head_${bit}_net]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    return $net
}

# Connect one chain from its scan_in bit to its scan_out bit
proc stitch {bit insts} {
    global block
    set scan_net [[$block findBTerm scan_in\[$bit\]] getNet]
    if {$scan_net eq "NULL"} {
        set scan_net [odb::dbNet_create $block scan_in\[$bit\]]
        [$block findBTerm scan_in\[$bit\]] connect $scan_net
    }
    set tail [expr {[llength $insts] - 1}]
    while {$tail > 0 && [first_stage [lindex $insts $tail]]} {
        incr tail -1
    }
    set insts [concat [lreplace $insts $tail $tail] [list [lindex $insts $tail]]]
    set scan_net [head_buffer $bit $scan_net [lindex $insts 0]]
    foreach inst $insts {
        [$inst findITerm SI] connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
        if {$scan_net eq "NULL"} {
            set scan_net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $scan_net
        }
    }
    set port [$block findBTerm scan_out\[$bit\]]
    set old  [$port getNet]
    $port connect $scan_net
    drop_dangling $old
}

# ==============================================================
# Chains
# ==============================================================
# clk takes every top chain but the last, which is pclk's, and each
# clk chain covers one slice of the spine from west to east.

set pclk_flops [dict keys [dict filter $domain value pclk]]
set clk_flops  [dict keys [dict filter $domain value clk]]
set clk_chains [expr {$top_chains - 1}]
if {[llength $pclk_flops] > $max_chain || [llength $clk_flops] > $clk_chains * $max_chain} {
    error "Scan: [llength $clk_flops] clk and [llength $pclk_flops] pclk flops exceed $top_chains chains of $max_chain"
}

stitch [expr {$all_chains - 1}] [by_branch $pclk_flops]
puts "Scan: chain [expr {$all_chains - 1}] pclk [llength $pclk_flops] flops"

set by_x [lsort -real -index 1 [lmap inst $clk_flops {list $inst [lindex [location $inst] 0]}]]
set count [llength $by_x]
for {set j 0} {$j < $clk_chains} {incr j} {
    set start [expr {$j * $count / $clk_chains}]
    set end   [expr {($j + 1) * $count / $clk_chains - 1}]
    set group [lmap item [lrange $by_x $start $end] {lindex $item 0}]
    stitch [expr {$first_bit + $j}] [by_branch $group]
    puts "Scan: chain [expr {$first_bit + $j}] clk [llength $group] flops"
}
