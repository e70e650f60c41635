Seille-EQ integration notes
===========================

Seille-EQ is delivered as a hard block, ``seille_eq``, for the modem's top
level in ASAP7. The modem carries two instances, one per polarization. The
block comes in two revisions with the same function, outline, SRAM
placement, flops and clock tree. Rev A fits the current top-level floorplan,
with the equalized outputs on the east edge. Rev B fits the final floorplan,
in which the demapper sits above the block, so its outputs leave on the north
edge. Rev B is made by an ECO script on the routed database of rev A and
meets tighter port budgets. Rev C is rev B with spare cells in its free
sites, for a later change in metal alone, and rev C1 is the first such
change: it adds ``STATUS.clip`` and revision 0x02 in ``ID``.

A third level, the 1.1 GHz grade ``seille_eq_fast``, is a new layout of the
same RTL for a modem that runs the equalizer at 1.1 GHz. It keeps rev B's
footprint, keep-out and pins, so it drops into the final floorplan in rev
B's place. Its section below gives what differs.

The compact derivative ``seille_eq_compact`` is another new layout of the
same netlist, at 1.0 GHz, for a modem line with a smaller slot: its die is
12.7% smaller than rev B's, its pins stand in rev B's groups and order on
the shorter edges, and it has spare cells designed in. Its section at the
end gives what differs.

The low-power derivative ``seille_eq_lp`` is a new layout of rev A's
function at 1.0 GHz in rev B's footprint and with rev B's pins, with clock
gates in front of the SRAMs' clock pins. It draws about a fifth less
power at line rate and drops into rev B's place. Its section at the end
gives what differs.

Views
-----

``make handoff`` writes the views of each revision and of the grade from
their routed databases, rev A into ``build/handoff/rev_a/``, rev B into
``build/handoff/rev_b/``, rev C into ``build/handoff/rev_c/``, rev C1 into
``build/handoff/rev_c1/`` and the grade into ``build/handoff/fast/``. ``make
views`` writes rev A alone, ``make GRADE=fast views`` the grade alone, and
``make GRADE=compact views`` the compact derivative into
``build/handoff/compact/``.
Nothing in these folders is kept under version control, and the target
rebuilds every file whose inputs have changed.

Each timing model and each SPEF is written in a session that reads only its
own corner's libraries, because with several corners loaded the fast model
would get the slow clock-to-output. The models are written from the
functional constraints of their revision without the port drivers, because
your top level times its own drivers.

=========================  ========  ============================================
file                       revision  contents, and how it is made
=========================  ========  ============================================
``seille_eq.gds``          A, B, G   the layout, streamed from the routed DEF
                                     with the kit's cell layouts; the SRAMs are
                                     empty cells, to be merged with the memory's
                                     own layout
``seille_eq.lef``          A, B, G   the abstract with outline, signal pins,
                                     supply pins and obstructions, written from
                                     the routed database
``seille_eq_SS.lib``       A, B, G   timing model at SS, 0.63 V, 100 C
``seille_eq_TT.lib``       A, B, G   timing model at TT, 0.70 V, 25 C
``seille_eq_FF.lib``       A, B, G   timing model at FF, 0.77 V, 0 C
``seille_eq.v``            A, B, G   the flat routed netlist with the scan
                                     chains, without taps and fillers
``seille_eq_scan``         A, B, G   the chain list, traced from
``_chains.txt``                      ``seille_eq.v``: for each chain its index,
                                     clock, scan input, scan output and
                                     length, then its flops in order from the
                                     scan input
``seille_eq_SS.spef``      A, B, G   the routed wires, extracted for SS
``seille_eq_TT.spef``      A, B, G   the routed wires, extracted for TT
``seille_eq_FF.spef``      A, B, G   the routed wires, extracted for FF
``seille_eq_func.sdc``     A         mode ``func``, written back as it was read
``seille_eq_shift.sdc``    A         mode ``shift``, written back as it was read
``seille_eq_func_b.sdc``   B         mode ``func_b``, written back as it was read
``seille_eq_shift_b.sdc``  B         mode ``shift_b``, written back as it was
                                     read
``seille_eq_func_fast``    G         mode ``func_fast``, written back as it was
``.sdc``                             read
``seille_eq_shift_fast``   G         mode ``shift_fast``, written back as it
``.sdc``                             was read
``eco_revb.tcl``           B         the ECO script that makes rev B from the
                                     routed database of rev A
