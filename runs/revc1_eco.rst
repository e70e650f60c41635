Rev C1 metal-only ECO
=====================

Rev C1 was developed on rev C made from run r8's rev B (``make revc1`` in a
build that held r8's rev A and rev B), and signed off there once under
``signoff/seille_eq_revc1.toml`` before the release run r10 built it from a
clean checkout. The figures below are those of the development run; r10's
are in its own record.

Finding the taps
----------------

The synthesized netlist keeps the names of registers but not of the merge
tree's clamp logic or the read multiplexer, so the ECO finds its tap nets
by function (``flow/eco_taps.py``). It simulates the whole netlist from
random register states, with the group sums drawn near the clamp
thresholds, the register offsets drawn to hit ID and STATUS often and the
bridge mostly out of reset, and keeps a net as a tap of a term only if it
equals the term, or its complement, on all 4,096 vectors of each of four
rounds.

No single net carries the clamp of a part. Synthesis builds the upper and
the lower clamp of each part apart and merges them into every output bit,
so the set term takes four taps. The read data of ID bit 9 has no net of
its own either, only its complement ORed with the kernel select, which the
ECO gates in that form::

   revc1: tap +clamp_i_high on _058601_, 5.0 um away
   revc1: tap -clamp_i_low on _058605_, 4.6 um away
   revc1: tap +read_status_2 on _023558_, 3.3 um away
   revc1: tap -read_id_9_not_kernel on _023592_, 1.4 um away

A first version drew the sums within 2^20 of zero, where the upper bits of
the 27-bit sums are copies of the sign, and ran one round, in which some
nets matched the core reset that a draw with another seed did not. The sums are now drawn over
the whole range and a tap must hold in every round; the reset has 30 true
taps on its buffer tree, of which the ECO takes the nearest.

Clock leaves and hold
---------------------

The first run clocked the set term's flop from the nearest ungated leaf,
``clknet_leaf_9_core_clk``, which arrives 127 ps at the slow corner against
a median of 239 ps. The path from that flop to the sticky bit then missed
hold by 23.7 ps at the fast corner::

   revc1: sticky term at fast: setup 676.4 ps, hold -23.7 ps

The ECO now takes the nearest ungated leaf whose arrival lies within 20 ps
of the median, and the scan insertion point whose flops' clocks arrive
within the same 20 ps. The same path then had 48.9 ps of hold slack at the
fast corner.

Scan
----

Six ``core_clk`` chains tie as the shortest at 516 flops, so each new flop
goes into the nearest of them. Hold on both new scan inputs was under the
10 ps margin on estimated wires (8.3 and 7.6 ps at the fast corner with
``scan_en`` at 1), so each got a spare buffer, after which the four new
scan paths had 20.6 to 25.7 ps on extracted wires. The scan shift check
passed on all 16 chains, and its negative case, with chain 2 broken, failed
on chain 2 alone.

Equivalence
-----------

The sign-off command's ``equiv`` (against the synthesis of the patched RTL)
and ``rtl`` (against the patched RTL) passed. The project's own proof was
run three ways:

=================================  ====================================
netlist and hints                  result
=================================  ====================================
spare names, hints of rev A's      exit 2: response_rdata bits 2, 8 and
synthesis                          9 undecided within the budget
spare names, hints of the          exit 2: response_rdata bit 2
patched synthesis                  undecided within the budget
spares named as the patched        EQUIVALENT
synthesis names the registers
=================================  ====================================

With their spare names the two new flops have no partner among the
registers that the hints name, and the search could not relate the sticky
bit to the golden one from random starts, since it holds its value. The
proof therefore reads a copy of the netlist in which the two flops carry
the names that synthesis gives the registers (``scripts/name_spares.py``).
Names only guide the search, and the certificate was accepted as for the
other levels.

Sign-off of the development run
-------------------------------

Every check passed but the record, which had no rows for rev C1 yet::

   PASS  frozen       7 of 7 items passed, 558 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 457 s
   PASS  slack        45 of 45 items passed, 614 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 1992 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL seille_eq_revc1 (not signed off): 29 passed; failed: record

=========================  ==============  ==============
figure                     rev C           rev C1
=========================  ==============  ==============
cells added, removed,      767, 0, 0, 0    0, 0, 0, 0
resized, moved
nets rerouted              159             44
setup, ``func_b``, SS      +41.5 ps        +41.5 ps
hold, ``func_b``, SS       +21.4 ps        +21.4 ps
hold, ``func_b``, FF       +5.0 ps         +5.0 ps
registers                  7,852           7,854
lines, branches            99.4%, 97.2%    99.4%, 97.2%
mutants, all and control   90%, 90%        90%, 90%
=========================  ==============  ==============

The mutant draw put no mutant in the new logic. A unit bench of the
patched control block (``tests/unit/control_clip.sh``) checks that a clip
in the cycle of a clearing write leaves ``clip`` set, which the top-level
testbench cannot line up, and fails on a copy in which the clear wins.
