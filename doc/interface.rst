Seille-EQ interface
===================

Seille-EQ takes two 12-bit complex sample streams on a valid-qualified bus,
returns two equalized 14-bit complex streams, and is controlled over a 32-bit
AHB-Lite slave on its own clock. This description gives everything that is
seen at the ports and registers, and the outcome wherever requests meet on one
address or resource. The arithmetic is in the Seille-EQ specification.

Ports
-----

=================  =====  =====  ==========  ==========================================
port               dir    width  clock       function
=================  =====  =====  ==========  ==========================================
``core_clk``       in     1                  core clock, 1.0 GHz
``core_rst_n``     in     1      async       core reset, active low
``in_valid``       in     1      core_clk    a sample of each stream is on the bus
``in_s0_i``        in     12     core_clk    stream 0, in-phase, Q1.11
``in_s0_q``        in     12     core_clk    stream 0, quadrature
``in_s1_i``        in     12     core_clk    stream 1, in-phase
``in_s1_q``        in     12     core_clk    stream 1, quadrature
``out_valid``      out    1      core_clk    one pulse per accepted symbol
``out_s0_i``       out    14     core_clk    output 0, in-phase, Q1.13
``out_s0_q``       out    14     core_clk    output 0, quadrature
``out_s1_i``       out    14     core_clk    output 1, in-phase
``out_s1_q``       out    14     core_clk    output 1, quadrature
``hclk``           in     1                  fabric clock, 400 MHz
``hresetn``        in     1      async       fabric reset, active low
``hsel``           in     1      hclk        AHB-Lite slave select
``haddr``          in     16     hclk        byte address
``htrans``         in     2      hclk        transfer type
``hwrite``         in     1      hclk        write
``hsize``          in     3      hclk        transfer size, only 3'b010 is accepted
``hwdata``         in     32     hclk        write data
``hready``         in     1      hclk        previous transfer done
``hrdata``         out    32     hclk        read data
``hreadyout``      out    1      hclk        transfer done
``hresp``          out    1      hclk        1 for ERROR
``test_mode``      in     1      static      1 in scan test, bypasses reset synchronizers
``scan_en``        in     1      static      1 shifts the scan chains
``scan_in``        in     16     both        chain inputs, bit 15 on hclk
``scan_out``       out    16     both        chain outputs, bit 15 on hclk
=================  =====  =====  ==========  ==========================================

Every output is driven by a flop.

Each reset acts on the third edge of its domain's clock after it falls, and
the AHB slave's response on the first ``hclk`` edge after ``hresetn`` falls.
The logic is out of reset from the fifth edge after the reset rises, which
after ``core_rst_n`` is the first edge that can accept a sample. The third and
the fifth edge are each one later when a synchronizer resolves late.

Sample and output buses
-----------------------

A sample is accepted on a rising edge of ``core_clk`` where ``in_valid`` is 1,
the core is out of reset, and the last accepted ``in_valid`` is at least four
cycles earlier. An ``in_valid`` less than four cycles after the last accepted
one is dropped and sets ``STATUS.drop``. There is no back-pressure. Gaps of
any length are allowed.

For every accepted symbol ``out_valid`` is 1 for exactly one cycle, with both
outputs of that symbol on ``out_s0_*`` and ``out_s1_*``. The latency from the
accepting edge to the edge on which ``out_valid`` is first seen high is a
fixed number of cycles, ``OUT_LATENCY`` in ``rtl/seille_eq_pkg.sv``. Outputs
come in the order of the inputs. Between pulses, and through a core reset, the
output data hold the values of the last symbol delivered with ``out_valid``.

Register map
------------

Every register is 32 bits wide and is accessed with 32-bit transfers only.
Bits not listed read as 0 and ignore writes.

=======  ===========  ======  ===========================================  ============
offset   name         access  fields                                       reset
=======  ===========  ======  ===========================================  ============
0x0000   ID           R       [31:16] 0x5E1E, [15:8] 0x01, [3:0] T         0x5E1E0105
0x0004   CTRL         RW      [0] freeze, [7:4] profile                    0x00000001
0x0008   STEP         RW      [3:0] mu linear, [11:8] mu nonlinear         0x00000F0F
0x000C   STATUS       R/W1C   [0] drop (sticky, write 1 clears),           0x00000000
                              [1] adapting (read only)
0x0010   SYMBOLS      R       accepted symbols since core reset, wraps     0x00000000
0x0040   PROFILE0     RW      [2:0] constellation code, [11:8] shift s     see below
...      ...
0x007C   PROFILE15    RW      as PROFILE0
=======  ===========  ======  ===========================================  ============

``PROFILEp`` resets to code ``p mod 8`` with that code's reset shift from the
specification's slicer table. ``adapting`` is 1 when the latest symbol to
reach its update decision was allowed to update (freeze 0 and the hold-off
passed). Writes to ID, SYMBOLS and the read-only STATUS bit are ignored and
answer OKAY.

