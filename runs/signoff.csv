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
