Run r11: release 1.3
====================

Run r11 is ``make signoff COMPACT_RECORD=--record`` on a clean checkout of
commit 25a547b, with ``build/`` linked to an empty folder. It started at
2026-12-22T19:16:55Z and ended at 2026-12-22T20:16:22Z (59 minutes), and
make exited with status 0. No step printed FAILED. ``COMPACT_RECORD``
recorded the compact derivative's figures into ``runs/signoff.csv`` (16
rows); those of rev A, rev B, rev C, rev C1 and the grade were checked
against their recorded rows and not recorded.

What changed since release 1.2
------------------------------

The compact derivative ``seille_eq_compact`` was added: its limits and
configuration, its floorplan, spares and settings (``flow/grade_compact.tcl``,
``flow/spares.tcl``), its own checks, maps and SRAM clock report, and its
chain in ``make signoff``. The clock tree and SLVT checks of rev C and rev
C1 joined ``make revc-checks`` and ``make revc1-checks``. No input of the
layouts of rev A, rev B, rev C, rev C1 and the grade changed.

Verdicts
--------

Excerpt of the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev C: SIGNOFF PASS seille_eq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev C1: SIGNOFF PASS seille_eq_revc1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev A: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade compact: 18 passed, 0 failed, 0 open                 (make GRADE=compact own-checks)
   grade fast: 12 passed, 0 failed, 0 open                    (make GRADE=fast own-checks)
   rev A: 12 passed, 0 failed, 1 open                         (make own-checks)
   rev B: 8 passed, 0 failed                                  (make revb-checks)
   rev C: 6 passed, 0 failed                                  (make revc-checks)
   rev C1: 6 passed, 0 failed                                 (make revc1-checks)

The record checks of rev C and rev C1 compared their 18 figures each with
the rows that r10 wrote, and passed; in r10 they had compared nothing.
Those of rev A, rev B and the grade passed against their rows as before.
The compact derivative's record check wrote its rows and compared nothing,
so the sign-off command counts it as not applicable in this run; it
compares from the next run on. The open own check is
``nonlinear-start-check`` of rev A, the miss that ``signoff/pending``
lists since release 1.0.

The five equivalence proofs of the routed netlists (``make revb-equiv``,
``make revc-equiv``, ``make revc1-equiv`` against the patched RTL, ``make
GRADE=fast equiv-routed`` and ``make GRADE=compact equiv-routed``) ended
EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0. The views of all
six levels were written, the compact derivative's with its spare
inventory (767 spares).

Layouts of the five earlier levels
----------------------------------

r10's build folder was lost with the machine it ran on, so its DEF files
could not be read again. Commit ae4e63b, the commit of r10, was built again
on a clean checkout on this machine, and the SHA-256 of its routed DEF
files were kept. r11's routed DEF files equal them byte for byte:

=========================  ================================================================
file                       SHA-256, in r11 and in the rebuild of ae4e63b
=========================  ================================================================
layout/7_eco.def           e872d55a3576a6af6b54398b671b41161892e4dbc3b0d1500cb298f51d624c2c
layout_revb/8_revb.def     17939daaf32aaedc59a6e29a6aa47bb1a1f40c9f3be02b3f53d0df65d3e075d8
layout_revc/9_revc.def     bf1e2213729bcb7d09069779910bcccef74aa3057461ed82b10cfee6e6e02214
layout_revc1/10_revc1.def  31861a3dd4124b8dbe65c3d05d4c918827208709d2ae7073b068d4b445a7e594
layout_fast/7_eco.def      9a64c5e68427aecec274059a01007075caf9c57d1466375b9d3ddc5b8be68f41
=========================  ================================================================

The comparison is therefore with r10's commit rebuilt, not with r10's own
files; the record checks, which compare r11's sign-off figures with r10's
rows, passed at all five levels. Later runs compare with the hashes above.

Rev C and rev C1 by the release run
-----------------------------------

The figures that r10 left to a check by hand now come from ``make
revc-checks`` and ``make revc1-checks``::

   rev C: PASS insertion slow: 254.3 ps at u_datapath.u_product_generator.term_even[246]$_DFF_P_/CLK, limit 350.0 ps, 0 sinks without an arrival
   rev C: PASS skew slow: 41.2 ps (213.1 ps at u_storage.u_history.g_bank[0].u_sram.u_macro/rclk to 254.3 ps), limit 80.0 ps
   rev C: PASS insertion fast: 146.1 ps at u_datapath.g_nonlinear[3].u_nonlinear.first_re[12]$_DFF_P_/CLK, limit 350.0 ps, 0 sinks without an arrival
   rev C: PASS skew fast: 23.5 ps (122.6 ps at u_storage.u_history.g_bank[0].u_sram.u_macro/rclk to 146.1 ps), limit 80.0 ps
   rev C: PASS netlist: SLVT 1938 of 63146 logic cells, 3.07%, limit 32% (3.03% of all 63925 instances, fillers included)
   rev C1: PASS skew slow: 41.3 ps (213.1 ps at u_storage.u_history.g_bank[0].u_sram.u_macro/rclk to 254.3 ps), limit 80.0 ps
   rev C1: PASS netlist: SLVT 1938 of 63146 logic cells, 3.07%, limit 32% (3.03% of all 63925 instances, fillers included)

