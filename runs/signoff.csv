name,figure,value
seille_eq,bench_cycles_per_symbol,4
seille_eq,bench_workload_end_ns,11308
seille_eq,bench_workload_start_ns,1712
seille_eq,cell_area_um2,9148.21
seille_eq,core_area_um2,21657.3
seille_eq,die_area_um2,22973.7
seille_eq,excepted_endpoints,340
seille_eq,exceptions,14
seille_eq,hold_slack_ns,0.00508
seille_eq,max_delays_ns,1
seille_eq,period_ns,1
seille_eq,power_mw,118.41
seille_eq,setup_slack_ns,0.041538
seille_eq,synth_cells,56439
seille_eq,timed_endpoints,34216
seille_eq,wire_length_um,403577
seille_eq_revb,bench_cycles_per_symbol,4
seille_eq_revb,bench_workload_end_ns,11308
seille_eq_revb,bench_workload_start_ns,1712
seille_eq_revb,cell_area_um2,9148.21
seille_eq_revb,cells_touched,57
seille_eq_revb,core_area_um2,21657.3
seille_eq_revb,die_area_um2,22973.7
seille_eq_revb,excepted_endpoints,340
seille_eq_revb,exceptions,14
seille_eq_revb,hold_slack_ns,0.004984
seille_eq_revb,max_delays_ns,1
seille_eq_revb,period_ns,1
seille_eq_revb,power_mw,118.429
seille_eq_revb,setup_slack_ns,0.041538
seille_eq_revb,synth_cells,56439
seille_eq_revb,timed_endpoints,34216
seille_eq_revb,wire_length_um,408422
