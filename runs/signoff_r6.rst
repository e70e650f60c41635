Sign-off of the 12-SRAM design, rev A
=====================================

Run r4 signed off a layout with 11 SRAMs, because the old kernel map left K3
holding only absent slots at five taps. The new map places linear unit k in
K(k mod 4) and nonlinear unit k in K(4 + k mod 4), so every kernel SRAM is
built, and K3 returns to its column in the south row beside L3. The outline
is now pinned in the floorplan settings at the RTL freeze figures (die
184.572 x 124.470 um, 22,974 um2), and the floorplan stage stops on a
netlist that would need another.

Run r5 was the development run of this change on the working tree. It
routed with no overflow and no router violation, and the sign-off command
passed every check but ``record``, which compares the figures with r4's and
failed on power (118.41 mW against 110.83 mW). Run r6 is ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of commit 17edd61, and its
layout figures equal r5's to the last digit, because every stage runs on a
pinned thread count.

Verdict
-------

The sign-off command gave::

   PASS  lvs          7 of 7 items passed, 594 s
   PASS  slack        45 of 45 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 1627 s
   PASS  ir           2 of 2 items passed, 1739 s
   PASS  gatesim      24 of 24 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2127 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS seille_eq: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The project's own checks (``make own-checks``) gave::

   own checks: clock-tree-check passed in 186 s
   own checks: floorplan-check passed in 24 s
   own checks: nonlinear-start-check OPEN after 310 s, listed in signoff/pending
   own checks: clock-tree-check-negative passed in 159 s
   own checks: floorplan-check-negative passed in 34 s
   10 passed, 0 failed, 1 open

The clock tree check measured an insertion of 254.1 ps at SS and 145.8 ps
at FF and a skew of 41.2 ps and 23.3 ps, the SLVT check 3.07% of the logic
cells, and the floorplan check a densest window of 57.7%.

Figures
-------

===========================  =============  =============
figure                       r4             r6
===========================  =============  =============
SRAM macros                  11             12
cells before scan            56,464         56,439
placed cells                 63,200         63,146
cell area                    9,150 um2      9,148 um2
die area                     22,574 um2     22,974 um2
setup slack (func, SS)       +38.6 ps       +41.5 ps
hold slack (func, SS)        +16.6 ps       +21.6 ps
hold slack (func, FF)        +4.2 ps        +5.1 ps
clock insertion, SS and FF   249, 144 ps    254, 146 ps
clock skew, SS and FF        37, 25 ps      41, 23 ps
power (workload, TT)         110.8 mW       118.4 mW
IR drop                      1.48%          1.50%
coverage, lines, branches    99.4%, 97.2%   99.4%, 97.2%
mutants, all and control     86.7%, 95%     90%, 90%
checks passed                28             28
===========================  =============  =============

Power rose by 7.6 mW, of which the twelfth SRAM adds 2 mW at full load.
The SRAMs take 90.6 mW of the 118.4 mW. The rest of the rise was not broken
down by unit. The figure rests on the SRAM's typical-only view and is an
estimate.

The densest placement window is 57.7%, against the limit of 70%. The
global router ended with no overflow. Its congestion report puts the
tightest spot at (92.3, 19.4) um, at the pin edge of K2 in the south row,
at 120% of what detailed routing can fill, with 1.1% of the die above 100%,
and detailed routing ended with no violation. The busiest layers were M4
(24.3% of its tracks) and M6 (23.5%).

The picture of the layout (``make picture``) shows each kernel SRAM with
its units beside it.

Worst paths
-----------