Rev C1's insertion is rev C's, 254.3 ps at SS and 146.1 ps at FF, and its
skew at FF 23.5 ps.

The compact derivative
----------------------

The derivative's layout in r11 is build 3 of the run record "Compact
floorplan": its picture and both maps came out byte-identical to the
committed ones (``doc/layout_compact.png``, ``runs/compact_density.png``,
``runs/compact_congestion.png``). Its netlist is rev A's byte for byte::

   grade compact: PASS netlist: byte-identical to rev A's, sha256 cc2c1cb2381bf6e0
   grade compact: PASS utilization: 59.95% of a 167.994 x 112.050 um core at the floorplan, target 60% within 0.5 points
   grade compact: PASS density: densest of 608 windows 68.5% at 6 34 um, limit 75%
   grade compact: PASS scan flop count: 7844 flops on the chains (7844 listed) and 8 reset synchronizer flops off them, 7852 flops in the design, 7852 wanted
   grade compact: PASS spare groups: 59 groups, 767 cells, 0 problems
   grade compact: PASS spare ties: 1711 input pins on their group's tie net, 0 elsewhere
   grade compact: PASS spares off the chains: 118 spare flops, 0 on a chain
   grade compact: PASS reach: 14.63 um from _070146_ at (152.01, 98.69) to group 58, limit 15.00 um
   grade compact: PASS pin order north: 57 pins, 0 out of the table's order []
   grade compact: PASS netlist: SLVT 2445 of 63098 logic cells, 3.87%, limit 32% (3.83% of all 63877 instances, fillers included)
   grade compact: PASS  goals        2 of 2 items passed, 0 s

The scan shift simulation flushed all 16 chains of the routed netlist, and
every negative case of the derivative's own checks failed as it must,
among them the density (a window piled to 175.9%), the spare ties (a spare
flop's clock and then its scan input on chain nets) and the reach (every
second group dropped, 28.75 um).

Figures beside rev B's, from the same run. Slacks are the sign-off
command's, in ps; the counts are ``make GRADE=compact cell-counts``, over
the logic alone, with the spares on a line of their own:

=================================  ====================  ====================
figure                             rev B                 compact
=================================  ====================  ====================
die                                184.572 x 124.470 um  172.314 x 116.370 um
die area                           22,974 um2            20,052 um2 (goal
                                                         20,300 or less)