``SYMBOLS`` and ``STATUS`` change on fixed ``core_clk`` edges, counted from
the edge ``t0`` that accepts or drops a sample:

==================================================  =================
step                                                ``core_clk`` edge
==================================================  =================
sample accepted or dropped                          t0
``SYMBOLS`` counts it, or ``STATUS.drop`` is set    t0 + 2
``STATUS.adapting`` takes the symbol's decision     t0 + 9
last edge whose values a register read returns      C + 3
==================================================  =================

C is the edge defined in section Rev C1. A read therefore counts every sample
accepted or dropped by edge C + 1 in ``SYMBOLS`` and ``drop``, and shows in
``adapting`` the decision of the last symbol accepted by edge C - 6. A read
whose edge C + 3 comes at most eight edges after an acceptance reports
``adapting`` of the symbol before.

Kernel window
-------------

The kernel of slot ``s`` (0 to 63) of profile ``P`` (0 to 15) is at
``0x1000 + 0x100 P + 4 s``, with I in bits 15:0 and Q in bits 31:16 (Q2.14).
Slot ``s`` belongs to unit ``s / 4`` and phase ``s % 4``. Slots of absent
linear units, ``4T`` to 31 for the tap count ``T`` in ``ID[3:0]``, read as 0
and ignore writes.

Slot ``s`` lives in kernel SRAM ``j = {s[5], s[3:2]}``, word ``4P + s[1:0]``,
half ``s[4]``. The two slots ``s`` and ``s ^ 16`` share one word, and a write
of one never changes the other. The NLMS engine updates every present slot
of SRAM ``j`` in each symbol whose count ``SYMBOLS mod 8`` at acceptance is
``j``, when adaptation is allowed. That symbol is filtered with the values
before the update, and the next symbol with the updated ones. At ``T = 5``:

======  =============  ===================
SRAM    slots          update symbol
======  =============  ===================
K0      0-3, 16-19     ``n mod 8 = 0``
K1      4-7            ``n mod 8 = 1``
K2      8-11           ``n mod 8 = 2``
K3      12-15          ``n mod 8 = 3``
K4      32-35, 48-51   ``n mod 8 = 4``
K5      36-39, 52-55   ``n mod 8 = 5``
K6      40-43, 56-59   ``n mod 8 = 6``
K7      44-47, 60-63   ``n mod 8 = 7``
======  =============  ===================


Responses
---------

==============================================================  ========================
transfer                                                        response
==============================================================  ========================
IDLE or BUSY, or ``hsel`` low                                   OKAY, no wait state
``hsize`` other than 3'b010, or ``haddr[1:0]`` not 0            ERROR
address outside 0x0000..0x00FF and 0x1000..0x1FFF               ERROR
unlisted offset in 0x0000..0x00FF                               ERROR
any access in a fabric reset or with a bridge half in reset     ERROR
register or kernel access                                       OKAY after wait states
==============================================================  ========================

A register access takes seven or eight wait states at the rated clocks,
depending on the phase of ``core_clk`` against ``hclk``. Each synchronizer on
the way that resolves late adds at most one, and a register access takes no
more than nine in all. A kernel access takes as long plus the storage's own
time, and a kernel write also waits while its SRAM is under update. A kernel
read is served within three symbols under line-rate traffic, and at once when
no symbol is in flight.

An ERROR takes two cycles, ``hreadyout`` low then high, with ``hresp`` high in
both. An ERROR for the size, the alignment or the address, for a fabric reset
or for a bridge half in reset starts in the first data cycle, with no wait
state. An access that a core reset overtakes ends in ERROR after its wait
states, and so does one that the slave takes before the core reset has reached
the fabric half of the bridge. Every access that answers OKAY has taken
effect, unless a fabric reset ended it (see below). Every access that answers
ERROR has had no effect, except a kernel write in flight when the core is
reset, which may already have been written.

A fabric reset lasts from the fall of ``hresetn`` until the fabric logic is
out of reset. From the first ``hclk`` edge after ``hresetn`` falls, and for
the rest of the fabric reset, the slave drives ``hreadyout`` 1 and ``hresp`` 0
outside a two-cycle ERROR. That edge ends the data phase of the access in
flight, whatever its wait states, and an ERROR in its first cycle completes
its second. An access ended so has no effect if it is a read. A write takes
effect if its launch edge, the second ``hclk`` edge after its address phase,
comes before the fall of ``hresetn``, and has no effect otherwise. An address
phase that the bus takes during the fabric reset, such as one in the first
cycle after ``hresetn`` rises, is answered with a two-cycle ERROR and has no
effect.

Where requests meet
-------------------

