===================================================
Low-power derivative: layout trials and run r13
===================================================

The low-power derivative ``seille_eq_lp`` is rev A's function in rev B's
footprint, with a clock gate in front of each of the 24 SRAM clock pins
(``eco/lp/lp_rtl.patch``). Its goal is at most 106.6 mW at TT over the
streaming window of the workload run, 1,712 to 11,308 ns. Rev B draws
127.4 mW there (record ``power_r12``), of which the SRAM clock pins take
64.6 mW. The layouts were judged on the sign-off command's power check
and on the hold buffers that the tree's arrival at the SRAMs sets.

Layout trials
-------------

Each trial is a full layout from synthesis of the patched RTL, about six
minutes on 8 threads. The first takes the stock handling of the gates;
the second and third each add one change that the first trial's paths
and counts called for.

=====================================  ===========  ===========  ===========
figure                                 trial 1      trial 2      trial 3
=====================================  ===========  ===========  ===========
clock gates at their sinks' centroid   no           yes          yes
SRAM gates clocked one level up        no           yes          yes
scan chains ordered by leaf            no           no           yes
hold buffers after the tree stage      3,256        2,260        895
hold buffers after routing             4,140        3,157        1,757
placed cells                           63,359       62,467       61,067
setup at SS, ps                        +34.7        +30.0 (1)    +35.2
hold at FF, ps                         +5.2         +6.0 (1)     +7.0
power over the window, mW              100.26       not run      99.98
=====================================  ===========  ===========  ===========

(1) The layout's own timing; the other figures are the sign-off
command's.

Trial 1 met the goal with the gates alone, but its SRAM clock pins came
through one gate delay more than rev B's and stood 10 to 15 ps later in
the flops' spread, and it needed 134 more hold buffers after the tree
than rev A's layout (3,256 against 3,122). Trial 2 clocks each SRAM gate
from the net that drives its leaf buffer, which brings the SRAM pins
ahead of the flops again, and moves every clock gate onto the centroid of
its sinks before the tree is built. Of its 3,157 hold buffers 2,050 scan
inputs still needed buffers, because each chain was stitched by place
before the tree chose its leaves, so most scan links crossed from one
leaf to another. Trial 3 orders each chain by leaf once the tree is
built, keeping each chain's flops, last flop and first meeting with each
leaf: 6,816 of 7,828 links then lie inside a leaf, and the hold buffers
fall to 1,757, 44% of rev B's 4,032. Trial 3 is the released layout, and
run r13 rebuilt it byte for byte.

Mutants on the patched RTL, run at the first layout and before any
layout change (the sign-off command): 27 of 30 caught against a bar of
85%, and 18 of 20 control mutants against 70%. One mutant drawn into a
gate, its test enable held at 0, was set aside by the command's rule for
scan mode. None survived in the power-only logic, and the five survivors
lie in logic that the patch does not touch. Run r13 repeated the check
with the same result, 90% and 90%.

Sign-off of r13
---------------

``make signoff LP_RECORD=--record`` on a clean checkout of commit
aa1f173 gave the derivative ``SIGNOFF PASS`` with 28 checks passed, its
record check not applicable since the run wrote its rows.

=====================================  =====================  =====================
figure                                 rev B (r12)            derivative (r13)
=====================================  =====================  =====================
power over the window, TT              127.41 mW              99.98 mW
power over the whole run, TT           118.43 mW              81.29 mW
SRAMs in the window, Liberty view      66.83 mW               39.91 mW
of that, clock pins                    64.56 mW               37.61 mW
leakage                                1.63 mW                1.62 mW
clock gates                            106                    130
flops behind a gate                    7,264 of 7,852 (93%)   7,264 of 7,852 (93%)
SRAM clock pins behind a gate          0 of 24                24 of 24
clock buffers and inverters            722                    722
hold buffers                           4,032                  1,757
placed cells, cell area                63,146, 9,148 um2      61,067, 8,991 um2
setup, func, SS / TT / FF              +41.5 / +288.1 /       +35.2 / +273.3 /
                                       +328.8 ps              +306.7 ps
hold, func, SS / TT / FF               +21.5 / +10.7 /        +23.1 / +13.3 /
                                       +5.0 ps                +7.0 ps
setup, shift, SS / TT / FF             +777.4 / +849.1 /      +791.3 / +857.5 /
                                       +884.4 ps              +890.5 ps
