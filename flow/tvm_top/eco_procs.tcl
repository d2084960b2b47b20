# ==============================================================
# eco_procs.tcl: extraction and figures shared by the ECO stages
# ==============================================================

# extract_parasitics rewrites the wires that it reads, and a database
# written after it has lost the router's patches. Extraction therefore
# runs in a session of its own on a written database, and this
# session only reads the SPEF, once for each corner.
proc extract_corners {db spef} {
    set commands [join [list \
        "read_db $db" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
        "write_spef $spef"] \n]
    exec [info nameofexecutable] -no_init -no_splash -threads [ord::thread_count] -exit << $commands >@ stdout 2>@ stderr
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc timing_figures {} {
    foreach corner {SS FF} {
        dict set figures setup_wns_${corner}_ps [worst_slack -max -scene $corner]
        dict set figures setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]
        dict set figures hold_wns_${corner}_ps  [worst_slack -min -scene $corner]
        dict set figures hold_tns_${corner}_ps  [total_negative_slack -min -scene $corner]
    }
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_endpoints  [sta::endpoint_violation_count min]
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures cap_violations  [sta::max_capacitance_violation_count]
    return $figures
}

proc write_summary {file before repaired after counts} {
    set summary [open $file w]
    puts $summary [format "%-20s %10s %10s %10s" figure before repair after]
    dict for {name value} $before {
        set columns [list [format %.1f $value] [format %.1f [dict get $repaired $name]]]
        lappend columns [expr {[dict exists $after $name] ? [format %.1f [dict get $after $name]] : "-"}]
        puts $summary [format "%-20s %10s %10s %10s" $name {*}$columns]
    }
    dict for {name value} $counts {
        puts $summary [format "%-20s %10s" $name $value]
    }
    close $summary
}
