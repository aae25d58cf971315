name,figure,value
perdido_mdec,bench_clear_from_ns,70.6
perdido_mdec,bench_clear_to_ns,16148.7
perdido_mdec,bench_cycles,62752
perdido_mdec,bench_engines_tracking,48
perdido_mdec,bench_event_rate_pct,100
perdido_mdec,bench_window_from_ns,49097.2
perdido_mdec,bench_window_to_ns,541261
perdido_mdec,cell_area_um2,1.64711e+06
perdido_mdec,core_area_um2,6.60387e+06
perdido_mdec,die_area_um2,6.90277e+06
perdido_mdec,excepted_endpoints,31798
perdido_mdec,exceptions,12
perdido_mdec,hold_slack_ns,0.072883
perdido_mdec,max_delays_ns,27.8
perdido_mdec,period_ns,7.843
perdido_mdec,power_mw,113.374
perdido_mdec,setup_slack_ns,0.080719
perdido_mdec,synth_cells,95853
perdido_mdec,timed_endpoints,103135
perdido_mdec,wire_length_um,6.52301e+06
