case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,loadable,physics_failures
workload,3,25,3,200,175,25,0,155,502,100,58,158,yes,yes,yes,
rectifier,3,16,4,120,110,8,2,169,450,87,50,137,yes,yes,yes,
buck,3,9,3,60,54,6,0,122,338,39,36,75,yes,yes,yes,
folds,3,37,5,64,42,22,0,222,384,167,100,267,yes,yes,yes,
overrun,3,16,4,40,30,6,4,171,446,80,55,135,yes,yes,yes,
hub,3,70,2,24,16,8,0,195,671,174,119,293,yes,yes,yes,
sep7,3,192,8,24,17,7,0,235,939,326,159,485,yes,yes,yes,
sep8,3,192,8,24,16,8,0,235,953,334,174,508,yes,yes,yes,
lanes3_192,3,192,7,24,15,9,0,226,675,318,149,467,yes,yes,yes,
arith,3,9,2,12,7,5,0,72,159,46,31,77,yes,yes,yes,
latency,3,1,1,4,3,1,0,31,123,3,4,7,yes,yes,yes,
load,3,9,3,44,36,7,1,166,338,39,36,75,yes,yes,yes,
classes,3,9,3,40,35,4,1,166,592,52,36,88,yes,yes,yes,
wide,3,60,18,24,0,24,0,,676,202,150,352,,yes,yes,
event_solve,3,9,3,16,14,2,0,122,413,39,36,75,yes,yes,yes,
sep7_full,4,256,8,24,17,7,0,238,1375,342,165,507,yes,no,yes,0
sep8_full,4,256,8,24,16,8,0,239,1353,331,177,508,yes,no,yes,0
