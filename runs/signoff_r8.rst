Run r8: release 1.1.1
=====================

Run r8 is ``make signoff`` on a clean checkout of commit 9b6d208, the
commit of release 1.1.1, with ``build/`` linked to an empty folder. It
started at 2026-12-21T23:11:15Z and ended at 2026-12-22T00:28:07Z
(77 minutes), with the rev A/B chain and the grade chain side by side on
the machine's 15 cores, and make exited with status 0. No step printed
FAILED. No figure was recorded: the record check of each level ran against
the rows of ``runs/signoff.csv`` (r6's for rev A and rev B, r7's for the
grade) and passed.

What changed since release 1.1
------------------------------

Only the SRAM model and the checks around it (the design review, row G1):

- The model stamps each access with ``$realtime`` in place of ``$time``.
  Read under the 1 ns time unit that the sign-off command sets before it,
  ``$time`` rounded two edges one 909 ps cycle apart to one stamp, and the
  model stopped ``host_writes`` as a read and a write of one word in one
  cycle. Nothing else in the model changed.
- The five rows of ``signoff/pending`` that gave the sign-off command as
  the cause of the grade's open checks are gone.
- The own checks ``bench-period-check`` and ``bench-netlist-check``, and
  their negative cases, are retired, since the sign-off command now runs
  the same runs at 909 ps. Neither is kept: the only thing they did that
  the command does not is a four-state run from X, and ``reset-x-check``
  does that on the RTL and on both netlists.
- The new own check ``sram-model-check`` runs the model alone (``make ci``
  and rev A's own checks).

No input of a layout changed.

Verdicts
--------

Excerpt of the run's log::

   rev A and B: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev A and B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   grade fast: 12 passed, 0 failed, 0 open                    (make GRADE=fast own-checks)
   rev A and B: 12 passed, 0 failed, 1 open                   (make own-checks)
   rev A and B: 8 passed, 0 failed                            (make revb-checks)

Both equivalence proofs (``make revb-equiv`` and ``make GRADE=fast
equiv-routed``) ended EQUIVALENT, with ``scan_en`` and ``test_mode`` held
at 0. The views of all three levels were written.

The open own check is ``nonlinear-start-check`` of rev A, the miss that
``signoff/pending`` lists since release 1.0.

The grade's checks that release 1.1 left open, from this run::

   grade fast: PASS  bench        16 of 16 items passed, 808 s
   grade fast: PASS  coverage     3 of 3 items passed, 633 s
   grade fast: PASS  mutants      2 of 2 items passed, 1669 s
   grade fast: PASS  gatesim      24 of 24 items passed, 1443 s

Layouts
-------

The routed DEF files of rev A (``7_eco.def``), rev B (``8_revb.def``) and
the grade (``7_eco.def``) are byte-identical to r7's, and r7's rev A and
rev B equal r6's. The GDS files were not compared byte for byte; the
sign-off command's DRC and LVS passed on each.

Coverage and mutants, beside rev A
----------------------------------

The sign-off command, at each level's core period:

====================================  =====================  =====================
figure                                rev A, 1.0 ns          grade, 909 ps
====================================  =====================  =====================
lines covered (at least 90%)          99.4% (654 of 658)     99.4% (654 of 658)
branches covered (at least 90%)       97.2% (205 of 211)     97.2% (205 of 211)
mutants killed, all (at least 85%)    90% (27 of 30)         90% (27 of 30)
mutants killed, control (at least     90% (18 of 20)         90% (18 of 20)
70%)
surviving mutants                     4, 16, 30, 90, 111     4, 16, 30, 90, 111
====================================  =====================  =====================

Rev A's figures are r6's: at its 1 ns period no two edges share a
whole-nanosecond stamp, so the model's change cannot move them. The grade draws the same
mutants from the same RTL, and the same five survive; the record of r6
gives for each why no test at the ports can kill it.

Grade figures
-------------

The sign-off command's, in mode ``func_fast`` unless named:

==============================  ======================================
figure                          r8
==============================  ======================================
setup slack                     +28.3 ps SS, +222.9 ps TT, +278.8 ps FF
hold slack                      +16.6 ps SS, +9.9 ps TT, +5.0 ps FF
scan shift (``shift_fast``)     setup +691.2 ps SS; hold as ``func_fast``
SLVT share                      30.84% (19,641 of 63,683 logic cells,
                                ``make GRADE=fast slvt-check``), limit 32%
clock insertion and skew        274.4 / 160.4 ps and 35.4 / 21.4 ps at
                                SS / FF (``clock-tree-check``)
power, workload at TT           130.8 mW at 1.1 GHz, leakage 1.75 mW
                                (estimate: SRAM typical view)
static IR drop                  1.64% (estimate)
cells                           55,095 before scan, 63,683 placed,
                                9,168 um2
throughput                      4 cycles per symbol (workload run)
==============================  ======================================

Every figure equals r7's, as the identical layouts imply.

Not done or not compared
------------------------

- The GDS files, as above.
- The run took 77 minutes against r7's 83 on the same machine; the
  difference is load, not work, since the same steps ran.
