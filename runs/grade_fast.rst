The 1.1 GHz grade
=================

The grade ``seille_eq_fast`` is a new layout of the released RTL at a core
clock of 909 ps, in rev B's footprint and with rev B's pins. Two runs
decided it:

- Run f1 was the first build of the grade (``make GRADE=fast backend`` on
  the working tree of commit 04e38ca) and its sign-off run. Its pins came
  from the interface groups of rev A's floorplan, with the outputs on the
  north edge in rev B's order.
- Run r7 is ``make signoff GRADE_RECORD=--record`` on a clean checkout of
  commit c6329ed. It built and signed off rev A, rev B and the grade, the
  grade with every pin placed from rev B's pin table, in 83 minutes with
  the two chains side by side. Its figures are release 1.1's.

Release 1.1.1 signed the grade off in run r8, on the same layout (see the
record of r8). The own checks ``bench-period-check`` and
``bench-netlist-check`` that this record names stood in for the sign-off
command's runs at 909 ps until then, and are retired.

Starting point
--------------

Rev A's routed layout, timed under the grade's functional constraints
(``make unit-slack UNIT_SDC=constraints/seille_eq_func_fast.sdc
UNIT_THRESHOLD_PS=0`` on a rebuild of commit 5c3a227, which equals r6),
misses 909 ps on 1,056 endpoints::

   unit slack: 1056 endpoints under 0 ps at SS
   unit slack: MAC units            680 endpoints, worst -60.1 ps
   unit slack: product generator    164 endpoints, worst -59.4 ps
   unit slack: kernel store         147 endpoints, worst -33.4 ps
   unit slack: update engine         45 endpoints, worst -53.0 ps
   unit slack: merge tree            20 endpoints, worst -44.1 ps

These are the classes that the issue of the grade counted in the router's
timer (687, 164, 147, 48 and 20 with a 550 ps input budget). The worst path
is the complex multiplier of a linear unit, some 26 levels of mostly LVT
full adders, which synthesis mapped for 1.0 GHz with LVT alone. SLVT was
3.1% of the cells, all of it from repair.

Cause and fix
-------------

Every class misses for one cause: the arithmetic was mapped for a 1 ns
clock with one flavour. The fix is in synthesis, not the RTL: the grade
synthesizes against its own constraints at 909 ps with SLVT beside LVT
(``flow/grade_fast.tcl``), so the mapper puts SLVT on the paths that need
it and sizes them for 909 ps. Synthesis reported 55,107 cells with 24.1%
SLVT and an estimated 4 ps to spare. The netlist is smaller than rev A's
(10,489 against 10,656 um2 with the SRAMs), and fills the frozen core to
51.3% after the scan swap, within the two points that the grade allows.
Placement, the clock tree and the repairs are rev A's scripts; they took
the remaining misses (-9.5 ps and 0.11 ns of TNS at placement) to zero at
the clock tree. No path needed an RTL change, so the grade has no patch,
and no SRAM moved, since no path ran through an SRAM's place.

Run f1
------

Run f1 met timing at the first attempt. The router's timer read +23.4 ps
of setup at SS and +4.8 ps of hold at FF on the routed layout, with no
overflow and no router violation, and the sign-off command passed every
check of layout, timing and equivalence (setup +39.4 ps at SS, hold
+5.1 ps at FF). Its floorplan put the outputs where rev B has them, but
placed the other pin groups by their connections, as rev A's floorplan
does, and 53 pins (the samples, the clocks and the resets) came out up to
2 um from rev B's. The grade is to drop into rev B's place, so r7 places
every pin from rev B's pin table instead.

Run r7
------

The sign-off command's verdicts in r7::

   rev A and B: SIGNOFF PASS seille_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade fast: SIGNOFF OPEN seille_eq_fast (not signed off): 24 passed; open: bench, coverage, mutants,
               gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's record check is not applicable in r7, because r7 recorded the
grade's figures (``GRADE_RECORD=--record``) into ``runs/signoff.csv``; rev
A's and rev B's were checked against r6's rows and passed.

The four open checks stand on ``tool:`` rows of ``signoff/pending``. The
command's bench stops the run ``host_writes`` in the SRAM model::

   [2578000] %Error: fakeregfile_64x64.v:88: Assertion failed in
   seille_eq_tb.dut.u_storage.u_kernel_store.g_bank[7].u_sram.u_macro: ... word 21 read and written in one cycle

