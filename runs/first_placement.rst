First placement at full size
============================

The first pass of the floorplan, scan swap, power grid and placement ran on
the 7-tap netlist of the first synthesis (63,051 cells, 8,402 flops, 12
SRAMs), before ``LINEAR_TAPS`` was set.

The core was derived from the synthesized area: 8,782 um2 of cells, 612 um2
more for the scan flops and 2,809 um2 of macros give a core of
187.5 x 125.0 um at 52.1%. The kernel SRAMs were mirrored (FN) so that their
pins face east toward their units and the merge tree; with N their pins
faced the west band, which already holds the delay line and the product
generator.

==========================================  ===============
figure                                      value
==========================================  ===============
utilization after placement                 53.4%
setup WNS at SS, ideal clocks               +18.3 ps
global-route overflow                       0
die above 100% routing demand               1.0%
densest 40 x 40 um window                   57.6% (limit 70%)
==========================================  ===============

The estimated IR drop of this pass, at the router's default activity at SS
(324 mW), was 5.3% on VDD. The straps were then set to 7.2 um on M8 and M9
and 2.7 um on M5, which brought the estimate from 49 mV to 33 mV. The
workload's power in sign-off turned out three times lower (see the first
sign-off run).
