===================================
Rev E: first layout and run r14
===================================

Rev E ``seille_eq_reve`` is rev D's function with the low-power
derivative's SRAM clock gates and spare cells, synthesized in full from
rev A's RTL with the released patches of rev C1, rev D and the low-power
derivative and its own ID patch, and laid out by ``make GRADE=reve`` in rev
B's footprint with rev B's pins. Its goals are the low-power derivative's:
at most 106.6 mW at TT over the streaming window, a die of at most
23,300 um2 and four cycles per symbol. The figures below are run r14's;
the first layout, built from the same commit's sources before the release,
gave the same routed DEF byte for byte.

First landing
-------------

The three released RTL patches and rev E's ID patch applied without fuzz or
offset. Synthesis of the patched RTL gave 57,440 cells before scan and
7,954 flops, 102 more than rev A's, for rev D's link-quality unit. The
sign-off command's mutant check ran on the patched RTL before any layout
work: 28 of 30 mutants caught (93%, bar 85%) and 18 of 20 control mutants
(90%, bar 70%). The four survivors (4, 16, 90 and 111 of the draw) are the
ones that survive on rev D and rev A, in logic that no patch of rev E
touches, and the record of r6 argues why no test at the ports can kill
them. Coverage was 99.4% of lines and 97.6% of branches.

Layout
------

One layout was built. Its settings (``flow/grade_reve.tcl``) take the
low-power derivative's clock gates at the centroid of their sinks and its
chain order by leaf, add rev C's spare group on a 20 um grid, and clock
each SRAM gate from a leaf of the tree instead of one level up. The
specification's window for the SRAM pins' arrival is the latest flop less
65 ps to the earliest flop plus 65 ps, as early in it as possible, and the
low-power derivative's advance had put its pins 11 ps ahead of that
window's early edge. Clocked from their leaves, the SRAM pins arrive at
the early edge of the flops' spread:

==========================================  ======================  ======================
figure                                      low-power (r13)         rev E
==========================================  ======================  ======================
SRAM pins, SS                               204 to 250 ps           222 to 242 ps
flops, SS                                   248 to 280 ps           232 to 261 ps
SRAM pins, FF                               119 to 146 ps           124 to 137 ps
flops, FF                                   144 to 165 ps           130 to 147 ps
insertion, SS / FF, SRAM pins counted       279.5 / 164.5 ps        260.7 / 147.0 ps
skew, SS / FF, SRAM pins counted            75.1 / 45.0 ps          38.6 / 23.1 ps
margin of the 80 ps limit, SS               4.9 ps                  41.4 ps
hold buffers after routing                  1,757                   2,542
==========================================  ======================  ======================

The 785 added hold buffers are the price of the later SRAM clock at the
SRAM inputs, which the specification foresaw. They draw 0.38 mW over the
window against the low-power derivative's 0.29 mW. Setup through the SRAM
outputs kept 104 ps at SS (kernel SRAM K7), setup into the SRAMs 190 ps,
and hold into the SRAMs 7.9 ps after repair (``make GRADE=reve
sram-clock-report``). Every target was met in this layout, so no second
trial was needed.

Figures beside the low-power derivative
---------------------------------------

==========================================  ======================  ======================
figure                                      low-power (r13)         rev E (r14)
==========================================  ======================  ======================
power over the window, 1,712 to 11,308 ns   99.98 mW                100.82 mW
power over the whole run                    81.29 mW                81.67 mW
leakage                                     1.62 mW                 1.63 mW
static IR drop at the window's power        1.04%                   1.04%
placed logic cells                          61,067                  62,604
logic cell area                             8,991 um2               9,175 um2
clock buffers and inverters                 722                     728
clock gates                                 130                     130
SLVT share of logic cells                   1.4%                    4.4%
utilization at floorplan                    52.1%                   52.7%
==========================================  ======================  ======================

