Seille-EQ design review
=======================

The plan was reviewed twice against the requirements before design work,
its change of the kernel map once more, its amendment for rev C and
rev C1 a fourth time, and its compact derivative a fifth time, by readers who had no part in it. Each finding below came with a concrete failing case, worked by hand.
The plan was then fixed, and every finding has a test or a run that covers
it. Runs named ``test=NAME`` are runs of the
top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At line rate every read slot of a kernel SRAM is taken, so a host read
       of another profile never finds a free cycle and ends in ERROR.
     - high
     - A 64-bit copy register of word {profile, 0} per kernel SRAM; a host
       read takes the phase-0 slot while the units use the copy. Idle reads
       use the free port at once.
     - ``test=readback``: all 16 profiles read back idle and under line-rate
       traffic, outputs equal to the model.
   * - R2
     - A reset of one domain clears only its half of the bridge, the other
       half sees a toggle mismatch and replays the held write.
     - high
     - Either reset holds both bridge halves in reset through synchronizers;
       the slave answers ERROR until both are out of reset.
     - ``test=resets``: each reset alone after an odd and an even number of
       transfers, then an access in the first cycle after each reset.
   * - R3
     - A host write lands in the cycle in which the filter reads the same
       word, and the macro's read-during-write result is undefined.
     - high
     - The write arbiter delays such a write by one cycle; the update window
       opens one cycle before the update's first read.
     - ``test=host_writes`` at every phase offset; the SRAM model returns X
       and raises an error on a collision.
   * - R4
     - After a core reset freeze was 0 and the increment registers held old
       values, so the first symbols added them to the kernels.
     - high
     - Freeze resets to 1, both steps to the smallest step; updates are held
       off for 16 symbols after every core reset and profile change.
     - ``test=resets``: kernels unchanged after a core reset in mid-traffic
       until freeze is cleared.
   * - R5
     - With the sample input idle every clock gate is closed, so control
       flops never see their synchronous reset and stay X.
     - high
     - The synchronized reset is ORed into every clock-gate enable.
     - The four-state reset check (``make reset-x-check``) with the sample
       input idle, on the RTL and both netlists; ``test=resets``.
   * - R6
     - With unit index ``T + k`` the nonlinear units read SRAMs across the
       die and the mapping moves with ``T``.
     - medium
     - Linear unit ``k`` is index ``k`` and nonlinear unit ``k`` index
       ``8 + k`` for every ``T``; unused slots read as zero.
     - The floorplan check; the model's slot map.
   * - R7
     - Differences of powers of two and rounding of zero to ``2^-10``
       departed from the reference's clustering rule.
     - medium
     - Centres 0, ``2^-n`` and ``2^-n + 2^-m`` only, with the sign on the
       whole value; magnitudes below ``2^-11`` give 0.
     - The exhaustive rounding unit test against a brute-force search, the
       model's self-test, and ``test=rounding``: every nonlinear unit meets
       64 values per part across all profiles, ties included.
   * - R8
     - The west 60% of the core was planned at about 71% density.
     - medium
     - Kernel SRAMs spread from x = 30 to 130 um with their units beside
       them; no 40 x 40 um window above 70% at global placement.
     - The floorplan check at global placement; the density maps in the run
       records.
   * - R9
     - The read-modify-write had no spare cycle, so any added register
       collided with the next symbol's read.
     - low
     - The adder works on the SRAM output; write data is registered at
       ``t+1`` and written at ``t+2``.
     - The SRAM model's assertion against a read and write of one word in
       one cycle, in every run; the placed timing of the SRAM-to-adder path.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A host read takes the phase-0 slot of the symbol after an update,
       when the update writes back the same word.
     - high
     - A host read of a kernel SRAM waits until that SRAM's write-back is
       done, in idle cycles too.
     - ``test=readback`` under traffic with adaptation on; the SRAM model's
       collision assertion.
   * - S2
     - The reset's asynchronous assertion reaches control flops and
       clock-gate enables in different cycles, so a pending write can land
       in the wrong profile's word.
     - high
     - Two more flops without reset follow each reset synchronizer, so
       assertion and release both reach the logic on a clock edge.
     - Timing of the reset path as an ordinary synchronous path;
       ``test=resets``.
   * - S3
     - A core reset shorter than the fabric's status synchronizer lets the
       core half shift in the old request toggle and replay the write.
     - high
     - Each reset event is latched and holds its bridge half in reset until
       the other half acknowledges that it has been reset.
     - ``test=resets`` with core and fabric resets shorter than one ``hclk``
       period; the host unit bench over 16 reset cases.
   * - S4
     - An AHB access in the first ``hclk`` cycle after ``hresetn`` rises is
       completed with OKAY and lost.
     - high
     - The address phase is captured by flops without reset; every transfer
       that arrives before both bridge halves are ready gets ERROR.
     - ``test=resets``: the first access after each reset lands in the
       first ``hclk`` cycle and must answer ERROR with no effect, also after
       a short ``hresetn`` pulse at both phase alignments of the clocks.
   * - S5
     - With gaps between symbols a fixed symbol delay pairs errors with the
       wrong regressors.
     - medium
     - The errors of both outputs go to a buffer indexed by symbol number
       and are read together with the regressors of the same symbol.
     - ``test=gaps`` with adaptation on, bit-exact with the model.
   * - S6
     - A profile write between phases mixes two kernel sets in one symbol
       and adds one profile's increments to another's kernels.
     - medium
     - The profile is sampled with each accepted ``in_valid`` and travels
       with the symbol; the hold-off restarts on a profile change.
     - ``test=profile_switch``.

