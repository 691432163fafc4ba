name,figure,value
sqf,bench_burst_sqe_per_kcycle,1000
sqf,bench_context_read_cycles,1
sqf,bench_dispatch_latency_cycles,7
sqf,bench_purge_scan_cycles,522
sqf,bench_purge_sqe_per_kcycle,500
sqf,bench_weight1_sqe_per_kcycle,432
sqf,cell_area_um2,12002.2
sqf,core_area_um2,37507.6
sqf,die_area_um2,39233.9
sqf,excepted_endpoints,216
sqf,exceptions,24
sqf,hold_slack_ns,0.009055
sqf,max_delays_ns,1.111
sqf,period_ns,1.111
sqf,power_mw,69.8445
sqf,setup_slack_ns,0.034963
sqf,synth_cells,69154
sqf,timed_endpoints,94870
sqf,wire_length_um,842728