``revb_pin_order.txt``     B         the order of the output pins on the north
                                     edge, west to east, which the ECO script
                                     reads
``eco_revc.tcl``           C         the script that adds the spare cells to
                                     the routed database of rev B
``seille_eq_spares.txt``   C         the spare inventory, written by that
                                     script: instance, cell, placement origin
                                     in um, orientation and group
``eco_revc1.tcl``,         C1        the ECO script that makes rev C1 from the
``eco_taps.py``                      routed database of rev C, and the script
                                     that finds the nets it taps
``revc1_*.patch``          C1        the patches of the RTL, the model and the
                                     testbench that make rev C1's function
``seille_eq_changes.txt``  C1        written by the ECO: the two registers it
                                     makes of spare flops, each spare used with
                                     its cell and place, and each net rerouted
=========================  ========  ============================================

The column revision names rev A, rev B, rev C, rev C1 and the grade (G).
Rev C and rev C1 have every file of rev B, with their own contents, in
``build/handoff/rev_c/`` and ``build/handoff/rev_c1/``.

The kit has one set of extraction rules, so the three SPEF files of a
revision carry the same wires and differ only in rounding. One file is
written per corner all the same, so that each timing model has its own.

The mode files are the block's constraints, read on the routed layout as the
sign-off reads them and written back out. Each port budget names the register pin whose clock
arrival is nearest the mean of its clock, so you need none of the block's own
procedures to read them. They keep the block's port drivers and loads (a
``BUFx4_ASAP7_75t_R`` on every input and 10 fF on every output), which your
top level replaces with its own.

The timing models leave out the path exceptions that name ``-through`` or
``-to`` points. This can only make a model tighter than the block.

The area in each timing model is not the block's footprint. It is the
area of its instances as the model's writer sums them: 11,946 um2 for rev A
and rev B and 11,939 um2 for the grade (run r19), close to the standard
cells and the twelve SRAMs together (9,194 and 2,809 um2 in rev A). Reserve
the die, 184.572 x 124.470 um (22,974 um2), for every revision and the
grade; the abstract gives that outline.

Estimates
~~~~~~~~~

The SRAM has a typical timing view only, which the block's constraints
derate by 10% in both directions at every corner. Every figure on a path
through an SRAM pin is therefore an estimate, in the timing models as well
as in the block's own reports. The power and the IR drop use 2 mW per SRAM
at full load and are estimates too. The SRAMs are abstracts in the GDS, so
the block's DRC and LVS do not cover their insides.

Clocks
------

=============  ===========  ===================================================
clock          period       notes
=============  ===========  ===================================================
``core_clk``   1.0 ns       setup uncertainty 30 ps, hold 8 ps
``hclk``       2.5 ns       asynchronous to ``core_clk``, setup uncertainty
                            75 ps, hold 8 ps
both in shift  10 ns        mode ``shift`` or ``shift_b``
=============  ===========  ===================================================

Your top level's budgets assume a ``core_clk`` insertion delay of at most
350 ps from the block's clock pin to its registers, and a skew within 80 ps
among them. The ECO of rev B leaves the clock tree as it is, so both
revisions have the same tree. The clock tree check (``make
clock-tree-check``) measures both figures on the routed layout of the final
run (r19): insertion 260 ps at SS and 148 ps at FF, skew 45 ps at SS and 24 ps
at FF. The sign-off command reads a mean ``core_clk`` arrival of 225 ps at
SS and 135 ps at FF, which is what the port budgets count from.

The two clocks meet only in the bridge between the AHB-Lite slave and the
core, through synchronizers, so you need no timing between them at the top
level.

Port budgets
------------

Port budgets count from the mean arrival of the clock at the block's
registers, which is the edge at the clock pin plus the insertion delay
above.

==============================  ==================  ==================
path                            rev A               rev B
==============================  ==================  ==================
``in_*`` to capture             400 ps input delay  550 ps input delay
capture to ``out_*``            400 ps output       500 ps output
                                delay, east edge    delay, north edge
AHB-Lite inputs and outputs     1.0 ns of 2.5 ns    1.0 ns of 2.5 ns
scan ports in ``func``          400 ps, or 1.0 ns   as rev A
                                on ``hclk``
