Sign-off of commit 1554547, rev A
=================================

The flow was rebuilt with the bridge launch one cycle into the data phase
(``make BUILD=build/r4 backend views``; the layout inputs are those of commit
abd15bf, and commit 1554547 adds nothing that the layout reads). The sign-off
command, with ``--record``, gave::

   PASS  slack        45 of 45 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  ir           2 of 2 items passed, 1466 s
   PASS  rtl          7 of 7 items passed, 1538 s
   SIGNOFF PASS seille_eq: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The project's own checks (``make BUILD=build/r4 own-checks``) passed 10 of
10, the five negative cases included::

   PASS insertion slow: 249.1 ps ... limit 350.0 ps
   PASS skew slow: 37.0 ps ... limit 80.0 ps
   PASS netlist: SLVT 4312 of 63200 logic cells, 6.82%, limit 32%
   PASS density: densest of 700 windows 58.5% at 134 70 um, limit 70%

===========================  ============  ============
figure                       r3            r4
===========================  ============  ============
setup slack (func, SS)       +41.6 ps      +38.6 ps
hold slack (func, FF)        +5.1 ps       +4.2 ps
clock latency (sign-off)     219 ps        224 ps
clock skew (sign-off)        23 ps         15 ps
power (workload)             111.3 mW      110.8 mW
IR drop                      1.49%         1.48%
mutants, all and control     76.7%, 95%    86.7%, 95%
checks passed                27            28
===========================  ============  ============

The power, the IR drop and the paths through the SRAMs rest on the SRAM's
typical-only view, so they are estimates. The delay of the bridge launch
does not show in any timing figure; it adds one ``hclk`` wait state to each
access. The layout routed with no overflow and no router violation, and the
flow's own timing met the 550 ps input budget of rev B.
