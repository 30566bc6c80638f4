name,figure,value
blend_tile,bench_full_bin_splat_cycles,8
blend_tile,bench_pass_end_cycles,60
blend_tile,bench_same_entry_splat_cycles,1
blend_tile,cell_area_um2,9123.71
blend_tile,core_area_um2,14665.9
blend_tile,die_area_um2,15195.3
blend_tile,excepted_endpoints,0
blend_tile,exceptions,2
blend_tile,hold_slack_ns,0.012819
blend_tile,period_ns,0.7407
blend_tile,power_mw,24.909
blend_tile,setup_slack_ns,0.007062
blend_tile,synth_cells,57492
blend_tile,timed_endpoints,30088
blend_tile,wire_length_um,403562
sajama_fsc,bench_full_bin_splat_cycles,8
sajama_fsc,bench_pixels_per_cycle,2
sajama_fsc,cell_area_um2,6561.04
sajama_fsc,core_area_um2,219558
sajama_fsc,die_area_um2,223994
sajama_fsc,excepted_endpoints,1156
sajama_fsc,exceptions,16
sajama_fsc,hold_slack_ns,0.009476
sajama_fsc,max_delays_ns,0.7407
sajama_fsc,period_ns,0.7407
sajama_fsc,power_mw,288.037
sajama_fsc,setup_slack_ns,0.036867
sajama_fsc,synth_cells,27979
sajama_fsc,timed_endpoints,46112
sajama_fsc,wire_length_um,546451
sajama_fsc_eco,bench_full_bin_splat_cycles,8
sajama_fsc_eco,bench_pixels_per_cycle,2
sajama_fsc_eco,cell_area_um2,6567.77
sajama_fsc_eco,core_area_um2,219558
sajama_fsc_eco,die_area_um2,223994
sajama_fsc_eco,excepted_endpoints,1156
sajama_fsc_eco,exceptions,16
sajama_fsc_eco,hold_slack_ns,0.009476
sajama_fsc_eco,max_delays_ns,0.7407
sajama_fsc_eco,period_ns,0.7407
sajama_fsc_eco,power_mw,288.047
sajama_fsc_eco,setup_slack_ns,0.036926
sajama_fsc_eco,synth_cells,27976
sajama_fsc_eco,timed_endpoints,46154
sajama_fsc_eco,wire_length_um,546904
