name,figure,value
engine,bench_burst_ops_per_100_cycles,50
engine,bench_cycles,9541
engine,bench_lane_accept_pct,100
engine,bench_latency_cycles,13
engine,bench_latency_spread_cycles,0
engine,bench_workload_end_ns,7352
engine,bench_workload_start_ns,2745
engine,cell_area_um2,8575.31
engine,core_area_um2,17437.5
engine,die_area_um2,18024.8
engine,excepted_endpoints,112
engine,exceptions,12
engine,hold_slack_ns,0.001325
engine,max_delays_ns,5.353
engine,period_ns,0.853
engine,power_mw,99.0568
engine,setup_slack_ns,0.031825
engine,synth_cells,42612
engine,timed_endpoints,52702
engine,wire_length_um,295032
sorter,bench_burst_ops_per_100_cycles,50
sorter,bench_cycles,9541
sorter,bench_lane_accept_pct,100
sorter,bench_latency_cycles,13
sorter,bench_latency_spread_cycles,0
sorter,bench_workload_end_ns,7352
sorter,bench_workload_start_ns,2745
sorter,cell_area_um2,1141.35
sorter,core_area_um2,128898
sorter,die_area_um2,130607
sorter,excepted_endpoints,176
sorter,exceptions,12
sorter,hold_slack_ns,0.012156
sorter,max_delays_ns,5.353
sorter,period_ns,0.853
sorter,power_mw,598.26
sorter,setup_slack_ns,0.026273
sorter,synth_cells,4537
sorter,timed_endpoints,5619
sorter,wire_length_um,154125
