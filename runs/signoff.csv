name,figure,value
sqf,bench_burst_sqe_per_kcycle,1000
sqf,bench_context_read_cycles,1
sqf,bench_dispatch_latency_cycles,7
sqf,bench_fused_pair_rate_per_kcycle,20
sqf,bench_held_wait_max_cycles,79
sqf,bench_purge_scan_cycles,522
sqf,bench_purge_sqe_per_kcycle,500
sqf,bench_weight1_sqe_per_kcycle,432
sqf,cell_area_um2,13301.3
sqf,cell_power_mw,14.1576
sqf,core_area_um2,37507.6
sqf,die_area_um2,39233.9
sqf,excepted_endpoints,428
sqf,exceptions,28
sqf,hold_slack_ns,0.010913
sqf,max_delays_ns,1.111
sqf,multicycles,3
sqf,period_ns,1.111
sqf,power_mw,63.9167
sqf,setup_slack_ns,0.14192
sqf,synth_cells,78266
sqf,timed_endpoints,99397
sqf,wire_length_um,958506
sqf_1_2,bench_burst_sqe_per_kcycle,1000
sqf_1_2,bench_context_read_cycles,1
sqf_1_2,bench_dispatch_latency_cycles,7
sqf_1_2,bench_fused_pair_rate_per_kcycle,20
sqf_1_2,bench_held_wait_max_cycles,79
sqf_1_2,bench_purge_scan_cycles,522
sqf_1_2,bench_purge_sqe_per_kcycle,500
sqf_1_2,bench_weight1_sqe_per_kcycle,435
sqf_1_2,cell_area_um2,12137.3
sqf_1_2,core_area_um2,37507.6
sqf_1_2,die_area_um2,39233.9
sqf_1_2,excepted_endpoints,216
sqf_1_2,exceptions,24
sqf_1_2,hold_slack_ns,0.009055
sqf_1_2,max_delays_ns,1.111
sqf_1_2,period_ns,1.111
sqf_1_2,power_mw,67.9925
sqf_1_2,setup_slack_ns,0.010371
sqf_1_2,synth_cells,70129
sqf_1_2,timed_endpoints,94978
sqf_1_2,wire_length_um,853435
sqf_1ghz,bench_burst_sqe_per_kcycle,1000
sqf_1ghz,bench_context_read_cycles,1
sqf_1ghz,bench_dispatch_latency_cycles,7
sqf_1ghz,bench_fused_pair_rate_per_kcycle,20
sqf_1ghz,bench_held_wait_max_cycles,78
sqf_1ghz,bench_purge_scan_cycles,522
sqf_1ghz,bench_purge_sqe_per_kcycle,500
sqf_1ghz,bench_weight1_sqe_per_kcycle,428
sqf_1ghz,cell_area_um2,13301.3
sqf_1ghz,cell_power_mw,15.7189
sqf_1ghz,core_area_um2,37507.6
sqf_1ghz,die_area_um2,39233.9
sqf_1ghz,excepted_endpoints,430
sqf_1ghz,exceptions,28
sqf_1ghz,hold_slack_ns,0.010913
sqf_1ghz,max_delays_ns,1
sqf_1ghz,multicycles,3
sqf_1ghz,period_ns,1
sqf_1ghz,power_mw,68.2185
sqf_1ghz,setup_slack_ns,0.03092
sqf_1ghz,synth_cells,78266
sqf_1ghz,timed_endpoints,99397
sqf_1ghz,wire_length_um,958506