Third review: kernel map at fewer taps
--------------------------------------

The map of units to kernel SRAMs was changed after the first sign-off, so
that all eight kernel SRAMs are built at every tap count (the
specification, section Kernel slots). The change was read twice against the
requirements: once with the plan's amendment (K1 to K3) and once with only
the requirements and the changed specification (M1 to M6).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The history SRAMs were packed by unit, and the engine read half
       ``j mod 2`` of ``H[j/2]`` for kernel SRAM ``j``. With the new map at
       5 taps, symbol 0 updates K0 (L0 and L4) from the regressors of units
       0 and 1, so ``h[4]`` adapts on ``x[n-1]``, and K3 reads two absent
       lanes and never adapts. Taps 1, 2 and 4 then diverge.
     - high
     - The history is packed by kernel SRAM and half like the kernels, and
       lanes of absent units hold zero.
     - ``test=kernel_map``: every kernel SRAM updated by the engine, read
       back bit-exact against the model; ``test=adaptation`` converges.
   * - K2
     - The order in which units adapt changes with the map: at 5 taps the
       first symbol past the hold-off updates L0 and L4, while the model and
       the storage unit bench updated units 0 and 1. A host read of slot 16
       then differs, and the outputs one symbol later.
     - medium
     - The specification states the order (below 4: linear units ``j`` and
       ``j + 4``; from 4: nonlinear units ``j - 4`` and ``j``), and the
       model, the unit benches and the generated cases follow it.
     - ``test=adaptation``, ``test=readback`` and ``test=kernel_map``,
       bit-exact against the model; the storage unit bench at 5, 7 and 8
       taps.
   * - K3
     - The floorplan check expected ``8 + (T+1)/2`` macros, and the
       floorplan stage accepted a netlist without any of K0 to K3. A
       netlist that still leaves K3 out passes both.
     - low
     - Both expect 12 macros at every tap count and fail on a missing
       kernel SRAM.
     - The floorplan check's negative case with K3 removed; the floorplan
       stage stops on the 11-macro netlist of run r4 (see the runs record
       of r5).
   * - M1
     - The interface description did not say which symbol updates a slot,
       nor which slots are absent, so a testbench could not predict the
       outcome of a host write under adaptation.
     - medium
     - The interface gives each slot's SRAM, word and half, the absent
       slots ``4T`` to 31, and the update symbol ``SYMBOLS mod 8`` of each
       SRAM.
     - ``test=kernel_map`` and ``test=host_writes``, which predict every
       write from those rules.
   * - M2
     - A 32-bit host write of one half of the word that the copy register
       holds would, if it loaded the copy whole, corrupt the other unit's
       kernel in the copy, and that unit would filter with it when the next
       host read takes the slot.
     - medium
     - The specification states the SRAM's write mask and that a write
       loads only its written bits into the copy. The RTL already merged by
       mask.
     - ``test=kernel_map``: host writes of single halves under traffic,
       followed by reads that take the copy's slot, outputs bit-exact.
   * - M3
     - The size and outline figures described the 11-macro build.
     - medium
     - The 12-macro cell count and the outline derived from it are in the
       specification's RTL freeze table, and the floorplan settings hold
       that outline.
     - The floorplan stage's outline check; sign-off's die area goal.
   * - M4
     - The cost of a tap was quoted as 2,700 to 3,300 cells, while the step
       from 7 to 8 taps was 1,205 and the step from 6 to 7 included K3.
     - low
     - The text quotes the range from 5 to 7 taps and names what the
       table's steps include.
     - None needed; a statement of the document.
   * - M5
     - The text said that all 16 units run and that each SRAM feeds two
       units, which is not so at 5 taps.
     - low
     - Reworded to ``T + 8`` units and to the units of each SRAM.
     - None needed; a statement of the document.
   * - M6
     - The interface row for a host write that meets a filter read said
       both that the symbol uses the old value and that it may use the new.
     - low
     - The row now says that symbol uses the old value and that which
       symbol first uses the new one is free, because the write's cycle is
       not seen at the ports.
     - ``test=host_writes``, which accepts either symbol.

