name,figure,value
seille_eq,clock_power_mw,4.58323
seille_eq,combinational_power_mw,15.786
seille_eq,leakage_power_mw,1.62277
seille_eq,macro_power_mw,90.6377
seille_eq,sequential_power_mw,7.34362
seille_eq_compact,clock_power_mw,4.48953
seille_eq_compact,combinational_power_mw,15.8737
seille_eq_compact,leakage_power_mw,1.64023
seille_eq_compact,macro_power_mw,90.6307
seille_eq_compact,sequential_power_mw,7.31522
seille_eq_fast,clock_power_mw,5.02059
seille_eq_fast,combinational_power_mw,18.7658
seille_eq_fast,leakage_power_mw,1.75291
seille_eq_fast,macro_power_mw,99.4728
seille_eq_fast,sequential_power_mw,7.84937
seille_eq_lp,clock_power_mw,5.40669
seille_eq_lp,combinational_power_mw,21.3823
seille_eq_lp,leakage_power_mw,1.63179
seille_eq_lp,macro_power_mw,63.8912
seille_eq_lp,sequential_power_mw,9.62976
seille_eq_revb,clock_power_mw,4.58416
seille_eq_revb,combinational_power_mw,15.805
seille_eq_revb,leakage_power_mw,1.62277
seille_eq_revb,macro_power_mw,90.6377
seille_eq_revb,sequential_power_mw,7.34404
seille_eq_revc,clock_power_mw,4.58441
seille_eq_revc,combinational_power_mw,15.8068
seille_eq_revc,leakage_power_mw,1.6236
seille_eq_revc,macro_power_mw,90.6377
seille_eq_revc,sequential_power_mw,7.34461
seille_eq_revc1,clock_power_mw,4.58031
seille_eq_revc1,combinational_power_mw,15.78
seille_eq_revc1,leakage_power_mw,1.62361
seille_eq_revc1,macro_power_mw,90.637
seille_eq_revc1,sequential_power_mw,7.33697
seille_eq_revd,clock_power_mw,4.64271
seille_eq_revd,combinational_power_mw,15.9473
seille_eq_revd,leakage_power_mw,1.62856
seille_eq_revd,macro_power_mw,90.6372
seille_eq_revd,sequential_power_mw,7.46168
seille_eq_reve,clock_power_mw,5.3958
seille_eq_reve,combinational_power_mw,21.7123
seille_eq_reve,leakage_power_mw,1.64293
seille_eq_reve,macro_power_mw,63.8946
seille_eq_reve,sequential_power_mw,9.78104
