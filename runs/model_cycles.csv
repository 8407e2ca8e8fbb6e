case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,loadable,physics_failures
workload,3,25,3,200,175,25,0,152,491,100,58,158,yes,yes,yes,
rectifier,3,16,4,120,110,8,2,165,441,87,50,137,yes,yes,yes,
buck,3,9,3,60,54,6,0,121,335,39,36,75,yes,yes,yes,
folds,3,37,5,64,42,22,0,218,375,167,100,267,yes,yes,yes,
overrun,3,16,4,40,30,6,4,170,442,80,55,135,yes,yes,yes,
hub,3,70,2,24,16,8,0,193,668,174,119,293,yes,yes,yes,
sep7,3,192,8,24,17,7,0,232,932,326,159,485,yes,yes,yes,
sep8,3,192,8,24,16,8,0,232,947,334,174,508,yes,yes,yes,
lanes3_192,3,192,7,24,15,9,0,223,671,318,149,467,yes,yes,yes,
arith,3,9,2,12,7,5,0,72,159,46,31,77,yes,yes,yes,
latency,3,1,1,4,3,1,0,31,123,3,4,7,yes,yes,yes,
load,3,9,3,44,36,7,1,164,335,39,36,75,yes,yes,yes,
sep8_table,3,192,8,9,7,2,0,232,1004,334,174,508,yes,no,yes,
classes,3,9,3,40,35,4,1,164,583,52,36,88,yes,yes,yes,
wide,3,60,18,24,0,24,0,,658,202,150,352,,yes,yes,
event_solve,3,9,3,16,14,2,0,121,408,39,36,75,yes,yes,yes,
sep7_devices,3,192,8,24,19,5,0,260,1003,326,159,485,no,no,yes,
sep8_devices,3,192,8,24,17,7,0,260,1017,334,174,508,no,no,yes,
sep7_full,4,256,8,24,17,7,0,235,1368,342,165,507,yes,no,yes,0
sep8_full,4,256,8,24,16,8,0,236,1347,331,177,508,yes,no,yes,0
