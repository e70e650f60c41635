Run r9: out of memory
=====================

Run r9 was ``make signoff ECO_RECORD=--record`` on a clean checkout of
commit e02c0d7, with ``build/`` linked to an empty folder, the first run
with all five levels. It started at 2026-12-22T03:22:36Z. CI ran on the
same commit beside it during its first half hour.

What it reached
---------------

Rev A and the grade were rebuilt and signed off as in r8::

   rev A and B: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade fast: SIGNOFF PASS seille_eq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rev B, rev C and rev C1 were built (``revc: 59 groups, 767 spare cells``,
``revc1: 19 spares used: 0 added, 0 resized, 0 moved, 0 removed``). Then
the sign-off runs of rev B, rev C and rev C1 started together, beside the
grade's own checks, and the kernel killed two of them::

   Out of memory: Killed process 28764 (python3) total-vm:10954260kB, anon-rss:6362080kB
   Out of memory: Killed process 28644 (python3) total-vm:12476412kB, anon-rss:7916592kB
   rev C: signoff: revc-signoff FAILED
   rev A and B: signoff: revb-signoff FAILED

Each sign-off run's own process held 6 to 8 GB, with its eight jobs on top,
and three of them at once took the machine's 47 GB. The run was stopped by
hand at 04:24, when it could no longer sign off every level, so make gave
no exit status. Rev C1's sign-off had passed 21 checks by then.

Fix
---

``make signoff`` runs at most two sign-off runs at once
(``scripts/signoff_slot.sh``, ``SIGNOFF_SLOTS = 2``), the pair that r8 and
the development runs had shown to fit. Each level now has a chain of its
own once the layouts stand, and each chain does its equivalence proof, own
checks and views before it waits for a slot. Each level also writes its
views with run-time SRAM views of its own, since several levels now write
views at once. No input of a layout changed, and run r10 is the release
run.
