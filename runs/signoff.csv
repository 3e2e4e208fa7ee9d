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
