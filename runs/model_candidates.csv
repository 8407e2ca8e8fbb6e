change,case,lanes,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,physics_failures
specified,workload,3,145,489,99,56,155,0
specified,folds,3,219,380,169,98,267,0
specified,hub,3,189,667,174,121,295,0
specified,sep7,3,231,936,326,159,485,0
specified,sep8,3,231,954,330,163,493,0
specified,lanes3_192,3,222,679,325,139,464,0
previous,workload,3,163,669,83,62,145,0
previous,folds,3,245,464,112,96,208,0
previous,hub,3,215,951,159,147,306,0
previous,sep7,3,259,1268,274,158,432,0
previous,sep8,3,266,1284,275,169,444,0
previous,lanes3_192,3,247,851,286,173,459,0
run_015,workload,3,145,609,81,56,137,0
run_015,folds,3,219,428,111,98,209,0
run_015,hub,3,188,819,128,125,253,0
run_015,sep7,3,233,1188,265,155,420,0
run_015,sep8,3,234,1174,258,166,424,0
run_015,lanes3_192,3,220,786,266,159,425,0
without_event_solve,workload,3,145,591,79,56,135,0
without_event_solve,folds,3,219,413,121,98,219,0
without_event_solve,hub,3,188,819,128,125,253,0
without_event_solve,sep7,3,233,1150,277,155,432,0
without_event_solve,sep8,3,234,1150,271,166,437,0
without_event_solve,lanes3_192,3,222,780,271,140,411,0
without_updpub,workload,3,145,507,101,56,157,0
without_updpub,folds,3,219,393,161,98,259,0
without_updpub,hub,3,189,667,174,121,295,0
without_updpub,sep7,3,234,950,327,160,487,0
without_updpub,sep8,3,236,946,318,167,485,0
without_updpub,lanes3_192,3,222,683,328,139,467,0
without_fin_by_r,workload,3,145,509,101,56,157,0
without_fin_by_r,folds,3,219,380,169,98,267,0
without_fin_by_r,hub,3,189,683,176,121,297,0
without_fin_by_r,sep7,3,234,952,331,160,491,0
without_fin_by_r,sep8,3,236,958,324,167,491,0
without_fin_by_r,lanes3_192,3,222,681,324,139,463,0
b_two_exchange_banks,workload,3,145,507,102,56,158,0
b_two_exchange_banks,folds,3,219,392,161,98,259,0
b_two_exchange_banks,hub,3,189,661,175,121,296,0
b_two_exchange_banks,sep7,3,235,978,347,153,500,0
b_two_exchange_banks,sep8,3,231,962,331,163,494,0
b_two_exchange_banks,lanes3_192,3,222,690,335,139,474,0
c1_pivot_spacing_1,workload,3,145,491,99,56,155,0
c1_pivot_spacing_1,folds,3,219,384,172,104,276,0
c1_pivot_spacing_1,hub,3,186,761,202,117,319,0
c1_pivot_spacing_1,sep7,3,234,950,331,160,491,0
c1_pivot_spacing_1,sep8,3,237,968,337,160,497,0
c1_pivot_spacing_1,lanes3_192,3,222,684,329,139,468,0
c2_pivot_spacing_1_four_r,workload,3,145,477,96,56,152,0
c2_pivot_spacing_1_four_r,folds,3,219,377,165,98,263,0
c2_pivot_spacing_1_four_r,hub,3,186,729,200,117,317,0
c2_pivot_spacing_1_four_r,sep7,3,231,938,327,159,486,0
c2_pivot_spacing_1_four_r,sep8,3,231,954,332,163,495,0
c2_pivot_spacing_1_four_r,lanes3_192,3,220,672,326,159,485,0
b_c2,workload,3,145,469,98,56,154,0
b_c2,folds,3,219,386,163,104,267,0
b_c2,hub,3,186,729,199,117,316,0
b_c2,sep7,3,231,934,327,159,486,0
b_c2,sep8,3,231,924,323,163,486,0
b_c2,lanes3_192,3,222,666,318,139,457,0
four_lanes,workload,4,145,487,93,51,144,0
four_lanes,folds,4,220,378,164,94,258,0
four_lanes,hub,4,186,671,172,117,289,0
four_lanes,sep7,4,229,878,293,160,453,0
four_lanes,sep8,4,230,902,306,147,453,0
four_lanes,lanes3_192,4,214,616,276,140,416,0
