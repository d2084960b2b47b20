# ==============================================================
# output_arrivals.tcl: early and late arrival at every output
# ==============================================================
# Sourced by the view scripts with arrivals_file and arrivals_model
# set. write_timing_model gives each output one arc for each clock,
# from the late path; view_arcs.py compares it with these arrivals,
# which are taken without derates at the model's loads, one launching
# clock at a time.

# Loads of the model's output tables
set arrivals_loads {}
set model [open $arrivals_model]
set in_template 0
foreach line [split [read $model] "\n"] {
  if {[regexp {^\s*lu_table_template\(} $line]} {
    set in_template 1
  } elseif {$in_template && [regexp {variable_1\s*:\s*(\w+)} $line -> variable]} {
    set in_template [expr {$variable eq "total_output_net_capacitance"}]
  } elseif {$in_template && [regexp {index_1\("([^"]*)"\)} $line -> values]} {
    foreach value [split $values ,] {
      lappend arrivals_loads [expr {double([string trim $value])}]
    }
    set in_template 0
  }
}
close $model
set arrivals_loads [lsort -real -unique $arrivals_loads]
if {![llength $arrivals_loads]} {
  error "output_arrivals: $arrivals_model has no output load template"
}

unset_timing_derate
set outputs [all_outputs]
set handle  [open $arrivals_file w]
puts $handle "# output_arrivals.tcl: clock-to-output arrivals of [current_design], in ps (generated)"
puts $handle [join {port clock edge path load_ff arrival_ps} \t]
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock $outputs
  foreach load $arrivals_loads {
    set_load $load $outputs
    foreach edge {rise fall} {
      foreach path {min max} {
        set ends [find_timing_paths -from $clock -${edge}_to $outputs -path_delay $path \
          -group_path_count [llength $outputs] -endpoint_path_count 1]
        foreach end $ends {
          puts $handle [join [list [get_full_name [$end pin]] [get_name $clock] $edge $path $load \
            [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]] \t]
        }
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}
close $handle
set_load 0 $outputs
