# ==============================================================
# output_arrivals.tcl: early and late arrival at every output
# ==============================================================
# Sourced by the view scripts with arrivals_file and arrivals_loads
# set. write_timing_model gives each output one arc for each clock,
# from the late path; view_arcs.py compares it with these arrivals,
# which are taken without derates at the model's loads, one launching
# clock at a time.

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
