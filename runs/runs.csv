run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001_first_placement,detailed placement,-5.3,-7.5,-4.3,0.099,,20326
002_repair_margin,detailed placement,15.1,0.0,-4.3,0.099,,20390
003_early_signoff,early sign-off,,,,,,
004_ci_flow,detailed placement,17.2,0.0,-5.6,0.099,,20024
005_equivalence,equivalence,,,,,,
009_three_lanes,detailed placement,29.2,0.0,20.8,,,17691
008_scan_shift,scan shift,,,,,,
007_clock_tree,clock tree,32.8,0.0,9.7,,,20805
010_macro_pin_access,detailed route (stopped),,,,0,,20973
011_first_route,ECO (routed),26.3,0.0,7.4,0,0,20990
012_three_lanes_routed,ECO (routed),26.5,0.0,8.8,0,0,18089
013_eco_round,ECO (scratch copy),-361.2,-482109.1,6.2,0,0,18140
014_full_signoff,sign-off (FAIL: structure crossings gatesim record),34.3,0.0,6.8,0,0,18089
015_signoff_open,whole sign-off (OPEN),34.3,0.0,6.8,0,0,15147
016_event_budget,model (event step 954 sep8 / 936 sep7),,,,,,
017_signoff_event_fix,whole sign-off (FAIL: record),37.7,0.0,9.6,0,0,15229
018_signoff_pass,whole sign-off (PASS),37.7,0.0,9.6,0,0,15229
019_control_timing,model (control costs of the RTL; bench equal),,,,,,
020_hold_buffers,ECO (routed; scan order by clock gate),32.3,0.0,7.9,0,0,15069
021_review_cases_signoff,whole sign-off (OPEN: three goals),38.0,0.0,8.5,0,0,15578
022_release,"release sign-off (FAIL: goals open, one fault not planted)",38.0,0.0,8.5,0,0,15578
023_lane_placement,clock tree (global route FAIL: congestion; regions not kept),18.3,0.0,9.9,,,18708
024_map_join4,"unit synthesis (event unit alone at SS; not taken)",11,,,,,
025_release11_signoff_fail,"whole sign-off (FAIL: port buffer of load_tvalid; goals open)",38.6,0.0,5.6,0,0,15878
026_release11_signoff,"whole sign-off (OPEN: two step budgets)",34.5,0.0,4.9,0,0,15875
027_release11_release,"release sign-off (FAIL: two step budgets; faults 9 of 9)",34.5,0.0,4.9,0,0,15875
028_release12_signoff,"whole sign-off of release 1.1 (OPEN: two step budgets)",34.5,0.0,4.9,0,0,15875
028_release12_signoff_eco1,"whole sign-off of the release 1.2 ECO (OPEN: two step budgets)",31.9,0.0,8.2,0,0,15973
029_release12_release,"release sign-off of release 1.2 (FAIL: two step budgets; 6 of 9 faults unjudged, mended, faults-only run)",31.9,0.0,8.2,0,0,15973
029b_release12_release,"release sign-off of release 1.2 (FAIL: two step budgets; faults 9 of 9)",31.9,0.0,8.2,0,0,15973
031_folded_base,"folded RTL on the release 1.2 floorplan, slack, electrical, clocks, power and IR (PARTIAL: 5 of 5 passed)",36.0,0.0,9.0,0,0,
032_hold_recovery,"slack and electrical sign-off of the routed block, ECO hold margin 12 ps (PARTIAL: 36 of 36, 19 of 19)",36.0,0.0,11.2,0,0,
033_floorplan_data_flow,"routed; sign-off slack and electrical only (hold short of goal)",36.3,0.0,4.3,0,0,18760
034_macro_clock_gates,"clock gates on the SRAM clocks (kept) and the working vector (not kept), slack, electrical, clocks, power, bench (PARTIAL: all passed)",38.2,0.0,2.1,0,0,
035_integration,"floorplan, SRAM clock gates and hold margin together; banks 0 2 1 (lane 1 49.6 um, floorplan check FAIL), then 0 1 2 (39.9, 24.0, 17.8 um)",,,12.1,0,0,
036_release13_signoff,"whole sign-off of release 1.3 (FAIL: faults could not copy the project on a full disk, passed alone; goals open on the two step budgets; own checks 7 of 7)",33.4,0.0,11.0,0,0,15746
037_release13_release,"release sign-off of release 1.3 (FAIL: two step budgets; faults 10 of 10; record 18 of 18)",33.4,0.0,11.0,0,0,15746
038_speed_grade_analysis,"timing of release 1.3's layout at 952.3 ps, no layout run (sign-off slack FAIL: setup func SS, 102 endpoints; timing checks otherwise passing)",-55.9,-2300.2,11.0,,,
039_power_grid,"power grid of the 1.05 GHz grade: own M5 straps on every SRAM and straps at both ends of the schedule channel; IR drop VDD 0.528%, VSS 0.593% at 48.49 mW (estimate); drc, routing and grid PASS",14.6,0.0,12.1,0,0,
040_speed_closure,"closure at 952.3 ps in 14 steps: synthesis effort and buffer trees, threshold swap, bank column, two dropped reciprocal rewrites, plain digit flops tried and taken out, hold margin (layout timer; step 14 is the candidate)",21.4,0.0,13.5,,,
041_release14_signoff,"whole sign-off of release 1.4 at both grades (nsv OPEN, nsv1050 OPEN: two step budgets alone; own checks 7 of 7); setup +116.9 ps at 960 MHz, +27.6 ps at 1.05 GHz",27.6,0.0,12.7,0,0,15813
042_release14_release,"release sign-off of the 1.05 GHz grade (FAIL: two step budgets alone; faults 10 of 10; record 18 of 18)",27.6,0.0,12.7,0,0,15813
043_release15_verification,"mutant draws of release 1.4's and release 1.5's testbench (sign-off 29 to 30 of 30; seeds 2, 3, 4 from 23, 23, 25 to 27, 26, 27 of 30); coverage 97.6%/96.6% to 99.7%/99.6%; no layout",,,,,,
044_release15_signoff,"whole sign-off of release 1.5 at both grades (nsv OPEN, nsv1050 OPEN: two step budgets alone; own checks 7 of 7); layout equal to run 041",27.6,0.0,12.7,0,0,15813
045_release15_release,"release sign-off of release 1.5 at both grades (nsv FAIL, nsv1050 FAIL: two step budgets alone; faults 10 of 10; record 18 of 18 each)",27.6,0.0,12.7,0,0,15813
046_vector_distance_candidates,"model: nine sets of lane distances on every committed case; vector distance 7 gives quiet 238 and event 952 cycles (release 1.5: 262 and 1,032); no layout",,,,,,
047_vector_forward_trial,"trial layout of the FMA split and the vector forward (commit 11ae868), sign-off timing at both periods; forward +58.4 ps and multiply 1 +81.9 ps at 952.3 ps; setup +125.4 ps at 960 MHz; hold +7.5 ps on a scan input",36.1,0.0,7.5,,,
048_release15_compatibility,"release 1.5 programs on release 1.6: 19 of 43 without a vector read 7 or 8 cycles after a write run unchanged in the model and on the RTL at both levels; the RTL agrees with the model on the other 24; no layout",,,,,,
049_release16_draws,"mutant draws on the release 1.6 bench (sign-off 29 of 30 and 19 of 20; seeds 2, 3, 4: 27 of 30 each, 18, 18, 19 of 20); coverage 99.7% lines, 99.6% branches; 70 faulty copies at both periods; no layout",,,,,,
050_hold_scan_order,"scan chains ordered again after the clock tree: hold buffers of release 1.5's layout from 1,496 to 1,106 (scan hops between leaves of one gate 449 to 18), of the release 1.6 RTL from 1,480 to 942",,,,,,
051_release16_signoff,"whole sign-off of release 1.6 at both grades (nsv OPEN, nsv1050 OPEN: wire length goal alone; both step budgets met, 238 and 952 cycles); setup +118.1 ps at 960 MHz, +28.8 ps at 1.05 GHz; 1,111 hold buffers; own floorplan check missed bank 1, fixed after the run by the bank column of commit 3c3c1c8",28.8,0.0,13.1,0,0,15947
052_release161_signoff,"whole sign-off of release 1.6.1, three RTL defects mended in a new layout, at both grades (nsv OPEN, nsv1050 OPEN: wire length goal alone, 869,128 um; both step budgets met, 238 and 952 cycles); setup +94.8 ps at 960 MHz, +5.5 ps at 1.05 GHz (reciprocal digit loop); 1,003 hold buffers; own checks 8 of 8; release runs of both levels FAIL on the wire goal alone, faults 10 of 10, record 18 of 18",5.5,0.0,11.1,0,0,16034
053_clean_checkout_signoff,"whole sign-off by make signoff from a clean checkout with no build folder (commit 26a951a, 105 minutes): nsv OPEN, nsv1050 OPEN on the wire length goal alone (869,128 um), 29 passed each, record 18 of 18, own checks 8 of 8; every recorded figure equal to run 052; flat hand-off timing at 1.05 GHz, SS reads -0.6 ps on the reciprocal digit loop",5.5,0.0,11.1,0,0,16034