The same reading found these sound, with the figures recomputed: the slot
address decode at 5 and 8 taps, the update order and the history lane of
every kernel SRAM, the read-modify-write and arbitration per SRAM (a host
read is served within 11 cycles under line rate), the 12 macros, the
history width (16 units of 16 bits in four 64-bit words), and room for the
57 rev B output pins on the north edge between the last kernel SRAM and the
keep-out.

Finding of release 1.1: the SRAM model at the grade's period
-------------------------------------------------------------

The sign-off run of release 1.1 (run r7) left the 1.1 GHz grade open on
four rows that blamed the sign-off command. The cause lay in the project's
SRAM model, and release 1.1.1 fixes it there.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Run r7, grade at 909 ps: the sign-off command's bench stopped
       ``test=host_writes`` in the model of K7, which reported word 21 read
       and written in one cycle. The datapath read the word at 2577.575 ns
       and the host wrote it one cycle later, at 2578.485 ns. The model sets
       no time unit, so it is read under the 1 ns of the line before it, and
       it stamped each access with ``$time``, which rounds both edges to
       2578 ns. Coverage, mutants and the netlist runs of ``host_writes``
       stopped on the same false collision. At any period that is a whole
       number of nanoseconds the stamps were exact, so rev A and rev B never
       met it.
     - high
     - The model stamps each access with ``$realtime`` into real variables,
       which keep the simulation's resolution whatever time unit the model
       is read under. The collision check, what a colliding read returns,
       the arming, the power-up contents, the write mask and the treatment
       of unknown enables and addresses are unchanged.
     - Own check ``sram-model-check``: the model alone, read under 1 ns, at
       909 and 1000 ps; accesses one cycle apart on 800 edges pass, and a
       read and a write of one word on one edge stop the run and read
       unknown. Its negative case, the stamps from ``$time`` again, stops
       at 909 ps and passes at 1000 ps. The sign-off command's bench,
       coverage, mutants and netlist runs of the grade at 909 ps (run r8).

Fourth review: spare cells (rev C) and a metal-only change (rev C1)
--------------------------------------------------------------------

