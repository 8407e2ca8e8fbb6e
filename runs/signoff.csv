name,figure,value
nsv,bench_event_step_cycles,451
nsv,bench_lane_latency_cycles,11
nsv,bench_quiet_step_cycles,139
nsv,cell_area_um2,16033.5
nsv,core_area_um2,30092.9
nsv,die_area_um2,31642.9
nsv,excepted_endpoints,248
nsv,exceptions,30
nsv,hold_slack_ns,0.011127
nsv,max_delays_ns,1.0416
nsv,period_ns,1.0416
nsv,power_mw,45.4759
nsv,setup_slack_ns,0.094775
nsv,synth_cells,96974
nsv,timed_endpoints,74806
nsv,wire_length_um,869128
nsv1050,bench_event_step_cycles,451
nsv1050,bench_lane_latency_cycles,11
nsv1050,bench_quiet_step_cycles,139
nsv1050,cell_area_um2,16033.5
nsv1050,core_area_um2,30092.9
nsv1050,die_area_um2,31642.9
nsv1050,excepted_endpoints,248
nsv1050,exceptions,30
nsv1050,hold_slack_ns,0.011127
nsv1050,max_delays_ns,0.9523
nsv1050,period_ns,0.9523
nsv1050,power_mw,48.2582
nsv1050,setup_slack_ns,0.005475
nsv1050,synth_cells,96974
nsv1050,timed_endpoints,74806
nsv1050,wire_length_um,869128
