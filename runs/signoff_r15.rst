Run r15: release 1.6 repeated
=============================

Run r15 is ``make signoff`` on a clean checkout of commit 3dd6e38, with
``build/`` linked to an empty folder and no level recording. Commit 3dd6e38
is release 1.6 (commit 1b73d64) with the run records, recorded rows and
documents of r14; no source, script, constraint or configuration that a
stage reads changed. It started at 2026-12-23T12:10:40Z and ended at
2026-12-23T13:47:58Z (97 minutes), and make exited with status 0. It was
run because the build folder and log of r14 were lost with the machine
after that run; r15 keeps its log excerpt here, and it is the first run in
which rev E's record check compares its figures with recorded rows (those
that r14 wrote). CI ran on the same commit beside it, 40 of 40 steps
passed, in 639 s while sharing the cores with this run.

Verdicts
--------

Excerpt of the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade lp: SIGNOFF PASS seille_eq_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade reve: SIGNOFF PASS seille_eq_reve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev B: SIGNOFF PASS seille_eq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev C: SIGNOFF PASS seille_eq_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rev D: SIGNOFF OPEN seille_eq_revd (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   rev A: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rev C1: SIGNOFF PASS seille_eq_revc1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks::

   rev A: 14 passed, 0 failed, 1 open
   rev B: 8 passed, 0 failed
   rev C: 6 passed, 0 failed
   rev C1: 6 passed, 0 failed
   rev D: 16 passed, 0 failed
   grade fast: 14 passed, 0 failed, 0 open
   grade compact: 20 passed, 0 failed, 0 open
   grade lp: 19 passed, 0 failed, 0 open
   grade reve: 25 passed, 0 failed, 1 open

These are r14's verdicts and counts, except that rev E counts 29 checks
passed against 28: its record check compared its figures with the 16 rows
that r14 recorded, and passed. The record checks of the eight earlier
levels passed too. The open own checks are rev A's
``nonlinear-start-check`` and rev E's ``reve-reset-x-check``, as in r14.
The log lines ``N passed, 1 failed`` inside the own checks are their
negative cases, each followed by the line that says it failed as it must.

The routed proofs of rev A, rev B, rev C, rev C1, the grade, the compact
and low-power derivatives and rev E passed the command's ``equiv`` check.
Rev D's stays open, with the same 13 registers undecided::

   rev D: OPEN  equiv        5 of 6 items passed, 1427 s
   rev D:         error registers: 13 of 7954 registers' next states are undecided: u_datapath.g_nonlinear[2].u_nonlinear.first_re[10], ...

The power-only runs::

   rev B: figures: power_mw=127.41
   grade lp: figures: power_mw=81.287
   grade reve: figures: power_mw=81.672

Figures
-------

Every figure of the sign-off command's reports (``report.json``) that the
README and the record ``reve_r14`` quote is the same in r15: setup +41.5,
+41.5, +41.5, +41.5, +35.0, +28.3, +30.5, +35.2 and +45.8 ps at SS and hold
+5.1, +5.0, +5.0, +5.0, +4.2, +5.0, +5.1, +7.0 and +7.1 ps at FF for rev
A, rev B, rev C, rev C1, rev D, the grade, the compact and low-power
derivatives and rev E; cell areas 9,148, 9,148, 9,251, 9,251, 9,372,
9,168, 9,249, 8,991 and 9,277 um2; rev E's power 100.82 mW over the window.

Layouts
-------

The routed DEF files of r14 were lost with its build folder, so r15's are
not compared with them byte for byte; the record checks compared their
figures. Their SHA-256 sums (``sha256sum`` in the build folder) are kept
here, so that the next run can be compared byte for byte::

   e872d55a3576a6af6b54398b671b41161892e4dbc3b0d1500cb298f51d624c2c  layout/7_eco.def
   17939daaf32aaedc59a6e29a6aa47bb1a1f40c9f3be02b3f53d0df65d3e075d8  layout_revb/8_revb.def
   bf1e2213729bcb7d09069779910bcccef74aa3057461ed82b10cfee6e6e02214  layout_revc/9_revc.def
   31861a3dd4124b8dbe65c3d05d4c918827208709d2ae7073b068d4b445a7e594  layout_revc1/10_revc1.def
   c67e673799095fdc690c15f57fe50e37d0451a3935b2e508d3e0d225efdde17f  layout_revd/11_revd.def
   9a64c5e68427aecec274059a01007075caf9c57d1466375b9d3ddc5b8be68f41  layout_fast/7_eco.def
   ca315834e49d0ec261300fabf10858416646bd9a380cb1548a18120e56d2b413  layout_compact/7_eco.def
   18d3b9f619cbba183e2bbf465149751d751c1f9a2be31bc2f7647cea4fbce404  layout_lp/7_eco.def
   eefe599caacd2df1d5cca677a3b18dfc0f21a747d85ec8c499d93b7d331e0950  layout_reve/7_eco.def

Not run or not checked
----------------------

The routed DEF files of r15 against r14's, as above. The run recorded no
rows and wrote no power parts; ``runs/signoff.csv`` and
``runs/power_parts.csv`` are r14's.
