name,figure,value
join_engine,bench_probe_end_ns,3416
join_engine,bench_probe_start_ns,2624
join_engine,bench_result_row_use,0.9806
join_engine,bench_single_partition_tuples_per_cycle,1
join_engine,bench_tuples_per_cycle,4
join_engine,cell_area_um2,8615.73
join_engine,core_area_um2,216722
join_engine,die_area_um2,218903
join_engine,excepted_endpoints,664
join_engine,exceptions,15
join_engine,hold_slack_ns,0.005302
join_engine,max_delays_ns,1
join_engine,period_ns,1
join_engine,power_mw,284.958
join_engine,setup_slack_ns,0.007003
join_engine,synth_cells,40517
join_engine,timed_endpoints,85042
join_engine,wire_length_um,803936
join_partition,bench_probe_end_ns,3416
join_partition,bench_probe_start_ns,2624
join_partition,bench_result_row_use,0.9806
join_partition,bench_single_partition_tuples_per_cycle,1
join_partition,bench_tuples_per_cycle,4
join_partition,cell_area_um2,4015.59
join_partition,core_area_um2,19099.6
join_partition,die_area_um2,19701.8
join_partition,excepted_endpoints,0
join_partition,exceptions,2
join_partition,hold_slack_ns,0.009285
join_partition,period_ns,1
join_partition,power_mw,31.8231
join_partition,setup_slack_ns,0.002073
join_partition,synth_cells,24212
join_partition,timed_endpoints,24810
join_partition,wire_length_um,225205
