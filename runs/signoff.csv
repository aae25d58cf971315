name,figure,value
perdido_mdec,bench_clear_from_ns,70.6
perdido_mdec,bench_clear_to_ns,16148.7
perdido_mdec,bench_cycles,62752
perdido_mdec,bench_engines_tracking,48
perdido_mdec,bench_event_rate_pct,100
perdido_mdec,bench_rewrite_from_ns,17560.5
perdido_mdec,bench_rewrite_to_ns,33764.1
perdido_mdec,bench_window_from_ns,65300.8
perdido_mdec,bench_window_to_ns,557465
perdido_mdec,cell_area_um2,1.73797e+06
perdido_mdec,core_area_um2,6.73309e+06
perdido_mdec,die_area_um2,7.03511e+06
perdido_mdec,excepted_endpoints,32542
perdido_mdec,exceptions,12
perdido_mdec,hold_slack_ns,0.073422
perdido_mdec,max_delays_ns,27.8
perdido_mdec,period_ns,7.843
perdido_mdec,power_mw,85.4158
perdido_mdec,setup_slack_ns,0.182589
perdido_mdec,synth_cells,100182
perdido_mdec,timed_endpoints,106665
perdido_mdec,wire_length_um,7.42969e+06
