# ==============================================================
# route_steps.tcl: the detailed router's repair passes, one by one
# ==============================================================
# A router call on a database that already has wires runs the
# router's schedule from its start, and there its first three passes
# only route what is open and find the markers, each at about the cost
# of a full pass (4 to 5 min each on the tile, as long as the tile's
# first passes). A route resumed from a snapshot runs the schedule one
# pass at a time instead: one such incremental pass, then the repair
# passes from the one after the snapshot's.

# The router's own schedule of repair passes, as (clip size, offset,
# maze iterations, DRC cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode, follow guides) with the router's default shape
# cost 8 and marker cost 32. Rip-up modes: 0 markers only, 1 all,
# 2 near markers.
proc route_pass_args {pass} {
    set s 8
    set m 32
    set table {
        {7  0  3 1 0 1 0.950 1 1} {7 -2  3 1 1 1 0.950 1 1} {7 -5  3 1 1 1 0.950 1 1}
        {7  0  8 1 1 2 0.950 0 0} {7 -1  8 1 1 2 0.950 0 0} {7 -2  8 1 1 2 0.950 0 0}
        {7 -3  8 1 1 2 0.950 0 0} {7 -4  8 1 1 2 0.950 0 0} {7 -5  8 1 1 2 0.950 0 0}
        {7 -6  8 1 1 2 0.950 0 0} {7  0  8 2 1 3 0.950 0 0} {7 -1  8 2 1 3 0.950 0 0}
        {7 -2  8 2 1 3 0.950 0 0} {7 -3  8 2 1 3 0.950 0 0} {7 -4  8 2 1 3 0.950 0 0}
        {7 -5  8 2 1 4 0.950 0 0} {7 -6  8 2 1 4 0.950 0 0} {7 -3  8 1 1 4 0.950 1 0}
        {7  0  8 4 1 4 0.950 0 0} {7 -1  8 4 1 4 0.950 0 0} {7 -2  8 4 1 10 0.950 0 0}
        {7 -3  8 4 1 10 0.950 0 0} {7 -4  8 4 1 10 0.950 0 0} {7 -5  8 1 1 10 0.950 2 0}
        {7 -6  8 4 1 10 0.950 0 0} {5 -2  8 1 1 10 0.950 1 0} {7  0  8 8 2 10 0.950 0 0}
        {7 -1  8 8 2 10 0.950 0 0} {7 -2  8 8 2 10 0.950 0 0} {7 -3  8 8 2 10 0.950 0 0}
        {7 -4  8 1 1 50 0.950 2 0} {7 -5  8 8 2 50 0.950 0 0} {7 -6  8 8 2 50 0.950 0 0}
        {3 -1  8 1 1 50 0.950 1 0} {7  0  8 16 4 50 0.950 0 0} {7 -1  8 16 4 50 0.950 0 0}
        {7 -2  8 16 4 50 0.950 0 0} {7 -3  8 1 1 50 0.950 2 0} {7 -4  8 16 4 50 0.950 0 0}
        {7 -5  8 16 4 50 0.950 0 0} {7 -6  8 16 4 100 0.990 0 0} {3 -2  8 1 1 100 0.990 1 0}
        {7  0 16 16 4 100 0.990 0 0} {7 -1 16 16 4 100 0.990 0 0} {7 -2 16 1 1 100 0.990 2 0}
        {7 -3 16 16 4 100 0.990 0 0} {7 -4 16 16 4 100 0.990 0 0} {7 -5 16 16 4 100 0.990 0 0}
        {7 -6 16 16 4 100 0.990 0 0} {3  0  8 1 1 100 0.990 1 0} {7  0 32 32 8 100 0.999 0 0}
        {7 -1 32 1 1 100 0.999 2 0} {7 -2 32 32 8 100 0.999 0 0} {7 -3 32 32 8 100 0.999 0 0}
        {7 -4 32 32 8 100 0.999 0 0} {7 -5 32 32 8 100 0.999 0 0} {7 -6 32 32 8 100 0.999 0 0}
        {3 -1  8 1 1 100 0.999 1 0} {7  0 64 1 1 100 0.999 2 0} {7 -1 64 64 16 100 0.999 0 0}
        {7 -2 64 64 16 100 0.999 0 0} {7 -3 64 64 16 100 0.999 0 0} {7 -4 64 64 16 100 0.999 0 0}
        {7 -5 64 64 16 100 0.999 0 0} {7 -6 64 64 16 100 0.999 0 0}
    }
    lassign [lindex $table $pass] size offset maze drc marker fixed decay mode guide
    return [list $size $offset $maze [expr {$drc * $s}] [expr {$marker * $m}] \
                [expr {$fixed * $s}] $decay $mode $guide]
}

