case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,quiet_margin,event_margin,loadable,physics_failures,quiet_phases,event_phases
workload,3,25,3,200,175,25,0,147,479,100,58,158,yes,yes,93,481,yes,,event_check=2 solve=121 pass_over=15 output=24,event_check=2 map_update=8+8 elimination=146+146 solve=65+65 pass_over=20+15 device_pass=20 output=19
rectifier,3,16,4,120,110,8,2,160,429,87,50,137,yes,yes,80,531,yes,,event_check=2 solve=145 pass_over=8 output=13,event_check=2 solve=145+87 pass_over=6+8 device_pass=6 map_update=7 elimination=172 output=10
buck,3,9,3,60,54,6,0,118,328,39,38,77,yes,yes,122,632,yes,,event_check=2 solve=105 pass_over=7 output=11,event_check=2 map_update=6+6 elimination=83+83 solve=65+65 pass_over=10+7 device_pass=10 output=8
folds,3,37,5,64,42,22,0,215,372,167,100,267,yes,yes,25,588,yes,,event_check=2 solve=175 pass_over=28 output=38,event_check=2 map_update=10 elimination=227 solve=95 pass_over=28 output=38
overrun,3,16,4,40,30,6,4,167,427,80,56,136,yes,yes,73,533,yes,,event_check=2 solve=149 pass_over=12 output=16,event_check=2 solve=149+86 pass_over=-18+12 device_pass=0 map_update=7 elimination=170 output=13
hub,3,70,2,24,16,8,0,189,650,174,119,293,yes,yes,51,310,yes,,event_check=2 solve=167 pass_over=7 output=20,event_check=2 map_update=6+6 elimination=226+226 solve=85+85 pass_over=6+7 device_pass=6 output=8
sep7,3,192,8,24,17,7,0,230,925,326,158,484,yes,yes,10,35,yes,,event_check=2 solve=205 pass_over=9 output=23,event_check=2 map_update=7+7 elimination=360+360 solve=82+82 pass_over=9+6 device_pass=9 output=16
sep8,3,192,8,24,16,8,0,231,941,334,175,509,yes,yes,9,19,yes,,event_check=2 solve=206 pass_over=9 output=23,event_check=2 map_update=7+7 elimination=366+366 solve=84+84 pass_over=9+6 device_pass=9 output=16
lanes3_192,3,192,7,24,15,9,0,221,663,318,150,468,yes,yes,19,297,yes,,event_check=2 solve=197 pass_over=8 output=22,event_check=2 solve=197+80 pass_over=8+7 device_pass=8 map_update=7 elimination=353 output=16
arith,3,9,2,12,7,5,0,69,156,46,31,77,yes,yes,171,804,yes,,event_check=2 solve=57 pass_over=6 output=10,event_check=2 map_update=6 elimination=110 solve=28 pass_over=6 output=10
latency,3,1,1,4,3,1,0,27,119,3,4,7,yes,yes,213,841,yes,,event_check=2 solve=22 pass_over=-17 output=3,event_check=2 map_update=4 elimination=89 solve=21 pass_over=-17 output=3
load,3,9,3,44,36,7,1,160,328,39,38,77,yes,yes,80,632,yes,,event_check=2 solve=145 pass_over=8 output=13,event_check=2 map_update=6+6 elimination=83+83 solve=65+65 pass_over=10+7 device_pass=10 output=8
sep8_table,3,192,8,9,7,2,0,231,995,334,175,509,yes,no,9,-35,yes,,event_check=2 solve=206 pass_over=9 output=23,event_check=59 map_update=7+7 elimination=366+366 solve=84+84 pass_over=6+9 device_pass=6 output=16
classes,3,9,3,40,35,4,1,160,573,52,38,90,yes,yes,80,387,yes,,event_check=2 solve=145 pass_over=8 output=13,event_check=2 map_update=7+7 elimination=183+183 solve=87+87 pass_over=7+8 device_pass=7 output=10
wide,3,60,18,24,0,24,0,,655,202,150,352,,yes,,305,yes,,,event_check=2 map_update=15 elimination=414 solve=186 pass_over=17 output=38
islands,3,48,2,24,0,24,0,,447,192,85,277,,yes,,513,yes,,,event_check=2 map_update=11 elimination=365 solve=38 pass_over=13 output=31
event_solve,3,9,3,16,14,2,0,118,395,39,38,77,yes,yes,122,565,yes,,event_check=2 solve=105 pass_over=7 output=11,event_check=2 map_update=6+6 elimination=83+83 solve=104+104 pass_over=-19+6 device_pass=0 output=7
sep7_devices,3,192,8,24,19,5,0,225,927,313,159,472,yes,yes,15,33,yes,,event_check=2 solve=194 pass_over=-10 output=29,event_check=2 map_update=21+21 elimination=347+347 solve=80+80 pass_over=-12+-10 device_pass=0 output=29
sep8_devices,3,192,8,24,17,7,0,245,983,334,175,509,no,no,-5,-23,yes,,event_check=2 solve=206 pass_over=9 output=37,event_check=2 map_update=21+21 elimination=366+366 solve=84+84 pass_over=9+6 device_pass=9 output=30
conducting,3,168,8,24,19,5,0,262,1032,341,154,495,no,no,-22,-72,yes,,event_check=2 solve=221 pass_over=11 output=39,event_check=2 map_update=21+21 elimination=372+372 solve=109+109 pass_over=-7+11 device_pass=0 output=26
sep8_open,3,192,8,24,12,5,7,259,997,334,175,509,no,no,-19,-37,yes,,event_check=2 solve=206 pass_over=23 output=51,event_check=2 map_update=21+21 elimination=366+366 solve=84+84 pass_over=23+6 device_pass=23 output=30
peel_pair,3,25,5,24,23,1,0,159,594,97,68,165,yes,yes,81,366,yes,,event_check=2 solve=141 pass_over=10 output=16,event_check=2 map_update=6+6 elimination=198+198 solve=83+83 pass_over=7+10 device_pass=7 output=11
overrun24_b0,3,74,4,40,30,6,4,206,626,226,145,371,yes,yes,34,334,yes,,event_check=2 solve=165 pass_over=27 output=39,event_check=2 solve=165+71 pass_over=22+27 device_pass=22 map_update=14 elimination=324 output=28
overrun24_b32,3,74,4,40,30,6,4,215,622,224,141,365,yes,yes,25,338,yes,,event_check=2 solve=173 pass_over=12 output=40,event_check=2 solve=173+81 pass_over=-2+12 device_pass=0 map_update=14 elimination=325 output=27
sep7_full,4,256,8,24,17,7,0,233,1361,342,164,506,yes,no,7,-401,yes,0,event_check=2 solve=208 pass_over=9 output=23,event_check=2 map_update=7+7 elimination=453+453 solve=207+207 pass_over=9+6 device_pass=9 output=16
sep8_full,4,256,8,24,16,8,0,233,1337,331,173,504,yes,no,7,-377,yes,0,event_check=2 solve=208 pass_over=9 output=23,event_check=2 map_update=7+7 elimination=441+441 solve=207+207 pass_over=9+6 device_pass=9 output=16
