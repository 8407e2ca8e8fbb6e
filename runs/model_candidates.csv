candidate,vector_distance,accumulate_distance,reciprocal_latency,release,case,compiled,depth,counted_steps,quiet_cycles,event_cycles,total_words,physics_failures,quiet_case,event_case
v9_a6_r7,9,6,7,release 1.5,worst,,,1134,262,1032,509,0,conducting,conducting
v8_a6_r7,8,6,7,,worst,,,1134,249,992,492,0,conducting,conducting
v8_a5_r7,8,5,7,,worst,,,1134,243,986,491,0,conducting,conducting
v8_a5_r5,8,5,5,,worst,,,1134,243,948,485,0,conducting,conducting
v8_a6_r4,8,6,4,,worst,,,1134,249,971,494,8,conducting,sep8_open
v7_a6_r7,7,6,7,release 1.6,worst,,,1134,238,952,492,0,conducting,conducting
v7_a6_r5,7,6,5,,worst,,,1134,238,934,486,0,conducting,conducting
v7_a5_r7,7,5,7,,worst,,,1134,231,950,492,0,conducting,conducting
v7_a5_r5,7,5,5,,worst,,,1134,232,932,486,0,conducting,conducting
v9_a6_r7,9,6,7,release 1.5,worst_compiled,yes,,1134,262,1032,509,0,conducting,conducting
v8_a6_r7,8,6,7,,worst_compiled,yes,,1134,249,992,492,0,conducting,conducting
v8_a5_r7,8,5,7,,worst_compiled,yes,,1134,243,986,491,0,conducting,conducting
v8_a5_r5,8,5,5,,worst_compiled,yes,,1134,243,948,485,0,conducting,conducting
v8_a6_r4,8,6,4,,worst_compiled,yes,,1134,249,971,494,8,conducting,sep8_open
v7_a6_r7,7,6,7,release 1.6,worst_compiled,yes,,1134,238,952,492,0,conducting,conducting
v7_a6_r5,7,6,5,,worst_compiled,yes,,1134,238,934,486,0,conducting,conducting
v7_a5_r7,7,5,7,,worst_compiled,yes,,1134,231,950,492,0,conducting,conducting
v7_a5_r5,7,5,5,,worst_compiled,yes,,1134,232,932,486,0,conducting,conducting
v9_a6_r7,9,6,7,release 1.5,workload,yes,3,200,147,479,158,0,,
v9_a6_r7,9,6,7,release 1.5,folds,yes,5,64,215,372,267,0,,
v9_a6_r7,9,6,7,release 1.5,hub,yes,2,24,189,650,293,0,,
v9_a6_r7,9,6,7,release 1.5,sep7,yes,8,24,230,925,484,0,,
v9_a6_r7,9,6,7,release 1.5,sep8,yes,8,24,231,941,509,0,,
v9_a6_r7,9,6,7,release 1.5,lanes3_192,yes,7,24,221,663,468,0,,
v9_a6_r7,9,6,7,release 1.5,sep8_table,yes,8,8,231,941,509,0,,
v9_a6_r7,9,6,7,release 1.5,sep7_devices,yes,8,24,225,927,472,0,,
v9_a6_r7,9,6,7,release 1.5,sep8_devices,yes,8,24,245,983,509,0,,
v9_a6_r7,9,6,7,release 1.5,conducting,yes,8,24,262,1032,495,0,,
v9_a6_r7,9,6,7,release 1.5,sep8_open,yes,8,24,259,997,509,0,,
v8_a6_r7,8,6,7,,workload,yes,3,200,143,465,159,0,,
v8_a6_r7,8,6,7,,folds,yes,5,64,210,310,234,0,,
v8_a6_r7,8,6,7,,hub,yes,2,24,186,644,288,0,,
v8_a6_r7,8,6,7,,sep7,yes,8,24,218,913,488,0,,
v8_a6_r7,8,6,7,,sep8,yes,8,24,223,917,477,0,,
v8_a6_r7,8,6,7,,lanes3_192,yes,7,24,214,646,464,0,,
v8_a6_r7,8,6,7,,sep8_table,yes,8,8,222,911,477,0,,
v8_a6_r7,8,6,7,,sep7_devices,yes,8,24,218,901,461,0,,
v8_a6_r7,8,6,7,,sep8_devices,yes,8,24,237,953,477,0,,
v8_a6_r7,8,6,7,,conducting,yes,8,24,249,992,492,0,,
v8_a6_r7,8,6,7,,sep8_open,yes,8,24,237,960,477,0,,
v8_a5_r7,8,5,7,,workload,yes,3,200,141,461,158,0,,
v8_a5_r7,8,5,7,,folds,yes,5,64,203,309,248,0,,
v8_a5_r7,8,5,7,,hub,yes,2,24,177,632,290,0,,
v8_a5_r7,8,5,7,,sep7,yes,8,24,216,909,480,0,,
v8_a5_r7,8,5,7,,sep8,yes,8,24,214,917,477,0,,
v8_a5_r7,8,5,7,,lanes3_192,yes,7,24,207,634,463,0,,
v8_a5_r7,8,5,7,,sep8_table,yes,8,8,213,911,477,0,,
v8_a5_r7,8,5,7,,sep7_devices,yes,8,24,211,899,459,0,,
v8_a5_r7,8,5,7,,sep8_devices,yes,8,24,228,953,477,0,,
v8_a5_r7,8,5,7,,conducting,yes,8,24,243,986,490,0,,
v8_a5_r7,8,5,7,,sep8_open,yes,8,24,229,961,477,0,,
v8_a5_r5,8,5,5,,workload,yes,3,200,141,449,161,0,,
v8_a5_r5,8,5,5,,folds,yes,5,64,203,305,241,0,,
v8_a5_r5,8,5,5,,hub,yes,2,24,177,546,281,0,,
v8_a5_r5,8,5,5,,sep7,yes,8,24,216,891,472,0,,
v8_a5_r5,8,5,5,,sep8,yes,8,24,214,883,467,0,,
v8_a5_r5,8,5,5,,lanes3_192,yes,7,24,207,639,464,0,,
v8_a5_r5,8,5,5,,sep8_table,yes,8,8,213,877,467,0,,
v8_a5_r5,8,5,5,,sep7_devices,yes,8,24,211,887,455,0,,
v8_a5_r5,8,5,5,,sep8_devices,yes,8,24,228,919,467,0,,
v8_a5_r5,8,5,5,,conducting,yes,8,24,243,948,473,0,,
v8_a5_r5,8,5,5,,sep8_open,yes,8,24,229,927,467,0,,
v8_a6_r4,8,6,4,,workload,yes,3,200,143,449,157,0,,
v8_a6_r4,8,6,4,,folds,yes,5,64,210,304,234,0,,
v8_a6_r4,8,6,4,,hub,yes,2,24,180,700,241,0,,
v8_a6_r4,8,6,4,,sep7,yes,8,24,218,905,486,0,,
v8_a6_r4,8,6,4,,sep8,yes,8,24,219,915,494,0,,
v8_a6_r4,8,6,4,,lanes3_192,yes,7,24,214,645,469,0,,
v8_a6_r4,8,6,4,,sep8_table,yes,8,8,219,915,494,0,,
v8_a6_r4,8,6,4,,sep7_devices,yes,8,24,213,891,456,0,,
v8_a6_r4,8,6,4,,sep8_devices,yes,8,24,233,957,494,0,,
v8_a6_r4,8,6,4,,conducting,yes,8,24,249,938,471,0,,
v8_a6_r4,8,6,4,,sep8_open,yes,8,24,247,971,494,0,,
v7_a6_r7,7,6,7,release 1.6,workload,yes,3,200,139,451,158,0,,
v7_a6_r7,7,6,7,release 1.6,folds,yes,5,64,200,300,242,0,,
v7_a6_r7,7,6,7,release 1.6,hub,yes,2,24,183,638,286,0,,
v7_a6_r7,7,6,7,release 1.6,sep7,yes,8,24,207,881,465,0,,
v7_a6_r7,7,6,7,release 1.6,sep8,yes,8,24,217,895,476,0,,
v7_a6_r7,7,6,7,release 1.6,lanes3_192,yes,7,24,200,629,463,0,,
v7_a6_r7,7,6,7,release 1.6,sep8_table,yes,8,8,215,888,476,0,,
v7_a6_r7,7,6,7,release 1.6,sep7_devices,yes,8,24,210,894,458,0,,
v7_a6_r7,7,6,7,release 1.6,sep8_devices,yes,8,24,230,929,474,0,,
v7_a6_r7,7,6,7,release 1.6,conducting,yes,8,24,238,952,482,0,,
v7_a6_r7,7,6,7,release 1.6,sep8_open,yes,8,24,231,938,476,0,,
v7_a6_r5,7,6,5,,workload,yes,3,200,139,437,154,0,,
v7_a6_r5,7,6,5,,folds,yes,5,64,200,295,234,0,,
v7_a6_r5,7,6,5,,hub,yes,2,24,178,704,248,0,,
v7_a6_r5,7,6,5,,sep7,yes,8,24,209,865,465,0,,
v7_a6_r5,7,6,5,,sep8,yes,8,24,213,867,464,0,,
v7_a6_r5,7,6,5,,lanes3_192,yes,7,24,200,624,462,0,,
v7_a6_r5,7,6,5,,sep8_table,yes,8,8,211,860,464,0,,
v7_a6_r5,7,6,5,,sep7_devices,yes,8,24,210,878,454,0,,
v7_a6_r5,7,6,5,,sep8_devices,yes,8,24,226,901,462,0,,
v7_a6_r5,7,6,5,,conducting,yes,8,24,238,934,478,0,,
v7_a6_r5,7,6,5,,sep8_open,yes,8,24,227,910,464,0,,
v7_a5_r7,7,5,7,,workload,yes,3,200,136,447,157,0,,
v7_a5_r7,7,5,7,,folds,yes,5,64,194,299,245,0,,
v7_a5_r7,7,5,7,,hub,yes,2,24,175,628,285,0,,
v7_a5_r7,7,5,7,,sep7,yes,8,24,201,881,468,0,,
v7_a5_r7,7,5,7,,sep8,yes,8,24,205,889,464,0,,
v7_a5_r7,7,5,7,,lanes3_192,yes,7,24,204,629,466,0,,
v7_a5_r7,7,5,7,,sep8_table,yes,8,8,203,882,464,0,,
v7_a5_r7,7,5,7,,sep7_devices,yes,8,24,209,898,457,0,,
v7_a5_r7,7,5,7,,sep8_devices,yes,8,24,218,923,464,0,,
v7_a5_r7,7,5,7,,conducting,yes,8,24,231,950,475,0,,
v7_a5_r7,7,5,7,,sep8_open,yes,8,24,219,932,464,0,,
v7_a5_r5,7,5,5,,workload,yes,3,200,136,437,153,0,,
v7_a5_r5,7,5,5,,folds,yes,5,64,194,297,244,0,,
v7_a5_r5,7,5,5,,hub,yes,2,24,175,542,277,0,,
v7_a5_r5,7,5,5,,sep7,yes,8,24,201,863,464,0,,
v7_a5_r5,7,5,5,,sep8,yes,8,24,205,861,462,0,,
v7_a5_r5,7,5,5,,lanes3_192,yes,7,24,204,626,462,0,,
v7_a5_r5,7,5,5,,sep8_table,yes,8,8,203,854,462,0,,
v7_a5_r5,7,5,5,,sep7_devices,yes,8,24,209,874,446,0,,
v7_a5_r5,7,5,5,,sep8_devices,yes,8,24,218,895,462,0,,
v7_a5_r5,7,5,5,,conducting,yes,8,24,232,932,461,0,,
v7_a5_r5,7,5,5,,sep8_open,yes,8,24,219,904,462,0,,