# Runs a router call in single steps on the loaded database: the
# incremental pass, then the passes from first_pass to last_pass of
# the schedule, stopping when no marker is left. The router's options
# are given as arguments (without -single_step_dr). Returns the number
# of passes run after the incremental one.
# A wire of a net with a non-default rule (the clock tree's double
# spacing), read back from a database, is judged by the router against
# the rails and the pins that it meets at the cell, where the router
# that made it did not judge it: the signed-off tile's final database,
# read and checked by one incremental pass, gave 353 M1 and M2 spacing
# markers, 182 of whose 230 nets carry the rule, and 0 once the rule
# was taken off its 236 nets. Before the router runs on a routed
# database the rule is therefore taken off every net. The routed clock
# wires keep their spacing; only wires that the router makes from then
# on use the default rule.
proc clear_nondefault_rules {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "route: non-default rule taken off $cleared nets"
    return $cleared
}

# Removes the wires of the nets of the pins that DRT-1231 names, as
# the router prints them (PIN/port or instance/pin), and returns how
# many nets lost wires.
proc clear_access_pins {pins} {
    set block   [ord::get_db_block]
    set cleared 0
    foreach name $pins {
        if {[string match PIN/* $name]} {
            set term [$block findBTerm [string range $name 4 end]]
        } else {
            set term [$block findITerm $name]
        }
        if {$term eq "NULL"} {
            error "route: DRT-1231 names $name, which the database does not hold"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "route: DRT-1231 on $name, wires of [$net getName] removed"
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# On a database with wires the pin access step can leave a pin
# without an access point, and the incremental pass then stops with
# DRT-1231 (seen on the top after pass 10, on three SE pins in the
# intake). The router's single steps write nothing to the database
# before drt::step_end, so the wires of each such pin's net are
# removed and the router starts again from the same database; the
# incremental pass routes those nets anew.
proc route_in_steps {first_pass last_pass args} {
    set ::route_ndr_cleared [clear_nondefault_rules]
    set ::route_access_retries 0
    while {1} {
        detailed_route {*}$args -single_step_dr
        if {![catch {tee -variable step_log {drt::step_dr 7 0 3 8 0 8 0.950 3 1}} message]} break
        set pins [lsort -unique [lmap {line name} \
            [regexp -all -inline -line {Pin (\S+) does not have access point} "$step_log\n$message"] {set name}]]
        if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $::route_access_retries >= 4} {
            error "route: incremental pass stopped ($message) after $::route_access_retries access retries"
        }
        set cleared [clear_access_pins $pins]
        if {$cleared == 0} {
            error "route: DRT-1231 on [llength $pins] pins whose nets have no wires left to remove"
        }
        incr ::route_access_retries
    }
    puts "route: incremental pass, [drt::detailed_route_num_drvs] markers, $::route_access_retries access retries"
    set run 0
    for {set pass $first_pass} {$pass <= $last_pass && $pass <= 64} {incr pass} {
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
        drt::step_dr {*}[route_pass_args $pass]
        incr run
        puts "route: pass $pass ([route_pass_args $pass]), [drt::detailed_route_num_drvs] markers"
    }
    drt::step_end
    return $run
}
