case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,loadable,physics_failures
workload,3,25,3,200,175,25,0,153,491,99,56,155,yes,yes,yes,
rectifier,3,16,4,120,110,8,2,166,442,87,49,136,yes,yes,yes,
buck,3,9,3,60,54,6,0,121,335,38,36,74,yes,yes,yes,
folds,3,37,5,64,42,22,0,219,375,169,98,267,yes,yes,yes,
overrun,3,16,4,40,30,6,4,170,442,81,56,137,yes,yes,yes,
hub,3,70,2,24,16,8,0,192,664,174,121,295,yes,yes,yes,
sep7,3,192,8,24,17,7,0,232,932,326,159,485,yes,yes,yes,
sep8,3,192,8,24,16,8,0,232,949,330,163,493,yes,yes,yes,
lanes3_192,3,192,7,24,15,9,0,223,677,325,139,464,yes,yes,yes,
arith,3,9,2,12,7,5,0,73,159,46,26,72,yes,yes,yes,
latency,3,1,1,4,3,1,0,31,122,3,3,6,yes,yes,yes,
load,3,9,3,44,36,7,1,165,335,38,36,74,yes,yes,yes,
classes,3,9,3,40,35,4,1,165,583,53,36,89,yes,yes,yes,
wide,3,60,18,24,0,24,0,,658,202,150,352,,yes,yes,
sep7_devices,3,192,8,24,19,5,0,260,1003,326,159,485,no,no,yes,
sep8_devices,3,192,8,24,17,7,0,260,1019,330,163,493,no,no,yes,
sep7_full,4,256,8,24,17,7,0,241,1352,337,170,507,no,no,yes,0
sep8_full,4,256,8,24,16,8,0,237,1343,331,173,504,yes,no,yes,0
