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
flc_slice,cell_area_um2,2928.55
flc_slice,core_area_um2,16543.2
flc_slice,die_area_um2,16887.1
flc_slice,excepted_endpoints,0
flc_slice,exceptions,1
flc_slice,hold_slack_ns,0.003659
flc_slice,period_ns,0.943
flc_slice,power_mw,27.1795
flc_slice,setup_slack_ns,0.094171
flc_slice,synth_cells,15249
flc_slice,timed_endpoints,22134
flc_slice,wire_length_um,202359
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
flc_slice_eco,cell_area_um2,2928.55
flc_slice_eco,core_area_um2,16543.2
flc_slice_eco,die_area_um2,16887.1
flc_slice_eco,eco_cells,0
flc_slice_eco,excepted_endpoints,0
flc_slice_eco,exceptions,1
flc_slice_eco,hold_slack_ns,0.00382
flc_slice_eco,period_ns,0.943
flc_slice_eco,power_mw,27.1865
flc_slice_eco,setup_slack_ns,0.063952
flc_slice_eco,synth_cells,15474
flc_slice_eco,timed_endpoints,22140
flc_slice_eco,wire_length_um,203328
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
flc_top,cell_area_um2,8036.88
flc_top,core_area_um2,173939
flc_top,die_area_um2,175745
flc_top,excepted_endpoints,9971
flc_top,exceptions,15
flc_top,hold_slack_ns,0.002087
flc_top,max_delays_ns,30.943
flc_top,period_ns,0.943
flc_top,power_mw,239.485
flc_top,setup_slack_ns,0.03964
flc_top,synth_cells,43173
flc_top,timed_endpoints,53395
flc_top,wire_length_um,762966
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
flc_top_eco,cell_area_um2,8036.88
flc_top_eco,core_area_um2,173939
flc_top_eco,die_area_um2,175745
flc_top_eco,eco_cells,0
flc_top_eco,excepted_endpoints,9999
flc_top_eco,exceptions,15
flc_top_eco,hold_slack_ns,0.002104
flc_top_eco,max_delays_ns,30.943
flc_top_eco,period_ns,0.943
flc_top_eco,power_mw,239.55
flc_top_eco,setup_slack_ns,0.035408
flc_top_eco,synth_cells,44475
flc_top_eco,timed_endpoints,53489
flc_top_eco,wire_length_um,768810