=====================================================  =================================================
case                                                   outcome
=====================================================  =================================================
host write and filter read of one word in one cycle    the write is delayed one cycle, so that symbol
                                                       uses the old value. The cycle of the write is not
                                                       seen at the ports, so which symbol first uses the
                                                       new value is free.
host write to a word of an SRAM under update           the write waits for the update to end; the host
                                                       value then overwrites the updated one
host write before that SRAM's update window            the update adds its increment to the host value
host read of a kernel under traffic                    returns the word with every update that ended
                                                       before the read was served
CTRL.profile written in mid-symbol                     symbols accepted after the write use the new
                                                       profile for all reads, write-backs and the slicer;
                                                       a symbol already accepted keeps its own. The first
                                                       symbol on the new profile is free, the switch is
                                                       not undone.
CTRL.freeze written                                    sampled at each accepted ``in_valid``; updates of
                                                       symbols already accepted complete
STEP written under traffic                             increments computed after the write use the new
                                                       step; which symbol is first is free
profile change, core reset                             no update until 16 symbols have been accepted on
                                                       the new profile
``in_valid`` less than four cycles after the last one  dropped, ``STATUS.drop`` set
drop in the cycle of a write that clears it            ``STATUS.drop`` stays set
``SYMBOLS`` read while a symbol is accepted            the count before or after it; which one is free
core reset alone                                       registers reset, pipeline cleared, ``out_valid`` 0,
                                                       output data and SRAM contents kept, accesses
                                                       answer ERROR until both bridge halves are out of
                                                       reset. An update that the reset cuts keeps the
                                                       write-backs made before the edge on which the
                                                       reset acts and makes none from that edge on, so
                                                       each kernel word holds its old or its updated
                                                       value.
core reset during an access                            ERROR, or OKAY if the core answered it before the
                                                       reset; a kernel write may have been written in
                                                       either case
fabric reset alone                                     the core keeps equalizing with its registers, and
                                                       the access in flight ends as given under
                                                       Responses
access in the first cycle after either reset ends      ERROR with no effect, however short the reset,
                                                       because the slave is still in the fabric reset or
                                                       the bridge halves are still in their reset
                                                       handshake. Later accesses answer ERROR until
                                                       both halves are ready, then OKAY. The first
                                                       access that can answer OKAY has its address
                                                       phase end by the 13th ``hclk`` edge after the
                                                       later reset rises, or by the 16th when a reset
                                                       comes again before the handshake of the one
                                                       before it has ended. Each synchronizer on the
                                                       way that resolves late can add a cycle.
=====================================================  =================================================

Rev C1
------

Rev C1 (``seille_eq_revc1``) adds a sticky flag for saturated outputs to
STATUS and reads revision 2 in ID. Everything else in this description holds
for it unchanged. Rev A, rev B and rev C read revision 1 and have no bit 2.

=======  ======  ======  ===========================================  ============
offset   name    access  fields                                       reset
=======  ======  ======  ===========================================  ============
0x0000   ID      R       [31:16] 0x5E1E, [15:8] 0x02, [3:0] T         0x5E1E0205
0x000C   STATUS  R/W1C   [0] drop (sticky, write 1 clears),           0x00000000
                         [1] adapting (read only),
                         [2] clip (sticky, write 1 clears)
=======  ======  ======  ===========================================  ============

``clip`` is set when an output delivered with ``out_valid`` has its I or Q
part of either stream saturated, that is, when the rounded sum of that part
lies above 8191 or below -8192 and is limited to 14 bits. A part that rounds
to exactly 8191 or -8192 does not set it. Only a write of 1 to bit 2 and a
core reset clear the bit. A write of 0 to bit 2 leaves it set, and so do
writes of bit 2 to other registers and kernel words. Between bursts the merge
tree holds its last sums, but only delivered outputs set ``clip``, so after
you clear it, it stays 0 until the next saturated output.