hold, shift, SS / TT / FF              as func                as func
insertion, SS / FF (own check)         254 / 146 ps           279.5 / 164.5 ps
skew, SS / FF (own check)              41 / 24 ps             75.1 / 45.0 ps
mean arrival at the flops, SS / FF     223.8 / 132.7 ps       243.6 / 149.3 ps
SLVT share                             3.1% of logic cells    1.4% (832 of 61,067)
static IR drop                         1.50%                  1.04% (at the window's
                                                              power)
=====================================  =====================  =====================

The power and IR drop rest on the SRAM's abstract view and are estimates.
Rev B's IR drop is at its whole-run power. The own clock-tree check counts
the SRAM clock pins among the sinks: the SRAM pins arrive at 204 to 250 ps
at SS, ahead of the flops at 248 to 280 ps, and the skew of 75.1 ps leaves
4.9 ps of the limit. The sign-off command's own skew figure, between
registers, is 25.5 ps.

Recoveries measured
~~~~~~~~~~~~~~~~~~~

Against rev B over the window, by the breakdown's classes: the SRAMs
draw 26.92 mW less (estimated 26.95 mW), the clock gates 0.04 mW more,
the hold buffers 0.37 mW less and the clock buffers 0.17 mW less, and the
flops and the rest of the logic are within 0.02 mW of rev B's. The total
is 27.43 mW less, 21.5%.


Breakdown of r13
----------------

The tables below are ``build/signoff/power_breakdown.rst`` of run r13, which
``make signoff`` writes at its end from the four power checks.

Generated by scripts/power_breakdown.py from the sign-off power checks of: rev B, whole run; rev B, window; low-power, whole run; low-power, window.

Parts
~~~~~

================================  ========================  =============  ========================  =================
figure                            rev B, whole run          rev B, window  low-power, whole run      low-power, window
================================  ========================  =============  ========================  =================
window (ns)                       0 to 12976.6 (whole run)  1712 to 11308  0 to 12976.6 (whole run)  1712 to 11308
workload_ns                       12976.6                   9596.0         12976.6                   9596.0
internal_power_mw                 79.328                    83.920         42.361                    56.627
switching_power_mw                13.473                    17.867         13.306                    17.740
leakage_power_mw                  1.628                     1.627          1.619                     1.618
sum of the three (instances.tsv)  94.429                    103.414        57.287                    75.985
SRAM figure of the limits         24.000                    24.000         24.000                    24.000
clock_power_mw                    4.547                     5.555          4.354                     5.428
sequential_power_mw               7.301                     9.529          7.291                     9.516
combinational_power_mw            15.937                    21.496         15.663                    21.130
macro_power_mw                    90.645                    90.834         53.978                    63.911
power_mw                          118.429                   127.414        81.287                    99.985
workload_energy_nj                1536.8                    1222.7         1054.8                    959.5
power check                       pass                      pass           pass                      pass
================================  ========================  =============  ========================  =================

Power by unit
~~~~~~~~~~~~~

