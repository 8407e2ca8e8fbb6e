case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,loadable,physics_failures
workload,3,25,3,200,175,25,0,145,609,81,56,137,yes,yes,yes,
rectifier,3,16,4,120,110,8,2,164,478,66,48,114,yes,yes,yes,
buck,3,9,3,60,54,6,0,118,408,26,36,62,yes,yes,yes,
folds,3,37,5,64,42,22,0,219,428,111,98,209,yes,yes,yes,
overrun,3,16,4,40,30,6,4,167,478,47,56,103,yes,yes,yes,
hub,3,70,2,24,16,8,0,188,819,128,125,253,yes,yes,yes,
sep7,3,192,8,24,17,7,0,233,1188,265,155,420,yes,no,yes,
sep8,3,192,8,24,16,8,0,234,1174,258,166,424,yes,no,yes,
lanes3_192,3,192,7,24,15,9,0,220,786,266,159,425,yes,yes,yes,
arith,3,9,2,12,7,5,0,70,160,26,22,48,yes,yes,yes,
latency,3,1,1,4,3,1,0,31,124,3,3,6,yes,yes,yes,
load,3,9,3,44,36,7,1,164,408,26,36,62,yes,yes,yes,
classes,3,9,3,40,35,4,1,164,659,42,36,78,yes,yes,yes,
wide,3,60,18,24,0,24,0,,839,133,166,299,,yes,yes,
sep7_full,4,256,8,24,17,7,0,240,1356,337,170,507,yes,no,yes,0
sep8_full,4,256,8,24,16,8,0,236,1348,331,173,504,yes,no,yes,0
