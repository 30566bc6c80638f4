name,figure,value
blend_tile,bench_full_bin_splat_cycles,8
blend_tile,bench_pass_end_cycles,60
blend_tile,bench_same_entry_splat_cycles,1
blend_tile,cell_area_um2,9350.99
blend_tile,core_area_um2,15089.2
blend_tile,die_area_um2,15626.8
blend_tile,excepted_endpoints,0
blend_tile,exceptions,2
blend_tile,hold_slack_ns,0.01243
blend_tile,period_ns,0.7407
blend_tile,power_mw,24.9368
blend_tile,setup_slack_ns,0.019009
blend_tile,synth_cells,57492
blend_tile,timed_endpoints,30088
blend_tile,wire_length_um,390571
sajama_fsc,bench_full_bin_splat_cycles,8
sajama_fsc,bench_pixels_per_cycle,2
sajama_fsc,cell_area_um2,6591.97
sajama_fsc,core_area_um2,120795
sajama_fsc,die_area_um2,223994
sajama_fsc,excepted_endpoints,1156
sajama_fsc,exceptions,16
sajama_fsc,hold_slack_ns,0.007653
sajama_fsc,max_delays_ns,0.7407
sajama_fsc,period_ns,0.7407
sajama_fsc,power_mw,288.362
sajama_fsc,setup_slack_ns,0.032047
sajama_fsc,synth_cells,27958
sajama_fsc,timed_endpoints,46112
sajama_fsc,wire_length_um,557980
