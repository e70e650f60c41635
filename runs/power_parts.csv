name,figure,value
seille_eq,clock_power_mw,4.54528
seille_eq,combinational_power_mw,15.9201
seille_eq,leakage_power_mw,1.62809
seille_eq,macro_power_mw,90.6451
seille_eq,sequential_power_mw,7.30011
seille_eq_compact,clock_power_mw,4.61096
seille_eq_compact,combinational_power_mw,15.8541
seille_eq_compact,leakage_power_mw,1.63084
seille_eq_compact,macro_power_mw,90.6371
seille_eq_compact,sequential_power_mw,7.30941
seille_eq_fast,clock_power_mw,4.92531
seille_eq_fast,combinational_power_mw,18.5624
seille_eq_fast,leakage_power_mw,1.75081
seille_eq_fast,macro_power_mw,99.4891
seille_eq_fast,sequential_power_mw,7.81227
seille_eq_lp,clock_power_mw,5.42786
seille_eq_lp,combinational_power_mw,21.1296
seille_eq_lp,leakage_power_mw,1.61799
seille_eq_lp,macro_power_mw,63.9113
seille_eq_lp,sequential_power_mw,9.51599
seille_eq_revb,clock_power_mw,4.54661
seille_eq_revb,combinational_power_mw,15.9369
seille_eq_revb,leakage_power_mw,1.62809
seille_eq_revb,macro_power_mw,90.6451
seille_eq_revb,sequential_power_mw,7.30068
seille_eq_revc,clock_power_mw,4.54682
seille_eq_revc,combinational_power_mw,15.9386
seille_eq_revc,leakage_power_mw,1.62892
seille_eq_revc,macro_power_mw,90.6452
seille_eq_revc,sequential_power_mw,7.30127
seille_eq_revc1,clock_power_mw,4.54304
seille_eq_revc1,combinational_power_mw,15.9121
seille_eq_revc1,leakage_power_mw,1.62893
seille_eq_revc1,macro_power_mw,90.6444
seille_eq_revc1,sequential_power_mw,7.29505
seille_eq_revd,clock_power_mw,4.59654
seille_eq_revd,combinational_power_mw,16.0092
seille_eq_revd,leakage_power_mw,1.6309
seille_eq_revd,macro_power_mw,90.6445
seille_eq_revd,sequential_power_mw,7.43732
seille_eq_reve,clock_power_mw,5.5532
seille_eq_reve,combinational_power_mw,21.6616
seille_eq_reve,leakage_power_mw,1.631
seille_eq_reve,macro_power_mw,63.936
seille_eq_reve,sequential_power_mw,9.67057
