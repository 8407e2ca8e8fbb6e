name,figure,value
nsv,bench_event_step_cycles,502
nsv,bench_lane_latency_cycles,11
nsv,bench_quiet_step_cycles,156
nsv,cell_area_um2,15229.2
nsv,core_area_um2,29291.4
nsv,die_area_um2,30820.8
nsv,excepted_endpoints,220
nsv,exceptions,30
nsv,hold_slack_ns,0.009585
nsv,max_delays_ns,1.0416
nsv,period_ns,1.0416
nsv,power_mw,59.8434
nsv,setup_slack_ns,0.037656
nsv,synth_cells,93482
nsv,timed_endpoints,74374
nsv,wire_length_um,803450
