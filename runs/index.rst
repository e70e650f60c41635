Seille-EQ runs
==============

Each row is a run that reached a stage and decided something. Slacks are at
the slow corner (setup) and at the fast corner (hold) in mode ``func``, or
``func_fast`` for the 1.1 GHz grade, ``func_compact`` for the compact
derivative, ``func_lp`` for the low-power derivative and ``func_e`` for rev E, in ps; area is the standard-cell area
in um2. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis
     - 5 to 8 taps
     - synthesis
     - +11 (5 taps)
     - 0
     - not timed
     - not run
     - not run
     - not run
     - synthesis
   * - first placement
     - 7 taps, 63,051 cells
     - placement
     - +18.3
     - 0
     - not timed
     - 0
     - not run
     - not read
     - first_placement
   * - back-end development
     - 5 taps, before the AO22 bypass
     - routed, repaired
     - +35.8
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 11,820
     - clock_tree
   * - first whole sign-off
     - the same layout
     - sign-off, FAIL
     - +36.5
     - 0
     - +3.2
     - 0
     - 0, after restreaming
     - 9,069 (sign-off's count)
     - first_signoff
   * - r3
     - commit 8d4e59f
     - sign-off, OPEN (mutants)
     - +41.6
     - 0
     - +5.1
     - 0
     - 0
     - 9,164 (sign-off's count)
     - signoff_r3
   * - r4
     - commit 1554547
     - sign-off, PASS
     - +38.6
     - 0
     - +4.2
     - 0
     - 0
     - 9,150 (sign-off's count)
     - signoff_r4
   * - r5
     - working tree, 12 SRAMs
     - sign-off, FAIL (record)
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r6
   * - r6, rev A
     - commit 17edd61
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r6
   * - r6, rev B
     - ECO on r6 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - revb_eco
   * - f1, grade
     - commit 04e38ca (working tree), 55,095 cells, SLVT
     - sign-off, open on the bench (tool rows)
     - +39.4 at 909 ps
     - 0
     - +5.1
     - 0
     - 0
     - 9,169 (sign-off's count)
     - grade_fast
   * - r7, rev A
     - commit c6329ed
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - grade_fast
   * - r7, rev B
     - ECO on r7 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - grade_fast
   * - r7, grade
     - commit c6329ed, 55,095 cells, SLVT
     - sign-off, OPEN on 4 tool rows
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - grade_fast
   * - r8, rev A
     - commit 9b6d208 (release 1.1.1)
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r8
   * - r8, rev B
     - ECO on r8 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - signoff_r8
   * - r8, grade
     - commit 9b6d208, 55,095 cells, SLVT
     - sign-off, PASS
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - signoff_r8
   * - rev C on r8
     - spares on r8 rev B, 767 cells
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (sign-off's count, spares included)
     - revc_spares
   * - rev C1 on r8
     - ECO on rev C of r8, 19 spares used
     - sign-off, all but the record passed
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (sign-off's count, spares included)
     - revc1_eco
   * - r9
     - commit e02c0d7, five levels
     - rev A and grade PASS; rev B and rev C sign-off killed for lack of memory
     - +41.5 (rev A)
     - 0
     - +5.1 (rev A)
     - 0
     - 0
     - 9,148 (rev A)
     - signoff_r9
   * - r10, rev A
     - commit ae4e63b (release 1.2)
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r10
   * - r10, rev B
     - ECO on r10 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - signoff_r10
   * - r10, rev C
     - spares on r10 rev B, 767 cells
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r10
   * - r10, rev C1
     - ECO on r10 rev C, patched RTL
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r10
   * - r10, grade
     - commit ae4e63b, 55,095 cells, SLVT
     - sign-off, PASS
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - signoff_r10
   * - compact, build 1
     - rev A's netlist, 65,291 cells
     - routed, own checks
     - +25.5
     - 0
     - +5.0
     - 0
     - 0
     - 12,244.6 (spares and extra ties included)
     - compact_floorplan
   * - compact, build 3
     - rev A's netlist, 63,877 cells
     - routed, own checks
     - +22.2
     - 0
     - +5.1
     - 0
     - 0
     - 12,164.0 (spares included)
     - compact_floorplan
   * - r11, rev A
     - commit 25a547b, r10's layout
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r11
   * - r11, rev B
     - ECO on r11 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - signoff_r11
   * - r11, rev C
     - spares on r11 rev B, 767 cells
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r11
   * - r11, rev C1
     - ECO on r11 rev C, patched RTL
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r11
   * - r11, grade
     - commit 25a547b, r10's layout
     - sign-off, PASS
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - signoff_r11
   * - r11, compact
     - rev A's netlist, build 3's layout
     - sign-off, PASS
     - +30.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,249 (sign-off's count, spares included)
     - signoff_r11
   * - rev D trial 1
     - ECO on rev C1 (r11's DEF), patched RTL
     - ECO, routed
     - +0.0 (stage)
     - 0
     - +4.0 (stage)
     - not run
     - 0
     - 956 instances touched
     - revd_eco
   * - rev D trial 2
     - as trial 1, extracted clock arrivals
     - sign-off, FAIL (4 checks)
     - +36.0
     - 0
     - +3.4
     - not run
     - 0
     - 961 instances touched
     - revd_eco
   * - rev D trial 5
     - as trial 2, input buffers, balanced chains, repair hook
     - ECO, own checks, views
     - +20.2 (stage)
     - 0
     - +4.5 (stage)
     - not run
     - 0
     - 970 instances touched
     - revd_eco
   * - r12, rev A
     - commit 187052d, r11's layout
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r12
   * - r12, rev B
     - ECO on r12 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - signoff_r12
   * - r12, rev C
     - spares on r12 rev B
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r12
   * - r12, rev C1
     - ECO on r12 rev C, patched RTL
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r12
   * - r12, rev D
     - ECO on r12 rev C1, patched RTL
     - sign-off, OPEN (equiv)
     - +35.0
     - 0
     - +4.2
     - not run
     - 0
     - 9,372 (spares included)
     - signoff_r12
   * - r12, grade
     - commit 187052d, r11's layout
     - sign-off, PASS
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - signoff_r12
   * - r12, compact
     - rev A's netlist, r11's layout
     - sign-off, PASS
     - +30.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,249 (sign-off's count, spares included)
     - signoff_r12
   * - low-power trial 1
     - patched RTL, stock gate handling
     - sign-off, FAIL (record of a first run)
     - +34.7
     - 0
     - +5.2
     - 0
     - 0
     - 9,165 (sign-off's count)
     - lowpower_r13
   * - low-power trial 2
     - gates at their sinks, SRAM gates one level up
     - routed
     - +30.0 (layout's)
     - 0
     - +6.0 (layout's)
     - 0
     - 0
     - 12,034 (layout's count)
     - lowpower_r13
   * - low-power trial 3
     - chains ordered by leaf
     - sign-off, FAIL (record of a first run)
     - +35.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,991 (sign-off's count)
     - lowpower_r13
   * - r13, rev A
     - commit aa1f173, r12's layout
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r13
   * - r13, rev B
     - ECO on r13 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - signoff_r13
   * - r13, rev C
     - spares on r13 rev B
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r13
   * - r13, rev C1
     - ECO on r13 rev C, patched RTL
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r13
   * - r13, rev D
     - ECO on r13 rev C1, patched RTL
     - sign-off, OPEN (equiv)
     - +35.0
     - 0
     - +4.2
     - not run
     - 0
     - 9,372 (spares included)
     - signoff_r13
   * - r13, grade
     - commit aa1f173, r12's layout
     - sign-off, PASS
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - signoff_r13
   * - r13, compact
     - rev A's netlist, r12's layout
     - sign-off, PASS
     - +30.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,249 (sign-off's count, spares included)
     - signoff_r13
   * - r13, low-power
     - patched RTL, trial 3's layout
     - sign-off, PASS
     - +35.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,991 (sign-off's count)
     - signoff_r13
   * - r14, rev A
     - commit 1b73d64, r13's layout
     - sign-off, PASS
     - +41.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,148 (sign-off's count)
     - signoff_r14
   * - r14, rev B
     - ECO on r14 rev A
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,148 (sign-off's count)
     - signoff_r14
   * - r14, rev C
     - spares on r14 rev B
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r14
   * - r14, rev C1
     - ECO on r14 rev C, patched RTL
     - sign-off, PASS
     - +41.5
     - 0
     - +5.0
     - not run
     - 0
     - 9,251 (spares included)
     - signoff_r14
   * - r14, rev D
     - ECO on r14 rev C1, patched RTL
     - sign-off, OPEN (equiv)
     - +35.0
     - 0
     - +4.2
     - not run
     - 0
     - 9,372 (spares included)
     - signoff_r14
   * - r14, grade
     - commit 1b73d64, r13's layout
     - sign-off, PASS
     - +28.3 at 909 ps
     - 0
     - +5.0
     - 0
     - 0
     - 9,168 (sign-off's count)
     - signoff_r14
   * - r14, compact
     - rev A's netlist, r13's layout
     - sign-off, PASS
     - +30.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,249 (sign-off's count, spares included)
     - signoff_r14
   * - r14, low-power
     - patched RTL, r13's layout
     - sign-off, PASS
     - +35.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,991 (sign-off's count)
     - signoff_r14
   * - r14, rev E
     - patched RTL, its first layout
     - sign-off, PASS
     - +45.8
     - 0
     - +7.1
     - 0
     - 0
     - 9,277 (sign-off's count, spares included)
     - reve_r14
   * - r15, all nine levels
     - commit 3dd6e38, r14's sources
     - sign-off, r14's verdicts; rev E's record compared
     - as r14
     - 0
     - as r14
     - as r14
     - 0
     - as r14
     - signoff_r15
   * - r16, all levels
     - commit f57839b, the reset mend
     - first layouts, stopped
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - signoff_r17
   * - r17, all levels
     - commit 8c205b8
     - layouts of rev A to rev C1; rev D's ECO failed setup, rev B's pin
       table check failed; stopped
     - -1.6 (rev D's stage)
     - -1.6
     - +5.4 (rev D's stage)
     - 0
     - 0
     - not kept
     - signoff_r17
   * - r18, rev B
     - commit c37ade7, new layout from the mended RTL
     - sign-off, PASS
     - +37.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,194 (sign-off's count)
     - signoff_r18
   * - r18, rev C1
     - metal-only ECO on r18's rev C
     - sign-off, FAIL (frozen, spare names)
     - +37.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,297 (spares included)
     - signoff_r18
   * - r18, grade
     - new layout
     - sign-off, PASS; own SLVT check failed (34.04%)
     - +31.3 at 909 ps
     - 0
     - +6.0
     - 0
     - 0
     - 9,187 (sign-off's count)
     - signoff_r18
   * - r18, compact
     - new layout
     - sign-off, PASS
     - +37.1
     - 0
     - +3.9
     - 0
     - 0
     - 9,252 (sign-off's count, spares included)
     - signoff_r18
   * - r18, low-power
     - new layout
     - sign-off, PASS
     - +36.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,075 (sign-off's count)
     - signoff_r18
   * - r18, rev A, rev C, rev D, rev E
     - new layouts (rev D's ECO: 1,223 touched, +20.5 ps into a new flop)
     - sign-off killed for lack of memory (rev A, rev C) or not ended;
       stopped
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - signoff_r18
   * - r19, rev A
     - commit d31fa05, new layout from the mended RTL
     - sign-off, PASS
     - +37.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,194 (sign-off's count)
     - signoff_r19
   * - r19, rev B
     - I/O ECO on r19 rev A
     - sign-off, PASS
     - +37.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,194 (sign-off's count)
     - signoff_r19
   * - r19, rev C
     - spares on r19 rev B
     - sign-off, PASS
     - +37.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,297 (spares included)
     - signoff_r19
   * - r19, rev C1
     - metal-only ECO on r19 rev C
     - sign-off, PASS
     - +37.1
     - 0
     - +5.2
     - 0
     - 0
     - 9,297 (spares included)
     - signoff_r19
   * - r19, rev D
     - ECO on r19 rev C1, patched RTL
     - sign-off, OPEN (equiv)
     - +44.4
     - 0
     - +5.2
     - 0
     - 0
     - 9,437 (spares included)
     - signoff_r19
   * - r19, grade
     - new layout, SLVT swapped back to 31.01%
     - sign-off, PASS
     - +31.3 at 909 ps
     - 0
     - +6.0
     - 0
     - 0
     - 9,187 (sign-off's count)
     - signoff_r19
   * - r19, compact
     - new layout
     - sign-off, PASS
     - +37.1
     - 0
     - +3.9
     - 0
     - 0
     - 9,252 (sign-off's count, spares included)
     - signoff_r19
   * - r19, low-power
     - new layout
     - sign-off, PASS
     - +36.7
     - 0
     - +6.9
     - 0
     - 0
     - 9,075 (sign-off's count)
     - signoff_r19
   * - r19, rev E
     - new layout
     - sign-off, PASS
     - +41.5
     - 0
     - +8.0
     - 0
     - 0
     - 9,290 (sign-off's count, spares included)
     - signoff_r19
   * - r20, rev D
     - ECO on rev C1, patched RTL, as r19
     - sign-off, OPEN (equiv)
     - +44.4
     - 0
     - +5.2
     - 0
     - 0
     - 9,437 (spares included)
     - signoff_r20
