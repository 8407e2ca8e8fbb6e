name,figure,value
nsv,bench_event_step_cycles,622
nsv,bench_lane_latency_cycles,11
nsv,bench_quiet_step_cycles,156
nsv,cell_area_um2,15147
nsv,core_area_um2,29212.1
nsv,die_area_um2,30739.6
nsv,excepted_endpoints,220
nsv,exceptions,30
nsv,hold_slack_ns,0.006834
nsv,max_delays_ns,1.0416
nsv,period_ns,1.0416
nsv,power_mw,58.6453
nsv,setup_slack_ns,0.034261
nsv,synth_cells,93225
nsv,timed_endpoints,74338
nsv,wire_length_um,788303
