name,figure,value
atu_lane,bench_hit_latency_cycles,8
atu_lane,bench_store_rate_pct,99.9
atu_lane,cell_area_um2,2926.76
atu_lane,core_area_um2,4337.75
atu_lane,die_area_um2,4471.19
atu_lane,excepted_endpoints,610
atu_lane,exceptions,12
atu_lane,hold_slack_ns,0.003269
atu_lane,max_delays_ns,0.5
atu_lane,period_ns,0.8889
atu_lane,power_mw,5.23861
atu_lane,setup_slack_ns,0.005193
atu_lane,synth_cells,15493
atu_lane,timed_endpoints,20404
atu_lane,wire_length_um,91303.1