After release 1.1.1 the plan gained rev C, rev B's routed layout with spare
cells, and rev C1, a metal-only change on it that adds ``STATUS.clip`` and
revision 0x02 in ``ID``. A reader who had no part in the change worked
cases through the plan, the specification, the RTL and the sign-off
command's rules for frozen tables, structure and equivalence.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The merge tree's group registers have no reset and are clocked only
       by ``partial_valid``, so after a burst whose last stream 1 sum rounds
       to 9,000 the clamp condition stays 1. A spare flip-flop that
       registers the clamp alone sets ``clip`` in every cycle: a write of
       0x4 to STATUS never clears it, a core reset clears it only until the
       held sum sets it again, and the netlist runs from random starts read
       ``clip`` as 1 with nothing clipped. A gated leaf does not help:
       ``out_clk`` misses stream 0 and ``slice_clk`` keeps a stale 1
       through a reset.
     - high
     - The set term is ``group_valid`` and (I clamp or Q clamp), true once
       for each delivered output of either stream. Both new flip-flops sit
       on ungated ``core_clk`` leaves, and the RTL patch is written the same
       way.
     - The patched testbench: a core reset in mid-clipping followed by a
       STATUS read, a clear after traffic has stopped, and ``clip`` checked
       at 0 in every run without saturation, on the RTL and both netlists
       in rev C1's sign-off (run r10).
   * - S2
     - An ``[[allow]]`` entry for constant outputs of ``spare_*`` matches
       nothing, since the structure check reports constant outputs only at
       the top's ports, and an entry that matches no finding fails, so rev
       C and rev C1 would end SIGNOFF FAIL.
     - medium
     - No entry. The spares raise no structure finding: every input is
       tied, and an open output is not one.
     - The structure check of rev C and rev C1 in their sign-off (run r10).
   * - S3
     - Rev C keeps placement and the clock tree but not base layers. Fill
       has no signal pins, so only base layers sees it, and a fill
       exception then matches no change and fails, while a data-path cell
       upsized in place after the tie routing keeps its location and
       passes every kept item.
     - medium
     - Rev C keeps base layers too, except ``spare_*`` and the fill cell
       types, and a goal holds ``cells_resized`` at 0.
     - Rev C's frozen check and its ``cells_resized`` goal in its sign-off
       (run r10).
   * - S4
     - The design has full scan, but rev C1's two new flip-flops would sit
       off every chain, so no pattern loads the sticky bit, and the clamp,
       sticky and read gates are unobservable.
     - low
     - The ECO stitches both flip-flops into two of the shortest core clock
       chains in metal, with a spare buffer where hold at FF needs one, and
       writes rev C1's chain list.
     - ``make revc1-scan-shift-check``: the scan shift simulation through
       every chain of rev C1's routed netlist, and its negative case (run
       r10).

Fifth review: the compact derivative
------------------------------------

