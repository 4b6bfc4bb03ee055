name,figure,value
engine,bench_burst_ops_per_100_cycles,50
engine,bench_cycles,9541
engine,bench_lane_accept_pct,100
engine,bench_latency_cycles,13
engine,bench_latency_spread_cycles,0
engine,bench_workload_end_ns,7352
engine,bench_workload_start_ns,2745
engine,cell_area_um2,8963.04
engine,core_area_um2,17437.5
engine,die_area_um2,18024.8
engine,excepted_endpoints,112
engine,exceptions,12
engine,hold_slack_ns,0.008635
engine,max_delays_ns,5.353
engine,period_ns,0.853
engine,power_mw,41.9448
engine,setup_slack_ns,0.03711
engine,synth_cells,42257
engine,timed_endpoints,52742
engine,wire_length_um,297433
engine_eco,bench_burst_ops_per_100_cycles,50
engine_eco,bench_cycles,9541
engine_eco,bench_lane_accept_pct,100
engine_eco,bench_latency_cycles,13
engine_eco,bench_latency_spread_cycles,0
engine_eco,bench_workload_end_ns,7352
engine_eco,bench_workload_start_ns,2745
engine_eco,cell_area_um2,8963.04
engine_eco,core_area_um2,17437.5
engine_eco,die_area_um2,18024.8
engine_eco,eco_cell_changes,0
engine_eco,excepted_endpoints,112
engine_eco,exceptions,12
engine_eco,hold_slack_ns,0.008566
engine_eco,max_delays_ns,5.353
engine_eco,period_ns,0.853
engine_eco,power_mw,41.9612
engine_eco,setup_slack_ns,0.037812
engine_eco,synth_cells,43032
engine_eco,timed_endpoints,52742
engine_eco,wire_length_um,303921
sorter,bench_burst_ops_per_100_cycles,50
sorter,bench_cycles,9541
sorter,bench_lane_accept_pct,100
sorter,bench_latency_cycles,13
sorter,bench_latency_spread_cycles,0
sorter,bench_workload_end_ns,7352
sorter,bench_workload_start_ns,2745
sorter,cell_area_um2,1149.47
sorter,core_area_um2,128898
sorter,die_area_um2,130607
sorter,excepted_endpoints,176
sorter,exceptions,12
sorter,hold_slack_ns,0.012632
sorter,max_delays_ns,5.353
sorter,period_ns,0.853
sorter,power_mw,255.582
sorter,setup_slack_ns,0.032497
sorter,synth_cells,4538
sorter,timed_endpoints,5619
sorter,wire_length_um,152894
sorter_eco,bench_burst_ops_per_100_cycles,50
sorter_eco,bench_cycles,9541
sorter_eco,bench_lane_accept_pct,100
sorter_eco,bench_latency_cycles,13
sorter_eco,bench_latency_spread_cycles,0
sorter_eco,bench_workload_end_ns,7352
sorter_eco,bench_workload_start_ns,2745
sorter_eco,cell_area_um2,1149.47
sorter_eco,core_area_um2,128898
sorter_eco,die_area_um2,130607
sorter_eco,eco_top_cells,0
sorter_eco,excepted_endpoints,176
sorter_eco,exceptions,12
sorter_eco,hold_slack_ns,0.012632
sorter_eco,max_delays_ns,5.353
sorter_eco,period_ns,0.853
sorter_eco,power_mw,255.691
sorter_eco,setup_slack_ns,0.032497
sorter_eco,synth_cells,4538
sorter_eco,timed_endpoints,5619
sorter_eco,wire_length_um,152894
