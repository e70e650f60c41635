name,figure,value
seille_eq,bench_cycles_per_symbol,4
seille_eq,bench_workload_end_ns,11308
seille_eq,bench_workload_start_ns,1712
seille_eq,cell_area_um2,9149.77
seille_eq,core_area_um2,21269.7
seille_eq,die_area_um2,22574.4
seille_eq,excepted_endpoints,340
seille_eq,exceptions,14
seille_eq,hold_slack_ns,0.004151
seille_eq,max_delays_ns,1
seille_eq,period_ns,1
seille_eq,power_mw,110.834
seille_eq,setup_slack_ns,0.038619
seille_eq,synth_cells,56464
seille_eq,timed_endpoints,34150
seille_eq,wire_length_um,399695