==============================  ==================  ==================

The sample inputs of rev A are closed to the rev B budget of 550 ps, because
the ECO may not move or resize the capture flops. Hold is closed at SS and
FF with 8 ps of uncertainty and no credit from outside, since every minimum
port delay is 0.

Outline and keep-out
--------------------

The outline is a rectangle whose size the specification gives in section
RTL freeze, with the core inset by 2.16 um on every side. Signals use M1 to
M7. M8 and M9 carry only the power mesh, so your top level must not route
signals over the block.

The north-east 20 x 20 um of the die is kept for the modem's process and
thermal monitor. It contains no cells, because a hard placement blockage
covers it, and no signal wiring, because routing blockages cover it on M1 to
M7. The abstract carries these as obstructions. Only the M8 and M9 straps
of the power mesh cross it.

Supplies and power grid
-----------------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of the mesh, which your top level joins from above.

=======  ==========  =======  ============  ==================================
layer    direction   width    pitch         use
=======  ==========  =======  ============  ==================================
M1, M2   horizontal  0.018    every row     rails on the cell rows
M5       vertical    0.12     2.7           straps on the cells, and 2.8 on
                                            the SRAMs to reach their M4 rails
M6       horizontal  0.288    5.4           mesh
M7       vertical    0.544    10.8          mesh
M8       horizontal  1.6      7.2           mesh
M9       vertical    1.6      7.2           mesh and supply pins
=======  ==========  =======  ============  ==================================

Widths and pitches are in um, and each pitch holds one ``VDD`` and one
``VSS`` strap. The static IR-drop target of 3% per rail is the block's share
alone. Drops of your grid come on top of it, so your top level must hold its
own drop to what remains of the budget. The README, section Targets, gives
the measured figure, which is an estimate (see Estimates).

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges. Each bus is placed whole and in bit order, and every port but
the clocks has a buffer of its own beside its pin, so your top level sees
one known load or driver on each.

Rev A
~~~~~

=====================  =====================================================
interface              edge
=====================  =====================================================
``in_*``               west
``out_*``              east, upper half, below the keep-out
AHB-Lite               south
clocks and resets      south, centre
test ports             south, west end
=====================  =====================================================

Rev B
~~~~~

Rev B moves the 57 output pins (``out_valid`` and the four 14-bit output
buses) to the north edge, between the kernel SRAMs of the north row and the
keep-out, in the order of ``revb_pin_order.txt``. Every other pin stays where
rev A has it.

Each output pin is a rectangle on M5, 0.024 um wide and 0.084 um long, with
its top edge on the north edge of the die (y = 124.470 um). The table gives
the centre of each pin in x, from west to east. Stream 0 takes the west
half and stream 1 the east half, with ``out_valid`` between them, and the I
and Q bits of equal weight stand side by side, LSB first. The pitch varies
from 0.480 um to 0.912 um, because the pins keep off the M5 straps of the
power grid. The easternmost pin ends about 4 um west of the keep-out, which
starts at x = 164.572 um.

