Rev D functional ECO
====================

Rev D was developed on a build of commit 0f9891a's rev A to rev C1 made in
this session, whose rev C1 routed DEF equals run r11's byte for byte. Five
trials of ``make revd`` ran on it; the figures below are theirs, and the
release run r12 has its own record. Every trial took the synthesized
netlist of the patched RTL: 57,570 cells against rev C1's 56,287, 100 new
flops, with 63 ps of estimated slack on the new paths at synthesis.

Finding the cones
-----------------

``flow/eco_cones.py`` simulates rev C1's routed netlist and the new
netlist from the same random register states and compares the next state
of every register. With every register drawn at random, only one register
showed a change (bit 8 of the core's response data, the ID revision): a
read of ``MSE0`` needs both bridge halves out of reset, an access in
progress and an offset of 0x14, which almost no vector gives. A bug in the
first draw also keyed every register under one name, so biases and bus
values never applied. With registers drawn by module, the bridge's reset
flops near 0, the core's access flops near 1 and the offsets from the low
words, the simulation found 31 changed registers: bits 15 to 0 of the
core's response data, bits 10 to 0 of the fabric bridge's request
address, its request write flag, and the AHB slave's ``accepted``,
``hresp`` and ``waiting``.

The cones take 834 cells from the new netlist and 293 nets from rev C1.
Before any layout work, rev C1's netlist with these cells (written by the
script's ``--netlist-out``) was proved against the patched RTL with the
project's proof script (``tools/equiv.sh``), which ended equivalent.

An earlier cut, with 13 changed registers, left the proof undecided on 18
compare points, bits 15 to 0 of the response data among them.

Trials
------

============================  ==========  ==========  ==========  ==========  ==========
figure                        trial 1     trial 2     trial 3     trial 4     trial 5
============================  ==========  ==========  ==========  ==========  ==========
clock arrivals of the leaves  estimated   extracted   extracted   extracted   extracted
leaf window, flops per leaf   20 ps, 6    10 ps, 10   10 ps, 10   10 ps, 10   10 ps, 10
input ports to new logic      direct      direct      buffered    buffered    buffered
chains taking new flops       2           2           2           15          15
repair setup margin           0 ps        20 ps       20 ps       20 ps       20 ps,
                                                                              hook
setup after routing, SS       -203.1 ps   not kept    not kept    not kept    not kept
setup after repair, SS        +0.0 ps     +21.6 ps    +20.6 ps    +6.3 ps     +20.2 ps
hold after repair, FF         +4.0 ps     +4.0 ps     +4.6 ps     +4.5 ps     +4.5 ps
cells added                   951         951         951         956         956
cells removed                 98          98          85          85          85
cells resized, moved          1, 4        2, 8        2, 2        2, 3        7, 7
instances touched             956         961         955         961         970
============================  ==========  ==========  ==========  ==========  ==========

Slacks are the stage's own, on its extraction, in ``func_b``. Trial 1's
worst path after routing ran from ``energy[10]`` to ``average_1[23]``
through 23 cells, with the capture flop on a leaf 51 ps earlier than the
launch flop's; its leaf had looked within 20 ps of the median on
estimated wires::

   242.2 ^ u_datapath.u_link_quality.energy[10]$_DFFE_PP_/CLK
   1191.1 ^ u_datapath.u_link_quality.average_1[23]$_DFFE_PP_/CLK

Trial 2 reads rev C1's extracted parasitics before the netlist changes,
times the leaves on them, and narrows the window to 10 ps. Its sign-off
run failed four checks: ``frozen`` on the 100 new clock sinks, which the
configuration did not yet except; ``electrical``, since the copied cones
connected 15 input ports (``haddr``) straight to logic and bypassed rev
C1's input buffers; ``record``, which has no row for rev D before a run
with ``--record``; and ``equiv``, below. Its setup at SS was +36.0 ps and
its hold at FF +3.4 ps on the command's own extraction. Trial 3 takes each
input port through the buffer that rev C1 gives it, which also restored
hold on the fabric bridge's request flops in the views' session without
port drivers: -1.54 ps at FF on trial 2's layout, +4.47 ps on trial 5's.

Trial 3's floorplan check failed on chain balance: both chains that took
the new flops had 566 flops against 516 and 517 elsewhere. Trial 4 gives
every core chain a share, so that the fifteen hold 523 or 524 flops. One
chain had no pair of flops whose clocks both arrive within 10 ps of the
median, so a chain's entry takes twice the leaf window; the new scan
paths are padded for hold anyway (15 buffers). Its repair stopped at
+6.3 ps on ``average_0[14]``, a path from that flop back to itself through
the average's step, with a weak full adder (237 ps) on it, because the
router rates a step by the slack it gains against the area it costs::

   average_0[14]: slack 6.3 start u_datapath.u_link_quality.average_0[14]$_DFFE_PP_/QN

Trial 5 lets repair spend more area per period gained (the tools hook
``tools/repair_options.tcl``), and reaches +20.2 ps with 9 more cells
touched. Its own checks (``make revd-checks``) all passed, 12 of 12 with
the negative cases, and its views were written at every corner.

Equivalence with the resynthesized RTL
--------------------------------------

The sign-off command's ``equiv`` check compares the routed netlist with
the synthesized patched RTL. Synthesis of the patched RTL restructured
logic that the ECO keeps from rev C1, the two-term units among it: the
input cone of ``g_nonlinear[0].u_nonlinear.first_re[15]`` has 99 cells in
rev C1's synthesis and 69 in rev D's. At the default time-outs 695
registers of the nonlinear units stayed undecided; at eight times the
time-outs (``patience = 8``) 13 did, and at 32 times the same 13::

   error registers: 13 of 7954 registers' next states are undecided:
   u_datapath.g_nonlinear[2].u_nonlinear.first_re[10], ...

The command's ``rtl`` check, against the patched RTL itself, passed on the
same layout, and the project's own proof (``make revd-equiv``) proved the
routed netlist equivalent to the patched RTL. The undecided item stands in
``signoff/pending`` under a row that starts with 'tool:', and rev D keeps
``patience = 8``.
