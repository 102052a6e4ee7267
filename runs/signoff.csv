name,figure,value
hde,bench_lookup_latency_cycles,8
hde,bench_lookup_rate_pct,100
hde,bench_split_lookup_rate_pct,87.83
hde,cell_area_um2,5706.19
hde,core_area_um2,19788.2
hde,die_area_um2,21058.2
hde,excepted_endpoints,1108
hde,exceptions,13
hde,hold_slack_ns,0.005425
hde,max_delays_ns,1.25
hde,period_ns,1.25
hde,power_mw,57.0535
hde,setup_slack_ns,0.115256
hde,synth_cells,28247
hde,timed_endpoints,44055
hde,wire_length_um,274055
hde_937,bench_lookup_latency_cycles,8
hde_937,bench_lookup_rate_pct,100
hde_937,bench_split_lookup_rate_pct,88.41
hde_937,cell_area_um2,5833.52
hde_937,core_area_um2,19788.2
hde_937,die_area_um2,21058.2
hde_937,excepted_endpoints,1164
hde_937,exceptions,13
hde_937,hold_slack_ns,0.005594
hde_937,max_delays_ns,1.0667
hde_937,period_ns,1.0667
hde_937,power_mw,67.2309
hde_937,setup_slack_ns,0.055145
hde_937,synth_cells,28320
hde_937,timed_endpoints,44541
hde_937,wire_length_um,286198
hde_937_eco2,bench_lookup_latency_cycles,8
hde_937_eco2,bench_lookup_rate_pct,100
hde_937_eco2,bench_split_lookup_rate_pct,88.41
hde_937_eco2,cell_area_um2,5919.13
hde_937_eco2,core_area_um2,19788.2
hde_937_eco2,die_area_um2,21058.2
hde_937_eco2,excepted_endpoints,1164
hde_937_eco2,exceptions,13
hde_937_eco2,hold_slack_ns,0.004796
hde_937_eco2,max_delays_ns,1.0667
hde_937_eco2,period_ns,1.0667
hde_937_eco2,power_mw,67.4724
hde_937_eco2,setup_slack_ns,0.045139
hde_937_eco2,synth_cells,28369
hde_937_eco2,timed_endpoints,44805
hde_937_eco2,wire_length_um,288748
hde_eco1,bench_lookup_latency_cycles,8
hde_eco1,bench_lookup_rate_pct,100
hde_eco1,bench_split_lookup_rate_pct,87.83
hde_eco1,cell_area_um2,5767.29
hde_eco1,core_area_um2,19788.2
hde_eco1,die_area_um2,21058.2
hde_eco1,excepted_endpoints,1164
hde_eco1,exceptions,13
hde_eco1,hold_slack_ns,0.005471
hde_eco1,max_delays_ns,1.25
hde_eco1,period_ns,1.25
hde_eco1,power_mw,57.1853
hde_eco1,setup_slack_ns,0.111262
hde_eco1,synth_cells,28321
hde_eco1,timed_endpoints,44415
hde_eco1,wire_length_um,279718
