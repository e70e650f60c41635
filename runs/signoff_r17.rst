Runs r16 and r17: first layouts of the reset mend, stopped
===========================================================

Both runs are ``make signoff`` with every level recording, on a clean
checkout, with ``build/`` linked to an empty folder. Their RTL holds the
mend of three reset faults: the output registers' clock gate shuts while
the core reset is high, and the AHB slave takes the fabric reset from its
fall on (``rst_early``), ends its data phase, refuses the first access
after the reset with a two-cycle ERROR and cancels a launch not yet made.
Neither run reached a verdict, and neither left a layout that a release
uses.

Run r16
-------

Run r16 started on commit f57839b at 2026-12-23T22:47:27Z and was stopped
after about 12 minutes, in its first layouts. The host block's unit bench,
written beside it, found a case that the mend still got wrong: a fabric
reset within one cycle that falls in the first cycle of an ERROR. The
slave finished the ERROR ahead of its reset branch, so the next access,
which a reset interconnect takes with ``hready`` high, got a one-cycle
ERROR. Commit 8c205b8 refuses an address phase taken in reset first, in
every state.

Run r17
-------

Run r17 started on commit 8c205b8 at 2026-12-23T23:02:05Z and was stopped
after 31 minutes, once two of its steps had failed and their causes were
found. The layouts of rev A, rev B, rev C and rev C1 had been built, and
the sign-off runs of the compact and low-power derivatives had passed
every check that they had reached (among them ``slack``, ``bench``,
``equiv``, ``lvs`` and ``power``). Rev A's layout had +44.0 ps of
setup at SS and +5.0 ps of hold at FF in the layout's own timing.

Rev B's pins
~~~~~~~~~~~~

Rev B's own check against the committed pin table failed::

   rev B: FAIL pins: 234 pins of build/layout_revb/8_revb.def against 234 in flow/revb_pins.txt, 53 moved ['core_clk', 'core_rst_n', 'hclk'], 0 missing [], 0 not listed []

Rev A placed its pins by interface groups, and for the mended netlist the
placer put 53 of them elsewhere within their groups. Rev B keeps rev A's
pins apart from the outputs, so rev B, rev C, rev C1 and rev D would have
been handed off with pins that differ from release 1.6's. Commit 2557edb
places rev A's pins from a table of its own, written from the floorplan of
release 1.6's commit e29af31, whose 177 pins off the output group equal
rev B's table. On the mended netlist the floorplan then places all 234
pins from it, and the comparison passes.

Rev D's ECO
~~~~~~~~~~~

Rev D's ECO stage failed its setup check after three repair rounds::

   rev D: revd: 1773 added, 85 removed, 3606 resized, 115 moved, 5494 touched, 11746 nets rerouted, 0 spares used
   rev D: Check setup: fail, 1 end(s) miss setup on extracted wires; the worst slack is -1.6447 ps

After the first routing the new link-quality logic missed by 282 ps, on
23 new cells within 15 um of each other, all of the smallest size that
synthesis gives::

   Startpoint: u_datapath.u_link_quality.energy[11]$_DFFE_PP_
   Endpoint: u_datapath.u_link_quality.average_1[22]$_DFFE_PP_
                              -282.0   slack (VIOLATED)

Timed without wires, that path is 16 ps longer than in release 1.6's
synthesis of rev D (770 against 754 ps), so the new synthesis changed it
little; the repair after routing had more to gain than before. Each round
gained only part of it before the changed nets were routed again
(-282.0, -48.7, -30.1 ps), and the third round buffered and resized 3,985
cells across rev C1's logic, which left the stage short of setup and at
5,494 instances touched, against the limit of 1,500.

Commit c37ade7 keeps every cell of rev C1 out of repair, so that only new
cells are sized and only nets are buffered, and sizes the new logic on
placed wires before the first routing. Both were tried on r17's rev C1
layout in a scratch copy of the stage:

===============================  ==========  ===================  ===================================
figure                           r17         rev C1's cells kept  and sizing before routing (c37ade7)
===============================  ==========  ===================  ===================================
setup after routing, SS          -282.0 ps   -282.0 ps            +16.1 ps
repair rounds                    3           3                    1
setup at the end, SS             -1.6 ps     -10.3 ps             +23.8 ps
hold at the end, FF              +5.4 ps     +5.9 ps              +6.3 ps
cells added                      1,773       1,248                1,071
rev C1 cells resized, moved      3,606, 115  0, 155               0, 7
instances touched (limit 1,500)  5,494       1,403                1,078
===============================  ==========  ===================  ===================================

Slacks are the stage's own, on its extraction, in ``func_b``.

Not run or not checked
----------------------

Neither run reached the sign-off verdict of any level, the own checks of
most levels, the proofs or the views. Their build folders were deleted,
and the logs are not kept beyond the excerpts here. Run r18 is the next
run, on commit c37ade7.