=========================================  =======================  ===================  ================  ================  ================  =======================  ================  ====================  ================
unit                                       cells, rev B, whole run  rev B, whole run mW  logic by fan-out  rev B, window mW  logic by fan-out  low-power, whole run mW  logic by fan-out  low-power, window mW  logic by fan-out
=========================================  =======================  ===================  ================  ================  ================  =======================  ================  ====================  ================
``u_storage.u_kernel_store``               6697                     46.775               0.863             47.643            1.158             21.738                   0.902             28.881                1.211
``u_storage.u_history``                    530                      22.314               0.264             22.412            0.356             10.733                   0.239             14.311                0.323
``u_datapath.g_nonlinear[*]``              16189                    6.093                4.919             8.189             6.640             6.036                    4.882             8.113                 6.590
``u_datapath.g_linear[*]``                 9933                     4.770                3.427             6.400             4.626             4.733                    3.406             6.350                 4.598
``u_datapath.u_product_generator``         10925                    4.202                2.729             5.647             3.686             4.230                    2.728             5.686                 3.685
``u_storage.u_update``                     5241                     1.753                0.899             2.316             1.213             1.768                    0.915             2.336                 1.234
``u_datapath.u_delay_line``                1184                     0.508                0.138             0.680             0.186             0.492                    0.113             0.659                 0.153
``u_datapath.u_slicer``                    2007                     0.501                0.166             0.670             0.224             0.499                    0.163             0.667                 0.220
``u_datapath.u_merge_tree``                1609                     0.492                0.268             0.657             0.361             0.478                    0.265             0.637                 0.357
``u_datapath.u_capture``                   364                      0.209                0.019             0.227             0.026             0.213                    0.022             0.232                 0.030
``u_host.u_bridge_core``                   421                      0.114                0.002             0.116             0.000             0.115                    0.002             0.116                 0.000
``u_host.u_bridge_fabric``                 137                      0.029                0.000             0.029             0.000             0.029                    0.000             0.029                 0.000
``u_host.u_slave``                         140                      0.019                0.001             0.019             0.000             0.019                    0.001             0.019                 0.000
``u_host.u_control``                       608                      0.018                0.005             0.022             0.007             0.019                    0.005             0.023                 0.007
``u_core_reset``                           12                       0.005                0.000             0.005             0.000             0.005                    0.000             0.005                 0.000
``u_fabric_reset``                         11                       0.002                0.000             0.002             0.000             0.002                    0.000             0.002                 0.000
top level: clock tree                      722                      4.386                0.000             5.364             0.000             4.160                    0.000             5.198                 0.000
top level: repair buffers                  2094                     1.708                0.000             2.303             0.000             1.773                    0.000             2.390                 0.000
top level: hold buffers                    4032                     0.489                0.000             0.658             0.000             0.217                    0.000             0.292                 0.000
top level: port buffers                    245                      0.024                0.000             0.032             0.000             0.027                    0.000             0.035                 0.000
top level: logic feeding no unit register  57                       0.016                0.016             0.022             0.022             0.003                    0.003             0.004                 0.004
top level: other                           303282                   0.000                0.000             0.000             0.000             0.000                    0.000             0.000                 0.000
total of instances.tsv                     366440                   94.429               13.715            103.414           18.504            57.287                   13.647            75.985                18.413
=========================================  =======================  ===================  ================  ================  ================  =======================  ================  ====================  ================

Synthesis leaves most logic unnamed at the top level. Each such cell is counted in the unit of the nearest register or SRAM in its fan-out (column logic by fan-out). The SRAM figure of the limits is not in instances.tsv and not in this table.

Power by cell class
~~~~~~~~~~~~~~~~~~~

====================================  ======================  =======  =======  ===================  =======  =======  ==========================  =======  =======  =======================  =======  =======
class                                 rev B, whole run cells  mW       %        rev B, window cells  mW       %        low-power, whole run cells  mW       %        low-power, window cells  mW       %
====================================  ======================  =======  =======  ===================  =======  =======  ==========================  =======  =======  =======================  =======  =======
SRAM macros, Liberty view             12                      66.645   56.3     12                   66.834   52.5     12                          29.978   36.9     12                       39.911   39.9
of which clock pins' internal energy                          64.559   54.5                          64.560   50.7                                 27.869   34.3                              37.606   37.6
SRAM figure of the limits, 12 SRAMs   12                      24.000   20.3     12                   24.000   18.8     12                          24.000   29.5     12                       24.000   24.0
clock buffers and inverters           722                     4.386    3.7      722                  5.364    4.2      722                         4.160    5.1      722                      5.198    5.2
clock gates                           106                     0.161    0.1      106                  0.191    0.1      130                         0.194    0.2      130                      0.230    0.2
flops on gated leaves                 7264                    6.556    5.5      7264                 8.738    6.9      7264                        6.546    8.1      7264                     8.724    8.7
flops on ungated leaves               588                     0.745    0.6      588                  0.791    0.6      588                         0.745    0.9      588                      0.792    0.8
hold buffers                          4032                    0.489    0.4      4032                 0.658    0.5      1757                        0.217    0.3      1757                     0.292    0.3
the rest                              353716                  15.448   13.0     353716               20.838   16.4     359271                      15.446   19.0     359271                   20.838   20.8
sum of the classes                                            118.429                                127.414                                       81.287                                     99.985
power_mw                                                      118.429  100.0                         127.414  100.0                                81.287   100.0                             99.985   100.0
difference                                                    -0.0000  -0.0000                       -0.0000  -0.0000                              -0.0000  -0.0000                           -0.0000  -0.0000
====================================  ======================  =======  =======  ===================  =======  =======  ==========================  =======  =======  =======================  =======  =======

In rev B, whole run the SRAM figure of the limits is macro_power_mw less the SRAMs' rows of instances.tsv, 24.000 mW or 2.000 mW for each SRAM. It equals power_mw less the sum of instances.tsv (24.000 mW), so it is only in macro_power_mw.

