change,case,lanes,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,physics_failures
specified,workload,3,145,609,81,56,137,0
specified,folds,3,219,428,111,98,209,0
specified,hub,3,188,819,128,125,253,0
specified,sep7,3,233,1188,265,155,420,0
specified,sep8,3,234,1174,258,166,424,0
specified,lanes3_192,3,220,786,266,159,425,0
previous,workload,3,163,669,83,62,145,0
previous,folds,3,245,464,112,96,208,0
previous,hub,3,215,951,159,147,306,0
previous,sep7,3,259,1268,274,158,432,0
previous,sep8,3,266,1284,275,169,444,0
previous,lanes3_192,3,247,851,286,173,459,0
b_two_exchange_banks,workload,3,145,609,81,56,137,0
b_two_exchange_banks,folds,3,219,427,111,98,209,0
b_two_exchange_banks,hub,3,188,815,129,125,254,0
b_two_exchange_banks,sep7,3,233,1214,294,155,449,0
b_two_exchange_banks,sep8,3,234,1182,265,166,431,0
b_two_exchange_banks,lanes3_192,3,220,797,282,159,441,0
c1_pivot_spacing_1,workload,3,145,613,82,56,138,0
c1_pivot_spacing_1,folds,3,219,431,113,98,211,0
c1_pivot_spacing_1,hub,3,188,771,120,125,245,0
c1_pivot_spacing_1,sep7,3,233,1190,267,155,422,0
c1_pivot_spacing_1,sep8,3,234,1214,272,166,438,0
c1_pivot_spacing_1,lanes3_192,3,222,804,271,140,411,0
c2_pivot_spacing_1_four_r,workload,3,145,587,73,56,129,0
c2_pivot_spacing_1_four_r,folds,3,219,422,110,98,208,0
c2_pivot_spacing_1_four_r,hub,3,188,737,118,125,243,0
c2_pivot_spacing_1_four_r,sep7,3,233,1212,268,158,426,0
c2_pivot_spacing_1_four_r,sep8,3,233,1190,267,169,436,0
c2_pivot_spacing_1_four_r,lanes3_192,3,220,778,260,159,419,0
b_c2,workload,3,145,573,78,56,134,0
b_c2,folds,3,219,425,116,98,214,0
b_c2,hub,3,188,737,119,125,244,0
b_c2,sep7,3,233,1164,279,155,434,0
b_c2,sep8,3,234,1134,255,166,421,0
b_c2,lanes3_192,3,222,778,257,140,397,0
four_lanes,workload,4,145,611,73,52,125,0
four_lanes,folds,4,220,428,102,93,195,0
four_lanes,hub,4,183,809,119,118,237,0
four_lanes,sep7,4,229,1152,232,162,394,0
four_lanes,sep8,4,230,1162,245,145,390,0
four_lanes,lanes3_192,4,214,737,217,143,360,0
