name,figure,value
blend_tile,bench_full_bin_splat_cycles,8
blend_tile,bench_pass_end_cycles,60
blend_tile,bench_same_entry_splat_cycles,1
blend_tile,cell_area_um2,9064.44
blend_tile,core_area_um2,14665.9
blend_tile,die_area_um2,15195.3
blend_tile,excepted_endpoints,0
blend_tile,exceptions,2
blend_tile,hold_slack_ns,0.009357
blend_tile,period_ns,0.7407
blend_tile,power_mw,24.5221
blend_tile,setup_slack_ns,0.003791
blend_tile,synth_cells,57492
blend_tile,timed_endpoints,30088
blend_tile,wire_length_um,396420
sajama_fsc,bench_full_bin_splat_cycles,8
sajama_fsc,bench_pixels_per_cycle,2
sajama_fsc,cell_area_um2,6592.84
sajama_fsc,core_area_um2,219558
sajama_fsc,die_area_um2,223994
sajama_fsc,excepted_endpoints,1156
sajama_fsc,exceptions,16
sajama_fsc,hold_slack_ns,0.005684
sajama_fsc,max_delays_ns,0.7407
sajama_fsc,period_ns,0.7407
sajama_fsc,power_mw,285.327
sajama_fsc,setup_slack_ns,0.030647
sajama_fsc,synth_cells,27978
sajama_fsc,timed_endpoints,46154
sajama_fsc,wire_length_um,552030
