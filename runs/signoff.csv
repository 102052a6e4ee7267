name,figure,value
hde,bench_lookup_latency_cycles,8
hde,bench_lookup_rate_pct,100
hde,bench_split_lookup_rate_pct,87.83
hde,cell_area_um2,5613.3
hde,core_area_um2,19788.2
hde,die_area_um2,21058.2
hde,excepted_endpoints,1108
hde,exceptions,13
hde,hold_slack_ns,0.00903
hde,max_delays_ns,1.25
hde,period_ns,1.25
hde,power_mw,57.2435
hde,setup_slack_ns,0.163201
hde,synth_cells,28060
hde,timed_endpoints,44175
hde,wire_length_um,270061
hde_937,bench_lookup_latency_cycles,8
hde_937,bench_lookup_rate_pct,100
hde_937,bench_split_lookup_rate_pct,88.41
hde_937,cell_area_um2,5912.92
hde_937,core_area_um2,19788.2
hde_937,die_area_um2,21058.2
hde_937,excepted_endpoints,1164
hde_937,exceptions,13
hde_937,hold_slack_ns,0.004117
hde_937,max_delays_ns,1.0667
hde_937,period_ns,1.0667
hde_937,power_mw,67.8216
hde_937,setup_slack_ns,0.043546
hde_937,synth_cells,28217
hde_937,timed_endpoints,44802
hde_937,wire_length_um,289930
hde_937_eco2,bench_lookup_latency_cycles,8
hde_937_eco2,bench_lookup_rate_pct,100
hde_937_eco2,bench_split_lookup_rate_pct,88.41
hde_937_eco2,cell_area_um2,5912.92
hde_937_eco2,core_area_um2,19788.2
hde_937_eco2,die_area_um2,21058.2
hde_937_eco2,excepted_endpoints,1164
hde_937_eco2,exceptions,13
hde_937_eco2,hold_slack_ns,0.004119
hde_937_eco2,max_delays_ns,1.0667
hde_937_eco2,period_ns,1.0667
hde_937_eco2,power_mw,67.8221
hde_937_eco2,setup_slack_ns,0.042115
hde_937_eco2,synth_cells,28269
hde_937_eco2,timed_endpoints,44802
hde_937_eco2,wire_length_um,290724
hde_eco1,bench_lookup_latency_cycles,8
hde_eco1,bench_lookup_rate_pct,100
hde_eco1,bench_split_lookup_rate_pct,87.83
hde_eco1,cell_area_um2,5674.48
hde_eco1,core_area_um2,19788.2
hde_eco1,die_area_um2,21058.2
hde_eco1,excepted_endpoints,1164
hde_eco1,exceptions,13
hde_eco1,hold_slack_ns,0.006289
hde_eco1,max_delays_ns,1.25
hde_eco1,period_ns,1.25
hde_eco1,power_mw,57.3726
hde_eco1,setup_slack_ns,0.161394
hde_eco1,synth_cells,28536
hde_eco1,timed_endpoints,44535
hde_eco1,wire_length_um,275199