The worst setup path at SS in mode ``func`` runs inside linear unit 0, from
an operand register through the complex multiplier to a product register::

   Startpoint: u_datapath.g_linear[0].u_linear.operand[1]$_DFF_P_
   Endpoint: u_datapath.g_linear[0].u_linear.product_im[26]$_DFF_P_
    0.2507 ^ u_datapath.g_linear[0].u_linear.operand[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    0.6696 v _101479_/SN (FAx1_ASAP7_75t_L)
    1.1324 v u_datapath.g_linear[0].u_linear.product_im[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.1739   data required time
    0.0415   slack (MET)

The worst hold path at FF in mode ``func`` is a scan input, from the merge
tree's output valid to the stored error of the update engine, on two
branches of the tree behind different clock gates::

   Startpoint: u_datapath.u_merge_tree.out_valid$_DFF_P_
   Endpoint: u_storage.u_update.fetch_error[15]$_DFF_P_
    0.1239 ^ u_datapath.u_merge_tree.out_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.1562 v u_storage.u_update.fetch_error[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.1511   data required time
    0.0051   slack (MET)

The ten worst hold endpoints at FF are all flops: the error registers of the
update engine, one read-modify-write register and the AHB write data behind
the input ports. None ends at an SRAM pin. The worst hold at an SRAM pin is
9.7 ps, at ``wdata_in[12]`` of H2. That figure, and every path through an
SRAM pin, rests on the SRAM's typical-only view derated by 10%, so it is an
estimate.

Mutants
-------

Six mutants survived r5's draw. One of them now fails a test, and r6's
draw, which is the same, kept the other five (90% of all mutants and 90% of
the control mutants killed, against bars of 85% and 70%). For these five no
test at the ports can tell them from the RTL. Each was also run by hand on
a mutated copy against the whole testbench.

========  ==================================================================
mutant    outcome
========  ==================================================================
92        Killed. A host read of K6 could take the filter's slot at the
          first symbol on a new profile, while the copy still held the old
          profile's word. The ``profile_switch`` run now ends with 16
          rounds that move the stream one core cycle against a read of K6,
          and fails at round 9 on the mutated copy.
4         Equivalent at the ports. The fabric half's reset event becomes a
          one-cycle pulse, but the reset synchronizer holds the reset for at
          least two ``hclk`` cycles, so a second pulse always follows, and
          the half leaves reset after the response toggle has passed its
          synchronizer masked. Only the number of ERROR responses before
          the first OKAY changes (2 or 3 instead of 4), which the interface
          leaves free. Twelve long fabric resets under traffic and six short
          ones at both clock phases did not tell it apart.
16        Unreachable. Only the negative saturation limit changes, and the
          largest negative product of 12-bit samples, after the shift by
          11, is exactly -32,768, which is not saturated. The operand
          registers hold only samples or first products in function.
30        Equivalent. The extra load of the slicer's held error happens in
          the cycle between the two outputs of a symbol, and takes output 0's
          error again, so the stored value does not change.
90        Equivalent. Each extra load of an increment register rewrites the
          value it already holds, because its inputs change only with
          ``product_valid`` and the next cycle loads it anyway. The one
          exception, at the end of a core reset, falls within the 16-symbol
          hold-off.
111       Undefined by the protocol. ``hrdata`` changes only during wait
          states, after writes and after ERROR, where AHB-Lite leaves it
          undefined. At the edge that ends an OKAY read it holds the same
          word.
========  ==================================================================

Routed-layout repair in scan shift
----------------------------------

The repair stage in mode ``shift`` (``7_1_eco_shift``) of r6 found four hold
misses, at the release flops of the two reset synchronizers (-22.7 ps at
``u_fabric_reset``, -14.2 ps at ``u_core_reset``), and put 10 buffers in
front of their reset pins: 3 before each fabric flop and 2 before each core
flop. Its log then says that it cleared the wires of 0 nets. The stage
skipped no step. Inserting a buffer in front of a pin already takes the
wires off the net that it splits, which the router warns of once for each
of the two reset nets, and each buffer's new net has no wires yet, so there
was nothing left for the stage to clear. The incremental global route and
the detailed route that follow wire every net that has none: the log of a
rebuild of commit 5c3a227 shows both reset nets continued from their
remaining wires and the detailed route ending with no violation, and the
routed layout has wires on all ten new nets (two pins each) and on both
split nets. DRC and LVS passed on the layout.

Since then the stage also counts the touched nets that it found without
wires, so that the log shows what the router must wire: for this round it
reads "wires of 0 nets cleared, 12 touched nets without wires to route".
The counting changes no edit, and the layout is the same.

Not run or not judged
---------------------

- The testbench run ``nonlinear_start`` fails and is a listed miss: the
  nonlinear kernels, adapting from zero, lower the error power by 0.05 dB in
  8,000 symbols, where the run requires 0.99 dB. The specification therefore
  asks for preloaded nonlinear kernels.
- The equivalence of RTL and netlist in the sign-off command's ``rtl``
  check rests on 20,000 random cycles for 1,617 of 25,375 compare points
  (the products of the complex multipliers). The equivalence proof of the
  placed netlist (``make equiv``) is a full proof.
- The DRC deck ran on 50 of the die's 247 windows, as the command draws
  them, and judges no marker in the 13 rules that stock blocks break too.
- The SRAMs are abstracts, so DRC and LVS do not cover their insides.
