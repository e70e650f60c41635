Rev C spare cells
=================

Rev C was made by ``flow/eco_revc.tcl`` on a copy of run r8's routed rev B
database (``make revc``), and signed off under
``signoff/seille_eq_revc.toml``. The stage takes 21 s on 4 threads.

What the stage added
--------------------

Each spare function takes the LVT master that the design uses most outside
the dont-use list: ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x2`` and ``BUFx2``. The flop is ``SDFHx1``, the scan flop
of the chains, and the tie cell ``TIELOx1``. A group of 13 cells takes
6.4 um of row.

The first grid skipped every point on an SRAM, as the plan has it. It gave
47 groups, but left logic at the SRAMs' far corners 19.1 um from the
nearest group. Moving each such point to the SRAM's nearest free edge gave
53 groups, and the reach check then failed at 15.11 um, beside the
south-west corner of K2::

   FAIL reach: 15.11 um from load_slew3601 at (85.27, 2.29) to group 49, limit 15.00 um

The SRAMs are columns 8.4 um wide, so one group on either side leaves the
other side's corner out of reach. The stage now puts a group beside each
long side of an SRAM whose tile centre it covers. The tile in the keep-out
keeps none.

==============================  ======  ===========  ================
grid point on an SRAM           groups  spare cells  reach (limit 15)
==============================  ======  ===========  ================
dropped                         47      611          19.1 um
moved to the nearest edge       53      689          15.11 um
beside both long sides          59      767          14.04 um
==============================  ======  ===========  ================

The first reach figure was measured on the grid points alone, the others
on the placed groups. The last run of the stage printed::

   revc: grid of 9 x 6 tiles, 20.03 x 20.02 um: 59 points, 6 on macros replaced by their sides, 1 dropped
   revc: 59 groups, 767 spare cells; other cells 0 added, 0 moved, 0 resized, 0 removed
   revc: 59 of 59 tie nets routed, 0 router violations
   revc: 767 spare cells of 102.4 um2

The spares took the place of 3,737 fillers, and 243 fillers were inserted
again in the gaps that they left. The spare area is 1.1% of the cell area
(9,148 um2). With every second group dropped, the reach check fails at
30.15 um, as it must (``make revc-reach-negative``).

Sign-off
--------

The frozen check compared rev C with rev B's routed DEF and kept ports,
clock tree, placement, base layers, pins, pin order and outline, with the
spares and the fill cell types excepted::

   PASS  frozen       8 of 8 items passed, 333 s
           note: clock_tree: frozen.except allows 118 changes
           note: base_layers: frozen.except allows 4776 changes

The 118 clock-tree changes are the spare flops, whose clock pins are tied
low. The figures are 767 cells added, none moved, resized or removed, and
159 nets rerouted: the 59 tie nets and 100 neighbouring nets that the
router touched. The structure check passed with no ``[[allow]]`` entry for
the spares.

Every check of the first run passed except the record, which had no row
for ``seille_eq_revc`` yet::

   error run: runs/signoff.csv has no row for seille_eq_revc: run once with --record, and commit it
   SIGNOFF FAIL seille_eq_revc (not signed off): 29 passed; failed: record

The second run, with ``--record``, gave the same figures and ended::

   SIGNOFF PASS seille_eq_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its rows were not kept: the rows of rev C in ``runs/signoff.csv`` come from
run r9, the run of the release commit. The runs took 54 and 57 minutes with
4 jobs, the drc and mutant checks last.

=========================  ==========  ==========  ========
slack (ps)                 rev B (r8)  rev C       change
=========================  ==========  ==========  ========
setup, ``func_b``, SS      41.538      41.511      -0.027
setup, ``func_b``, TT      288.140     288.140     0
setup, ``func_b``, FF      328.843     328.014     -0.829
hold, ``func_b``, SS       21.452      21.439      -0.013
hold, ``func_b``, TT       10.678      10.671      -0.007
hold, ``func_b``, FF       4.984       4.979       -0.005
setup, ``shift_b``, SS     777.436     777.436     0
setup, ``shift_b``, TT     849.063     849.063     0
setup, ``shift_b``, FF     884.395     884.395     0
hold, ``shift_b``, SS      21.452      21.439      -0.013
hold, ``shift_b``, TT      10.678      10.671      -0.007
hold, ``shift_b``, FF      4.984       4.979       -0.005
=========================  ==========  ==========  ========

Every figure stays within 1 ps of rev B's. The largest change, 0.8 ps of
setup at FF, comes from the rerouted neighbours. Clock skew, insertion,
IR drop and power are unchanged to the third digit. The equivalence proof
of the rev C netlist against the RTL passed (``make revc-equiv``, 58 s).

Not checked: the spares' function, since their outputs are open, and their
use by a metal-only change, which is rev C1's work.
