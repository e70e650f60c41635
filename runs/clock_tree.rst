Clock tree: SRAM clock pins on the register tree
================================================

The first tree disconnected the SRAM clock pins before the tree was built
and hung each on the nearest ungated leaf afterwards, to keep the SRAMs off
the tree builder's macro tree. The nearest ungated leaf was up to 42 um away,
the SRAM clocks arrived 95 ps after the latest flop, and hold repair into the
SRAM inputs needed 7,338 buffers.

Left on ``core_clk`` while the tree is built, the SRAM pins are balanced with
the flops and clocked early in the spread (192 ps against 213 to 265 ps at
SS), which eases hold at their inputs. Hold repair then needed 3,873
buffers, and setup slack was 18 ps better. The flow keeps the SRAMs on the
tree and checks that each hangs on tree buffers alone.

=============================  =================  ===============
figure                         hung on leaves     on the tree
=============================  =================  ===============
SRAM clock against flops       95 ps after        early in spread
hold buffers                   7,338              3,873
=============================  =================  ===============

A bound on the tree's own skew (the router's option, from the tools hook)
took the skew at SS from 49 ps to 37 ps, against the limit of 80 ps.
