name,figure,value
tvm_tile,bench_cycles,2129
tvm_tile,bench_idle_end_ns,7001.5
tvm_tile,bench_idle_start_ns,5001.5
tvm_tile,bench_quads_per_cycle,4
tvm_tile,bench_random_quads_per_cycle,4
tvm_tile,bench_sustained_end_ns,2099.5
tvm_tile,bench_sustained_start_ns,100.5
tvm_tile,cell_area_um2,3275.78
tvm_tile,core_area_um2,5715.36
tvm_tile,die_area_um2,6067.61
tvm_tile,excepted_endpoints,0
tvm_tile,exceptions,2
tvm_tile,hold_slack_ns,0.006169
tvm_tile,period_ns,1
tvm_tile,power_mw,1.25624
tvm_tile,setup_slack_ns,0.002164
tvm_tile,synth_cells,23365
tvm_tile,timed_endpoints,11714
tvm_tile,wire_length_um,147079
tvm_top,bench_cycles,2129
tvm_top,bench_idle_end_ns,7001.5
tvm_top,bench_idle_start_ns,5001.5
tvm_top,bench_quads_per_cycle,4
tvm_top,bench_random_quads_per_cycle,4
tvm_top,bench_sustained_end_ns,2099.5
tvm_top,bench_sustained_start_ns,100.5
tvm_top,cell_area_um2,10475.5
tvm_top,core_area_um2,137772
tvm_top,die_area_um2,139700
tvm_top,excepted_endpoints,1344
tvm_top,exceptions,10
tvm_top,hold_slack_ns,0.009816
tvm_top,max_delays_ns,11
tvm_top,period_ns,1
tvm_top,power_mw,44.4717
tvm_top,setup_slack_ns,0.002425
tvm_top,synth_cells,52682
tvm_top,timed_endpoints,48038
tvm_top,wire_length_um,1.28232e+06
