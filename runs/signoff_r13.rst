Run r13: release 1.5
====================

Run r13 is ``make signoff LP_RECORD=--record`` on a clean checkout of
commit aa1f173, with ``build/`` linked to an empty folder. It started at
2026-12-23T03:22:06Z and ended at 2026-12-23T05:01:30Z (99 minutes), and make
exited with status 0. ``LP_RECORD`` recorded the low-power
derivative's figures into ``runs/signoff.csv`` (16 rows); those of the
seven earlier levels were checked against their recorded rows and not
recorded.

What changed since release 1.4
------------------------------

The low-power derivative ``seille_eq_lp`` was added: its specification
from rev B's power breakdown (record ``power_r12``), the SRAM clock gates
as a patch in ``eco/lp/`` with the gate checks of the patched wrapper and
their two negative patches, its layout settings (``flow/grade_lp.tcl``)
with three steps of the clock-tree stage that only this level takes, its
configurations for sign-off and for its whole-run power, its own checks,
picture and views, and its chain in ``make signoff``. Rev B's chain adds a
power-only run over the derivative's streaming window, and ``make
power-breakdown`` writes the breakdown of both at the end. Rev D's
testbench gained the test ``mse_reset`` and its negative case. CI gained
the derivative's placement and early run. The clock-tree stage and the
checks changed for every level, with the new steps switched off outside
the derivative: the routed DEF files of rev A, rev B, rev C, rev C1, rev
D, the grade and the compact derivative equal r12's byte for byte.

Verdicts
--------

Excerpt of the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade lp: SIGNOFF PASS seille_eq_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev A: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev C1: SIGNOFF PASS seille_eq_revc1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev C: SIGNOFF PASS seille_eq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev D: SIGNOFF OPEN seille_eq_revd (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

The own checks::

   rev A: 12 passed, 0 failed, 1 open          (make own-checks)
   rev B: 8 passed, 0 failed                   (make revb-checks)
   rev C: 6 passed, 0 failed                   (make revc-checks)
   rev C1: 6 passed, 0 failed                  (make revc1-checks)
   rev D: 14 passed, 0 failed                  (make revd-checks)
   grade fast: 12 passed, 0 failed, 0 open     (make GRADE=fast own-checks)
   grade compact: 18 passed, 0 failed, 0 open  (make GRADE=compact own-checks)
   grade lp: 15 passed, 0 failed, 0 open       (make GRADE=lp own-checks)

Rev D's own checks now include the MSE reads after every symbol from a
reset and their negative case, 14 against r12's 12. The proofs of rev B,
rev C, rev C1, rev D, the grade, the compact and the low-power derivative
ended equivalent. The power-only runs of rev B over the window and of the
low-power derivative over the whole run each ended on SIGNOFF PARTIAL
with their power check passed, as they must::

   rev B: SIGNOFF PARTIAL seille_eq_revb_window (not signed off): 1 passed; ...
   figures: power_mw=127.41
   grade lp: SIGNOFF PARTIAL seille_eq_lp_whole (not signed off): 1 passed; ...
   figures: power_mw=81.287

Rev D is SIGNOFF OPEN on ``equiv`` alone, as in r12, and ``signoff/pending``
lists it under a reason that starts with 'tool:'. The check ran again at
eight times the time-outs and left the same 13 registers of the nonlinear
units undecided, after 1,461 s::

   rev D: OPEN  equiv        5 of 6 items passed, 1461 s
   rev D:         error registers: 13 of 7954 registers' next states are undecided: u_datapath.g_nonlinear[2].u_nonlinear.first_re[10], ...

The command's ``rtl`` check against the patched RTL passed, and the
project's own proof (``make revd-equiv``) ended equivalent in the run's
rev D chain. Rev D's record check compared its figures with the rows that
r12 wrote, and passed, so it counts 29 checks passed against r12's 28. The record checks of the
six other earlier levels passed against their rows too.

The low-power derivative
------------------------

The derivative passed every check of the sign-off command at its first
release run, its record check not applicable since the run wrote its
rows. Its layout is trial 3 of the record ``lowpower_r13``, which gives
its figures beside rev B's and the breakdown of both. Over the streaming
window it draws 99.98 mW against the goal of 106.6 mW and rev B's
127.41 mW, and 81.29 mW over the whole run against rev B's 118.43 mW.

Recorded rows
-------------

The run wrote the low-power derivative's 16 rows into ``runs/signoff.csv``.
After it, ``make record-power-parts`` added the parts of each level's
power from its report (``clock_``, ``sequential_``, ``combinational_``,
``macro_`` and ``leakage_power_mw``), 40 rows. They are the parts of the
power that each level's sign-off measured, over the whole run for the
seven earlier levels and over the streaming window for the low-power
derivative, whose limits set that window.

Stamps
------

The chains of rev B, rev C and rev C1 started together again after the
layouts chain and checked rev A's content stamps at once, as in r12, and
no step failed on them: each check now writes a file of its own.
