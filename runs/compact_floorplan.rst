Compact derivative: first layouts
=================================

Three development builds of the compact derivative were made with ``make
GRADE=compact backend`` on one floorplan (specification, section Compact
derivative). They differ in the spare placement alone. Each was judged at
global placement from the density map and at global route from the
congestion map and the worst paths before detailed routing. The maps below
are those of the third build (``make GRADE=compact maps``).

.. image:: compact_density.png

.. image:: compact_congestion.png

Build 1: the floorplan
----------------------

The floorplan met its targets on the first build: 59.95% utilization at
floorplan, the densest 40 x 40 um window at 68.5% at global placement
(limit 75%), no global-route overflow, and setup met through routing. The
density limit of 75% had not been written into the specification before
this first placement; it was added afterwards, and the build was judged
against it. The own checks then failed on the spares::

   FAIL spare groups: 59 groups, 2065 cells, 1829 problems
   FAIL spare ties: 413 input pins on their group's tie net, 1298 elsewhere
   FAIL inventory: 767 spares in build/layout_compact/spares.txt, 2065 in the layout

Repair after placement had given every tied spare pin a tie cell of its
own, named after the spare. The spares and their tie nets are now kept
from repair.

Build 2: one tie cell a group
-----------------------------

With the tie cells kept, the floorplan and spare-tie checks passed, and the
reach check failed::

   FAIL reach: 30.36 um from input2758 at (20.12, 2.29) to group 1, limit 15.00 um

The SRAMs cut each row into segments, and the gap search kept only the
last segment at each height, so most groups of the west and centre were
placed beside the history SRAMs. The search now gathers every segment of a
height.

Build 3: groups on their grid points
------------------------------------

Every own check passes (``make GRADE=compact own-checks``, 18 of 18 with
the negative cases), among them the reach of the groups and the scan check
(7,844 flops on 16 chains and the 8 reset-synchronizer flops off them,
7,852 in the design, no spare on a chain, 1,711 spare inputs on their tie
nets).

======================================  ===========  ===========  ===========
figure                                  build 1      build 2      build 3
======================================  ===========  ===========  ===========
utilization at floorplan                59.95%       59.95%       59.95%
densest window at global placement      68.5%        68.5%        68.5%
global-route overflow                   0            0            0
setup at SS after routing (ps)          +25.5        +26.8        +22.2
hold at FF after routing (ps)           +5.0         +4.0         +5.1
router violations                       0            0            0
cells                                   65,291       63,593       63,877
utilization after routing               65.05%       64.57%       64.62%
spare reach (limit 15 um)               not judged   30.36 um     met
======================================  ===========  ===========  ===========

Build 3 beside rev B (``make GRADE=compact cell-counts``, rev B's routed
DEF rebuilt from release 1.2's commit)::

   figure                           rev B       compact
   logic cells                     63,146        63,098
   hold buffers                     4,032         3,957
   clock buffers                      722           743
   logic area (um2)               9,148.2       9,146.9
   spare cells                          0           767

The SRAM clocks arrive at 223.9 to 229.1 ps at SS (``make
sram-clock-report``), early in the spread up to the latest flop at
259.7 ps; skew is 35.8 ps at SS and 20.2 ps at FF. Setup out of the kernel
SRAMs is the smallest SRAM margin, 110 to 163 ps at SS, and hold into the
SRAMs is at least 11.9 ps at FF.

The sign-off command, the routed equivalence proof and the views were not
run on build 3 in development. Run r11, the release run of 1.3, built the
same layout again from a clean checkout (its picture and maps equal the
ones here byte for byte) and ran them all: SIGNOFF PASS, equivalent, views
written. Its record, ``signoff_r11``, gives the figures beside rev B's.
