case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,loadable
workload,4,25,3,200,175,25,0,190,745,100,68,168,yes,yes,yes
rectifier,4,16,4,120,110,8,2,231,628,67,63,130,yes,yes,yes
buck,4,9,3,60,54,6,0,159,518,42,49,91,yes,yes,yes
folds,4,37,6,64,42,22,0,330,587,154,119,273,no,yes,yes
overrun,4,16,4,40,30,6,4,229,615,57,60,117,yes,yes,yes
hub,4,70,2,24,16,8,0,213,993,216,129,345,yes,no,yes
sep7,4,178,8,24,17,7,0,371,1594,332,177,509,no,no,yes
sep8,4,176,8,24,15,9,0,367,1149,336,168,504,no,no,yes
lanes3_192,3,162,7,24,17,7,0,336,1538,328,158,486,no,no,yes
arith,4,9,2,12,7,5,0,111,202,32,24,56,yes,yes,yes
latency,4,1,1,4,3,1,0,31,108,5,3,8,yes,yes,yes
load,4,9,3,44,36,7,1,231,518,42,49,91,yes,yes,yes
sep7_full,4,256,8,12,8,4,0,386,1952,502,189,691,no,no,no
sep8_full,4,256,8,12,7,5,0,386,1354,495,190,685,no,no,no
lanes3_192_full,3,192,7,12,7,5,0,352,1202,399,179,578,no,no,no