In rev B, window the SRAM figure of the limits is macro_power_mw less the SRAMs' rows of instances.tsv, 24.000 mW or 2.000 mW for each SRAM. It equals power_mw less the sum of instances.tsv (24.000 mW), so it is only in macro_power_mw.

In low-power, whole run the SRAM figure of the limits is macro_power_mw less the SRAMs' rows of instances.tsv, 24.000 mW or 2.000 mW for each SRAM. It equals power_mw less the sum of instances.tsv (24.000 mW), so it is only in macro_power_mw.

In low-power, window the SRAM figure of the limits is macro_power_mw less the SRAMs' rows of instances.tsv, 24.000 mW or 2.000 mW for each SRAM. It equals power_mw less the sum of instances.tsv (24.000 mW), so it is only in macro_power_mw.

Clock gates open
~~~~~~~~~~~~~~~~

========================================================  =====  =====  ========================================  =====================================  ============================================  =========================================
gate                                                      gates  flops  rev B, whole run open % min / mean / max  rev B, window open % min / mean / max  low-power, whole run open % min / mean / max  low-power, window open % min / mean / max
========================================================  =====  =====  ========================================  =====================================  ============================================  =========================================
``u_datapath.g_linear[*].u_linear.u_operand_gate``        5      120    74.0 / 74.0 / 74.0                        99.9 / 99.9 / 99.9                     74.0 / 74.0 / 74.0                            99.9 / 99.9 / 99.9
``u_datapath.g_linear[*].u_linear.u_partial_gate``        5      240    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.g_linear[*].u_linear.u_product_gate``        5      290    74.0 / 74.0 / 74.0                        99.9 / 99.9 / 99.9                     74.0 / 74.0 / 74.0                            99.9 / 99.9 / 99.9
``u_datapath.g_linear[*].u_linear.u_sum_gate``            5      290    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.g_nonlinear[*].u_nonlinear.u_partial_gate``  8      384    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.g_nonlinear[*].u_nonlinear.u_round_gate``    8      176    74.0 / 74.0 / 74.0                        99.9 / 99.9 / 99.9                     74.0 / 74.0 / 74.0                            99.9 / 99.9 / 99.9
``u_datapath.g_nonlinear[*].u_nonlinear.u_sum_gate``      8      448    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.u_delay_line.u_handover_gate``               1      48     18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_delay_line.u_late_gate``                   1      240    18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_delay_line.u_regressor_gate``              1      80     74.0 / 74.0 / 74.0                        99.9 / 99.9 / 99.9                     74.0 / 74.0 / 74.0                            99.9 / 99.9 / 99.9
``u_datapath.u_delay_line.u_shift_gate``                  1      144    18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_delay_line.u_transport_gate``              1      48     18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_merge_tree.u_group_gate``                  1      118    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.u_merge_tree.u_hold_gate``                   1      28     18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_merge_tree.u_out_gate``                    1      56     18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_merge_tree.u_slice_gate``                  1      38     37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.u_product_generator.u_held_gate``            1      128    18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_product_generator.u_multiply_gate``        1      272    74.0 / 74.0 / 74.0                        100.0 / 100.0 / 100.0                  74.0 / 74.0 / 74.0                            100.0 / 100.0 / 100.0
``u_datapath.u_product_generator.u_operand_gate``         1      225    74.0 / 74.0 / 74.0                        100.0 / 100.0 / 100.0                  74.0 / 74.0 / 74.0                            100.0 / 100.0 / 100.0
``u_datapath.u_product_generator.u_product_gate``         1      256    18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_product_generator.u_regressor_gate``       1      128    74.0 / 74.0 / 74.0                        99.9 / 99.9 / 99.9                     74.0 / 74.0 / 74.0                            99.9 / 99.9 / 99.9
``u_datapath.u_product_generator.u_term_gate``            1      512    18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_slicer.u_choice_gate``                     1      169    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.u_slicer.u_cost_gate``                       1      111    37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_datapath.u_slicer.u_error_gate``                      1      63     18.5 / 18.5 / 18.5                        24.9 / 24.9 / 24.9                     18.5 / 18.5 / 18.5                            24.9 / 24.9 / 24.9
``u_datapath.u_slicer.u_hold_gate``                       1      30     18.5 / 18.5 / 18.5                        25.0 / 25.0 / 25.0                     18.5 / 18.5 / 18.5                            25.0 / 25.0 / 25.0
``u_datapath.u_slicer.u_level_gate``                      1      81     37.0 / 37.0 / 37.0                        49.9 / 49.9 / 49.9                     37.0 / 37.0 / 37.0                            49.9 / 49.9 / 49.9
``u_host.u_control.u_config_gate``                        1      125    0.2 / 0.2 / 0.2                           0.0 / 0.0 / 0.0                        0.2 / 0.2 / 0.2                               0.0 / 0.0 / 0.0
``u_host.u_control.u_count_gate``                         1      32     18.7 / 18.7 / 18.7                        25.0 / 25.0 / 25.0                     18.7 / 18.7 / 18.7                            25.0 / 25.0 / 25.0
``u_storage.u_kernel_store.g_bank[*].u_copy_gate``        8      416    21.0 / 21.0 / 21.0                        28.1 / 28.1 / 28.1                     21.0 / 21.0 / 21.0                            28.1 / 28.1 / 28.1
``u_storage.u_kernel_store.g_bank[*].u_kernel_gate``      8      416    74.2 / 74.2 / 74.2                        99.9 / 99.9 / 99.9                     74.2 / 74.2 / 74.2                            99.9 / 99.9 / 99.9
``u_storage.u_kernel_store.g_bank[*].u_rmw.u_gate``       8      416    9.4 / 9.4 / 9.4                           12.4 / 12.4 / 12.4                     9.4 / 9.4 / 9.4                               12.4 / 12.4 / 12.4
``u_storage.u_update.g_error[*].u_gate``                  8      480    2.5 / 2.5 / 2.5                           3.1 / 3.1 / 3.1                        2.5 / 2.5 / 2.5                               3.1 / 3.1 / 3.1
``u_storage.u_update.g_increment[*].u_gate``              4      272    18.7 / 18.7 / 18.7                        25.0 / 25.0 / 25.0                     18.7 / 18.7 / 18.7                            25.0 / 25.0 / 25.0
``u_storage.u_update.u_fetch_gate``                       1      34     74.2 / 74.2 / 74.2                        99.9 / 99.9 / 99.9                     74.2 / 74.2 / 74.2                            99.9 / 99.9 / 99.9
``u_storage.u_update.u_gradient_gate``                    1      98     74.2 / 74.2 / 74.2                        99.9 / 99.9 / 99.9                     74.2 / 74.2 / 74.2                            99.9 / 99.9 / 99.9
``u_storage.u_update.u_operand_gate``                     1      65     74.2 / 74.2 / 74.2                        99.9 / 99.9 / 99.9                     74.2 / 74.2 / 74.2                            99.9 / 99.9 / 99.9
``u_storage.u_update.u_product_gate``                     1      187    74.2 / 74.2 / 74.2                        99.9 / 99.9 / 99.9                     74.2 / 74.2 / 74.2                            99.9 / 99.9 / 99.9
all gates                                                 106    7264   0.2 / 39.8 / 74.2                         0.0 / 53.7 / 100.0                     0.2 / 39.8 / 74.2                             0.0 / 53.7 / 100.0
========================================================  =====  =====  ========================================  =====================================  ============================================  =========================================