Over the window rev E draws 0.84 mW more than the low-power derivative:
the rest of the logic, rev D's unit among it, 0.45 mW; flops on ungated
leaves, rev D's 100 new flops among them, 0.16 mW; clock buffers
0.13 mW; hold buffers 0.09 mW; the 767 spares 0.001 mW. The SRAMs'
Liberty rows are equal within 0.03 mW. ``make signoff`` writes the full
tables by unit, cell class, clock gate and SRAM port into
``build/signoff/power_breakdown_reve.rst``; the class table of r14:

===================================  ===========  ===========  ===========  ===========
class, mW                            low-power    low-power    rev E        rev E
                                     whole run    window       whole run    window
===================================  ===========  ===========  ===========  ===========
SRAM macros, Liberty view            29.978       39.911       29.849       39.936
of which clock pins                  27.869       37.606       27.725       37.606
SRAM figure of the limits            24.000       24.000       24.000       24.000
clock buffers and inverters          4.160        5.198        4.253        5.327
clock gates                          0.194        0.230        0.191        0.226
flops on gated leaves                6.546        8.724        6.508        8.717
flops on ungated leaves              0.745        0.792        0.896        0.953
hold buffers                         0.217        0.292        0.279        0.377
spare cells                          0.000        0.000        0.001        0.001
the rest                             15.446       20.838       15.696       21.284
total (power_mw)                     81.287       99.985       81.672       100.821
===================================  ===========  ===========  ===========  ===========

Spare cells beside the compact derivative
-----------------------------------------

==========================================  ======================  ======================
figure                                      compact (r13)           rev E (r14)
==========================================  ======================  ======================
groups, cells                               59, 767                 59, 767
spare area                                  102.4 um2               102.4 um2
farthest logic cell from a group's centre   14.63 um                14.36 um
inputs on their group's tie net             every one               1,711 of 1,711
spare flops on a chain                      0                       0 of 118
==========================================  ======================  ======================

Timing beside rev D
-------------------

The sign-off command's worst slacks in ps, rev D (r14) against rev E
(r14). Rev D's modes are ``func_b`` and ``shift_b``, rev E's ``func_e``
and ``shift_e``, with the same constraints.

=================  ======  ===========  ===========
check              corner  rev D        rev E
=================  ======  ===========  ===========
setup, func        SS      +35.0        +45.8
setup, func        TT      +286.4       +280.4
setup, func        FF      +327.9       +313.5
hold, func         SS      +20.5        +22.7
hold, func         TT      +10.3        +12.6
hold, func         FF      +4.2         +7.1
output setup       SS      +208.5       +287.0
output hold        FF      +57.4        +45.3
setup, shift       SS      +769.2       +785.5
setup, shift       TT      +841.9       +852.9
setup, shift       FF      +879.4       +889.8
hold, shift        SS      +20.5        +22.7
hold, shift        TT      +10.3        +12.6
hold, shift        FF      +4.2         +7.1
removal, shift     FF      +3.7         +8.1
=================  ======  ===========  ===========

Rev E's worst setup path at SS runs within a linear unit's product
register, and its worst hold at FF from ``hwdata[11]`` into the fabric
bridge's request data.

The MSE reads of rev E's testbench runs, which follow rev D's, are checked
against rev E's own patched model in every run that reads them; the run
``registers+rounding+link_quality+mse_reset+clip_reset`` reads and checks
MSE0 and MSE1 after every symbol from power-up and from a core reset, on
rev D and on rev E alike.

Checks that did not pass
------------------------

Rev E's four-state reset runs pass on its RTL and stay unknown on its
synthesized and routed netlists from the AHB bridge's reset handshake on.
Synthesis maps the load enable of the core half's ``local_event`` flop as
an XOR of the next value with the flop's own output, and four-state
simulation keeps that flop unknown from power-up, although under reset
either value gives the same next state. Rev D's and the low-power
derivative's netlists map the same RTL without that feedback and pass.
The sign-off command's netlist runs from random and all-ones starts pass,
and the item is listed in ``signoff/pending`` under
``reve-reset-x-check``.