=====  =================  =========
order  port               x (um)
=====  =================  =========
1      ``out_s0_i[0]``    128.220
2      ``out_s0_q[0]``    129.084
3      ``out_s0_i[1]``    129.612
4      ``out_s0_q[1]``    130.092
5      ``out_s0_i[2]``    130.620
6      ``out_s0_q[2]``    131.100
7      ``out_s0_i[3]``    132.012
8      ``out_s0_q[3]``    132.492
9      ``out_s0_i[4]``    132.972
10     ``out_s0_q[4]``    133.500
11     ``out_s0_i[5]``    134.268
12     ``out_s0_q[5]``    134.796
13     ``out_s0_i[6]``    135.276
14     ``out_s0_q[6]``    135.804
15     ``out_s0_i[7]``    136.284
16     ``out_s0_q[7]``    137.148
17     ``out_s0_i[8]``    137.676
18     ``out_s0_q[8]``    138.156
19     ``out_s0_i[9]``    138.684
20     ``out_s0_q[9]``    139.164
21     ``out_s0_i[10]``   140.076
22     ``out_s0_q[10]``   140.556
23     ``out_s0_i[11]``   141.036
24     ``out_s0_q[11]``   141.564
25     ``out_s0_i[12]``   142.428
26     ``out_s0_q[12]``   142.956
27     ``out_s0_i[13]``   143.436
28     ``out_s0_q[13]``   143.964
29     ``out_valid``      144.444
30     ``out_s1_i[0]``    145.212
31     ``out_s1_q[0]``    145.740
32     ``out_s1_i[1]``    146.220
33     ``out_s1_q[1]``    146.748
34     ``out_s1_i[2]``    147.228
35     ``out_s1_q[2]``    148.140
36     ``out_s1_i[3]``    148.620
37     ``out_s1_q[3]``    149.100
38     ``out_s1_i[4]``    149.628
39     ``out_s1_q[4]``    150.492
40     ``out_s1_i[5]``    151.020
41     ``out_s1_q[5]``    151.500
42     ``out_s1_i[6]``    152.028
43     ``out_s1_q[6]``    152.508
44     ``out_s1_i[7]``    153.372
45     ``out_s1_q[7]``    153.900
46     ``out_s1_i[8]``    154.380
47     ``out_s1_q[8]``    154.908
48     ``out_s1_i[9]``    155.388
49     ``out_s1_q[9]``    156.204
50     ``out_s1_i[10]``   156.684
51     ``out_s1_q[10]``   157.164
52     ``out_s1_i[11]``   157.692
53     ``out_s1_q[11]``   158.172
54     ``out_s1_i[12]``   159.084
55     ``out_s1_q[12]``   159.564
56     ``out_s1_i[13]``   160.092
57     ``out_s1_q[13]``   160.572
=====  =================  =========

The positions come from the rev B layout of run r6 (the same as in r5, r7
and r19). ``flow/revb_pins.txt`` lists every pin of rev B, written from its
routed layout, and the 1.1 GHz grade places its pins from it.

Power
-----

The power figure in the README comes from the workload run of the testbench
at 1.0 GHz for rev A and rev B, and at 1.1 GHz for the grade, and it is an
estimate (see Estimates): 118.4 mW for the revisions and 131.1 mW for the
grade, of which leakage at TT is 1.62 mW and 1.75 mW (run r19).

Test
----

Scan has 16 chains, 15 on ``core_clk`` and chain 15 on ``hclk``. Each chain
runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is 0 while
``scan_en`` is 0. In shift, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns. ``test_mode`` bypasses the two reset synchronizers, so
the tester controls both resets directly. Only the AHB slave still stays in
its reset through the second ``hclk`` edge after ``hresetn`` rises.

The chain list in the views of every level is traced from the netlist in
the same folder, so it gives the order that the routed layout holds. The
trace follows each chain from ``scan_in[i]`` through buffers, inverters and
any lockup latch to the scan input of each flop, and from the flop's
output to the next, until ``scan_out[i]``. It names each chain's clock from
the clock port that its flops' clock pins trace back to. The views step
fails when a chain forks, loops or ends short of a scan output, when a
scan flop outside the chains has a scan input that is not tied, or when
the trace differs from the list that the layout flow wrote.

Rev C
-----

Rev C (``seille_eq_revc``) is rev B with spare cells, so that a later
change of function can be made in metal and vias alone. It is made by
``make revc`` from a copy of rev B's routed database, and has rev B's
function, pins, outline, modes, constraints and port budgets. Every cell of
rev B stays where it is, at its size. The spares take free sites in place
of fill, and their tie nets are the only new nets. Timing at every mode
and corner is within 1 ps of rev B's, so rev B's budgets hold for rev C
unchanged.

A spare group holds 13 LVT cells. Each is named ``spare_<group>_<cell>``,
so ``spare_*`` finds them all:

============  ==========================  =======
cell          master                      count
============  ==========================  =======
inv0, inv1    ``INVx1_ASAP7_75t_L``       2
nand0, nand1  ``NAND2x1_ASAP7_75t_L``     2
nor0, nor1    ``NOR2x1_ASAP7_75t_L``      2
aoi           ``AOI22x1_ASAP7_75t_L``     1
oai           ``OAI22x1_ASAP7_75t_L``     1
xor           ``XOR2x2_ASAP7_75t_L``      1
buf           ``BUFx2_ASAP7_75t_L``       1
dff0, dff1    ``SDFHx1_ASAP7_75t_L``      2
tie           ``TIELOx1_ASAP7_75t_L``     1
============  ==========================  =======

