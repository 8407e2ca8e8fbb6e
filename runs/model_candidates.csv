change,case,lanes,quiet_cycles,event_cycles,elimination_words,solve_words,total_words,physics_failures
specified,workload,3,156,502,99,56,155,0
specified,folds,3,223,384,169,98,267,0
specified,hub,3,194,667,174,121,295,0
specified,sep7,3,235,939,326,159,485,0
specified,sep8,3,235,955,330,163,493,0
specified,lanes3_192,3,226,681,325,139,464,0
previous,workload,3,174,682,83,62,145,0
previous,folds,3,249,468,112,96,208,0
previous,hub,3,219,951,159,147,306,0
previous,sep7,3,263,1271,274,158,432,0
previous,sep8,3,270,1285,275,169,444,0
previous,lanes3_192,3,251,853,286,173,459,0
run_015,workload,3,156,622,81,56,137,0
run_015,folds,3,224,432,111,98,209,0
run_015,hub,3,193,819,128,125,253,0
run_015,sep7,3,237,1191,265,155,420,0
run_015,sep8,3,238,1175,258,166,424,0
run_015,lanes3_192,3,224,788,266,159,425,0
without_event_solve,workload,3,156,604,79,56,135,0
without_event_solve,folds,3,224,417,121,98,219,0
without_event_solve,hub,3,193,819,128,125,253,0
without_event_solve,sep7,3,237,1153,277,155,432,0
without_event_solve,sep8,3,238,1151,271,166,437,0
without_event_solve,lanes3_192,3,226,782,271,140,411,0
without_updpub,workload,3,156,520,101,56,157,0
without_updpub,folds,3,223,397,161,98,259,0
without_updpub,hub,3,194,667,174,121,295,0
without_updpub,sep7,3,238,953,327,160,487,0
without_updpub,sep8,3,240,947,318,167,485,0
without_updpub,lanes3_192,3,226,685,328,139,467,0
without_fin_by_r,workload,3,156,522,101,56,157,0
without_fin_by_r,folds,3,223,384,169,98,267,0
without_fin_by_r,hub,3,194,683,176,121,297,0
without_fin_by_r,sep7,3,238,955,331,160,491,0
without_fin_by_r,sep8,3,240,959,324,167,491,0
without_fin_by_r,lanes3_192,3,226,683,324,139,463,0
b_two_exchange_banks,workload,3,156,520,102,56,158,0
b_two_exchange_banks,folds,3,223,396,161,98,259,0
b_two_exchange_banks,hub,3,194,661,175,121,296,0
b_two_exchange_banks,sep7,3,239,981,347,153,500,0
b_two_exchange_banks,sep8,3,235,963,331,163,494,0
b_two_exchange_banks,lanes3_192,3,226,692,335,139,474,0
c1_pivot_spacing_1,workload,3,156,504,99,56,155,0
c1_pivot_spacing_1,folds,3,223,388,172,104,276,0
c1_pivot_spacing_1,hub,3,191,761,202,117,319,0
c1_pivot_spacing_1,sep7,3,238,953,331,160,491,0
c1_pivot_spacing_1,sep8,3,241,969,337,160,497,0
c1_pivot_spacing_1,lanes3_192,3,226,686,329,139,468,0
c2_pivot_spacing_1_four_r,workload,3,156,490,96,56,152,0
c2_pivot_spacing_1_four_r,folds,3,223,381,165,98,263,0
c2_pivot_spacing_1_four_r,hub,3,191,729,200,117,317,0
c2_pivot_spacing_1_four_r,sep7,3,235,941,327,159,486,0
c2_pivot_spacing_1_four_r,sep8,3,235,955,332,163,495,0
c2_pivot_spacing_1_four_r,lanes3_192,3,224,674,326,159,485,0
b_c2,workload,3,156,482,98,56,154,0
b_c2,folds,3,223,390,163,104,267,0
b_c2,hub,3,191,729,199,117,316,0
b_c2,sep7,3,235,937,327,159,486,0
b_c2,sep8,3,235,925,323,163,486,0
b_c2,lanes3_192,3,226,668,318,139,457,0
four_lanes,workload,4,156,500,93,51,144,0
four_lanes,folds,4,225,382,164,94,258,0
four_lanes,hub,4,191,671,172,117,289,0
four_lanes,sep7,4,233,881,293,160,453,0
four_lanes,sep8,4,234,903,306,147,453,0
four_lanes,lanes3_192,4,218,618,276,140,416,0