Release 1.3 adds ``seille_eq_compact``, the block laid out again from the
frozen RTL in an outline about 12% smaller than rev B's, with spare cells
designed in. A reader who had no part in the amendment worked cases through
the plan's section Compact derivative, the specification and the sign-off
command's rules for goals and cell counts. The rows give the failing case,
the fix now in the plan and the specification, and what covers it; run r11
is the sign-off run of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The amendment replaced rev A's 70% window limit with one derived
       from the first clean global route, which CI never reaches: every
       landing before that run has no limit, the run that sets it passes
       by definition, and the average density at global placement rises
       from 51% to 62%.
     - medium
     - The limit is 75% in every 40 x 40 um window of free rows at global
       placement, in the specification's section Compact derivative; a
       placement that exceeds it changes the floorplan, not the limit.
       The limit went into the specification after the derivative's first
       placement (build 1 of the run record "Compact floorplan"), not
       before it, and has not changed since.
     - ``make GRADE=compact floorplan-check`` at global placement in CI
       (densest window 68.5% in build 3), and
       ``floorplan-density-check-negative``, which piles cells into one
       window and must fail on its density, in CI and in run r11.
   * - D2
     - Spares placed after global placement meet the stitching of the
       chains at the same point: a stitcher that collects scan cells by
       type takes the 100 to 120 spare flops, replaces their scan-in and
       scan-enable ties with chain nets, and, with their clock tied low,
       each chain that holds one fails the shift simulation.
     - medium
     - The spares are placed and fixed after the chains are stitched, the
       scan plan leaves out ``spare_*`` by name, and the spares and their
       tie nets are kept from repair.
     - The floorplan check's scan items: 7,844 flops on 16 chains and the
       8 reset-synchronizer flops off them, 7,852 in the design, no spare
       on a chain, and every spare's clock, scan-enable and scan-in pins on
       its tie net; its negative case ``floorplan-spares-check-negative``
       puts one spare flop's clock on a chain flop's clock net, and then
       its scan input on a chain net, and must fail on that pin each time. ``scan-shift-check`` flushes every chain of the routed
       netlist, with its negative case (run r11).
   * - D3
     - With 767 spares counted, the 32% SLVT limit allows 20,452 SLVT
       instances, 32.4% of the 63,146 logic instances, so a logic share
       that breaks the limit passes. In rev C the logic was rev B's and
       already checked, but the derivative's logic is placed and repaired
       again.
     - medium
     - Cell, buffer, area and SLVT figures are taken over the logic alone,
       without ``spare_*``; the spares stand on a line of their own, and
       the logic's SLVT share is held to 32%.
     - ``make GRADE=compact slvt-check`` over the logic, with its negative
       case, and ``make GRADE=compact cell-counts`` beside rev B's (run
       r11).
   * - D4
     - The plan called a die of at most 20,300 um2 12.6% smaller than rev
       B's 22,974 um2. It is 11.6% smaller; only the planned outline of
       20,052 um2 is 12.7% smaller.
     - low
     - The binding figure is the goal of 20,300 um2 (11.6% smaller), with
       the planned outline stated apart. The goal bounds the utilization
       at floorplan to about 59.2% or more.
     - The ``die_area_um2`` goal of the derivative's sign-off (run r11),
       and the floorplan stage, which stops on a netlist that fills the
       core more than half a point away from 60%.
   * - D5
     - The plan justified planning the SRAM clock arrival by the area of
       hold repair, but the 672 um2 of rev A's growth after placement is
       already inside the 68% figure and leaves about 4,450 um2 of free
       rows.
     - low
     - The SRAM clock arrival is planned from routing at the SRAM pin
       edges and from the setup margin into the SRAMs, recorded, and held
       within the skew limit. Hold buffers are reported against rev B's.
     - ``make GRADE=compact clock-tree-check`` (insertion at most 350 ps,
       skew at most 80 ps at every corner), ``make GRADE=compact
       sram-clock-report`` with the SRAMs' arrivals and margins, and the
       hold-buffer count of ``cell-counts`` against rev B's (run r11).

The same reading found these sound, with the figures recomputed: the
outline (59.95% in a 167.994 x 112.05 um core, die 20,052 um2); the free
rows (about 13,700 um2, 62% before the clock tree and 68% after); pins per
edge (49 west, 57 north, 128 south) on the shorter edges with the north bus
west of the keep-out; the SRAM rows at about 27 um pitch with 18.6 um
between macros, and the history block and keep-out within 112 um of
height; rev B's budgets and modes under new names; IR drop, about 1.7% at
the same power on the smaller die.

The plan's wording that the chains hold exactly the design's 7,852 flops
misstates the design: the 8 reset-synchronizer flops stay off the chains,
as in rev A, so that no chain ends on a synchronizer's first stage. The
check holds the chains to 7,844 and chains plus synchronizers to 7,852.

Sixth review: rev D, link-quality registers by a functional ECO
---------------------------------------------------------------