A gate is open in the share of its clock's cycles given by the toggle rate of its GCLK pin over that of its clock port.

SRAM port use
~~~~~~~~~~~~~

======================================  =======================  =======  =====  ====================  =======  =====  ===========================  =======  =====  ========================  =======  =====
SRAM                                    rev B, whole run read %  write %  mW     rev B, window read %  write %  mW     low-power, whole run read %  write %  mW     low-power, window read %  write %  mW
======================================  =======================  =======  =====  ====================  =======  =====  ===========================  =======  =====  ========================  =======  =====
``u_storage.u_history.g_bank[0]``       18.5                     74.0     5.511  25.0                  99.9     5.512  18.5                         74.0     2.618  25.0                      99.9     3.491
``u_storage.u_history.g_bank[1]``       18.5                     74.0     5.513  25.0                  99.9     5.515  18.5                         74.0     2.621  25.0                      99.9     3.495
``u_storage.u_history.g_bank[2]``       18.5                     74.0     5.513  25.0                  99.9     5.514  18.5                         74.0     2.620  25.0                      99.9     3.494
``u_storage.u_history.g_bank[3]``       18.5                     74.0     5.511  24.9                  99.9     5.512  18.5                         74.0     2.619  24.9                      99.9     3.490
``u_storage.u_kernel_store.g_bank[0]``  74.0                     9.2      5.597  99.9                  12.4     5.628  74.0                         9.2      2.449  99.9                      12.4     3.258
``u_storage.u_kernel_store.g_bank[1]``  74.0                     9.2      5.545  99.9                  12.4     5.557  74.0                         9.2      2.403  99.9                      12.4     3.198
``u_storage.u_kernel_store.g_bank[2]``  74.0                     9.2      5.550  99.9                  12.4     5.564  74.0                         9.2      2.406  99.9                      12.4     3.202
``u_storage.u_kernel_store.g_bank[3]``  74.0                     9.2      5.560  99.9                  12.4     5.578  74.0                         9.2      2.417  99.9                      12.4     3.217
``u_storage.u_kernel_store.g_bank[4]``  74.0                     9.2      5.617  99.9                  12.4     5.655  74.0                         9.2      2.488  99.9                      12.4     3.310
``u_storage.u_kernel_store.g_bank[5]``  74.0                     9.2      5.559  99.9                  12.4     5.577  74.0                         9.2      2.420  99.9                      12.4     3.218
``u_storage.u_kernel_store.g_bank[6]``  74.0                     9.2      5.561  99.9                  12.4     5.579  74.0                         9.2      2.436  99.9                      12.4     3.239
``u_storage.u_kernel_store.g_bank[7]``  74.0                     9.2      5.608  99.9                  12.4     5.643  74.0                         9.2      2.480  99.9                      12.4     3.298
======================================  =======================  =======  =====  ====================  =======  =====  ===========================  =======  =====  ========================  =======  =====

