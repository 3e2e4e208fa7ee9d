name,figure,value
posadas_clb,bench_count_records_per_kcycle,1000
posadas_clb,bench_credit_stall_cycles,99
posadas_clb,bench_cycles,27583
posadas_clb,bench_pair_tests_per_kcycle,11749
posadas_clb,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb,bench_records_per_kcycle,1000
posadas_clb,bench_scatter_records_per_kcycle,1001
posadas_clb,bench_scatter_stall_permille,77
posadas_clb,cell_area_um2,11197.3
posadas_clb,core_area_um2,31690
posadas_clb,die_area_um2,33291.7
posadas_clb,excepted_endpoints,788
posadas_clb,exceptions,10
posadas_clb,hold_slack_ns,0.009385
posadas_clb,max_delays_ns,1
posadas_clb,period_ns,1
posadas_clb,power_mw,77.574
posadas_clb,setup_slack_ns,0.106927
posadas_clb,synth_cells,48180
posadas_clb,timed_endpoints,71708
posadas_clb,wire_length_um,507713
posadas_clb_1200,bench_count_records_per_kcycle,1000
posadas_clb_1200,bench_credit_stall_cycles,99
posadas_clb_1200,bench_cycles,28007
posadas_clb_1200,bench_pair_tests_per_kcycle,11749
posadas_clb_1200,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb_1200,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb_1200,bench_records_per_kcycle,1000
posadas_clb_1200,bench_scatter_records_per_kcycle,1001
posadas_clb_1200,bench_scatter_stall_permille,77
posadas_clb_1200,cell_area_um2,11514.4
posadas_clb_1200,core_area_um2,31690
posadas_clb_1200,die_area_um2,33291.7
posadas_clb_1200,excepted_endpoints,792
posadas_clb_1200,exceptions,10
posadas_clb_1200,hold_slack_ns,0.008954
posadas_clb_1200,logic_power_mw,27.1631
posadas_clb_1200,max_delays_ns,0.833
posadas_clb_1200,period_ns,0.833
posadas_clb_1200,power_mw,94.3828
posadas_clb_1200,setup_slack_ns,0.055191
posadas_clb_1200,synth_cells,50299
posadas_clb_1200,timed_endpoints,72380
posadas_clb_1200,wire_length_um,508365
posadas_clb_bugfix,bench_count_records_per_kcycle,1000
posadas_clb_bugfix,bench_credit_stall_cycles,99
posadas_clb_bugfix,bench_cycles,27583
posadas_clb_bugfix,bench_pair_tests_per_kcycle,11749
posadas_clb_bugfix,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb_bugfix,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb_bugfix,bench_records_per_kcycle,1000
posadas_clb_bugfix,bench_scatter_records_per_kcycle,1001
posadas_clb_bugfix,bench_scatter_stall_permille,77
posadas_clb_bugfix,cell_area_um2,11515.1
posadas_clb_bugfix,core_area_um2,31690
posadas_clb_bugfix,die_area_um2,33291.7
posadas_clb_bugfix,excepted_endpoints,796
posadas_clb_bugfix,exceptions,10
posadas_clb_bugfix,hold_slack_ns,0.008842
posadas_clb_bugfix,logic_power_mw,21.9466
posadas_clb_bugfix,max_delays_ns,1
posadas_clb_bugfix,period_ns,1
posadas_clb_bugfix,power_mw,78.1904
posadas_clb_bugfix,setup_slack_ns,0.115333
posadas_clb_bugfix,synth_cells,48801
posadas_clb_bugfix,timed_endpoints,72420
posadas_clb_bugfix,wire_length_um,492483
posadas_clb_bugfix_1200,bench_count_records_per_kcycle,1000
posadas_clb_bugfix_1200,bench_credit_stall_cycles,99
posadas_clb_bugfix_1200,bench_cycles,28007
posadas_clb_bugfix_1200,bench_pair_tests_per_kcycle,11749
posadas_clb_bugfix_1200,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb_bugfix_1200,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb_bugfix_1200,bench_records_per_kcycle,1000
posadas_clb_bugfix_1200,bench_scatter_records_per_kcycle,1001
posadas_clb_bugfix_1200,bench_scatter_stall_permille,77
posadas_clb_bugfix_1200,cell_area_um2,11513
posadas_clb_bugfix_1200,core_area_um2,31690
posadas_clb_bugfix_1200,die_area_um2,33291.7
posadas_clb_bugfix_1200,excepted_endpoints,796
posadas_clb_bugfix_1200,exceptions,10
posadas_clb_bugfix_1200,hold_slack_ns,0.008732
posadas_clb_bugfix_1200,logic_power_mw,27.2142
posadas_clb_bugfix_1200,max_delays_ns,0.833
posadas_clb_bugfix_1200,period_ns,0.833
posadas_clb_bugfix_1200,power_mw,94.439
posadas_clb_bugfix_1200,setup_slack_ns,0.042638
posadas_clb_bugfix_1200,synth_cells,50376
posadas_clb_bugfix_1200,timed_endpoints,72420
posadas_clb_bugfix_1200,wire_length_um,517361
posadas_clb_eco,bench_count_records_per_kcycle,1000
posadas_clb_eco,bench_credit_stall_cycles,99
posadas_clb_eco,bench_cycles,27583
posadas_clb_eco,bench_pair_tests_per_kcycle,11749
posadas_clb_eco,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb_eco,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb_eco,bench_records_per_kcycle,1000
posadas_clb_eco,bench_scatter_records_per_kcycle,1001
posadas_clb_eco,bench_scatter_stall_permille,77
posadas_clb_eco,cell_area_um2,11407.2
posadas_clb_eco,core_area_um2,31690
posadas_clb_eco,die_area_um2,33291.7
posadas_clb_eco,excepted_endpoints,792
posadas_clb_eco,exceptions,10
posadas_clb_eco,hold_slack_ns,0.009385
posadas_clb_eco,logic_power_mw,21.9018
posadas_clb_eco,max_delays_ns,1
posadas_clb_eco,period_ns,1
posadas_clb_eco,power_mw,78.1767
posadas_clb_eco,setup_slack_ns,0.106918
posadas_clb_eco,synth_cells,48995
posadas_clb_eco,timed_endpoints,72268
posadas_clb_eco,wire_length_um,522035
posadas_clb_metal,bench_count_records_per_kcycle,1000
posadas_clb_metal,bench_credit_stall_cycles,99
posadas_clb_metal,bench_cycles,27583
posadas_clb_metal,bench_pair_tests_per_kcycle,11749
posadas_clb_metal,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb_metal,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb_metal,bench_records_per_kcycle,1000
posadas_clb_metal,bench_scatter_records_per_kcycle,1001
posadas_clb_metal,bench_scatter_stall_permille,77
posadas_clb_metal,cell_area_um2,11407.2
posadas_clb_metal,core_area_um2,31690
posadas_clb_metal,die_area_um2,33291.7
posadas_clb_metal,excepted_endpoints,794
posadas_clb_metal,exceptions,10
posadas_clb_metal,hold_slack_ns,0.009359
posadas_clb_metal,logic_power_mw,21.9025
posadas_clb_metal,max_delays_ns,1
posadas_clb_metal,period_ns,1
posadas_clb_metal,power_mw,78.1775
posadas_clb_metal,setup_slack_ns,0.106918
posadas_clb_metal,synth_cells,48593
posadas_clb_metal,timed_endpoints,72272
posadas_clb_metal,wire_length_um,522455
posadas_clb_metal_1200,bench_count_records_per_kcycle,1000
posadas_clb_metal_1200,bench_credit_stall_cycles,99
posadas_clb_metal_1200,bench_cycles,28007
posadas_clb_metal_1200,bench_pair_tests_per_kcycle,11749
posadas_clb_metal_1200,bench_pair_tests_poisson_per_kcycle,5228
posadas_clb_metal_1200,bench_pair_tests_threshold0_per_kcycle,11845
posadas_clb_metal_1200,bench_records_per_kcycle,1000
posadas_clb_metal_1200,bench_scatter_records_per_kcycle,1001
posadas_clb_metal_1200,bench_scatter_stall_permille,77
posadas_clb_metal_1200,cell_area_um2,11514.4
posadas_clb_metal_1200,core_area_um2,31690
posadas_clb_metal_1200,die_area_um2,33291.7
posadas_clb_metal_1200,excepted_endpoints,796
posadas_clb_metal_1200,exceptions,10
posadas_clb_metal_1200,hold_slack_ns,0.008954
posadas_clb_metal_1200,logic_power_mw,27.1585
posadas_clb_metal_1200,max_delays_ns,0.833
posadas_clb_metal_1200,period_ns,0.833
posadas_clb_metal_1200,power_mw,94.3783
posadas_clb_metal_1200,setup_slack_ns,0.05519
posadas_clb_metal_1200,synth_cells,50389
posadas_clb_metal_1200,timed_endpoints,72384
posadas_clb_metal_1200,wire_length_um,508653
