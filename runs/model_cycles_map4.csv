case,lanes,entries,depth,steps,quiet_steps,event_steps,overrun_steps,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,quiet_within_budget,event_within_budget,quiet_margin,event_margin,loadable,physics_failures,quiet_phases,event_phases
hub,3,70,2,24,16,8,0,189,652,174,119,293,yes,yes,51,308,yes,,event_check=2 solve=167 pass_over=7 output=20,event_check=2 map_update=7+7 elimination=226+226 solve=85+85 pass_over=6+7 device_pass=6 output=8
sep7,3,192,8,24,17,7,0,230,925,326,158,484,yes,yes,10,35,yes,,event_check=2 solve=205 pass_over=9 output=23,event_check=2 map_update=7+7 elimination=360+360 solve=82+82 pass_over=9+6 device_pass=9 output=16
sep8,3,192,8,24,16,8,0,231,941,334,175,509,yes,yes,9,19,yes,,event_check=2 solve=206 pass_over=9 output=23,event_check=2 map_update=7+7 elimination=366+366 solve=84+84 pass_over=9+6 device_pass=9 output=16
sep8_table,3,192,8,9,7,2,0,231,995,334,175,509,yes,no,9,-35,yes,,event_check=2 solve=206 pass_over=9 output=23,event_check=59 map_update=7+7 elimination=366+366 solve=84+84 pass_over=6+9 device_pass=6 output=16
sep7_devices,3,192,8,24,19,5,0,225,913,313,159,472,yes,yes,15,47,yes,,event_check=2 solve=194 pass_over=-10 output=29,event_check=2 map_update=14+14 elimination=347+347 solve=80+80 pass_over=-12+-10 device_pass=0 output=29
sep8_devices,3,192,8,24,17,7,0,245,969,334,175,509,no,no,-5,-9,yes,,event_check=2 solve=206 pass_over=9 output=37,event_check=2 map_update=14+14 elimination=366+366 solve=84+84 pass_over=9+6 device_pass=9 output=30
conducting,3,192,9,24,15,9,0,285,1315,327,170,497,no,no,-45,-355,yes,,event_check=2 solve=243 pass_over=12 output=40,event_check=2 map_update=14+14 elimination=384+384 solve=242+242 pass_over=6+12 device_pass=6 output=27
sep8_open,3,192,8,24,12,5,7,259,983,334,175,509,no,no,-19,-23,yes,,event_check=2 solve=206 pass_over=23 output=51,event_check=2 map_update=14+14 elimination=366+366 solve=84+84 pass_over=23+6 device_pass=23 output=30
peel_pair,3,19,5,24,23,1,0,145,527,77,52,129,yes,yes,95,433,yes,,event_check=2 solve=127 pass_over=11 output=16,event_check=2 map_update=7+7 elimination=169+169 solve=77+77 pass_over=7+11 device_pass=7 output=12
overrun24_b0,3,74,4,40,30,6,4,206,623,226,145,371,yes,yes,34,337,yes,,event_check=2 solve=165 pass_over=27 output=39,event_check=2 solve=165+71 pass_over=22+27 device_pass=22 map_update=11 elimination=324 output=28
overrun24_b32,3,74,4,40,30,6,4,215,619,224,141,365,yes,yes,25,341,yes,,event_check=2 solve=173 pass_over=12 output=40,event_check=2 solve=173+81 pass_over=-2+12 device_pass=0 map_update=11 elimination=325 output=27
