Run r19: release 1.7
====================

Run r19 is ``make signoff`` with every level recording (``SIGNOFF_RECORD``,
``ECO_RECORD``, ``REVD_RECORD``, ``GRADE_RECORD``, ``COMPACT_RECORD``,
``LP_RECORD`` and ``REVE_RECORD`` set to ``--record``), on a clean
checkout of commit d31fa05, with ``build/`` linked to an empty folder. It
started at 2026-12-24T00:37:33Z and ended at 2026-12-24T02:19:24Z (102
minutes), and make exited with status 0. For its first eleven minutes it
shared the machine with run r18, which was then stopped. Every level is
laid out anew from the mended RTL, and every ECO of the earlier levels ran
again on the new layouts.

Verdicts
--------

Excerpt of the run's log::

   grade compact: SIGNOFF PASS seille_eq_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade lp: SIGNOFF PASS seille_eq_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rev C1: SIGNOFF PASS seille_eq_revc1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rev A: SIGNOFF PASS seille_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade reve: SIGNOFF PASS seille_eq_reve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   grade fast: SIGNOFF PASS seille_eq_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rev B: SIGNOFF PASS seille_eq_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rev D: SIGNOFF OPEN seille_eq_revd (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   rev C: SIGNOFF PASS seille_eq_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each level recorded its figures into ``runs/signoff.csv``, so its record
check is not applicable and it counts one check fewer than in r15. The
own checks::

   rev A: 16 passed, 0 failed, 1 open
   rev B: 8 passed, 0 failed
   rev C: 6 passed, 0 failed
   rev C1: 6 passed, 0 failed
   rev D: 16 passed, 0 failed
   grade fast: 14 passed, 0 failed, 0 open
   grade compact: 20 passed, 0 failed, 0 open
   grade lp: 19 passed, 0 failed, 0 open
   grade reve: 26 passed, 0 failed, 0 open

Rev A's open check is ``nonlinear-start-check``, as since release 1.0. Rev A
gains the comparison with its pin table and its negative case, and both
rev A's and rev B's pins equal their committed tables, so they are release
1.6's. Rev E's ``reve-reset-x-check`` passed on its RTL and both netlists,
and its row left the pending list. The lines ``N passed, 1 failed``
inside the own checks are their negative cases.

Rev D's ``equiv`` stays open under its 'tool:' row, now with 7 registers
undecided where release 1.6's layout left 13::

   rev D: OPEN  equiv        5 of 6 items passed, 1147 s
   rev D:         error registers: 7 of 7954 registers' next states are undecided: u_datapath.g_nonlinear[1].u_nonlinear.partial[28], ...

The project's own proof of rev D's routed netlist against its patched RTL
ended equivalent (exit 0), as did those of every other level.

Figures
-------

From the sign-off reports (``report.json``), in ps and um2:

=========  ============  ===========  =========  ============================
level      setup at SS   hold at FF   cell area  cells before scan (sign-off)
=========  ============  ===========  =========  ============================
rev A      +37.1         +5.2         9,194.5    56,765
rev B      +37.1         +5.2         9,194.5    56,765
rev C      +37.1         +5.2         9,296.8    56,765
rev C1     +37.1         +5.2         9,296.8    55,930 (patched RTL)
rev D      +44.4         +5.2         9,437.4    57,678 (patched RTL)
grade      +31.3         +6.0         9,187.4    55,625
compact    +37.1         +3.9         9,252.1    56,765
low-power  +36.7         +6.9         9,074.7    56,355 (patched RTL)
rev E      +41.5         +8.0         9,290.0    57,046 (patched RTL)
=========  ============  ===========  =========  ============================

Rev D's ECO touched 1,223 instances (1,199 added, 24 moved, 85 removed),
and its new logic has +20.5 ps into a new flop at SS in the stage's own
timing. The grade's repair swapped 1,937 SLVT cells back to LVT, which
leaves 31.01% of its logic cells SLVT. The power-only runs gave 127.32 mW
for rev B over the low-power derivative's window, and 81.52 and 81.62 mW
for the low-power derivative and rev E over the whole run; over the window
they draw 100.31 and 100.78 mW (goal 106.6 mW). The README and the
integration notes give the other figures, each from this run.

Mutants
-------

The draw on the mended RTL leaves six survivors of 52 on rev A (4, 16, 29,
30, 90 and 110) and on the low-power derivative (15 for 16), and four on
rev D and rev E (4, 16 or 17, 90, 110). Survivors 4, 16, 30 and 90 are
release 1.6's, argued in the record of r6. Survivors 29 (the fabric
synchronizer's bypass select stuck at 1, so the fabric reset ends as
``hresetn`` rises) and 110 (the slave's read data taken in every waiting
cycle instead of on the response) are new with the mended RTL. Neither
changes anything that the locked testbench can see at the ports; the host
block's bench now checks the length of both resets and the slave's read
data between responses, and kills both as forced faults.

Layouts
-------

The routed DEF files of rev A, rev B, rev C, rev C1, rev D, the compact
and low-power derivatives and rev E equal r18's byte for byte (r18 was
built from c37ade7, whose sources differ from d31fa05's only in the
grade's SLVT swaps and rev C1's sign-off exceptions). The grade's differs
by its swaps. Their SHA-256 sums, from the build folder::

   b6ccd0e352add0125046d382b99c33e42196bd986783659c0647ae756db2411f  layout/7_eco.def
   4f8e36a0801ba6644e979d5a4b2646b89a4d8714e0d3f53823ca6eddf43a1486  layout_revb/8_revb.def
   b1da06fed60e270a277fb16d8b073efaf663b6406236c30d7e2ace796c2f358b  layout_revc/9_revc.def
   efc1db680587bfadf0924ec0062e17203237a12316a128f5335f55d867bc8ae1  layout_revc1/10_revc1.def
   233a85c04f26b287d318034a4939811b059d10fdfefdbd593d6e9d509df34ad7  layout_revd/11_revd.def
   7bdd452e8029ed95570a58df139ea2aa4e62a162a97a7f7b1ee4da12501ced46  layout_fast/7_eco.def
   a3c1ed7385273e53b2edf6cd791b39fdbe6d7c3c96c5c5ded4f3a113e59878e8  layout_compact/7_eco.def
   36ac84260b8beca01af36f7c3db1a24d7d0f595b6ab7ea48170aef42aec63753  layout_lp/7_eco.def
   1a4612bfc5178bf5e2292113c19b375d4a0eaf00bd95cfe9f68297112b3b481f  layout_reve/7_eco.def

The pictures in ``doc/`` are drawn from this run's layouts; those of rev A,
the grade and rev C with ``make picture``, ``make GRADE=fast picture`` and
``make picture-revc`` in its build folder after the run.

Not run or not checked
----------------------

Rev D's ``equiv`` stays open, as above. The run recorded its rows, so no
record check compared them; the next run without recording will. The
build folder and the log are kept only until the next run.