Release 1.4 adds rev D, ``seille_eq_revd``: rev C1 with ``MSE0`` and
``MSE1`` and revision 0x03 in ``ID``, made by an ECO on rev C1's routed
database that adds cells in free sites. A reader who had no part in the
amendment got the requirements, the plan, the released specification,
interface, RTL, rev C1's patches and configuration, and the sign-off
command's rules for frozen tables, and worked cases through them. The rows
give the failing case, the fix now in the plan and the specification, and
what covers it; run r12 is the sign-off run of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Rev C1's build takes its patches as the sorted list of
       ``eco/*.patch``. A rev D patch beside them sorts after rev C1's and
       is applied to rev C1 too, so rev C1 is synthesized with ``MSE0``,
       ``MSE1`` and ID revision 3, and its routed netlist, proof and bench
       fail.
     - high
     - Rev D's patches live in ``eco/revd/``, which rev C1's wildcard does
       not reach. Rev D's make include applies ``eco/revc1_*.patch`` and
       then ``eco/revd/*.patch`` to copies of its own.
     - Rev C1's proof and bench in run r12, with its routed DEF
       byte-identical to r11's.
   * - E2
     - An average stepped by ``floor((w - M) / 2^8)`` stalls below ``w``
       while the gap is under 256 LSB. From reset with ``w = 1`` it stops
       at 1/256 and reads 0 for good, and ``w = 100`` reads 99.
     - high
     - The step is rounded away from zero, so it is at least one LSB,
       never overshoots and reaches every constant exactly.
     - The model's tests (``w`` of 1, 100 and 32768 from 0, and the floor
       step's stall), and the bench's run ``link_quality`` with constant
       errors read exactly, on the RTL and on the routed netlist (r12).
   * - E3
     - The shift field is 4 bits and the slicer works at any shift, but
       ``e >> (s - 4)`` is undefined below 4. At ``s = 3`` an error of
       +5 LSB should give a part of 10 and adds at most 1.
     - medium
     - Parts are ``sat_8(e * 2^(4-s))`` below 4 and
       ``sat_8(floor(e / 2^(s-4)))`` from 4 on.
     - The model's test at ``s = 3``, and the bench's run ``link_quality``
       with every shift 0 to 15 on a profile of its own and saturated
       parts of both signs.
   * - E4
     - The plan said a read in the first cycle after a core reset returns
       0, but every access in that cycle answers ERROR, and under traffic
       the first OKAY read can already see an update.
     - medium
     - That access answers ERROR as for every register. ``MSE0`` and
       ``MSE1`` read 0 from the core reset until the first update after
       it.
     - The bench's runs ``link_quality`` and ``resets``: an access in the
       first cycle after each reset (ERROR) and a first OKAY read with no
       symbol accepted (0).
   * - E5
     - The first ``max(T, 4) - 1`` outputs after power-up or a reset that
       cuts a symbol short are undefined. One saturated undefined error
       adds 128 to ``M``, which takes about 1,600 symbols to decay below
       1, so no exact check could pass and four-state simulation would
       keep ``M`` unknown.
     - medium
     - Those symbols are not counted, by a 3-bit count that the core
       reset clears, in the RTL, the model and the interface alike.
     - Exact checks of every read in every run that reads ``MSE0`` or
       ``MSE1``, on the RTL and on the routed netlist from the sign-off
       command's random starts, and rev D's four-state reset simulation
       (``make revd-checks``).

The same reading found these sound: 8-bit parts give at most 2^15 per
symbol, so ``w`` and the integer part of ``M`` need 16 bits; the units and
the memory of about 256 symbols; one shared squarer, since ``err_0`` and
``err_1`` are held at least four cycles and the shift travels with the
symbol; about 1,000 instances for the logic, within the 1,500 touched; the
goal on instances touched written as rev B's, and the clock-tree exception
as rev C1's; words 5 and 6 clash with no register, and the slave's decode
must widen to them; the new ID value; read-only registers that ignore
writes and answer OKAY, as ``SYMBOLS`` does.

Seventh review: the low-power derivative
----------------------------------------

Release 1.5 adds the low-power derivative, ``seille_eq_lp``: rev A's
function in rev B's footprint with rev B's pins and constraints, and with
changes for power only, held to at most 106.6 mW at TT over the streaming
part of the workload. One review of the amendment, by a reader with no part
in it, found four faults, which are fixed in the plan and the
specification. Run r13 is the sign-off run of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The first draft took each SRAM as a constant 2 mW, so fewer
       accesses would save nothing. But the SRAM's Liberty charges
       1.345 pJ on each edge of ``rclk`` and ``wclk``, and all 24 pins sat
       on ungated ``core_clk``, so they drew about 64.6 mW of rev B's
       118.4 mW beside the constant 24 mW, and the rest of the block about
       28 mW. An 11.8 mW cut from layout and logic alone would be 43% of
       what they draw, while the largest lever was ruled out.
     - high
     - SRAM clock gates come first, one on each clock pin, opened by that
       port's enable. The flow's rule that only buffers drive an SRAM
       clock allows exactly one gate for this level, the SRAM arrival is
       planned with the gate in it, and the saving is an estimate on the
       SRAM's abstract view.
     - The derivative's sign-off in r13, with the SRAM rows of its
       per-instance power and its hold-buffer count against rev B's in
       the run record.
   * - F2
     - Over the whole run (about 13,000 ns, of which 26% is preload, drain
       and readback), gating the SRAM clocks outside the streaming window
       alone would cut about 17 mW and meet 106.6 mW with nothing saved at
       line rate, where the modem runs.
     - medium
     - The limits set the power window to ``workload_start_ns`` to
       ``workload_end_ns``, and the goal holds there. Rev B is measured
       over the same window by a configuration of the project's own, and
       the whole-run figure stands beside it for both.
     - The derivative's power check, whose report names the window, and
       rev B's window figure, in the run record of r13.
   * - F3
     - A narrowed enable makes a register skip loads that rev A's makes, so
       a register-by-register proof against rev A's RTL cannot match it or
       what it feeds, and a stated difference alone would let such a
       change pass on the testbench alone.
     - medium
     - For each narrowed enable or SRAM port gate the specification
       states the cycles that it drops and why nothing reads the register
       or the SRAM output then, and an assertion in the patched RTL, run
       in every testbench run, or a proof shows it, seen to fail once on a
       patch that drops a needed cycle. A gate that only replaces an
       existing enable is proved register by register. The derivative
       has SRAM port gates only.
     - The gate checks of the patched SRAM wrapper in every testbench run
       of the derivative, on the RTL in the simulator and in the sign-off
       command's runs, and ``make lp-gate-check-negative``, whose two
       patches make the workload run stop on the check.
   * - F4
     - Rev A kills 27 of 30 mutants against a bar of 26. A mutant that
       holds a power-only gate open changes no output, so no test at the
       ports kills it, and the command removes it only if its own proof
       decides.
     - low
     - The mutant check runs on the patched RTL at the first landing,
       before layout work, and the power-only logic is kept to two
       expressions.
     - The sign-off command's mutant check of the derivative, at the first
       landing (27 of 30 and 18 of 20 caught, no survivor in the gates)
       and in r13.

Eighth review: rev E
--------------------

Release 1.6 adds rev E, ``seille_eq_reve``: rev D's function with the
low-power derivative's SRAM clock gates and spare cells, synthesized in
full and laid out anew in rev B's footprint, as the netlist for the next
tape-out. One review of the amendment found one serious fault, which is
fixed in the plan and the specification. Run r14 is the sign-off run of
release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Rev D's testbench patch reads its link-quality expectations from a
       fixed folder in rev D's build, which only rev D's make writes, late
       in rev D's chain after rev A's layout and the ECOs of rev B, rev C
       and rev C1. A rev E testbench made of rev D's patch and an ID
       change starts beside the grades in ``make signoff`` and reaches its
       bench and sign-off runs before that folder exists, so the bench,
       netlist runs, coverage, mutants and power fail. With a folder left
       from an earlier build, rev E would be judged against rev D's model
       instead of its own, and rebuilding that folder from rev E's make
       would race rev D's bench reading it.
     - high
     - Rev E's testbench patch also points the expectations at rev E's own
       build folder, which rev E's make writes from rev E's patched model
       (``reve-cases``) before its layout, bench, sign-off, power and CI
       runs. Rev D's chain is unchanged.
     - Rev E's bench, netlist runs and power check in the release run r14
       on a clean checkout, and its early run in CI, which writes the
       folder first.

A review of release 1.5 raised three more items, which release 1.6 closes
as far as the locked files allow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The low-power derivative orders its chains by leaf after the tree,
       but its views carried no chain list, and neither did those of rev
       A, rev B, the grade and the compact derivative. A tester would
       shift those levels with the stitching's order or none.
     - medium
     - Every level's views carry the chain list traced from the routed
       netlist that they hold (``scripts/trace_chains.py``), and the view
       step fails unless it equals the flow's own list. The routed DEF
       files are unchanged.
     - The views of all nine levels in r14, and the own check
       ``chain-list-check`` with its negative case (one chain broken, and
       two flops swapped in the list) on rev A, the grades and rev E.
   * - V2
     - The interface told the host to clear ``STATUS.clip`` once
       ``SYMBOLS`` reads max(T, 4) + 4 after a core reset, a count worked
       out from the latency tables and never simulated.
     - medium
     - The test ``clip_reset`` in the testbench patch that rev D and rev E
       share saturates both outputs, resets the core in mid-traffic,
       clears at the stated count and checks that the flag stays 0 over
       the traffic that follows. The count holds, so the interface is
       unchanged. It holds with margin: clears from ``SYMBOLS`` of 3 on
       also leave the flag at 0, so the test catches only a clear made
       about six symbols early.
     - The bench and netlist runs of rev D and rev E in r14, and ``make
       revd-clip-reset-check`` with its negative patch (``SYMBOLS``
       reset to 8).
   * - V3
     - The SRAM model arms its collision error on a write-clock edge with
       the write enable low, which never comes behind the SRAM port
       gates, so a read of a word in the cycle of its write returned
       unknown data with no error in the low-power derivative and would
       in rev E.
     - medium
     - The model is a file of the specification and stays as it is. A
       collision monitor, listed with the model in every sign-off
       configuration, judges a collision from the enables and addresses
       on the edges that each port takes and arms once both enables have
       rested at 0 for 10 ns.
     - Every bench and netlist run of every level in r14, and ``make
       sram-collision-check`` with its negative case, a read in the cycle
       of its write on gated clocks, in CI and in the own checks of the
       low-power derivative and rev E.

Ninth review: a reset of one domain
-----------------------------------

Release 1.7 closes three faults of rev A's RTL, and so of every level,
that simulation of the reset of one domain found. Each was mended in the
RTL, every level was laid out again from it in run r18, and each has a
test in a unit bench that fails on the RTL of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A core reset that acts on the edge that would raise ``out_valid``
       let the output registers load the cut symbol's values without a
       pulse, since their clock gate left the reset out. The outputs must
       hold their last values between pulses.
     - high
     - The output registers' clock gate is shut while the core reset is
       high.
     - The datapath bench at 5, 7 and 8 taps, which checks that the output
       buses change only on an ``out_valid`` edge and puts resets on and
       beside the delivery edge, with the gate forced open in reset as its
       negative case.
   * - H2
     - A fabric reset shorter than the synchronizer's two edges left the
       AHB slave in the old data phase. On a bus whose interconnect was
       reset, and so takes the first address phase after the reset with
       ``hready`` high, that access got the old access's response (an ID
       read answered OKAY with STEP's value, a CTRL write answered OKAY
       and not done) or a one-cycle ERROR.
     - high
     - The reset synchronizer gives the slave the reset from its fall on
       (``rst_early``). From the first ``hclk`` edge after ``hresetn``
       falls the slave ends its data phase with ``hreadyout`` 1 and
       ``hresp`` 0, and it answers an address phase taken in the reset,
       in every state, with a two-cycle ERROR.
     - The host block's bench on a bus with a default slave: the directed
       cases, a sweep of 240 cut accesses and 30 cut ERRORs, and a check
       of ``hreadyout`` and ``hresp`` from the first edge after every
       fall, with five negative cases.
   * - H3
     - A write whose launch edge came after ``hresetn`` fell was launched
       with the data that a master in reset drives on ``hwdata``, so a
       kernel word or a register took a value that nobody wrote.
     - high
     - ``rst_early`` cancels a launch not yet made, so a cut write leaves
       the old value or takes the written one.
     - The same bench: kernel and register writes cut in each data cycle
       and by pulses within one cycle, with the launch gated by the
       bridge reset alone as its negative case.
