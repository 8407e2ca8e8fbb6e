name,figure,value
nsv,bench_event_step_cycles,491
nsv,bench_lane_latency_cycles,11
nsv,bench_quiet_step_cycles,152
nsv,cell_area_um2,15577.5
nsv,core_area_um2,30092.9
nsv,die_area_um2,31642.9
nsv,excepted_endpoints,220
nsv,exceptions,30
nsv,hold_slack_ns,0.008539
nsv,max_delays_ns,1.0416
nsv,period_ns,1.0416
nsv,power_mw,59.3805
nsv,setup_slack_ns,0.037978
nsv,synth_cells,97084
nsv,timed_endpoints,74762
nsv,wire_length_um,818874
