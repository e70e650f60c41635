name,figure,value
seille_eq,bench_cycles_per_symbol,4
seille_eq,bench_workload_end_ns,11308
seille_eq,bench_workload_start_ns,1712
seille_eq,cell_area_um2,9194.47
seille_eq,core_area_um2,21657.3
seille_eq,die_area_um2,22973.7
seille_eq,excepted_endpoints,340
seille_eq,exceptions,14
seille_eq,hold_slack_ns,0.0052
seille_eq,max_delays_ns,1
seille_eq,period_ns,1
seille_eq,power_mw,118.35
seille_eq,setup_slack_ns,0.037107
seille_eq,synth_cells,56765
seille_eq,timed_endpoints,34216
seille_eq,wire_length_um,404130
seille_eq_compact,bench_cycles_per_symbol,4
seille_eq_compact,bench_workload_end_ns,11308
seille_eq_compact,bench_workload_start_ns,1712
seille_eq_compact,cell_area_um2,9252.13
seille_eq_compact,core_area_um2,18823.7
seille_eq_compact,die_area_um2,20052.2
seille_eq_compact,excepted_endpoints,340
seille_eq_compact,exceptions,14
seille_eq_compact,hold_slack_ns,0.00391
seille_eq_compact,max_delays_ns,1
seille_eq_compact,period_ns,1
seille_eq_compact,power_mw,118.309
seille_eq_compact,setup_slack_ns,0.037144
seille_eq_compact,synth_cells,56765
seille_eq_compact,timed_endpoints,34216
seille_eq_compact,wire_length_um,380137
seille_eq_fast,bench_cycles_per_symbol,4
seille_eq_fast,bench_workload_end_ns,10442
seille_eq_fast,bench_workload_start_ns,1710
seille_eq_fast,cell_area_um2,9187.44
seille_eq_fast,core_area_um2,21657.3
seille_eq_fast,die_area_um2,22973.7
seille_eq_fast,excepted_endpoints,340
seille_eq_fast,exceptions,14
seille_eq_fast,hold_slack_ns,0.00601
seille_eq_fast,max_delays_ns,0.909
seille_eq_fast,period_ns,0.909
seille_eq_fast,power_mw,131.109
seille_eq_fast,setup_slack_ns,0.031332
seille_eq_fast,synth_cells,55625
seille_eq_fast,timed_endpoints,34216
seille_eq_fast,wire_length_um,413520
seille_eq_lp,bench_cycles_per_symbol,4
seille_eq_lp,bench_workload_end_ns,11308
seille_eq_lp,bench_workload_start_ns,1712
seille_eq_lp,cell_area_um2,9074.74
seille_eq_lp,core_area_um2,21657.3
seille_eq_lp,die_area_um2,22973.7
seille_eq_lp,excepted_endpoints,340
seille_eq_lp,exceptions,14
seille_eq_lp,hold_slack_ns,0.006877
seille_eq_lp,max_delays_ns,1
seille_eq_lp,period_ns,1
seille_eq_lp,power_mw,100.31
seille_eq_lp,setup_slack_ns,0.036723
seille_eq_lp,synth_cells,56355
seille_eq_lp,timed_endpoints,34264
seille_eq_lp,wire_length_um,411180
seille_eq_revb,bench_cycles_per_symbol,4
seille_eq_revb,bench_workload_end_ns,11308
seille_eq_revb,bench_workload_start_ns,1712
seille_eq_revb,cell_area_um2,9194.47
seille_eq_revb,cells_touched,57
seille_eq_revb,core_area_um2,21657.3
seille_eq_revb,die_area_um2,22973.7
seille_eq_revb,excepted_endpoints,340
seille_eq_revb,exceptions,14
seille_eq_revb,hold_slack_ns,0.0052
seille_eq_revb,max_delays_ns,1
seille_eq_revb,period_ns,1
seille_eq_revb,power_mw,118.371
seille_eq_revb,setup_slack_ns,0.037105
seille_eq_revb,synth_cells,56765
seille_eq_revb,timed_endpoints,34216
seille_eq_revb,wire_length_um,408799
seille_eq_revc,bench_cycles_per_symbol,4
seille_eq_revc,bench_workload_end_ns,11308
seille_eq_revc,bench_workload_start_ns,1712
seille_eq_revc,cell_area_um2,9296.83
seille_eq_revc,core_area_um2,21657.3
seille_eq_revc,die_area_um2,22973.7
seille_eq_revc,excepted_endpoints,340
seille_eq_revc,exceptions,14
seille_eq_revc,hold_slack_ns,0.005196
seille_eq_revc,max_delays_ns,1
seille_eq_revc,period_ns,1
seille_eq_revc,power_mw,118.374
seille_eq_revc,setup_slack_ns,0.037138
seille_eq_revc,synth_cells,56765
seille_eq_revc,timed_endpoints,34216
seille_eq_revc,wire_length_um,409313
seille_eq_revc1,bench_cycles_per_symbol,4
seille_eq_revc1,bench_workload_end_ns,11308
seille_eq_revc1,bench_workload_start_ns,1712
seille_eq_revc1,cell_area_um2,9296.83
seille_eq_revc1,core_area_um2,21657.3
seille_eq_revc1,die_area_um2,22973.7
seille_eq_revc1,excepted_endpoints,340
seille_eq_revc1,exceptions,14
seille_eq_revc1,hold_slack_ns,0.005196
seille_eq_revc1,max_delays_ns,1
seille_eq_revc1,period_ns,1
seille_eq_revc1,power_mw,118.334
seille_eq_revc1,setup_slack_ns,0.037138
seille_eq_revc1,synth_cells,55930
seille_eq_revc1,timed_endpoints,34224
seille_eq_revc1,wire_length_um,409676
seille_eq_revd,bench_cycles_per_symbol,4
seille_eq_revd,bench_workload_end_ns,11308
seille_eq_revd,bench_workload_start_ns,1712
seille_eq_revd,cell_area_um2,9437.37
seille_eq_revd,cells_touched,1223
seille_eq_revd,core_area_um2,21657.3
seille_eq_revd,die_area_um2,22973.7
seille_eq_revd,excepted_endpoints,340
seille_eq_revd,exceptions,14
seille_eq_revd,hold_slack_ns,0.005218
seille_eq_revd,max_delays_ns,1
seille_eq_revd,period_ns,1
seille_eq_revd,power_mw,118.689
seille_eq_revd,setup_slack_ns,0.044421
seille_eq_revd,synth_cells,57678
seille_eq_revd,timed_endpoints,34624
seille_eq_revd,wire_length_um,422414
seille_eq_reve,bench_cycles_per_symbol,4
seille_eq_reve,bench_workload_end_ns,11308
seille_eq_reve,bench_workload_start_ns,1712
seille_eq_reve,cell_area_um2,9290.01
seille_eq_reve,core_area_um2,21657.3
seille_eq_reve,die_area_um2,22973.7
seille_eq_reve,excepted_endpoints,340
seille_eq_reve,exceptions,14
seille_eq_reve,hold_slack_ns,0.008016
seille_eq_reve,max_delays_ns,1
seille_eq_reve,period_ns,1
seille_eq_reve,power_mw,100.784
seille_eq_reve,setup_slack_ns,0.041526
seille_eq_reve,synth_cells,57046
seille_eq_reve,timed_endpoints,34672
seille_eq_reve,wire_length_um,419673