The datapath reads word 21 of K7 at 2577.575 ns, the filter holds the
host's write of that word off in that cycle, and the write goes in at the
next edge, 2578.485 ns. The command compiles the SRAM model under a time
unit of 1 ns (its bench's model file sets 1 ns before each model), and the
model stamps both accesses with ``$time`` in that unit, 2578 ns, so it
takes them for one cycle. At 1.0 ns no two edges round to one stamp. A
file that sets 1 ps, listed ahead of the model in the configuration, was
tried on the bench: the command sets 1 ns again before the model, and the
run stopped as before. The RTL is not at fault, and is not changed.

The grade's own checks (``make GRADE=fast own-checks``) gave 16 passed, 0
failed and 0 open: scan shift through all 16 chains, the four-state reset
runs, the SLVT share, the clock tree, the floorplan (now with the pin order
of the outputs), the bench at 909 ps on the RTL and on the routed netlist,
the comparison of the pins with rev B's table, and the negative case of
each. The routed netlist was proved equivalent to the RTL (``make GRADE=fast
equiv-routed``, verdict EQUIVALENT with ``scan_en`` and ``test_mode`` held
at 0), and the views were written (``make GRADE=fast views``).

The own checks that stand in for the open ones::

   PASS +test=host_writes at 0.909 ns          (bench-period-check, all 12 runs passed)
   PASS host_writes: [7769120] kernels after the host writes: 1 profiles read back, 0 words wrong
                                               (bench-netlist-check, routed netlist)

The negative case of the first builds the bench with a time unit of 1 ns
and stops ``host_writes`` at 2578000 ps with the same message as the
sign-off command. The negative case of the second ties the write enable of
K7 low in the netlist and fails with 52 kernel words wrong.

Figures
-------

The before column is rev A's routed layout timed under the grade's
constraints (the starting point above), and f1 and r7 are the grade.
Setup and hold are the sign-off command's at SS and FF in mode
``func_fast``, except the before column's, which is OpenROAD's timer.

==============================  ===============  ===============  ===============
figure                          before (rev A)   f1               r7
==============================  ===============  ===============  ===============
setup slack, SS                 -60.1 ps         +39.4 ps         +28.3 ps
setup TNS, SS                   not summed       0                0
failing endpoints, SS           1,056            0                0
hold slack, SS                  not timed        +16.3 ps         +16.6 ps
hold slack, FF                  not timed        +5.1 ps          +5.0 ps
SLVT share of instances         3.1%             29.0%            30.8%
cells before scan (sign-off)    56,439           55,095           55,095
placed cells                    63,146           63,683           63,683
cell area                       9,148 um2        9,169 um2        9,168 um2
power, workload, TT             118.4 mW at      130.8 mW         130.8 mW
                                1.0 GHz
leakage, TT                     1.63 mW          1.74 mW          1.75 mW
static IR drop                  1.50%            1.64%            1.64%
insertion, SS and FF            254, 146 ps      265, 152 ps      274, 160 ps
skew, SS and FF                 41, 23 ps        28, 18 ps        35, 21 ps
pins equal to rev B's           no (east)        181 of 234       234 of 234
==============================  ===============  ===============  ===============

Setup fell by 11 ps from f1 to r7. The worst paths of both lie inside the
product generator's multipliers and the MAC units, not at the ports; the
pins that moved to rev B's places changed the global placement, and with
it where the datapath's cells landed. The setup slack of each unit class on
r7's layout (``make GRADE=fast unit-slack``, OpenROAD's timer)::

   unit slack: 287 endpoints under 50 ps at SS
   unit slack: MAC units            175 endpoints, worst +22.3 ps
   unit slack: product generator     90 endpoints, worst +21.6 ps
   unit slack: kernel store           0 endpoints, worst none
   unit slack: update engine         18 endpoints, worst +27.5 ps
   unit slack: merge tree             2 endpoints, worst +33.8 ps
   unit slack: other                  2 endpoints, worst +45.5 ps

The SLVT share rose from 24.1% after synthesis to 30.8% after repair, 1.2
points under the limit of 32%. Power rises with the clock, by 10.5% for a
clock 10% faster; leakage is 1.3% of it at TT. Power and IR drop count
2.2 mW per SRAM at full load and rest on the SRAM's typical-only view, so
they are estimates.

Worst paths
-----------

The worst setup path at SS in mode ``func_fast`` runs inside the product
generator, from an operand register through a multiplier's adder tree::

   Startpoint: u_datapath.u_product_generator.operand_b[49]$_DFF_P_
   Endpoint: u_datapath.u_product_generator.g_multiplier[2].u_multiplier.low_re[16]$_DFF_P_
    0.2562 ^ u_datapath.u_product_generator.operand_b[49]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    0.5364 v _086150_/SN (FAx1_ASAP7_75t_SL)
    1.0521 v u_datapath.u_product_generator.g_multiplier[2].u_multiplier.low_re[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.0803   data required time
    0.0283   slack (MET)

The worst hold path at FF in mode ``func_fast`` is a scan input, from a
nonlinear unit's kernel register to the kernel copy of K4::

   Startpoint: u_datapath.g_nonlinear[4].u_nonlinear.kernel_odd$_DFF_P_
   Endpoint: u_storage.u_kernel_store.g_bank[4].copy_data[27]$_DFF_P_
    0.1270 ^ u_datapath.g_nonlinear[4].u_nonlinear.kernel_odd$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.1576 v u_storage.u_kernel_store.g_bank[4].copy_data[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.1526   data required time
    0.0050   slack (MET)

Not run or not judged
---------------------

- The sign-off command did not judge the grade's bench run
  ``host_writes``, its coverage, its mutants or its netlist runs of
  ``host_writes``, as above. Coverage and mutants of the RTL are judged on
  rev A, whose RTL is the same; at 909 ps they rest on the own runs.
- The own netlist check runs ``host_writes`` alone, in four states from X;
  the other 11 runs passed on both netlists in the sign-off command.
- The equivalence of the grade's routed netlist with the RTL was proved
  (``make GRADE=fast equiv-routed``); the sign-off command's ``rtl`` check
  rests on random cycles for the multiplier products, as for rev A.