Every input of a group, the flops' clock, scan enable and scan input
included, is tied to the group's own tie-low cell, and the outputs are
open. No spare loads a clock net or joins a scan chain. To use a spare,
disconnect the pins you need from the tie net and connect them to the
changed nets.

The groups stand on a grid of tiles of about 20 um over the core, one at
each tile's centre. The tile in the keep-out has none. Where a tile's
centre falls on an SRAM, a group stands beside each of the SRAM's long
sides instead. Rev C has 59 groups and 767 spare cells (102 um2), and
every logic cell lies within 14.2 um of a group's centre (``make
revc-reach``, against a limit of 15 um). The layout picture of rev C
(``make picture-revc``, here drawn from run r19's layout) marks each group
with a yellow square.

.. image:: layout_revc.png
   :width: 480
   :alt: placed layout of rev C with its 59 spare groups marked

Rev C1
------

Rev C1 (``seille_eq_revc1``) changes rev C's function in metal and vias
alone. It is made by ``make revc1`` from a copy of rev C's routed database,
and keeps rev C's cells, placement, fill, pins, pin order, outline, modes,
constraints and port budgets. Its registers are in the Seille-EQ interface
description: ``STATUS`` gains bit 2, ``clip``, and ``ID`` reads revision
0x02, so your software can tell rev C1 from the earlier levels.

The ECO uses 19 spare cells of five groups and reroutes 45 nets. Two spare
flip-flops become registers, and their clock pins join ungated ``core_clk``
leaves. No clock cell changes:

===================  =======================================  ============
spare                register                                 chain
===================  =======================================  ============
``spare_30_dff0``    ``clip_set``, the set term, beside the   10, position
                     merge tree                               202
``spare_29_dff0``    ``clip``, the sticky bit, beside STATUS  5, position
                                                              218
===================  =======================================  ============

Chains 5 and 10 therefore have 517 flops in rev C1, and the chain list in
the views gives every chain. Every other chain, the scan ports and the test
modes are as in rev A. For hold at the fast corner, ``clip_set`` has two
spare buffers ahead of its scan input, and ``clip`` needs none. Positions
count from ``scan_in`` at 0.

The 1.1 GHz grade
-----------------

The grade ``seille_eq_fast`` runs ``core_clk`` at 909 ps (1.1 GHz), so each
stream still takes one symbol every four core cycles, at 275 MBd. It is
built by ``make GRADE=fast`` from the released RTL, unpatched, with the
stage scripts of rev A and the settings of ``flow/grade_fast.tcl``, and
signed off at its own level (``signoff/seille_eq_fast.toml``), with
``SIGNOFF PASS`` from release 1.1.1 on (run r8); its layout and views are
those of run r19. Its views are those of the table above, written into
``build/handoff/fast/``.

=====================  ===================================================
item                   the grade
=====================  ===================================================
footprint              rev A's and rev B's: die 184.572 x 124.470 um, core
                       inset 2.16 um, the same keep-out and the twelve
                       SRAMs in the same places
pins                   every pin where rev B has it, placed by the
                       floorplan stage from rev B's pin table
                       (``flow/revb_pins.txt``), so the position table of
                       section Pins, Rev B holds for it too
modes                  ``func_fast`` and ``shift_fast``
``core_clk``           909 ps, setup uncertainty 30 ps, hold 8 ps
``hclk``               2.5 ns, as rev A
scan shift             10 ns, as rev A
crossings, resets      bounded by 909 ps
sample inputs          500 ps input delay (rev B's 550 ps scaled)
equalized outputs      455 ps output delay (rev B's 500 ps scaled)
AHB-Lite               1.0 ns in and out, as rev A
=====================  ===================================================

The grade's clock tree is its own. The clock tree check measures an
insertion of 263 ps at SS and 149 ps at FF and a skew of 48 ps and 26 ps on
its routed layout (run r19), within the same limits of 350 ps and 80 ps, and
the sign-off command reads a mean ``core_clk`` arrival of 227 ps at SS and
135 ps at FF, which its port budgets count from.

The grade's cells differ from the revisions': synthesis maps it at 909 ps
with SLVT beside LVT, so its netlist, flops' names aside, and its clock
tree are its own, and it is proved equivalent to the RTL on its own. Its
power at 1.1 GHz is higher than rev A's at 1.0 GHz; the README, section
Targets, gives both with the leakage shown apart. The SRAMs count 2.2 mW
each at full load at 1.1 GHz, and every figure through them is an estimate
as for the revisions.

Compact derivative
------------------

The compact derivative, ``seille_eq_compact``, is the same RTL for a modem
line with a smaller slot: rev A's synthesized netlist, byte for byte, laid
out again at 1.0 GHz in a smaller outline with spare cells designed in. It
is built by ``make GRADE=compact`` with the settings of
``flow/grade_compact.tcl``, signed off at its own level
(``signoff/seille_eq_compact.toml``) with ``SIGNOFF PASS`` in run r19, and
its views are those of the table above, written into
``build/handoff/compact/`` by ``make GRADE=compact views``, with its spare
inventory as ``seille_eq_spares.txt`` in rev C's format. Its function,
registers and ports are rev B's; its footprint and pin positions are its
own, so it does not drop into rev B's place.

=====================  ===================================================
item                   the compact derivative
=====================  ===================================================
footprint              die 172.314 x 116.370 um (20,052 um2), core inset
                       2.16 um; the 20 x 20 um keep-out in the north-east
                       corner as in rev A; the specification, section
                       Compact derivative, gives the outline and the
                       SRAMs' places
pins                   rev B's groups and, along each edge, rev B's order,
                       placed anew on the shorter edges: the 49 sample
                       inputs on the west edge (M4), the 57 outputs on the
                       north edge west of the keep-out (M5), and the 128
                       AHB-Lite, clock, reset and test pins on the south
                       edge (M5); the abstract gives their positions
modes                  ``func_compact`` and ``shift_compact``, with rev B's
                       constraints
``core_clk``           1.0 ns, as rev B
``hclk``               2.5 ns, as rev B
port budgets           rev B's: sample inputs 550 ps, outputs 500 ps, AHB-
                       Lite 1.0 ns in and out
supplies               as rev A: ``VDD`` and ``VSS`` on the M9 straps
spare cells            59 groups of 13 cells (767), named
                       ``spare_<group>_<cell>``, every input on the
                       group's tie-low cell and every output open, every
                       logic cell within 14.52 um of a group
=====================  ===================================================

The derivative's clock tree is its own. The clock tree check measures an
insertion of 258.5 ps at SS and 146.2 ps at FF and a skew of 43.6 ps and
23.7 ps on its routed layout (run r19), within the limits of 350 ps and
80 ps, and the sign-off command reads a mean ``core_clk`` arrival of 228 ps
at SS and 135 ps at FF, which its port budgets count from. Its SRAMs are
clocked at 214.9 to 224.5 ps at SS, ahead of the flops.

The spares stay off the scan chains: its 16 chains hold the same 7,844
flops as rev A's, in an order of their own, and the chain list is the
layout's own (``build/layout_compact/scan_chains.txt``). Its power at the
workload is rev B's within 0.1%, 118.3 mW at TT with 1.64 mW of leakage
(an estimate, as for the other levels).

Rev D
-----

Rev D (``seille_eq_revd``) is rev C1 with two link-quality registers. It
is made by ``make revd`` from a copy of rev C1's routed database, and keeps
rev C1's pins, pin order, outline, SRAM places, clock tree, modes
(``func_b`` and ``shift_b``), constraints and port budgets, so it drops
into rev C1's slot without a change at the top. Its views are written by
``make handoff-rev-d`` into ``build/handoff/rev_d/``, with the ECO script,
both sets of patches, the list of changes and the chain list.

Reading the link quality
~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads revision 0x03 on rev D, so your software can tell it from rev
C1 (0x02) and the earlier levels (0x01) before it reads ``MSE0`` (0x0014)
and ``MSE1`` (0x0018). On the earlier levels those offsets answer ERROR.
Each register holds, in its bits 15:0, an average of the squared slicer
error of one output over about the last 256 symbols, in units of 1/256 of
the profile's half spacing squared. The figure reads alike in every
profile, so the ACM controller can compare it with one threshold table
for all profiles:

=====================================  ====================================
``MSEk``                               meaning
=====================================  ====================================
0                                      every decision exact
256                                    an error of one half spacing on one
                                       axis, the decision boundary
128                                    an error power 3 dB below that
32768                                  the largest value, both axes limited
=====================================  ====================================

The register is an SNR estimate relative to the constellation: for an
error power ``P`` in output LSBs squared and a half spacing ``2^s``,
``MSEk`` is about ``256 P / 4^s``. A step of the ACM profile changes
``s`` and the decision distance together, so the figure after a switch
tells you the margin of the new profile directly. The average weights each
older symbol by 1/256 less, so after a switch or a change of channel it
takes about 256 symbols (1 us at 250 MBd) to cover two thirds of the step
and about 770 symbols to come within 5%. The first four symbols after each
core reset do not count. A read
returns the value before or after an update in the same cycle, so compare
successive reads against a threshold with some hysteresis rather than for
exact change.

The registers run on ``core_clk`` and need no access from the host to
keep averaging, in every profile, frozen or not, and through the
adaptation hold-off. A fabric reset alone leaves them running. A core
reset clears them, and they read 0 until the first update after it.

ECO
~~~

The ECO adds the 100 flip-flops of the link-quality unit and its logic
(1,199 cells with the scan hold and repair buffers), removes 85 cells of
rev C1's read and decode logic that the new cones replace, resizes none and
moves 24, so 1,223 instances are touched of the 1,500 allowed. It uses no
spare cells; the 748 spares that rev C1 leaves stay free for later changes. No clock cell
changes. The new flip-flops hang on 10 ungated ``core_clk`` leaves,
at most ten to a leaf, and every core chain gains six or seven of them:

=====================  ===================================================
item                   rev D
=====================  ===================================================
core chains            15, of 523 or 524 flops (rev C1: 516 or 517)
``hclk`` chain         95 flops, as rev C1
new flops              ``u_datapath.u_link_quality.*``, each listed with
                       its chain and position in the chain list
=====================  ===================================================

Everything else in the sections above on rev C1, rev C and rev B holds for
rev D.

Low-power derivative
--------------------

The low-power derivative ``seille_eq_lp`` has rev A's function and rev B's
footprint, keep-out, pins, pin order, modes and port budgets, so it drops
into rev B's place with no change at the top. It is built by ``make
GRADE=lp`` from rev A's RTL with the power patches of ``eco/lp/``, signed
off at its own level (``signoff/seille_eq_lp.toml``), and its views are
written into ``build/handoff/lp/``. ``ID`` reads ``0x5E1E0105`` as on rev
A, and every register and output behaves as on rev A.

=====================  ===================================================
item                   the low-power derivative
=====================  ===================================================
footprint              rev A's and rev B's: die 184.572 x 124.470 um, core
                       inset 2.16 um, the same keep-out and the twelve
                       SRAMs in the same places
pins                   every pin where rev B has it, placed from rev B's
                       pin table, so the position table of section Pins,
                       Rev B holds for it too
modes                  ``func_lp`` and ``shift_lp``, with rev B's
                       constraints
``core_clk``           1.0 ns, as rev B
``hclk``               2.5 ns, as rev B
port budgets           rev B's: sample inputs 550 ps, outputs 500 ps, AHB-
                       Lite 1.0 ns in and out
=====================  ===================================================

Power
~~~~~

The derivative puts a clock gate in front of each of the 24 SRAM clock
pins, opened only on the edges on which that port reads or writes. At line
rate a kernel SRAM writes in one cycle of eight and a history SRAM reads in
one of four, so those pins now idle most of the time. The figures below are
the sign-off command's, at TT on the workload run, and are estimates, since
the SRAM's clock-pin energy and the 2 mW per SRAM come from its abstract
view:

=======================================  ==========  ==========
figure (mW)                              rev B       derivative
=======================================  ==========  ==========
streaming at line rate (1,712 to         127.3       100.3
11,308 ns)
whole workload run, preload, drain and   118.4       81.5
readback included
SRAMs, of that at line rate              90.8        63.9
leakage                                  1.62        1.63
=======================================  ==========  ==========

The lower power also lowers the static IR drop at line rate, from 1.50% to
1.04% of the supply.

What changes for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the ports. The clock gates sit inside the block, take
``scan_en`` as their test enable like the block's other gates, and are
open during scan shift, so the tester sees the SRAM clocks as on rev B.

Inside the block the SRAM clock pins now arrive through their gates. Each
gate is clocked one level up the tree, so the SRAM pins still arrive early
in the flops' spread: 203 to 230 ps at SS and 120 to 130 ps at FF, against
flops at 230 to 255 ps and 128 to 143 ps. The clock tree check counts the
SRAM pins among the sinks, which gives an insertion of 254.7 ps at SS and
142.9 ps at FF and a skew of 51.3 ps and 22.9 ps, within the limits of
350 ps and 80 ps. The skew is larger than rev B's 45 ps because the SRAM
pins lead the flops, and it leaves 28.7 ps of the limit at SS. The mean
``core_clk`` arrival at the flops, which the port budgets count from, is
223 ps at SS and 131 ps at FF, against rev B's 225 ps and 135 ps, so a
top that balanced its own clock to rev B's arrival needs no change for
this derivative. The timing models in the views carry the new arrival.

Rev E
-----

Rev E ``seille_eq_reve`` is the netlist for the next tape-out. It has rev
D's function, the low-power derivative's SRAM clock gates and 59 groups of
spare cells, in a new layout of rev B's footprint with rev B's pins, pin
order, keep-out, modes and port budgets, so it drops into rev B's place
with no change at the top. It is built by ``make GRADE=reve``, signed off
at its own level (``signoff/seille_eq_reve.toml``), and its views are
written into ``build/handoff/reve/``: those of the table above, with the
modes ``func_e`` and ``shift_e``, the chain list and the spare inventory
(``seille_eq_spares.txt``, one line a cell with its group, master, place
and orientation).

=====================  ===================================================
item                   rev E
=====================  ===================================================
footprint              rev B's: die 184.572 x 124.470 um, core inset
                       2.16 um, the same keep-out and the twelve SRAMs in
                       the same places
pins                   every pin where rev B has it, placed from rev B's
                       pin table and checked against it
modes                  ``func_e`` and ``shift_e``, with rev B's constraints
``core_clk``           1.0 ns, as rev B
``hclk``               2.5 ns, as rev B
port budgets           rev B's: sample inputs 550 ps, outputs 500 ps, AHB-
                       Lite 1.0 ns in and out
``ID``                 ``0x5E1E0405`` at T = 5
scan                   16 chains, every flop but the eight reset
                       synchronizer flops, rev D's link-quality flops
                       included, ordered by clock leaf
=====================  ===================================================

What differs from rev D at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the ID, which reads revision 4. Every register, ``STATUS.clip``,
``MSE0`` and ``MSE1`` included, and every output behave as on rev D, and
the outputs are bit-exact with rev D's model. Rev D's and rev E's pins
stand in the same places. Rev E is not an ECO of rev D, so its netlist,
chain order and spare places are its own.

Power
~~~~~

The figures are the sign-off command's, at TT on the workload run, and
are estimates, since the SRAM's clock-pin energy and the 2 mW per SRAM
come from its abstract view:

=======================================  ==========  ==========
figure (mW)                              low-power   rev E
=======================================  ==========  ==========
streaming at line rate (1,712 to         100.31      100.78
11,308 ns)
whole workload run, preload, drain and   81.52       81.62
readback included
leakage                                  1.63        1.64
=======================================  ==========  ==========

Rev E draws 0.47 mW more than the low-power derivative at line rate,
mostly for rev D's link-quality unit. The static IR drop at line rate is
1.04% of the supply.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

Each SRAM clock pin arrives through its port's clock gate, and each gate
is clocked from a leaf of the tree, as every other clock gate is. On the
routed layout the SRAM pins arrive at 214 to 228 ps at SS and 120 to
127 ps at FF, against flops at 232 to 255 ps and 128 to 145 ps. The clock
tree check counts the SRAM pins among the sinks: insertion is 254.5 ps at
SS and 144.9 ps at FF, and skew 40.5 ps and 25.2 ps, which keeps more
than the 15 ps margin that rev E holds of the 80 ps limit. The mean
``core_clk`` arrival at the port registers, which the port budgets count
from, is 225.1 ps at SS and 132.6 ps at FF, within a few picoseconds of
rev B's, so a top balanced to rev B's arrival needs no change. The timing
models in the views carry these arrivals.
