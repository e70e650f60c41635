Rev B output ECO
================

Rev B was made by the ECO script on the routed database of rev A. The
script was developed on run r5 (the working tree of the 12-SRAM design) and
run again in run r6, ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit 17edd61, where it gave the same layout and the same
figures to the last digit. The figures below are r6's.

What the ECO changed
--------------------

The 57 output pins moved from the east edge to the north edge, on M5, in the
order of the pin order file, from x = 128.220 um to x = 160.572 um. The span
starts east of the line planned for the kernel SRAMs of the north row and
ends about 4 um west of the keep-out. Tracks under the M5 straps of the grid
were skipped, so the pitch varies from 0.48 um to 0.91 um.

The 57 output port buffers were moved into the top row under their pins and
legalized with every other cell locked. The nets on both sides of each
buffer (114 nets) lost their wires and were routed again, and the fillers of
a four-row strip under the pins were placed again. The ECO times each output
path after the move and adds a repeater only where a path misses by less
than 20 ps or a net breaks a slew, capacitance or fanout limit. No path
needed one, so no cell was added or resized::

   revb: moved slow outputs: setup 157.6 ps at out_s1_i[2], hold 154.7 ps at out_s0_q[13]
   revb: 0 repeaters added
   revb: touched 57: 0 added, 0 resized, 57 moved, 0 removed
   revb: 114 nets to route again

The router ended with no violation, and the stage's own checks of
placement, power grid, routing, setup, hold and the electrical limits
passed.

Touched cells and the frozen design
-----------------------------------

===================  =======  =============
kind                 count    limit
===================  =======  =============
added                0
resized              0
moved                57
total touched        57       1,500
removed              0
===================  =======  =============

The sign-off check of the frozen design compared the rev B layout with the
rev A routed layout and kept ports, netlist, logic, clock tree, placement,
pins, pin order and outline. Placement, pins and pin order allow the output
pins and their port buffers alone. Every kept kind passed with no change
outside those, the clock tree with none at all (from ``report.json``)::

   PASS  frozen       9 of 9 items passed, 658 s
           note: placement: frozen.except allows 57 changes
   pass clock_tree 0 changes
   pass netlist 0 changes
   pass listed 0 frozen.except names that match no change

The check counted the same cells as the ECO (``cells_moved=57``, no cell
added, resized or removed) and 116 rerouted nets, against the 114 that the
ECO cleared.

The clock tree is unchanged, and its timing moved by at most 0.3 ps:

==================  ========  ========  =======
figure              rev A     rev B     limit
==================  ========  ========  =======
insertion, SS       254.1 ps  254.3 ps  350 ps
insertion, FF       145.8 ps  146.1 ps  350 ps
skew, SS            41.2 ps   41.2 ps   80 ps
skew, FF            23.3 ps   23.5 ps   80 ps
==================  ========  ========  =======

Port slacks
-----------

Both columns of the flow's timer are in mode ``func_b`` (550 ps input and
500 ps output delay), before the ECO on the rev A layout and after it on the
rev B layout. The sign-off column is the sign-off command's worst slack of
the same paths on the rev B layout.

======================  ===============  ==============  ==========
worst slack             before (flow)    after (flow)    sign-off
======================  ===============  ==============  ==========
outputs, setup, SS      277.0 ps         181.0 ps        208.8 ps
outputs, hold, SS       59.0 ps          127.4 ps        162.0 ps
outputs, setup, FF      371.6 ps         324.6 ps        338.2 ps
outputs, hold, FF       26.1 ps          63.0 ps         82.3 ps
inputs, setup, SS       240.5 ps         239.6 ps        248.3 ps
inputs, hold, SS        46.7 ps          47.5 ps         38.7 ps
inputs, setup, FF       324.6 ps         324.0 ps        328.8 ps
inputs, hold, FF        14.9 ps          15.4 ps         11.0 ps
======================  ===============  ==============  ==========

The longer wires from the output registers to the north pins cost about
95 ps of output setup slack at SS, and gave hold 40 to 70 ps more margin.
The inputs were already closed to 550 ps in rev A and did not change.

Own checks
----------

``make revb-checks`` passed 8 of 8 in r6, the negative cases included::

   PASS pin order: 57 ports in revb_pin_order.txt, every output listed once: yes, west to east in that order
   PASS keep-out wires: 0 signal nets wired on M1 to M7 inside the keep-out
   PASS clock skew slow: 41.2 ps in rev A, 41.2 ps in rev B, tolerance 1.0 ps, limit 80.0 ps

The negative cases swap the first two pins, add a wire through the
keep-out and make the slow skew 5 ps longer, and each failed on its own
item::

   FAIL pin order: 57 ports in revb_pin_order.txt, every output listed once: yes, first out of order at position 0
   FAIL keep-out wires: 1 signal nets wired on M1 to M7 inside the keep-out _000001_
   FAIL clock skew slow: 41.2 ps in rev A, 46.2 ps in rev B, tolerance 1.0 ps, limit 80.0 ps

The r6 run also had an own count of the touched instances, with its
negative case. It was dropped after r6, because the sign-off command
counts the same instances against rev A's layout and judges them against
the goal of 1,500.

The rev B netlist was proved equivalent to the RTL (``make revb-equiv``),
with the scan outputs taken off and ``scan_en`` and ``test_mode`` held at 0.

The reference of that proof, written from the RTL, reports one constant x
in ``seille_eq``. It is the default input of a parallel multiplexer for the
four-cycle spacing counter of the sample capture: the counter loads 3 on
``accept`` and counts down while it is not 0, and since ``accept`` requires
the counter at 0, the two conditions never hold together. The reference
writes them as a parallel multiplexer with no default, whose default input
is x, and a second multiplexer that keeps the counter's value when neither
condition holds. The x is therefore never selected, and is expected. The
same reference serves rev A and the 1.1 GHz grade, which share the RTL.

Sign-off
--------

The first sign-off of rev B, on r5, failed only on the record, because
``runs/signoff.csv`` held no figures for rev B yet. With ``--record``, r5
and r6 both passed. The lines of r6::

   PASS  frozen       9 of 9 items passed, 658 s
   PASS  slack        45 of 45 items passed, 760 s
   PASS  lvs          7 of 7 items passed, 862 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS seille_eq_revb: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Setup slack of the whole block is 41.5 ps at SS, on a path inside a
linear unit as in rev A. Hold slack is 5.0 ps at FF (5.1 ps in rev A), on
the path from the ``out_valid`` register into the update engine, whose net
was routed again for the moved port buffer.

What failed or went unchecked
-----------------------------

Apart from the record of the first sign-off run, nothing failed. The
repeater step of the ECO did not run, since no output path needed it. A
later run that adds repeaters changes the netlist, so their names must then
join the allowed changes of the frozen design. The shift mode was timed by
the sign-off command alone, not by the ECO stage. The SRAM has a typical
view only, so figures on paths through it are estimates, as in rev A. The
hand-off views of rev B were written in r6 (``make handoff``).

Run r7
------

Run r7 (``make signoff GRADE_RECORD=--record`` on a clean checkout of
commit c6329ed) made rev B again, beside the 1.1 GHz grade. Its routed DEF
equals r6's byte for byte (compared with a rebuild of commit 5c3a227), the
ECO again moved 57 cells and added or resized none, and the sign-off
command passed it (30 checks, the record among them). The own rev B checks
gave 8 passed: the three checks and their negative cases as in r6, less
the touched count, and the new comparison of rev B's pins with the
committed pin table ``flow/revb_pins.txt``, which the grade places its pins
from, and its negative case, which compares rev A's layout with the table
and fails on the 57 moved output pins.
