Run r12: release 1.4
====================

Run r12 is ``make signoff REVD_RECORD=--record`` on a clean checkout of
commit 187052d, with ``build/`` linked to an empty folder. It started at
2026-12-22T23:37:52Z and ended at 2026-12-23T00:52:10Z (74 minutes), and make
exited with status 2. One step printed FAILED: rev C's own
equivalence step (``make revc-equiv``), on a race between makes, before
its proof started (see below). ``REVD_RECORD`` recorded rev D's figures
into ``runs/signoff.csv`` (17 rows); those of the six earlier levels were
checked against their recorded rows and not recorded.

What changed since release 1.3
------------------------------

Rev D ``seille_eq_revd`` was added: its specification and interface, the
patches in ``eco/revd/``, the ECO (``flow/eco_revd.tcl``, with the cones
from ``flow/eco_cones.py``), its limits-including configuration with a
``[frozen]`` table on rev C1's routed DEF and the goal on instances
touched, its own checks, views and picture, and its chain in ``make
signoff`` after rev C1's layout. CI gained early runs of the grade and of
rev D. No input of the layouts of the six earlier levels changed.

Verdicts
--------

Excerpt of the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev C1: SIGNOFF PASS seille_eq_revc1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev D: SIGNOFF OPEN seille_eq_revd (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   rev A: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev C: SIGNOFF PASS seille_eq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks::

   rev A: 12 passed, 0 failed, 1 open          (make own-checks)
   rev B: 8 passed, 0 failed                   (make revb-checks)
   rev C: 6 passed, 0 failed                   (make revc-checks)
   rev C1: 6 passed, 0 failed                  (make revc1-checks)
   rev D: 12 passed, 0 failed                  (make revd-checks)
   grade fast: 12 passed, 0 failed, 0 open     (make GRADE=fast own-checks)
   grade compact: 18 passed, 0 failed, 0 open  (make GRADE=compact own-checks)

The record checks of rev A, rev B, rev C, rev C1 and the grade passed
against their rows as before, and the compact derivative's now compared
its 17 figures with the rows that r11 wrote, and passed; in r11 it had
compared nothing. Rev D's record check wrote its rows and compared
nothing, so the command counts it as not applicable in this run.

Rev D is SIGNOFF OPEN. Its one open item is ``equiv``: the command's
equivalence of the routed netlist with the synthesized patched RTL leaves
13 registers of the nonlinear units undecided, at eight times the
time-outs (``patience = 8``), and ``signoff/pending`` lists it under a
reason that starts with 'tool:'. The ECO copies none of those units'
logic; synthesis of the patched RTL restructured them (run record
``revd_eco``). The command's ``rtl`` check of the same netlist against the
patched RTL passed, and the project's own proof (``make revd-equiv``),
which stands in, ended equivalent in the run's rev D chain.

Rev C's proof step
------------------

When the layouts chain ended, the chains of rev B, rev C and rev C1
started in the same second, and each make checked rev A's content stamps.
Each check wrote one shared next file, which one make removed while
another compared it::

   rev C: mv: cannot stat 'build/synth/inputs.sha.next': No such file or directory
   rev C: rm: cannot remove 'build/layout/1_floorplan.sha.next': No such file or directory
   rev C: make[3]: *** [Makefile:163: build/layout/1_floorplan.sha] Error 1
   rev C: signoff: revc-equiv FAILED

The stamps' contents were equal in every make, so no stage ran again, and
every stamp file kept its date. Rev C's chain went on with its own checks,
views and sign-off. After the run, ``make revc-equiv`` alone on the same
build ended equivalent, with status 0.

The stamps now write a file of their own per check and move it in whole
(commit 44c9ef6), which leaves their contents as they were.

Layouts of the six earlier levels
---------------------------------

The routed DEF files of r12 equal r11's byte for byte (SHA-256, first 16
digits):

=============  ===============================  ====================
level          DEF                              SHA-256
=============  ===============================  ====================
rev A          ``layout/7_eco.def``             ``e872d55a3576a6af``
rev B          ``layout_revb/8_revb.def``       ``17939daaf32aaedc``
rev C          ``layout_revc/9_revc.def``       ``bf1e2213729bcb7d``
rev C1         ``layout_revc1/10_revc1.def``    ``31861a3dd4124b8d``
grade          ``layout_fast/7_eco.def``        ``9a64c5e68427aece``
compact        ``layout_compact/7_eco.def``     ``ca315834e49d0ec2``
rev D          ``layout_revd/11_revd.def``      ``c67e673799095fdc``
=============  ===============================  ====================

Rev D against rev C1
--------------------

