Run r14: release 1.6
====================

Run r14 is ``make signoff REVE_RECORD=--record`` on a clean checkout of
commit 1b73d64, with ``build/`` linked to an empty folder. It started at
2026-12-23T08:51:45Z and ended at 2026-12-23T10:28:41Z (97 minutes), and make exited
with status 0. ``REVE_RECORD`` recorded rev E's figures into
``runs/signoff.csv``; those of the eight earlier levels were checked
against their recorded rows and not recorded.

What changed since release 1.5
------------------------------

Rev E ``seille_eq_reve`` was added: its sources from the released patches
and its own ID patch (``eco/reve/``, ``eco/reve.mk``), its expectations
written from its own patched model into its own folder (review item G1),
its layout settings (``flow/grade_reve.tcl``), its configurations for
sign-off and whole-run power, its own checks, picture, views and chain in
``make signoff``, and its early run and proof in CI. Every level's views
gained the chain list traced from its routed netlist. Rev D's testbench
patch, which rev E shares, gained the test ``clip_reset``, and a collision
monitor is bound to every SRAM model instance in every testbench run. No
stage script of the eight earlier levels changed, and their routed DEF
files equal r13's byte for byte.

A first attempt at r14, on commit 4142214, was stopped after about 25
minutes: the record check of every level that had finished its sign-off
failed with ``5 recorded figures were not measured: clock_power_mw,
combinational_power_mw, leakage_power_mw, macro_power_mw,
sequential_power_mw``. Those rows had been added to ``runs/signoff.csv``
by ``make record-power-parts`` after r13, and the sign-off command's record
check fails on a recorded figure that it does not measure. Commit 1b73d64
moves them into ``runs/power_parts.csv`` and makes the script fail on a
record that holds them; this run started from it.

Verdicts
--------

The run's build folder and log were not kept: the machine was shut down
after the run, and the cache that held them went with it. The verdicts
below were noted from the log at the end of the run and are given in its
form; the routed DEF files, recorded rows and power parts were copied into
the repository before that. Run r15 repeats the run without recording, on
a later commit with the same sources, and keeps its own log excerpt.

Verdicts noted from the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade lp: SIGNOFF PASS seille_eq_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade reve: SIGNOFF PASS seille_eq_reve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev C1: SIGNOFF PASS seille_eq_revc1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev A: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev C: SIGNOFF PASS seille_eq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev D: SIGNOFF OPEN seille_eq_revd (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

The own checks::

   rev A: 14 passed, 0 failed, 1 open           (make own-checks)
   rev B: 8 passed, 0 failed                    (make revb-checks)
   rev C: 6 passed, 0 failed                    (make revc-checks)
   rev C1: 6 passed, 0 failed                   (make revc1-checks)
   rev D: 16 passed, 0 failed                   (make revd-checks)
   grade fast: 14 passed, 0 failed, 0 open      (make GRADE=fast own-checks)
   grade compact: 20 passed, 0 failed, 0 open   (make GRADE=compact own-checks)
   grade lp: 19 passed, 0 failed, 0 open        (make GRADE=lp own-checks)
   grade reve: 25 passed, 0 failed, 1 open      (make GRADE=reve own-checks)

Rev A, the grade, and the compact and low-power derivatives each count two
more than in r13, the chain list check and its negative case; the
low-power derivative two more again, the collision monitor's bench and its
negative case. Rev D counts the test of ``STATUS.clip`` after a core reset
and its negative case, 16 against 14. Rev A's open item is
``nonlinear-start-check``, as since release 1.0, and rev E's is
``reve-reset-x-check``, its four-state reset runs on the netlists (record
``reve_r14``). The proofs of rev B, rev C, rev C1, rev D, the grade, the
compact and the low-power derivatives and rev E all ended equivalent. The
power-only runs of rev B over the window and of the low-power derivative
and rev E over the whole run ended on SIGNOFF PARTIAL with their power
check passed::

   rev B: figures: power_mw=127.41
   grade lp: figures: power_mw=81.287
   grade reve: figures: power_mw=81.672

Rev D is SIGNOFF OPEN on ``equiv`` alone, as in r12 and r13, and
``signoff/pending`` lists it under a reason that starts with 'tool:'. The
check was tried again and left the same 13 registers of the nonlinear
units undecided::

   rev D: OPEN  equiv        5 of 6 items passed, 1249 s
   rev D:         error registers: 13 of 7954 registers' next states are undecided

Layouts
-------

The routed DEF of every earlier level equals r13's (``cmp``): rev A
(``7_eco``), rev B (``8_revb``), rev C (``9_revc``), rev C1
(``10_revc1``), rev D (``11_revd``), the grade, the compact and the
low-power derivative. Rev E's equals that of its first layout, built from
the same sources before the release. Main figures of the sign-off command:

=========  ===========  ===========  ==========  =========
level      setup, SS    hold, FF     cell area   power
=========  ===========  ===========  ==========  =========
rev A      +41.5 ps     +5.1 ps      9,148 um2   118.41 mW
rev B      +41.5 ps     +5.0 ps      9,148 um2   118.43 mW
rev C      +41.5 ps     +5.0 ps      9,251 um2   118.43 mW
rev C1     +41.5 ps     +5.0 ps      9,251 um2   118.39 mW
rev D      +35.0 ps     +4.2 ps      9,372 um2   118.7 mW
grade      +28.3 ps     +5.0 ps      9,168 um2   130.79 mW
compact    +30.5 ps     +5.1 ps      9,249 um2   118.41 mW
low-power  +35.2 ps     +7.0 ps      8,991 um2   99.98 mW
rev E      +45.8 ps     +7.1 ps      9,277 um2   100.82 mW
=========  ===========  ===========  ==========  =========

Cell areas are the sign-off command's counts, spares included. The power
of the low-power derivative and rev E is over the streaming window, which
their limits set, and that of the others over the whole run.

Recorded rows
-------------

The run wrote rev E's 16 rows into ``runs/signoff.csv``. After it, ``make
record-power-parts`` wrote the parts of each level's power from its report
into ``runs/power_parts.csv``, 45 rows for nine levels.

Not run or not checked
----------------------

The four-state netlist runs of rev D's and rev E's whole changed bench
run stop in rev C1's clip test on unknown SRAM contents; they are not a
check of the project, and the sign-off command's two-state netlist runs
pass. The collision monitor is not in the storage unit bench, the
four-state reset runs or the scan bench.
