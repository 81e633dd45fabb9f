name,figure,value
atu,bench_hit_latency_cycles,8
atu,bench_store_rate_pct,99.9
atu,cell_area_um2,10319.4
atu,core_area_um2,74742.9
atu,die_area_um2,77271.7
atu,excepted_endpoints,80
atu,exceptions,12
atu,hold_slack_ns,0.004863
atu,max_delays_ns,0.5
atu,period_ns,0.8889
atu,power_mw,174.467
atu,setup_slack_ns,0.013394
atu,synth_cells,60831
atu,timed_endpoints,64944
atu,wire_length_um,618061
atu_lane,bench_hit_latency_cycles,8
atu_lane,bench_store_rate_pct,99.9
atu_lane,cell_area_um2,3063.23
atu_lane,core_area_um2,4337.75
atu_lane,die_area_um2,4471.19
atu_lane,excepted_endpoints,610
atu_lane,exceptions,12
atu_lane,hold_slack_ns,0.004874
atu_lane,max_delays_ns,0.5
atu_lane,period_ns,0.8889
atu_lane,power_mw,5.27338
atu_lane,setup_slack_ns,0.002371
atu_lane,synth_cells,15493
atu_lane,timed_endpoints,20404
atu_lane,wire_length_um,93619.3
