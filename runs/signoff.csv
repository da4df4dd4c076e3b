name,figure,value
rch_pair,bench_cycles,18643
rch_pair,bench_gate_latency_cycles,9
rch_pair,bench_restart_mark_group0_stop0,1
rch_pair,bench_restart_mark_group0_stop1,1
rch_pair,bench_restart_mark_group1_stop0,1
rch_pair,bench_restart_mark_group2_stop0,2
rch_pair,bench_restart_mark_group3_stop1,1
rch_pair,bench_stop_restart_cycles,25198
rch_pair,bench_words_per_kcycle,234.1
rch_pair,cell_area_um2,581403
rch_pair,core_area_um2,1.40444e+06
rch_pair,die_area_um2,1.50188e+06
rch_pair,excepted_endpoints,22618
rch_pair,exceptions,20
rch_pair,hold_slack_ns,0.084722
rch_pair,max_delays_ns,47.5
rch_pair,period_ns,7.5
rch_pair,power_mw,65.5044
rch_pair,setup_slack_ns,0.861367
rch_pair,synth_cells,34721
rch_pair,timed_endpoints,22343
rch_pair,wire_length_um,1.30555e+06
rch_pair-eco,bench_cycles,18643
rch_pair-eco,bench_gate_latency_cycles,9
rch_pair-eco,bench_restart_mark_group0_stop0,1
rch_pair-eco,bench_restart_mark_group0_stop1,1
rch_pair-eco,bench_restart_mark_group1_stop0,1
rch_pair-eco,bench_restart_mark_group2_stop0,2
rch_pair-eco,bench_restart_mark_group3_stop1,1
rch_pair-eco,bench_stop_restart_cycles,25198
rch_pair-eco,bench_words_per_kcycle,234.1
rch_pair-eco,cell_area_um2,544806
rch_pair-eco,core_area_um2,1.40444e+06
rch_pair-eco,die_area_um2,1.50188e+06
rch_pair-eco,excepted_endpoints,20872
rch_pair-eco,exceptions,20
rch_pair-eco,hold_slack_ns,0.098727
rch_pair-eco,max_delays_ns,47.5
rch_pair-eco,period_ns,7.5
rch_pair-eco,power_mw,62.8689
rch_pair-eco,setup_slack_ns,0.696138
rch_pair-eco,synth_cells,32688
rch_pair-eco,timed_endpoints,20669
rch_pair-eco,wire_length_um,1.22723e+06
rch_pair_g150,bench_cycles,18632
rch_pair_g150,bench_gate_latency_cycles,9
rch_pair_g150,bench_restart_mark_group0_stop0,1
rch_pair_g150,bench_restart_mark_group0_stop1,1
rch_pair_g150,bench_restart_mark_group1_stop0,1
rch_pair_g150,bench_restart_mark_group2_stop0,2
rch_pair_g150,bench_restart_mark_group3_stop1,1
rch_pair_g150,bench_stop_restart_cycles,25197
rch_pair_g150,bench_words_per_kcycle,234.2
rch_pair_g150,cell_area_um2,582695
rch_pair_g150,core_area_um2,1.40444e+06
rch_pair_g150,die_area_um2,1.50188e+06
rch_pair_g150,excepted_endpoints,22618
rch_pair_g150,exceptions,20
rch_pair_g150,hold_slack_ns,0.027059
rch_pair_g150,max_delays_ns,46.667
rch_pair_g150,period_ns,6.667
rch_pair_g150,power_mw,73.658
rch_pair_g150,setup_slack_ns,0.106366
rch_pair_g150,synth_cells,34721
rch_pair_g150,timed_endpoints,22343
rch_pair_g150,wire_length_um,1.31732e+06
rch_top,bench_cycles,18643
rch_top,bench_gate_latency_cycles,9
rch_top,bench_restart_mark_group0_stop0,1
rch_top,bench_restart_mark_group0_stop1,1
rch_top,bench_restart_mark_group1_stop0,1
rch_top,bench_restart_mark_group2_stop0,2
rch_top,bench_restart_mark_group3_stop1,1
rch_top,bench_stop_restart_cycles,25198
rch_top,bench_words_per_kcycle,234.1
rch_top,cell_area_um2,605984
rch_top,core_area_um2,8.27755e+06
rch_top,die_area_um2,8.48832e+06
rch_top,excepted_endpoints,16664
rch_top,exceptions,12
rch_top,hold_slack_ns,0.098878
rch_top,max_delays_ns,47.5
rch_top,period_ns,7.5
rch_top,power_mw,318.828
rch_top,setup_slack_ns,0.318087
rch_top,synth_cells,32109
rch_top,timed_endpoints,25462
rch_top,wire_length_um,1.82603e+06
rch_top-eco,bench_cycles,18643
rch_top-eco,bench_gate_latency_cycles,9
rch_top-eco,bench_restart_mark_group0_stop0,1
rch_top-eco,bench_restart_mark_group0_stop1,1
rch_top-eco,bench_restart_mark_group1_stop0,1
rch_top-eco,bench_restart_mark_group2_stop0,2
rch_top-eco,bench_restart_mark_group3_stop1,1
rch_top-eco,bench_stop_restart_cycles,25198
rch_top-eco,bench_words_per_kcycle,234.1
rch_top-eco,cell_area_um2,442126
rch_top-eco,core_area_um2,8.27755e+06
rch_top-eco,die_area_um2,8.48832e+06
rch_top-eco,excepted_endpoints,13506
rch_top-eco,exceptions,12
rch_top-eco,hold_slack_ns,0.091275
rch_top-eco,max_delays_ns,47.5
rch_top-eco,period_ns,7.5
rch_top-eco,power_mw,291.45
rch_top-eco,setup_slack_ns,0.33869
rch_top-eco,synth_cells,20670
rch_top-eco,timed_endpoints,20745
rch_top-eco,wire_length_um,1.4009e+06
rch_top_g150,bench_cycles,18632
rch_top_g150,bench_gate_latency_cycles,9
rch_top_g150,bench_restart_mark_group0_stop0,1
rch_top_g150,bench_restart_mark_group0_stop1,1
rch_top_g150,bench_restart_mark_group1_stop0,1
rch_top_g150,bench_restart_mark_group2_stop0,2
rch_top_g150,bench_restart_mark_group3_stop1,1
rch_top_g150,bench_stop_restart_cycles,25197
rch_top_g150,bench_words_per_kcycle,234.2
rch_top_g150,cell_area_um2,606383
rch_top_g150,core_area_um2,8.27755e+06
rch_top_g150,die_area_um2,8.48832e+06
rch_top_g150,excepted_endpoints,16664
rch_top_g150,exceptions,12
rch_top_g150,hold_slack_ns,0.100649
rch_top_g150,max_delays_ns,46.667
rch_top_g150,period_ns,6.667
rch_top_g150,power_mw,358.817
rch_top_g150,setup_slack_ns,0.249683
rch_top_g150,synth_cells,32109
rch_top_g150,timed_endpoints,25462
rch_top_g150,wire_length_um,1.83347e+06