utilization at floorplan           52.1% (rev A's)       59.95%
utilization after routing          55.74%                64.62%
densest 40 x 40 um window at       57.7%, limit 70%      68.5%, limit 75%
global placement                   (rev A's placement)
logic cells                        63,146                63,098
hold buffers                       4,032                 3,957
clock buffers                      722                   743
logic area                         9,148.2 um2           9,146.9 um2
spare cells                        none                  767 (102.4 um2)
wire length                        408,422 um            385,709 um
setup, func, SS                    +41.54                +30.47
setup, func, TT                    +288.14               +287.36
setup, func, FF                    +328.84               +319.48
hold, func, SS                     +21.45                +14.93
hold, func, TT                     +10.68                +10.48
hold, func, FF                     +4.98                 +5.13
setup, shift, SS                   +777.44               +776.28
setup, shift, TT                   +849.06               +847.48
setup, shift, FF                   +884.40               +883.66
hold, shift, SS, TT and FF         as in func            as in func
static IR drop                     1.50% (10.48 mV)      1.50% (10.53 mV)
insertion, SS and FF               254.3 and 146.1 ps    259.7 and 146.8 ps
skew, SS and FF                    41.2 and 23.5 ps      35.8 and 20.2 ps
SLVT share of the logic            3.07%                 3.87%
workload power, TT                 118.43 mW             118.41 mW
leakage in it                      1.628 mW              1.631 mW
=================================  ====================  ====================

The modes are rev B's ``func_b`` and ``shift_b`` and the derivative's
``func_compact`` and ``shift_compact``, with the same constraints. The
figures through the SRAMs (slacks on their pins, power and IR drop) rest on
the SRAM's typical-only view and are estimates, as for every level.

The derivative's hold at FF is 0.15 ps better than rev B's with 75 fewer
hold buffers. Its SRAM clocks arrive at 223.9 to 229.1 ps at SS, ahead of
the flops (241.4 to 259.7 ps), so the SRAMs set the early end of the skew;
setup out of the kernel SRAMs has 110.1 to 162.9 ps at SS and hold into
the SRAMs at least 11.9 ps at FF (``make GRADE=compact
sram-clock-report``). Setup at SS is 11.1 ps worse than rev B's and still
met, and the worst paths of both are compared below. The global route of
the tree's stage had no overflow, its busiest bin at 49.3%, and the router
left no violation.

Worst setup paths at SS
-----------------------

The worst setup paths of r11 in functional mode at SS were timed again in
OpenSTA from the sign-off folders of the run, with each level's routed
database, SS parasitics and constraints as the sign-off command had read
them. The worst slacks came out as the command's, +30.47 ps for the
compact derivative and +41.54 ps for rev B. Both paths run through a
complex multiplier in one cycle, from an operand register to a product
register:

- compact derivative: ``u_datapath.u_product_generator.operand_b[3]`` to
  ``u_datapath.u_product_generator.g_multiplier[0].u_multiplier.low_im[18]``
- rev B: ``u_datapath.g_linear[0].u_linear.operand[1]`` to
  ``u_datapath.g_linear[0].u_linear.product_im[26]``

The two layouts have the same synthesized netlist, so the derivative's
worst path was also timed in rev B's layout (last column). Clock arrivals
are at the flops' clock pins, the launch with the late derate and the
capture with the early one. Times in ps:

=====================================  ========  ========  ================
figure                                 rev B     compact   compact's path
                                                           in rev B
=====================================  ========  ========  ================
cells after the launch flop            21        19        20
launch clock arrival                   250.68    256.95    241.08
capture clock arrival                  210.16    215.07    204.91
clock pessimism removed                +13.23    +10.21    +7.83
cell delays, clock to Q included       872.00    876.30    863.49
net delays                             9.70      6.51      6.02
data path                              881.70    882.80    869.50
setup time of the end flop             19.46     25.05     26.27
slack, with 30 ps uncertainty          +41.54    +30.47    +45.89
=====================================  ========  ========  ================

The same two flops have 15.42 ps less slack in the compact derivative than
in rev B. The data path accounts for 13.30 ps of it, and two cells that
timing repair chose differently for 15.7 ps. The second
inverter of the operand's fanout, with 28 loads, is an INVx4 where rev B
has an INVx5 (6.6 ps), and the majority gate of the carry chain is LVT
where rev B's is SLVT (9.1 ps). The wires are not the cause. The net
delays of the path add up to 6.51 against 6.02 ps, and the only net that
is much longer, that of the operand's first inverter (32.3 against
23.2 um between its pins, 9.4 against 7.3 fF of wire), costs 2.9 ps in
its driver and its wire. The other cells of the path give back 5.3 ps.

The clock costs 3.33 ps more. The derivative's root buffer drives nine
branches where rev B's drives three, so the common part of the tree is
17.5 ps longer, but it delays both flops alike and the pessimism removal
returns its derate. The branches beyond it make the difference: the
capture branch is 4.98 ps shorter than rev B's and the launch branch
1.66 ps shorter. The end flop's setup time is 1.22 ps smaller.

Rev B's own worst path has +61.19 ps in the compact derivative. Lines of
the two reports follow, with fanout, load in fF, and slew, delay and
arrival in ns. A delay here includes the wire into the cell::

   compact derivative, func_compact, SS
       23   22.4495    0.0762    0.0436    0.3727 ^ rebuffer661/Y (INVx4_ASAP7_75t_L)
       28   21.7410    0.0695    0.0477    0.4204 v rebuffer3403/Y (INVx4_ASAP7_75t_L)
        2    2.1391    0.0224    0.0376    1.0268 ^ _109870_/Y (MAJx2_ASAP7_75t_L)
                                           0.0305   slack (MET)

   rev B, func_b, SS, same flops
       23   20.8784    0.0710    0.0421    0.3544 ^ rebuffer2862/Y (INVx4_ASAP7_75t_L)
       28   21.8844    0.0597    0.0397    0.3941 v rebuffer645/Y (INVx5_ASAP7_75t_L)
        2    1.9165    0.0196    0.0286    0.9975 ^ _109870_/Y (MAJx2_ASAP7_75t_SL)
                                           0.0459   slack (MET)

The loss is confined to a few paths. The derivative has 8 core_clk
endpoints under 40 ps, where rev B has none, and 37 under 50 ps against
25, but 500 under 75 ps against 549 and 1,023 under 100 ps against 1,076.
The smaller worst slack therefore comes from different sizing choices of
timing repair on a few multiplier paths, and not from the denser outline.
Setup is met, and nothing was changed. Only the functional mode at SS was
compared path by path, and hold was not.
