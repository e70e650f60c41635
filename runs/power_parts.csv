name,figure,value
seille_eq,clock_power_mw,4.54528
seille_eq,combinational_power_mw,15.9197
seille_eq,leakage_power_mw,1.62805
seille_eq,macro_power_mw,90.6451
seille_eq,sequential_power_mw,7.30031
seille_eq_compact,clock_power_mw,4.61096
seille_eq_compact,combinational_power_mw,15.8537
seille_eq_compact,leakage_power_mw,1.6308
seille_eq_compact,macro_power_mw,90.6371
seille_eq_compact,sequential_power_mw,7.3096
seille_eq_fast,clock_power_mw,4.92531
seille_eq_fast,combinational_power_mw,18.562
seille_eq_fast,leakage_power_mw,1.75081
seille_eq_fast,macro_power_mw,99.489
seille_eq_fast,sequential_power_mw,7.81251
seille_eq_lp,clock_power_mw,5.42786
seille_eq_lp,combinational_power_mw,21.1295
seille_eq_lp,leakage_power_mw,1.61798
seille_eq_lp,macro_power_mw,63.9113
seille_eq_lp,sequential_power_mw,9.51598
seille_eq_revb,clock_power_mw,4.54661
seille_eq_revb,combinational_power_mw,15.9365
seille_eq_revb,leakage_power_mw,1.62805
seille_eq_revb,macro_power_mw,90.6451
seille_eq_revb,sequential_power_mw,7.30087
seille_eq_revc,clock_power_mw,4.54682
seille_eq_revc,combinational_power_mw,15.9382
seille_eq_revc,leakage_power_mw,1.62888
seille_eq_revc,macro_power_mw,90.6452
seille_eq_revc,sequential_power_mw,7.30146
seille_eq_revc1,clock_power_mw,4.54304
seille_eq_revc1,combinational_power_mw,15.9116
seille_eq_revc1,leakage_power_mw,1.62889
seille_eq_revc1,macro_power_mw,90.6444
seille_eq_revc1,sequential_power_mw,7.29525
seille_eq_revd,clock_power_mw,4.59654
seille_eq_revd,combinational_power_mw,16.0088
seille_eq_revd,leakage_power_mw,1.63086
seille_eq_revd,macro_power_mw,90.6445
seille_eq_revd,sequential_power_mw,7.43751
