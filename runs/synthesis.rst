First synthesis and the linear tap count
========================================

The first synthesis sets ``LINEAR_TAPS``, the number of linear MAC units per
path, to the value whose cell count before scan comes nearest the planned
52,000 cells. The requirements accept 5 to 8 taps.

Each setting was synthesized from the same RTL with ``make synth
LINEAR_TAPS=N``, at the slow corner (SS) with LVT cells only, against the
flow target (core clock 1000 ps, sample inputs at the rev B budget of
550 ps). Registers keep their names and polarity for the equivalence check,
which costs about 5% of the cells. The counts are taken before scan. Logic
cells leave out buffers and tie cells. The slack is the estimate of the
layout that synthesis makes, with ideal clocks and no scan.

=====  =========  ===========  =====  ======  ===============
taps   all cells  logic cells  flops  macros  estimated slack
=====  =========  ===========  =====  ======  ===============
5      56,202     55,687       7,843  11      +11.0 ps
6      58,923     58,470       8,195  11      +19.6 ps
7      62,197     61,726       8,555  12      +4.1 ps
8      63,402     63,105       8,907  12      -10.4 ps
=====  =========  ===========  =====  ======  ===============

A tap costs about 2,700 to 3,300 cells, so the planned value of 7 lies 20%
above the plan and 5 is the nearest setting, 8% above it. With 5 or 6 taps
the kernel SRAM K3 holds only slots of absent linear units, which read as
zero, so synthesis removes it and the block has 11 SRAM macros instead of
the 12 of the requirements. The floorplan places K0 to K3 by name, so a
change to 5 or 6 taps also changes the south SRAM row.

The worst path at 7 taps runs inside a linear unit, from the product
register to the partial sum::

   Path from u_datapath.g_linear[3].u_linear.product_im[1]$_DFF_P_/QN
          to u_datapath.g_linear[3].u_linear.partial[44]$_DFF_P_/D: slack 4.068

At 8 taps the same path misses by 10 ps. That setting was not tried with
SLVT cells.

SLVT cells
----------

LVT alone meets the estimate at every setting from 5 to 7, so synthesis uses
no SLVT cells (0% against the limit of 32%). With SLVT allowed as well, the
7-tap netlist has 58,288 cells, 17.5% of them SLVT, with 3 ps of slack. The
placement repair that follows adds SLVT cells where it needs them. After
global placement, scan stitching and repair, the 5-tap design holds 6,466
SLVT cells of 58,326 (11.1%), with 60 ps of setup slack at the slow corner
on estimated wires and ideal clocks.

What was not checked
--------------------

The counts rest on the RTL as it stood at this synthesis, and move by a
few percent with RTL changes (the 7-tap count was 62,711 a few changes
earlier). The slacks are estimates before placement, without the clock
tree, and do not show hold.
