Run r10: release 1.2
====================

Run r10 is ``make signoff ECO_RECORD=--record`` on a clean checkout of
commit ae4e63b, the commit of release 1.2, with ``build/`` linked to an
empty folder. It started at 2026-12-22T04:26:50Z and ended at
2026-12-22T06:24:29Z (118 minutes), and make exited with status 0.
No step printed FAILED. ``ECO_RECORD`` recorded the figures of rev C and
rev C1 into ``runs/signoff.csv``; those of rev A, rev B and the grade were
checked against their recorded rows (r6's and r7's) and not recorded.

What changed since release 1.1.1
--------------------------------

Rev C and rev C1 were added, with their ECO scripts, sign-off
configurations, checks and views, and the patches in ``eco/`` for rev C1's
function. ``make signoff`` runs the levels in chains of their own and at
most two sign-off runs at a time, which run r9 showed to be needed (see
its record). No input of the layouts of rev A, rev B and the grade
changed.

Verdicts
--------

Excerpt of the run's log::

   rev A: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev C: SIGNOFF PASS seille_eq_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rev C1: SIGNOFF PASS seille_eq_revc1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rev A: 12 passed, 0 failed, 1 open                         (make own-checks)
   grade fast: 12 passed, 0 failed, 0 open                    (make GRADE=fast own-checks)
   rev B: 8 passed, 0 failed                                  (make revb-checks)
   rev C: 2 passed, 0 failed                                  (make revc-checks)
   rev C1: 2 passed, 0 failed                                 (make revc1-checks)

The record checks of rev A, rev B and the grade passed. Those of rev C and
rev C1 wrote their 16 rows each and compared nothing, since no earlier row
existed; they compare from the next run on. The four equivalence proofs
(``make revb-equiv``, ``make revc-equiv``, ``make revc1-equiv`` against
the patched RTL, and ``make GRADE=fast equiv-routed``) ended EQUIVALENT,
with ``scan_en`` and ``test_mode`` held at 0. The views of all five levels
were written. The open own check is ``nonlinear-start-check`` of rev A,
the miss that ``signoff/pending`` lists since release 1.0.

The routed DEF files of rev A, rev B and the grade equal r8's byte for
byte. Those of rev C and rev C1 equal the development runs' (records
``revc_spares`` and ``revc1_eco``).

Rev C
-----

59 spare groups of 13 cells, 767 cells of 102.4 um2, in 3,737 former
filler sites. Every logic cell lies within 14.04 um of a group (``make
revc-reach``, limit 15 um); with every second group dropped the check
fails at 30.15 um, as it must::

   layouts: revc: 59 groups, 767 spare cells; other cells 0 added, 0 moved, 0 resized, 0 removed
   layouts: revc: 59 of 59 tie nets routed, 0 router violations
   rev C: PASS reach: 14.04 um from _105002_ at (163.57, 103.82) to group 58, limit 15.00 um
   rev C: PASS  frozen       8 of 8 items passed, 470 s
   rev C:         note: clock_tree: frozen.except allows 118 changes
   rev C:         note: base_layers: frozen.except allows 4776 changes
   rev C: PASS  goals        3 of 3 items passed, 0 s

The frozen figures are 767 cells added and none moved, resized or removed,
with 159 nets rerouted: the 59 tie nets and 100 neighbouring nets that the
router touched. The 118 clock-tree exceptions are the spare flops, whose
clock pins are tied low.

Rev C1
------

The ECO used 19 spares of groups 21, 28, 29 and 30, and rerouted 44 nets.
Excerpt of its list of changes (``build/layout_revc1/10_revc1_changes.txt``)::

   # spares used 19, nets rerouted 44
   register spare_30_dff1 u_datapath.u_merge_tree.clip_set
   register spare_28_dff0 u_host.u_control.clip
   spare spare_30_aoi AOI22x1_ASAP7_75t_L 91.638 72.090
   spare spare_28_oai OAI22x1_ASAP7_75t_L 90.828 31.860
   net _058601_
   net revc1_clip_set_d
   net revc1_clip_d
   net revc1_read_2
   net _023558_

The frozen check held rev C1 to rev C's routed DEF, with base layers,
ports, clock tree, pins, pin order and outline kept and the two new clock
sinks excepted by name. Its figures are none added, removed, moved or
resized, and 44 nets rerouted, and the four goals on the cell figures
passed::

   rev C1: PASS  frozen       7 of 7 items passed, 438 s
   rev C1:         note: clock_tree: frozen.except allows 2 changes
   rev C1: PASS  goals        6 of 6 items passed, 0 s

Timing against rev B
--------------------

Worst slack of the sign-off command, in ps:

===================  ========  ========  ========
mode and corner      rev B     rev C     rev C1
===================  ========  ========  ========
setup, func_b, SS    +41.54    +41.51    +41.51
setup, func_b, FF    +328.84   +328.01   +328.33
hold, func_b, SS     +21.45    +21.44    +21.44
hold, func_b, FF     +4.98     +4.98     +4.98
setup, shift_b, SS   +777.44   +777.44   +777.62
hold, shift_b, FF    +4.98     +4.98     +4.98
===================  ========  ========  ========

Rev C moves no slack by more than the 0.83 ps of setup at FF, within the
1 ps that the plan allows; the change comes from the neighbouring nets
that the router rerouted beside the tie nets. Rev C1 is not held to rev
B's figures. Its worst slacks differ from rev C's by 0.3 ps of setup at
FF and less elsewhere, and the new paths have at least 48 ps of hold at
the fast corner (record ``revc1_eco``).

Scores of the patched RTL (rev C1) beside rev A's:

=========================  ============  ============
figure                     rev A         rev C1
=========================  ============  ============
lines                      99.4%         99.4%
branches                   97.2%         97.2%
mutants, all               90%           90%
mutants, control           90%           90%
testbench runs             16 of 16      16 of 16
netlist runs               24 of 24      24 of 24
=========================  ============  ============

Rev C1's coverage counts 663 of 667 lines and 209 of 215 branches of the
patched RTL, against rev A's 654 of 658 and 205 of 211. The same five
mutants survive in both (4, 16, 30, 90 and 111), none in the new logic.

Checked by hand after the run
-----------------------------

On r10's layouts, the clock tree check (``scripts/clock_tree_check.tcl``
with the ``func_b`` constraints) gave rev C an insertion of 254.3 ps at SS
and 146.1 ps at FF and a skew of 41.2 and 23.5 ps, and rev C1, with 7,779
clock pins against rev C's 7,777, 254.3 and 146.1 ps and 41.3 and 23.5 ps.
The SLVT check gave 3.03% of the cells for both, spares included.