A core reset clears ``clip``, but the outputs of the first ``max(T, 4) - 1``
symbols after it, for the tap count ``T``, rest partly on samples from
before the reset, and after power-up on the random contents of the delay
line (see the specification's section Pipeline). Any of them can be
saturated and set ``clip``. To judge only the new stream, clear the bit once
``SYMBOLS`` reads ``max(T, 4) + 4`` or more (9 at ``T = 5``). By then those
outputs have reached STATUS, whatever the spacing of the symbols.

The flag takes a few core cycles to reach STATUS. Counted in ``core_clk``
edges from the edge on which ``out_valid`` of the saturated symbol rises:

=====================================================  =========================
step                                                   ``core_clk`` edge
=====================================================  =========================
``out_valid`` of the saturated symbol rises            E
``clip`` set by a saturated output 0                   E - 1
``clip`` set by a saturated output 1                   E + 1
last edge that sets ``clip`` in time for the read      C + 3
STATUS read data taken by the core                     C + 4
=====================================================  =========================

Here C is the first ``core_clk`` edge after the bridge's request toggle,
which changes on the second ``hclk`` edge after the address phase of a read
or write. A STATUS read therefore returns ``clip`` = 1 when its address phase
ends no more than eight core cycles (8 ns) before edge E. If you read STATUS
after you have seen ``out_valid`` of the saturated symbol, you always see the
bit. A read whose address phase ends earlier may return either value.

Where requests meet, rev C1 adds these cases:

=====================================================  =================================================
case                                                   outcome
=====================================================  =================================================
saturated output in the cycle of a clearing write      ``STATUS.clip`` stays set
``STATUS.clip`` cleared while saturated outputs go on  cleared, and set again by the next saturated
                                                       output. A read after that output returns 1.
core reset while saturated outputs go on               ``STATUS.clip`` reads 0 after the reset. Outputs
                                                       that the reset removes from the pipeline do not
                                                       set it, but the first ``max(T, 4) - 1`` outputs
                                                       after the reset can, as above.
=====================================================  =================================================

Rev D
-----

Rev D (``seille_eq_revd``) is rev C1 with two link-quality registers, and
reads revision 3 in ID. Everything else in this description, rev C1's
``STATUS.clip`` included, holds for it unchanged.

=======  ======  ======  ===========================================  ============
offset   name    access  fields                                       reset
=======  ======  ======  ===========================================  ============
0x0000   ID      R       [31:16] 0x5E1E, [15:8] 0x03, [3:0] T         0x5E1E0305
0x0014   MSE0    R       [15:0] mean squared error of output 0        0x00000000
0x0018   MSE1    R       [15:0] mean squared error of output 1        0x00000000
=======  ======  ======  ===========================================  ============

Writes to ``MSE0`` and ``MSE1`` are ignored and answer OKAY, as for
``SYMBOLS``. Offsets 0x001C to 0x003C still answer ERROR.

``MSEk`` is the integer part of an average of the squared slicer error of
output ``k`` over about the last 256 symbols, in units of 1/256 of the
profile's half spacing squared. It reads alike in every profile. An error
of one half spacing on one axis of every symbol reads 256, and an output
that the slicer decides exactly reads 0. The Seille-EQ specification gives
the scaling, the limits and the rounding. Each part of the error is limited
to 8 bits of 1/16 half spacing, so ``MSEk`` reads at most 32768.

Every delivered symbol counts, in every profile, frozen or not, except the
first ``max(T, 4) - 1`` symbols after a core reset, whose outputs can be
undefined. A constant error of ``w`` units reaches exactly ``w``. The same
outputs can set ``STATUS.clip``. ``MSE0`` and ``MSE1`` leave them out by
themselves, but you clear ``clip`` yourself after them, as for rev C1.

A symbol's error reaches the registers a fixed number of core cycles after
it is accepted. Counted in ``core_clk`` edges from the edge on which
``out_valid`` of the symbol rises:

=====================================================  =========================
step                                                   ``core_clk`` edge
=====================================================  =========================
``out_valid`` of the symbol rises                      E
``MSE0`` updated                                       E + 9
``MSE1`` updated                                       E + 11
last update in time for the read                       C + 3
read data taken by the core                            C + 4
=====================================================  =========================

Here C is the first ``core_clk`` edge after the bridge's request toggle, as
for rev C1's ``STATUS.clip``. A read whose address phase ends 2 ns or more
after edge E therefore includes the symbol in both registers, and a read
whose address phase ends earlier may or may not.

Where requests meet, rev D adds these cases:

=====================================================  =================================================
case                                                   outcome
=====================================================  =================================================
``MSEk`` read in the cycle of its update               the value before or after the update; which one
                                                       is free
``CTRL.profile`` written between two symbols           each symbol is scaled by the shift of its own
                                                       profile entry
core reset                                             ``MSE0`` and ``MSE1`` read 0 from the reset until
                                                       the first update after it; the access in the first
                                                       cycle after the reset ends answers ERROR, as for
                                                       every register
fabric reset alone                                     ``MSE0`` and ``MSE1`` keep their values and go on
                                                       averaging
=====================================================  =================================================

Rev E
-----

Rev E (``seille_eq_reve``) has rev D's ports, registers and rules,
``STATUS.clip``, ``MSE0`` and ``MSE1`` included, and reads revision 4 in
ID. The ID is the only difference that a host can see.

=======  ======  ======  ===========================================  ============
offset   name    access  fields                                       reset
=======  ======  ======  ===========================================  ============
0x0000   ID      R       [31:16] 0x5E1E, [15:8] 0x04, [3:0] T         0x5E1E0405
=======  ======  ======  ===========================================  ============
