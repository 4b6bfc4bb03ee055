name,figure,value
engine,bench_burst_ops_per_100_cycles,50
engine,bench_cycles,9498
engine,bench_lane_accept_pct,100
engine,bench_latency_cycles,13
engine,bench_latency_spread_cycles,0
engine,bench_workload_end_ns,6816
engine,bench_workload_start_ns,2496
engine,cell_area_um2,8859.93
engine,core_area_um2,17437.5
engine,die_area_um2,18024.8
engine,excepted_endpoints,112
engine,exceptions,12
engine,hold_slack_ns,0.007033
engine,max_delays_ns,5.3
engine,period_ns,0.8
engine,power_mw,42.4152
engine,setup_slack_ns,0.013073
engine,synth_cells,43251
engine,timed_endpoints,52738
engine,wire_length_um,306687
engine_eco,bench_burst_ops_per_100_cycles,50
engine_eco,bench_cycles,9498
engine_eco,bench_lane_accept_pct,100
engine_eco,bench_latency_cycles,13
engine_eco,bench_latency_spread_cycles,0
engine_eco,bench_workload_end_ns,6816
engine_eco,bench_workload_start_ns,2496
engine_eco,cell_area_um2,8859.93
engine_eco,core_area_um2,17437.5
engine_eco,die_area_um2,18024.8
engine_eco,eco_cell_changes,0
engine_eco,excepted_endpoints,112
engine_eco,exceptions,12
engine_eco,hold_slack_ns,0.007098
engine_eco,max_delays_ns,5.3
engine_eco,period_ns,0.8
engine_eco,power_mw,42.4311
engine_eco,setup_slack_ns,0.012754
engine_eco,synth_cells,43545
engine_eco,timed_endpoints,52738
engine_eco,wire_length_um,313019
sorter,bench_burst_ops_per_100_cycles,50
sorter,bench_cycles,9498
sorter,bench_lane_accept_pct,100
sorter,bench_latency_cycles,13
sorter,bench_latency_spread_cycles,0
sorter,bench_workload_end_ns,6816
sorter,bench_workload_start_ns,2496
sorter,cell_area_um2,1787.17
sorter,core_area_um2,128898
sorter,die_area_um2,130607
sorter,excepted_endpoints,176
sorter,exceptions,12
sorter,hold_slack_ns,0.010948
sorter,max_delays_ns,5.3
sorter,period_ns,0.8
sorter,power_mw,260.022
sorter,setup_slack_ns,0.026403
sorter,synth_cells,8702
sorter,timed_endpoints,7175
sorter,wire_length_um,186502
sorter_eco,bench_burst_ops_per_100_cycles,50
sorter_eco,bench_cycles,9498
sorter_eco,bench_lane_accept_pct,100
sorter_eco,bench_latency_cycles,13
sorter_eco,bench_latency_spread_cycles,0
sorter_eco,bench_workload_end_ns,6816
sorter_eco,bench_workload_start_ns,2496
sorter_eco,cell_area_um2,1787.17
sorter_eco,core_area_um2,128898
sorter_eco,die_area_um2,130607
sorter_eco,eco_top_cells,0
sorter_eco,excepted_endpoints,176
sorter_eco,exceptions,12
sorter_eco,hold_slack_ns,0.010948
sorter_eco,max_delays_ns,5.3
sorter_eco,period_ns,0.8
sorter_eco,power_mw,260.134
sorter_eco,setup_slack_ns,0.026403
sorter_eco,synth_cells,8702
sorter_eco,timed_endpoints,7175
sorter_eco,wire_length_um,186502