The ECO ran as in its development (run record ``revd_eco``, trial 5),
with the same figures::

   rev D: revd: 934 cells added, 100 of them registers, 31 registers rewired
   rev D: revd: 85 cells of rev C1 removed
   rev D: revd: 100 new flops on 14 ungated leaves
   rev D: revd: 956 added, 85 removed, 7 resized, 7 moved, 970 touched, 1419 nets rerouted, 0 spares used

=============================  ==============  ==============
figure                         rev C1          rev D
=============================  ==============  ==============
cells added                    0               956
cells removed                  0               85
cells resized                  0               7
cells moved                    0               7
instances touched (goal 1500)  0               970
spares used                    19              0
nets rerouted (command)        44              2,111
nets rerouted (ECO)            44              1,419
placed cells, spares included  63,913          64,784
cell area, spares included     9,250.6 um2     9,372.0 um2
wire length                    409,324 um      423,418 um
=============================  ==============  ==============

The command counts 2,111 nets whose wires differ from rev C1's, against
the 1,419 that the ECO cleared or routed new, since the router moved the
wires of neighbouring nets to make room. The 956 added cells are the 834
of the cones, the 100 new flops, 15 buffers on new scan paths and 7 from
repair.

Timing of the sign-off command, slack in ps:

=====================  =========  =========
check                  rev C1     rev D
=====================  =========  =========
setup, func_b, SS      +41.5      +35.0
setup, func_b, TT      +288.1     +286.4
setup, func_b, FF      +328.3     +327.9
hold, func_b, SS       +21.4      +20.5
hold, func_b, TT       +10.7      +10.3
hold, func_b, FF       +5.0       +4.2
setup, shift_b, SS     +777.6     +769.2
setup, shift_b, TT     +849.2     +841.9
setup, shift_b, FF     +884.5     +879.4
hold, shift_b, SS      +21.4      +20.5
hold, shift_b, TT      +10.7      +10.3
hold, shift_b, FF      +5.0       +4.2
removal, shift_b, FF   +7.0       +3.7
=====================  =========  =========

Rev D's worst setup path at SS runs from
``u_datapath.u_product_generator.operand_a[33]`` to
``g_multiplier[1].u_multiplier.low_re[17]``, in logic of rev C1 that the
ECO did not change. Timed by the layout's own extraction it has +23.1 ps
in rev D against +31.6 ps in rev C1: its clocks moved by under 2 ps, and
the data path arrives 9.5 ps later at its 22nd cell. The ECO's entry of
chain 4 follows ``operand_a[33]``, so that flop's output now also drives a
new flop's scan input. The worst hold at FF is a scan path of rev C1's,
from ``u_update.g_increment[0].increment_q[30]`` into the scan input of
``response_rdata[31]``, whose leaf (``clknet_leaf_80_core_clk``) took
seven new flops and arrives later. The removal check of the core reset
synchronizer in ``shift_b`` lost 3.3 ps for the same cause: its leaf
(``clknet_leaf_74_core_clk``) took ten.

The new logic's own worst setup path ends at ``average_1[23]``, from
``average_1[12]`` through the 24-bit adder of the average's step. The
layout's timing gives it +20.2 ps at SS; the sign-off command's worst path
over all endpoints has +35.0 ps, so the new logic has at least that there.
Its hold at SS is +20.5 ps at worst, from ``part[0]`` into a scan input of
a nonlinear unit.

Workload power at TT, from the sign-off command's power check on the
workload run's activity (estimate, through the SRAMs' 2 mW each):

=====================  ===========  ===========
figure                 rev C1       rev D
=====================  ===========  ===========
total                  118.39 mW    118.69 mW
internal               79.31 mW     79.44 mW
switching              13.46 mW     13.61 mW
leakage                1.629 mW     1.631 mW
clock                  4.54 mW      4.60 mW
workload energy        1,539.0 nJ   1,548.2 nJ
=====================  ===========  ===========

The workload run ends on reads of ``MSE0`` and ``MSE1``, checked exactly
against the model's averages (0x001C58 and 0x001F53 in 16.8 form), so
they return 28 and 31 on the RTL and on the netlists::

   [13044120] 2 MSE reads checked against the model

Rev D's clock tree: insertion 255.6 ps at SS and 146.9 ps at FF, skew
41.3 ps and 23.6 ps, with 7,879 clock pins on ``core_clk``. SLVT is 2,050
of the 64,017 logic cells (3.20%), spares left out. IR drop 1.50%, DRC 0.

Not run or not judged
---------------------

- Rev D's sign-off ``equiv`` is open, as above.
- The four-state reset runs of rev D judge ``STATUS`` after clearing its
  clip bit, which undefined outputs after the reset may set.
- Rev C1 has no four-state reset run of its own.
- The worst path of rev D's new logic was timed by the layout's own
  extraction, not by the sign-off command's, which reports the worst path
  over all endpoints only.
