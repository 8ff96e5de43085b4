name,figure,value
flc_slice,bench_cycles,6088
flc_slice,bench_hit_latency_cycles,11
flc_slice,bench_idle_end_ns,5228.46
flc_slice,bench_idle_start_ns,4285.46
flc_slice,bench_insert_losses,34
flc_slice,bench_load_end_ns,4093.09
flc_slice,bench_load_start_ns,2208.03
flc_slice,bench_lookups_per_cycle,2
flc_slice,bench_slice_entries,966
flc_slice,bench_slice_load_pct,94.3
flc_slice,cell_area_um2,2898.3
flc_slice,core_area_um2,16543.2
flc_slice,die_area_um2,16887.1
flc_slice,excepted_endpoints,0
flc_slice,exceptions,1
flc_slice,hold_slack_ns,0.004526
flc_slice,period_ns,0.943
flc_slice,power_mw,27.1298
flc_slice,setup_slack_ns,0.086839
flc_slice,synth_cells,15249
flc_slice,timed_endpoints,22110
flc_slice,wire_length_um,202653
flc_slice_eco,bench_cycles,6088
flc_slice_eco,bench_hit_latency_cycles,11
flc_slice_eco,bench_idle_end_ns,5228.46
flc_slice_eco,bench_idle_start_ns,4285.46
flc_slice_eco,bench_insert_losses,34
flc_slice_eco,bench_load_end_ns,4093.09
flc_slice_eco,bench_load_start_ns,2208.03
flc_slice_eco,bench_lookups_per_cycle,2
flc_slice_eco,bench_slice_entries,966
flc_slice_eco,bench_slice_load_pct,94.3
flc_slice_eco,cell_area_um2,2906.93
flc_slice_eco,core_area_um2,16543.2
flc_slice_eco,die_area_um2,16887.1
flc_slice_eco,eco_cells,78
flc_slice_eco,excepted_endpoints,0
flc_slice_eco,exceptions,1
flc_slice_eco,hold_slack_ns,0.008355
flc_slice_eco,period_ns,0.943
flc_slice_eco,power_mw,27.1414
flc_slice_eco,setup_slack_ns,0.024352
flc_slice_eco,synth_cells,15474
flc_slice_eco,timed_endpoints,22125
flc_slice_eco,wire_length_um,203608
flc_top,bench_cycles,6088
flc_top,bench_hit_latency_cycles,11
flc_top,bench_idle_end_ns,5228.46
flc_top,bench_idle_start_ns,4285.46
flc_top,bench_insert_losses,34
flc_top,bench_load_end_ns,4093.09
flc_top,bench_load_start_ns,2208.03
flc_top,bench_lookups_per_cycle,2
flc_top,bench_slice_entries,966
flc_top,bench_slice_load_pct,94.3
flc_top,cell_area_um2,7484.03
flc_top,core_area_um2,173939
flc_top,die_area_um2,175745
flc_top,excepted_endpoints,9023
flc_top,exceptions,15
flc_top,hold_slack_ns,0.004277
flc_top,max_delays_ns,30.943
flc_top,period_ns,0.943
flc_top,power_mw,238.598
flc_top,setup_slack_ns,0.03222
flc_top,synth_cells,39424
flc_top,timed_endpoints,48759
flc_top,wire_length_um,752013
flc_top_eco,bench_cycles,6088
flc_top_eco,bench_hit_latency_cycles,11
flc_top_eco,bench_idle_end_ns,5228.46
flc_top_eco,bench_idle_start_ns,4285.46
flc_top_eco,bench_insert_losses,34
flc_top_eco,bench_load_end_ns,4093.09
flc_top_eco,bench_load_start_ns,2208.03
flc_top_eco,bench_lookups_per_cycle,2
flc_top_eco,bench_slice_entries,966
flc_top_eco,bench_slice_load_pct,94.3
flc_top_eco,cell_area_um2,7510.78
flc_top_eco,core_area_um2,173939
flc_top_eco,die_area_um2,175745
flc_top_eco,eco_cells,198
flc_top_eco,excepted_endpoints,9077
flc_top_eco,exceptions,15
flc_top_eco,hold_slack_ns,0.004142
flc_top_eco,max_delays_ns,30.943
flc_top_eco,period_ns,0.943
flc_top_eco,power_mw,238.718
flc_top_eco,setup_slack_ns,0.032019
flc_top_eco,synth_cells,41511
flc_top_eco,timed_endpoints,48931
flc_top_eco,wire_length_um,756107
