Seille-EQ integration notes
===========================

Seille-EQ is delivered as a hard block, ``seille_eq``, for the modem's top
level in ASAP7. The modem carries two instances, one per polarization. This
note lists the views, the budgets that the block was closed to, and what the
top level has to provide.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
routed database. The timing views are written in one session per corner,
from the functional constraints without the port drivers, because the top
level times its own drivers.

==========================  ==================================================
file                        contents
==========================  ==================================================
``seille_eq.gds``           the layout; the SRAMs are black boxes without
                            layout, to be merged with the memory compiler's
                            cells
``seille_eq.lef``           the abstract, with pins and obstructions
``seille_eq_SS.lib``        timing view at SS, 0.63 V, 100 C
``seille_eq_TT.lib``        timing view at TT
``seille_eq_FF.lib``        timing view at FF
``seille_eq.v``             the routed netlist, scan included
``seille_eq_SS.spef``       extracted parasitics (one set of RC rules serves
                            every corner in this kit)
``seille_eq.sdc``           the constraints as the views were written
==========================  ==================================================

The SRAM has a typical timing view only, derated by 10% in both
directions. Every figure that runs through an SRAM pin, and the power and IR
drop, which use 2 mW per SRAM, are therefore estimates.

Pins and floorplan
------------------

The block is a rectangle of 182.952 x 123.390 um with its core inset by
2.16 um. Signals use M1 to M7. The supply pins ``VDD`` and ``VSS`` are
straps on M9, and M8 and M9 carry only the power mesh, so the top level can
route over the block on M8 and M9 only with its own supplies.

=====================  =====================================================
interface              edge
=====================  =====================================================
``in_*``               west
``out_*``              east, upper half, below the keep-out
AHB-Lite               south
clocks and resets      south, centre
test ports             south, west end
=====================  =====================================================

The north-east 20 x 20 um of the die is kept free of cells and of signal
wiring on M1 to M7 for the modem's process and thermal monitor.

Budgets
-------

Port budgets count from the mean clock arrival at the block's registers, so
the top level's clock only has to reach the ``core_clk`` and ``hclk`` pins.

=====================  ==================  ==========================
path                   budget              closed to
=====================  ==================  ==========================
``in_*`` to capture    400 ps input delay  550 ps, the rev B budget
capture to ``out_*``   400 ps output       400 ps
AHB-Lite in and out    1.0 ns of 2.5 ns    1.0 ns
core clock tree        insertion 350 ps,   see the README's table
                       skew 80 ps
=====================  ==================  ==========================

Hold is closed at SS and FF with 8 ps of uncertainty and no credit from
outside: minimum port delays are 0.

Power
-----

The static IR-drop target of 3% per rail is the block's share alone. Drops
of the top level's grid come on top of it, so the top must hold its own
share to what remains of its budget. The figure in the README comes from the
workload run of the testbench at 1.0 GHz.

Test
----

Scan has 16 chains: 15 on ``core_clk`` and chain 15 on ``hclk``. Each chain
runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is 0 while
``scan_en`` is 0. In shift, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns. ``test_mode`` bypasses the two reset synchronizers, so
the tester controls both resets directly.
