Run r18: the reset mend laid out, two levels short
==================================================

Run r18 is ``make signoff`` with every level recording, on a clean checkout
of commit c37ade7, with ``build/`` linked to an empty folder. It holds the
reset mend, rev A's pins from its table and rev D's ECO with the sizing
before routing. It started at 2026-12-23T23:35:12Z and was stopped at
2026-12-24T00:48:35Z, after 73 minutes, once it had shown two faults and
run r19 had been started on their fixes.

Verdicts
--------

Excerpt of the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade lp: SIGNOFF PASS seille_eq_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rev B: SIGNOFF PASS seille_eq_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   grade fast: SIGNOFF PASS seille_eq_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rev C1: SIGNOFF FAIL seille_eq_revc1 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable where a run records its rows. The own
checks of the compact derivative passed 20 of 20, those of the low-power
derivative 19 of 19 and those of rev D 16 of 16; the grade's passed 13 and
failed one (below). Rev B's pins equal the committed table::

   rev B: PASS pins: 234 pins of build/layout_revb/8_revb.def against 234 in flow/revb_pins.txt, 0 moved [], 0 missing [], 0 not listed []

Rev D's ECO, with rev C1's cells kept out of repair and the new logic sized
before routing, ended within its limits::

   rev D: revd: worst setup into a new flop at slow: 20.5 ps at u_datapath.u_link_quality.average_1\[23\]$_DFFE_PP_
   rev D: revd: 1199 added, 85 removed, 0 resized, 24 moved, 1223 touched, 1746 nets rerouted, 0 spares used

The grade's SLVT share
----------------------

The grade's own SLVT check failed::

   grade fast: FAIL layout: SLVT 21738 of 63852 logic cells, 34.04%, limit 32% (24.51% of all 365842 instances, fillers included)

Synthesis had left 23.5% of the cells SLVT. The tree stage's setup repair,
at -34 ps before it, swapped 8,595 cells to SLVT in its first sizing step,
far more than the paths needed; release 1.6's netlist had ended at 30.8%.
The router's power recovery (``-recover_power``) changed no cell on the
routed layout. Commit 331720c gives a level an SLVT budget, and the
routed-layout repair swaps SLVT cells back to LVT, most setup slack first,
where setup keeps its margin. On this layout, in a scratch copy of the
stage:

=================================  ==========  ==============
figure                             r18         after the swaps
=================================  ==========  ==============
SLVT share of the logic cells      34.04%      31.01%
cells swapped back to LVT          none        1,937
setup at SS, the stage's timing    +24.5 ps    +18.8 ps
hold at FF, the stage's timing     +6.3 ps     +6.3 ps
=================================  ==========  ==============

Rev C1's frozen check
---------------------

On the new rev C layout the metal-only ECO takes the spares nearest its
logic, ``spare_30_dff0`` for ``clip_set`` and ``spare_29_dff0`` for the
sticky bit, while the configuration excepted release 1.6's two::

   rev C1: fail clock_tree: 2 changes: spare_29_dff0 (was on spare_29_tie.L, is on clkbuf_leaf_60_core_clk.Y), spare_30_dff0 (was on spare_30_tie.L, is on clkbuf_leaf_62_core_clk.Y)
   rev C1: fail listed: 2 frozen.except names that match no change: spare_30_dff1, spare_28_dff0

Commit d31fa05 names the two spares that the ECO uses.

Not run or not checked
----------------------

Run r19 was started beside r18 at 00:37, and the two runs together
overran the machine's memory: the kernel killed the sign-off runs of rev A
and rev C (``Killed``, status 137), so neither level has a verdict from
r18. The sign-off runs of rev D and rev E had not ended when r18 was
stopped, nor had the own checks of rev A, rev C and rev E, the proofs and
the views. The build folder is kept only until r19 has ended, and the log
only in these excerpts. Run r19 is the release run.