A port is in use in the share of time that its enable (ren_in, wen_in) is high. The power is the instance's row of instances.tsv, without the SRAM figure of the limits.

Estimate: SRAM clock pins gated by their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =========================  ======================  =============================  ==========================
SRAM                                    rev B, whole run mW saved  rev B, window mW saved  low-power, whole run mW saved  low-power, window mW saved
======================================  =========================  ======================  =============================  ==========================
``u_storage.u_history.g_bank[0]``       2.892                      2.021                   0.923                          0.506
``u_storage.u_history.g_bank[1]``       2.892                      2.020                   0.923                          0.507
``u_storage.u_history.g_bank[2]``       2.892                      2.020                   0.923                          0.507
``u_storage.u_history.g_bank[3]``       2.892                      2.022                   0.923                          0.506
``u_storage.u_kernel_store.g_bank[0]``  3.140                      2.358                   0.743                          0.295
``u_storage.u_kernel_store.g_bank[1]``  3.141                      2.358                   0.743                          0.295
``u_storage.u_kernel_store.g_bank[2]``  3.141                      2.358                   0.743                          0.295
``u_storage.u_kernel_store.g_bank[3]``  3.141                      2.358                   0.743                          0.295
``u_storage.u_kernel_store.g_bank[4]``  3.140                      2.359                   0.743                          0.294
``u_storage.u_kernel_store.g_bank[5]``  3.140                      2.359                   0.743                          0.294
``u_storage.u_kernel_store.g_bank[6]``  3.140                      2.359                   0.743                          0.294
``u_storage.u_kernel_store.g_bank[7]``  3.140                      2.359                   0.743                          0.294
total                                   36.691                     26.952                  9.635                          4.383
======================================  =========================  ======================  =============================  ==========================

This is an estimate on the abstract view of fakeregfile_64x64, whose Liberty file (fakeregfile_64x64.lib) charges each clock pin a fixed energy per rising and falling edge (rclk 1.345 and 1.345 pJ, wclk 1.345 and 1.345 pJ) whether or not the port is enabled. The saving is that energy times the pin's cycles with its enable low. The added gates' own power is left out, and the SRAM figure of the limits does not change.

Left open
---------

- The skew with the SRAM pins counted is 75.1 ps at SS against the limit
  of 80 ps. Clocking the SRAM gates from a level between the leaf and its
  parent, or only those gates whose pins come late, would win margin back.
- Recovery 3 of the specification, history writes narrowed to the SRAM
  that the update reads the word from (about 8 mW), is not taken.
- The SRAM model arms its collision message on a write-clock edge with the
  write enable low. Behind a gate the write clock rises only with the
  enable high, so on the derivative the message stays disarmed. A read
  that meets a write of its word still returns unknown data, which the
  testbench would see in the outputs.
