name,figure,value
mre_slice,bench_copies_per_cycle,8
mre_slice,bench_copies_per_cycle_uniform,5.4867
mre_slice,bench_cycles,15718
mre_slice,bench_first_copy_latency_cycles,9
mre_slice,bench_list_write_land_cycles,164
mre_slice,bench_single_copy_bucket_rate,1
mre_slice,bench_single_port_copies_per_cycle,1
mre_slice,cell_area_um2,3333.19
mre_slice,core_area_um2,9597.14
mre_slice,die_area_um2,9750.17
mre_slice,excepted_endpoints,0
mre_slice,exceptions,1
mre_slice,hold_slack_ns,0.004199
mre_slice,period_ns,0.889
mre_slice,power_mw,40.6431
mre_slice,setup_slack_ns,0.000786
mre_slice,synth_cells,18149
mre_slice,timed_endpoints,25375
mre_slice,wire_length_um,141262
mre_top,bench_copies_per_cycle,8
mre_top,bench_copies_per_cycle_uniform,5.4867
mre_top,bench_cycles,15713
mre_top,bench_first_copy_latency_cycles,8
mre_top,bench_list_write_land_cycles,164
mre_top,bench_single_copy_bucket_rate,1
mre_top,cell_area_um2,8289.71
mre_top,core_area_um2,124398
mre_top,die_area_um2,126055
mre_top,excepted_endpoints,1628
mre_top,exceptions,17
mre_top,hold_slack_ns,-0.005972
mre_top,max_delays_ns,10.889
mre_top,period_ns,0.889
mre_top,power_mw,347.213
mre_top,setup_slack_ns,-0.115057
mre_top,synth_cells,27596
mre_top,timed_endpoints,56678
mre_top,wire_length_um,1.09252e+06
