Seille-EQ specification
=======================

Seille-EQ is a 2x2 third-order Volterra equalizer for the two spatial streams
of one polarization of a line-of-sight MIMO link. It is one flat block,
``seille_eq``, in ASAP7, clocked at 1.0 GHz. Each stream delivers a 12-bit
complex sample at most once every four core cycles (250 MBd), and the block
returns two equalized 14-bit complex samples for every accepted input symbol.
A normalized LMS engine adapts the coefficients from the slicer's error. A
32-bit AHB-Lite slave on its own clock sets the steps, the ACM profile and the
freeze bit, and preloads and reads back the kernels.

Port and register behaviour is specified in the Seille-EQ interface
description. This document gives the arithmetic, the pipeline, the floorplan
and the clocking.

Function
--------

For symbol ``n`` the block computes, for each output ``o`` in {0, 1}::

   y_o[n] = sum_k ( h_o0[k] x0[n-k] + h_o1[k] x1[n-k] )      k = 0 .. T-1
          + sum_t ( g_o[t] z_t[n] )                          t = 0 .. 15

where ``x0`` and ``x1`` are the input streams, ``h`` the linear kernels,
``z_t`` the sixteen third-order terms and ``g_o[t]`` their coefficients after
two-term rounding. ``T`` is the parameter ``LINEAR_TAPS``, 5 in this design
(see Size).

Number formats
~~~~~~~~~~~~~~

All values are two's complement. ``Qa.b`` has ``a`` integer bits including
the sign and ``b`` fraction bits.

============================  ========  ==========  ==========================
Quantity                      Width     Format      Notes
============================  ========  ==========  ==========================
input sample, each part       12        Q1.11
kernel, each part             16        Q2.14       I in bits 15:0, Q in 31:16
product term, each part       16        Q3.13       saturated
partial sum, each part        24        Q8.16       one unit, one output
output sample, each part      14        Q1.13       rounded and saturated
error, each part              15        Q2.13
regressor, each part          8         Q1.7        history SRAMs
============================  ========  ==========  ==========================

``floor(v / 2^s)`` is an arithmetic right shift. ``round(v / 2^s)`` is
``floor((v + 2^(s-1)) / 2^s)`` for ``s`` of 1 or more, and ``v`` for ``s`` of
0. ``sat_w(v)`` clamps ``v`` to the ``w``-bit two's complement range.

Products and terms
~~~~~~~~~~~~~~~~~~

The product generator forms eight products per symbol,
``p_j[n] = x_a[n-da] * x_b[n-db] * conj(x_c[n-dc])``, each in two complex
multiplies::

   m1  = x_a * x_b                      exact, LSB 2^-22
   m1r = sat_16(round(m1 / 2^9))        Q2.13 per part
   m2  = m1r * conj(x_c)                exact, LSB 2^-24
   p_j = sat_16(round(m2 / 2^11))       Q3.13 per part

The term positions are ``z_{2j}[n] = p_j[n]`` and ``z_{2j+1}[n] = p_j[n-1]``,
so every product serves two terms and each term serves both outputs
(Jiang et al., Real-Time Deployment of Simplified Volterra Nonlinear Equalizer
in High-Speed PON, section II.A). The products below were kept by the
threshold pruning of section II.B of that paper, run by the reference model on
its channel (``model/prune.py``). The candidate set is every product
``x_a x_b conj(x_c)`` with delays 0 to 2 on either stream, 126 in all. On
that channel the full third-order kernel reaches an error of -30.8 dB and the
linear part alone -25.8 dB. The pruning ranks the products by the size of
their weights and keeps the eight largest, which with their second delay
reach -28.8 dB.

===  ========  ========  =========  ======================================
j    x_a       x_b       conj(x_c)  meaning
===  ========  ========  =========  ======================================
0    x0[n-1]   x0[n-1]   x0[n-1]    self-compression of stream 0
1    x1[n-1]   x1[n-1]   x1[n-1]    self-compression of stream 1
2    x0[n-1]   x1[n-1]   x1[n-1]    stream 0 scaled by power of stream 1
3    x1[n-1]   x0[n-1]   x0[n-1]    stream 1 scaled by power of stream 0
4    x0[n-2]   x0[n-1]   x0[n-1]    stream 0 memory term
5    x1[n-2]   x1[n-1]   x1[n-1]    stream 1 memory term
6    x0[n-1]   x0[n-1]   x1[n-1]    stream 0 squared against stream 1
7    x1[n-1]   x1[n-1]   x0[n-1]    stream 1 squared against stream 0
===  ========  ========  =========  ======================================

The table lives in ``rtl/seille_eq_pkg.sv`` and in ``model/seille_model.py``.

Kernel slots
~~~~~~~~~~~~

There are 64 kernel slots per profile, ``slot = 4u + p``, for unit index ``u``
(0 to 15) and phase ``p`` (0 to 3).

=========  =====  ====================  ===================  ====================
unit       u      phase 0               phase 1              phases 2, 3
=========  =====  ====================  ===================  ====================
linear k   k      h_00[k], x0[n-k]      h_01[k], x1[n-k]     h_10[k], h_11[k]
nonlinear  8+k    g_0[2k], z_2k         g_0[2k+1], z_2k+1    g_1[2k], g_1[2k+1]
=========  =====  ====================  ===================  ====================

Phases 0 and 1 build the partial sum of output 0, phases 2 and 3 that of
output 1. Slot ``(u, p)`` of profile ``P`` lives in word ``4P + p`` of one
kernel SRAM, in the half given by this map, bits ``32h+31 : 32h`` for half
``h``:

=============  ====================  ==========
unit           kernel SRAM           half
=============  ====================  ==========
linear k       ``K[k mod 4]``        ``k div 4``
nonlinear k    ``K[4 + k mod 4]``    ``k div 4``
=============  ====================  ==========

In bits of ``u`` the SRAM is ``{u[3], u[1:0]}`` and the half is ``u[2]``. All
eight kernel SRAMs are built and in use at every ``T`` from 5 to 8, because
each holds a linear unit ``k < 4`` or two nonlinear units. At ``T = 5`` this
gives:

=======  =========  =========
SRAM     half 0     half 1
=======  =========  =========
K0       L0         L4
K1       L1         (absent)
K2       L2         (absent)
K3       L3         (absent)
K4       N0         N4
K5       N1         N5
K6       N2         N6
K7       N3         N7
=======  =========  =========

Slots of absent linear units (``u`` from ``T`` to 7) read as zero, ignore host
writes and are never updated. A half that holds an absent unit is masked out
of every write of its word, so its contents stay undefined, and its read
data are never used.

The linear units use K0 to K3 and the nonlinear units K4 to K7 at every
``T``, so each SRAM sits beside the units it feeds. Filling the SRAMs in unit
order would leave K3 without a present unit at ``T = 5`` and six taps.

Linear unit
~~~~~~~~~~~

In phase ``p`` unit ``k`` multiplies ``x_{p%2}[n-k]`` by its kernel ``h``
exactly (LSB 2^-25). The two products of one output are added, and the sum
``S`` gives the partial sum ``sat_24(floor(S / 2^9))`` (LSB 2^-16).

Nonlinear unit and two-term rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part of a nonlinear kernel is rounded to the nearest centre of the
reference's clustering rule (section II.C of the paper cited above): 0,
``2^-n`` or ``2^-n + 2^-m`` with ``1 <= n, m <= 10`` and ``n != m``. The sign
is applied to the whole value. Magnitudes below ``2^-11`` give 0. A magnitude
exactly halfway between two centres goes to the larger one. Since the largest
centre is 0.75, every magnitude above it gives 0.75.

With the rounded parts ``gr`` and ``gi`` the unit forms
``z * g = (zr gr - zi gi) + j (zr gi + zi gr)`` by shifts and adds, exactly
(LSB 2^-23). The two phases of one output are added, and the sum ``S`` gives
``sat_24(floor(S / 2^7))``.

Merge tree and output
~~~~~~~~~~~~~~~~~~~~~

The ``T + 8`` partial sums of an output are added exactly into ``S`` and the
output sample is ``sat_14(floor((S + 4) / 8))``. Output 0 is held until output
1 is ready, and both are driven with one ``out_valid`` pulse.

Slicer and error
~~~~~~~~~~~~~~~~

The active profile's table entry gives a constellation code and a half
spacing ``2^s`` in output LSBs. The entry is read when the symbol is
accepted, so a later write of the table does not change it. Each axis is
sliced on its own square grid of ``L`` levels::

   i = clamp(floor(y / 2^(s+1)), -L/2, L/2-1)
   d = (2i + 1) * 2^s

=====  ==============  ====  =======================  =========
code   constellation   L     removed corner (levels)  reset s
=====  ==============  ====  =======================  =========
0      QPSK            2     none                     12
1      16-QAM          4     none                     11
2      32-QAM cross    6     1 x 1                    10
3      64-QAM          8     none                     10
4      128-QAM cross   12    2 x 2                    9
5      256-QAM         16    none                     9
6      512-QAM cross   24    4 x 4                    8
7      1024-QAM        32    none                     8
=====  ==============  ====  =======================  =========

In a cross constellation the outer ``c`` levels of both axes together form
the removed corner. Let ``a = i`` for ``i >= 0`` and ``a = -i-1`` otherwise.
If both axes give ``a >= L/2 - c``, the decision moves to the nearer of the
two allowed points, one axis set to the level with ``a = L/2 - c - 1`` and
the other kept. The distances are compared exactly. A tie moves the I axis.

The error is ``e = sat_15(d - y)`` (Q2.13). It can only saturate with a shift
``s`` of 14 or 15. Both outputs share one slicer, output 0 first.

Update engine
~~~~~~~~~~~~~

Symbols are counted from the core reset. The first symbol accepted after it
is symbol 0, and symbol ``n`` leaves ``SYMBOLS`` at ``n + 1``. The symbol
count modulo 8 selects the kernel SRAM ``j`` that symbol ``n`` updates, so
each kernel is updated once in eight symbols. Symbol ``n`` therefore updates
linear units ``j`` and ``j + 4`` (where present) for ``j`` below 4, and
nonlinear units ``j - 4`` and ``j`` for ``j`` of 4 or more. For each present
slot ``(u, p)`` of SRAM ``j`` the increment is::

   c = conj(r) * e                       exact, each part 24 bits
   delta = round(c / 2^(mu + nu))        each part
   h_new = sat(h_read + delta)

``r`` is the slot's regressor of symbol ``n - D`` and ``e`` the error of
output ``p/2`` of symbol ``n - D``. ``mu`` is the linear step for units 0 to 7
and the nonlinear step for units 8 to 15. ``D`` is 8. ``sat`` clamps a linear
kernel part to 16 bits and a nonlinear part to -14335 .. 14335 (inside
-0.875 .. 0.875).

The regressor of a linear slot is ``x_{p%2}[n-k]`` and that of a nonlinear
slot is ``z_{2k+p%2}[n]``, reduced to 8 bits per part::

   linear:     r = floor(x / 2^4)
   nonlinear:  r = sat_8(floor(z / 2^6))

``nu`` is ``floor(log2(P))`` (0 for ``P`` of 0) of a 17-bit power estimate
``P``, updated once per accepted symbol from the regressors of ``x0[n]`` and
``x1[n]``::

   w = rr0^2 + ri0^2 + rr1^2 + ri1^2
   P = P + floor((w - P) / 2^4)

An update at symbol ``n`` uses ``P`` as left by symbol ``n-1``. A core reset
clears ``P``, and every accepted symbol updates it, whether it adapts or not.
The steps of an update at symbol ``n`` are sampled in the last phase of
symbol ``n - 1``.

An update at symbol ``n`` happens only if freeze is 0 at the acceptance of
symbol ``n`` and the ``H = 16`` symbols before ``n`` were all accepted under
the profile of symbol ``n`` since the last core reset. ``H`` covers ``D`` and
the delay line (``T - 1`` symbols plus one), so increments, errors and
regressors all come from symbols of the current setting. The symbol's filter
read of a word returns the value before its update. The updated value is
seen from symbol ``n + 1``.

Because ``nu`` follows the power of the linear regressors, ``mu_nonlinear``
is set 3 below ``mu_linear`` (4 below for QPSK and the cross constellations,
and never below 0), so that both kinds of kernel adapt at the same rate. On
the model's channel at the reset shifts a linear regressor carries about 7
times the power of a nonlinear one for the square constellations from
16-QAM up, 13 times for QPSK and 22 times for the cross constellations.
Nonlinear kernels started from zero are still too slow to train in place,
since most of the power of the dominant terms is correlated with the linear
regressors (on 64-QAM with steps 3 and 0 they lower the error by only 0.2 dB
in 400,000 symbols, where least-squares kernels lower it by 1.5 dB), so they
must be preloaded.

Kernel read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~

The ``T + 8`` units run in lockstep. Each kernel SRAM is read at phases 0 to 3 of a
symbol, in four consecutive cycles, at word ``{profile, phase}``. The profile
is sampled with each accepted ``in_valid`` and travels with the symbol.

=======  ===========================================================
cycle    kernel SRAM under update
=======  ===========================================================
t        read of word {profile, p} issued
t+1      read data registered for the units; saturated sum registered
t+2      write edge
t+4      next read of the same word (next symbol)
=======  ===========================================================

The increments are computed during the symbol before, from the history and
the error buffer, and held in increment registers. The cycle ``t+3`` is spare.

The write port is shared by the update and the host. The SRAM takes a write
mask per bit, so a host write changes only the 32 bits of its slot and
leaves the other half of the word as it is. It waits while the SRAM is under update, from
its first read to its last write, and an SRAM is under update only in a
symbol that updates it. The arbiter decides in the cycle of the write, so a
host write in the cycle before the first read reaches the SRAM before that
read, and the update adds its increment to the host value. The arbiter never
writes a word in the cycle in which the filter reads that word, and then
delays the write by one cycle, so an SRAM never reads and writes one address
in one cycle.

Each kernel SRAM has a 64-bit copy register that holds word ``{profile, 0}``
of the symbol profile. Every phase-0 read loads it whole. A write of the word
that it holds loads only the written bits, so a host write of one half
leaves the other half of the copy as it was. A host read of a kernel SRAM takes the phase-0 read slot of a symbol in
which the copy is valid for that symbol's profile and in which the SRAM is
neither under update nor finishing the write-back of the symbol before. The
units of that SRAM then use the copy. The update adder never needs it, since an SRAM
under update gives no slot. In a cycle without a phase of a symbol and with
no write-back pending for the SRAM, a host read uses the idle read port at
once, and it waits for such a cycle otherwise.

The response comes one cycle after a host write reaches the SRAM and two
cycles after a host read is served. An access to a slot of an absent linear
unit touches no SRAM and is answered at once, a read with 0.

Regressor history and error buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In phase ``p`` of symbol ``n`` the 16 regressors of phase ``p`` are written to
word ``4(n mod 16) + p`` of the history SRAMs. They are packed like the
kernels, by kernel SRAM and half: ``H[i]`` holds the regressors of ``K[2i]``
in bits 31:0 and those of ``K[2i+1]`` in bits 63:32, and within the 32 bits
of ``K[j]`` the unit of half ``h`` sits in bits ``16h+15 : 16h`` (I in the low
byte). Lanes of absent units hold zero. The update engine reads the four
words of symbol ``n - D`` from ``H[j/2]`` during symbol ``n - 1`` and uses
half ``j mod 2`` of each, so every kernel is updated from its own unit's
regressor.

The errors of both outputs are kept in an 8-entry buffer indexed by the symbol
count modulo 8, so that regressor and error of one symbol are always read
together, whatever the gaps between symbols. The error of symbol ``n`` must
arrive no earlier than the last phase of symbol ``n - 1`` and before the
first phase of symbol ``n + 7``. The 28-cycle bound of the pipeline keeps it
inside both.

Pipeline
--------

An accepted ``in_valid`` at cycle ``t0`` registers the samples. The delay line
shifts once per symbol. The product generator uses its four complex
multipliers over four cycles. All units then run phases 0 to 3 at cycles
``t0 + 8`` to ``t0 + 11`` (kernel reads issued), and the merge tree, output
register and slicer follow. The error of symbol ``n`` is in the error buffer
at most 28 cycles after its ``in_valid``, which ``D = 8`` requires.

Cycles count from the accepting edge ``t0``. A register loaded at edge
``t0 + k`` holds its value in cycle ``t0 + k``, and the next stage samples it
at edge ``t0 + k + 1``. The datapath runs as follows.

==========================  =======================================================
cycle                       datapath
==========================  =======================================================
``t0``                      samples in the capture registers, spacing check
``t0 + 1``                  delay line shifted, profile, freeze and slicer entry
                            held for the symbol
``t0 + 2`` to ``t0 + 5``    multiplier ``q`` takes the first multiplies of products
                            ``q`` and ``q + 4``, then their second multiplies
``t0 + 7``                  all eight products in the product delay line
``t0 + 8`` to ``t0 + 11``   ``ph_valid``, phases 0 to 3 (``PHASE_OFFSET`` = 8)
``t0 + 10`` to ``t0 + 13``  kernels at the units (``KERNEL_LATENCY`` = 2)
``t0 + 13``, ``t0 + 15``    partial sums of output 0, then of output 1
``t0 + 15``, ``t0 + 17``    merged outputs 0 and 1
``t0 + 17``                 ``out_valid`` (``OUT_LATENCY`` = 18)
``t0 + 21``                 ``err_valid`` with both errors (``ERROR_LATENCY`` = 22)
==========================  =======================================================

``OUT_LATENCY`` and ``ERROR_LATENCY`` count to the edge that first samples the
valid high, so ``out_valid`` is seen at ``t0 + 18`` and ``err_valid`` at
``t0 + 22``. The nonlinear units round their kernel in the cycle it arrives and
shift and add the term in the next, so both kinds of unit hold their partial
sums at the same cycles.

The spacing of accepted samples is counted afresh after a core reset, so the
first ``in_valid`` after the reset is accepted. The delay line and the product
history have no reset and keep their contents through a core reset with no
symbol in flight, so the following outputs are exact. After power-up, or after
a core reset that cuts an accepted symbol short, the outputs of the next
``max(T, 4) - 1`` symbols depend on samples from before the reset and are not
defined. The hold-off keeps them out of every update.

Units and their connections
---------------------------

Every unit is on ``core_clk`` except the AHB slave and the fabric half of the
bridge. ``rst`` below is the core domain's synchronous reset, active high.
Buses of several lanes pack lane ``u`` at bits ``w u + w - 1 : w u``.

=========================  ==================================================
module                     contents
=========================  ==================================================
``seille_eq``              top: ports, reset synchronizers, scan ports
``seille_eq_pkg``          parameters, formats, product table
``seille_eq_datapath``     capture, delay line, product generator, units,
                           merge tree and output registers, slicer
``seille_eq_storage``      kernel store, regressor history, update engine
``seille_eq_host``         AHB-Lite slave, bridge halves, control registers
=========================  ==================================================

The datapath issues one kernel read per phase for all units together. In the
cycle of phase ``p`` of a symbol it presents, as flop outputs:

==================  =====  ====================================================
signal              width  meaning
==================  =====  ====================================================
``ph_valid``        1      a phase of an accepted symbol
``ph_phase``        2      the phase
``ph_sym``          4      symbol count since core reset, modulo 16
``ph_profile``      4      profile sampled when the symbol was accepted
``ph_freeze``       1      freeze sampled when the symbol was accepted
``ph_regressor``    256    the 16 regressors of this phase, 16 bits per unit
==================  =====  ====================================================

``seille_eq_storage`` returns ``kernel`` (512 bits, 32 bits per unit) as flop
outputs two cycles later (``KERNEL_LATENCY``). The slicer returns
``err_valid``, ``err_sym`` and the errors ``err_0`` and ``err_1`` (30 bits each,
Q in the upper 15) once per symbol. The host block gives the datapath
``ctrl_profile``, ``ctrl_freeze`` and the profile table (112 bits, entry ``p``
as ``{shift[3:0], code[2:0]}``), and takes ``accept_pulse`` and ``drop_pulse``,
each a one-cycle flop output in the cycle after the edge that accepted or
dropped an ``in_valid``. The host block passes kernel accesses as
a held request (``host_req_valid``, ``host_req_write``, ``host_req_addr``
{profile, slot}, ``host_req_wdata``) that ends with a one-cycle
``host_resp_valid`` and ``host_resp_rdata``.

Clocks, resets and test
-----------------------

================  ==============  ==========  ======================================
clock             port            frequency   domain
================  ==============  ==========  ======================================
core              ``core_clk``    1.0 GHz     everything but the AHB slave
fabric            ``hclk``        400 MHz     AHB slave and its half of the bridge
scan shift        both            100 MHz     both, from the tester
================  ==============  ==========  ======================================

``core_clk`` and ``hclk`` are asynchronous.

Each domain's reset is asserted asynchronously into a two-flop reset
synchronizer, which releases it on the domain's clock. Two more flops without
a reset follow, so that assertion and release both reach the logic on a clock
edge. Datapath flops have no reset. Control flops take this synchronous
reset, and it is ORed into the enable of every clock gate that drives one, so
a gated control flop still sees its reset. The datapath gates drive data
registers only, and the reset stays out of their enables, except that it shuts
the gate of the output registers. A core reset therefore keeps the delay line,
the product history and the output samples. A symbol whose delivery edge is
the edge on which the reset acts changes neither ``out_valid``, which that
edge clears, nor the outputs.

The fabric synchronizer also gives the AHB slave an early reset, high from the
fall of ``hresetn`` until the synchronized reset ends. The synchronizer's
first two flops clear at once, however short the pulse, and the early reset
is their output ORed with the synchronized reset. The slave reads it as data
on ``hclk``, and the raw ``hresetn`` reaches only the synchronizer's flops.

A core reset alone clears the control registers and the pipeline, drops
samples and holds ``out_valid`` low. The SRAM contents are kept. A fabric
reset alone leaves the core equalizing with its registers.

The bridge halves are each held in reset by their own domain's reset and by
the other domain's reset event. A reset event is latched in its domain and
held until the other half acknowledges, through a synchronizer, that it has
been reset, so no held request is replayed after a reset of one domain alone,
however short. The AHB address phase is captured by flops without reset, and
the slave answers ERROR to every access that arrives in its early reset or
before both bridge halves are out of reset.

Each half sends two levels to the other through two-flop synchronizers, its
reset event and its acknowledge. The event rises in the first cycle of the
half's own reset, in the same cycle in which its toggles are cleared, and
falls when the acknowledge is seen. The other half is held in reset while it
sees the event, and its acknowledge is that view one flop later, so it rises
only after its own toggles are cleared. The half that raised the event stays
in reset until the acknowledge has fallen again. A reset that comes while an earlier acknowledge is still high raises its event
once that acknowledge has fallen, so every event reaches the other half as a
new edge. The request and response toggles pass through three flops, so an
event raised together with a cleared toggle always arrives first.

Each half stays in reset for two more cycles of its own clock after its
handshakes end. After a core reset the core half is released at most five
core cycles after the fabric acknowledge falls, and the fabric half can take
its first transfer only three ``hclk`` cycles after that fall. Every access
that the slave takes after the handshake therefore finds the core half out of
reset.

Of single resets, a fabric reset shorter than an ``hclk`` cycle takes the
longest handshake. Its event rises on the third ``hclk`` edge after the fall.
The core's acknowledge follows within three core cycles and is first sampled
by the fifth edge, so the event falls by the seventh. The fall of the
acknowledge, again within three core cycles, is first sampled by the ninth
edge, and the fabric half takes its first transfer four edges later. This
gives the bound of the interface description, Where requests meet. After a
core reset the chain runs the other way and ends sooner, and after a longer
reset it starts from the release of the synchronizer and ends sooner after the
rise. A reset that comes again during the handshake adds the wait for the
earlier acknowledge to fall.

A half that enters reset drops its open request, and the core half ignores
the response of the storage. After a core reset the slave answers the open
access with ERROR once the fabric half enters its reset, which also ends an
access that the slave took in the few cycles before the event of the core
reset reached it. A kernel access that the control registers have already
passed to the storage is completed there, and the next request waits for it.

The slave's response flops take the early reset instead of a reset of their
own. From the first ``hclk`` edge after ``hresetn`` falls until the
synchronized reset ends, they drive ``hreadyout`` 1 and ``hresp`` 0, which
ends any data phase, and an ERROR already in its first cycle completes its
second. An address phase that the bus takes in that time gets a two-cycle
ERROR. A bus whose interconnect was reset with the master can take one with
``hready`` high in the first cycle after ``hresetn`` rises, so the slave must
answer it. The early reset also blocks the accept and the launch of a
transfer, so a write whose launch edge, the second ``hclk`` edge after its
address phase, does not come before the fall of ``hresetn`` never reaches the
bridge, and ``hwdata`` is never taken from a master in reset. Through the
handshake that follows, every transfer is answered with ERROR.

The crossings are the request and response handshakes (toggle synchronizers
with held data), the reset-event and acknowledge signals, and the two reset
synchronizers. No other signal crosses.

Clock gates are kit ICG cells behind a wrapper, with the test enable on
``scan_en``. In the control registers, CTRL, STEP and the profile table share
one gate opened by a register write, and ``SYMBOLS`` has one opened by each
accepted symbol. The design is full scan with 16 chains, 15 on ``core_clk`` and 1
on ``hclk``. The reset synchronizers are left out of the chains and bypassed
by ``test_mode``, except the slave's early reset, which in test mode still
holds the slave through the second ``hclk`` edge after ``hresetn`` rises. In
mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` they
are 1 and both clocks run at 10 ns.

Floorplan
---------

Data flows from west to east. The west band holds the capture registers, the
delay line and the product generator. The kernel SRAMs stand upright
(orientation N or FN) in two rows on the core edges, spread at about 30 um
pitch from x = 30 um to x = 130 um, each with its pin edge toward the
units it feeds: K0 to K3 on the south edge, K4 to K7 on the north edge. The
units of each SRAM are placed beside it, so L0 and L4 share the west end of
the south row with K0 and N0 and N4 that of the north row with K4. The
history SRAMs H0 to H3 sit in the south-east corner beside the update engine.
The merge tree and slicer take the centre-east, and the output registers the
north-east just south-west of the keep-out. The north edge east of x = 130 um
stays free of macros for the rev B output bus.

A 20 x 20 um keep-out at the north-east corner carries a hard placement
blockage and routing blockages on M1 to M7. Signals route on M1 to M7; M8 and
M9 carry only the power mesh, with the block's supply pins on M9.

Every pin is placed from a committed pin table (``flow/reva_pins.txt``), so
that a change of the netlist leaves rev A's pins, and with them rev B's,
where the hand-off views of release 1.6 put them.

Size
----

The plan is about 52,000 cells before scan. ``LINEAR_TAPS`` is set at the
first synthesis to the value nearest that count. The first synthesis gave
these counts before scan, at the slow corner with registers kept:

=====  =========  =====  ======
taps   cells      flops  macros
=====  =========  =====  ======
5      56,202     7,843  11
6      58,923     8,195  11
7      62,197     8,555  12
8      63,402     8,907  12
=====  =========  =====  ======

``LINEAR_TAPS`` is therefore 5, 8% above the plan. From 5 to 7 taps a tap
costs about 2,700 to 3,300 cells (the step from 6 to 7 includes K3 and its
read-modify-write), so the planned 7 taps would have been 20% above it. The
linear path has five taps per path (``h[0]`` to ``h[4]``). The table comes
from the first synthesis, which filled the kernel SRAMs in unit order and
left K3 out at 5 and 6 taps. With the map of section Kernel slots all 12 SRAM
macros are built at every tap count, and the frozen RTL at 5 taps has
56,777 cells before scan, 7,852 flops and 12 macros.

RTL freeze
----------

The RTL was first frozen at the commit that launches bridge requests one
cycle into the data phase, with 11 SRAM macros. It was opened once more for
the kernel map of section Kernel slots, which builds all 12 macros, and is
frozen again at the commit that adds that map. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

The outline is derived from the frozen netlist and written into the
floorplan settings, and the floorplan stage stops if a netlist fills the
frozen core to more than half a point away from 52%. The core is sized for
the cells after the scan swap and the macros at 52%, at an aspect of 3:2,
and rounded to whole rows (0.270 um) and sites (0.054 um):

==============================  =====================
figure                          value
==============================  =====================
cells before scan               7,904.1 um2
growth of the scan swap         572.1 um2
12 SRAM macros                  2,809.0 um2
total                           11,285.2 um2
core area needed at 52%         21,702 um2
core                            180.252 x 120.150 um
                                (445 rows of 3,338 sites)
core area                       21,657 um2
utilization at floorplan        52.1%
die, with the 2.16 um inset     184.572 x 124.470 um
die area                        22,974 um2
==============================  =====================

The die area stays below the goal of 23,300 um2 that the specification's
limits set for the outline.

Rev C and rev C1
----------------

Rev B has no spare cells, so any later change to its function would need
new base layers. Rev C is rev B's routed layout with spare cells in its free
sites, and rev C1 is the first change made on them in metal and vias
alone. Rev A, rev B and the 1.1 GHz grade keep their own builds and
layouts.

Rev C has rev B's function, pins, pin order, outline, modes (``func_b``
and ``shift_b``), constraints and port budgets. Its ECO script
(``flow/eco_revc.tcl``) works on a copy of rev B's routed database. It lays
a grid of about 20 um over the standard-cell rows, finds the free sites
near each grid point by query, and puts one spare group into them in place
of fill. Grid points on a macro, its halo, a channel's hard blockage or the
keep-out move to the free side or are dropped. No other cell is moved,
resized or removed. Each group has its own tie-low cell, to which every
input of the group is tied, the flip-flops' clock, scan-enable and scan-in
pins included, so no spare loads a clock net or joins a chain. Outputs are
left open. The tie nets are routed incrementally and fill is inserted
again after them.

=====================  ==============================================
item                   rev C
=====================  ==============================================
group                  2 ``INVx1``, 2 ``NAND2x1``, 2 ``NOR2x1``,
                       1 ``AOI22x1``, 1 ``OAI22x1``, 1 ``XOR2x2``,
                       1 ``BUFx2``, 2 ``SDFHx1``, 1 ``TIELOx1``
                       (all LVT, the master that the design uses most
                       for each function)
names                  ``spare_<group>_<cell>``
groups                 59, on a grid of 9 x 6 tiles of about 20 x 20 um
spare cells            767, 102.4 um2 (about 1% of the cell area)
reach                  every logic cell within 15 um of a group
=====================  ==============================================

Spare cells serve late changes and not the function, so every cell figure
of rev C and rev C1 gives them apart from the logic.

Rev C1 adds ``STATUS.clip`` and revision 0x02 in ``ID`` (see the Seille-EQ
interface description). A host that runs a high-order ACM profile needs to
know whether the merge tree saturated an output, since a clipped output
feeds the slicer a wrong error and slows adaptation. The change is a patch
in ``eco/`` that make applies to copies of the RTL, the model and the
testbench. Its set term is ``group_valid`` and (I clamp or Q clamp). The
group registers of the merge tree have no reset and hold their last sum
between bursts and through a core reset, so the clamp condition alone
would stay true after a clipped burst. The term is registered in a flip-flop
beside the merge tree, and the sticky bit is a flip-flop beside the status
register, so no new path crosses the core in one cycle. Both flip-flops are
clocked from ungated ``core_clk`` leaves, since a gated leaf would miss
stream 0 or keep a stale 1 through a reset.

The ECO script (``flow/eco_revc1.tcl``) works on a copy of rev C's routed
database and uses spare cells alone:

- It finds the nets that the change taps by simulating rev C's netlist from
  random register states (``flow/eco_taps.py``). A net is a tap when it
  equals one of the change's terms, or its complement, on 16,384 vectors in
  four rounds. The equivalence proofs of the finished layout confirm every
  choice.
- It builds the set term from the high and low halves of each clamp with a
  ``NOR2``, a ``NAND2``, an inverter and an ``AOI22``, and the sticky bit
  with a ``NAND2``, two ``NOR2``, an ``OAI22`` and an inverter.
- Bit 2 of the read data of STATUS gains an inverter and an ``OAI22``
  ahead of the kernel select, and the ID bits 8 and 9 gain two gates each.
- It clocks each new flip-flop from the nearest ungated ``core_clk`` leaf
  whose arrival lies within 20 ps of the tree's median, since a few leaves
  near the root come 110 ps early and would cost the new paths their hold
  margin.
- It stitches each flip-flop into one of the shortest ``core_clk`` chains
  (six chains of 516 flops tie; the ``hclk`` chain is shorter, but a core
  flop on it would need a lockup latch), after the chain flop nearest to it
  whose clock arrives within the same 20 ps, and adds a spare buffer where
  hold at the fast corner misses 10 ps on a new scan path.
- It reroutes only the nets whose connections changed, and adds, removes,
  moves or resizes no cell, fill included.

Compact derivative
------------------

The compact derivative ``seille_eq_compact`` is the block laid out again
in an outline about 12% smaller than rev B's, for a modem line with a
smaller slot. It is built from rev A's synthesized netlist, with rev A's
RTL, period and synthesis settings, so its function, registers and ``ID``
are rev A's. It has rev B's pin groups and pin order, rev B's constraints
under the modes ``func_compact`` and ``shift_compact``, and spare cells
designed in. Rev A, rev B, rev C, rev C1 and the 1.1 GHz grade keep their
own builds.

Outline
~~~~~~~

The core is sized for the cells after the scan swap and the macros at 60%,
at an aspect of 3:2, and rounded to whole rows and sites. The floorplan
stage stops if a netlist fills this core more than half a point away from
60%.

==============================  =====================
figure                          value
==============================  =====================
cells before scan               7,904.1 um2
growth of the scan swap         572.1 um2
12 SRAM macros                  2,809.0 um2
total                           11,285.2 um2
core area needed at 60%         18,809 um2
core                            167.994 x 112.050 um
                                (415 rows of 3,111 sites)
core area                       18,824 um2
utilization at floorplan        59.95%
die, with the 2.16 um inset     172.314 x 116.370 um
die area                        20,052 um2
==============================  =====================

The binding figure is the specification's die-area goal of at most
20,300 um2, 11.6% less than rev B's 22,974 um2. The planned outline is
12.7% less. At the goal the utilization at floorplan could not fall below
about 59.2%.

Floorplan
~~~~~~~~~

The data flow is rev A's: samples enter on the west edge, the products fan
out to the MAC units between the kernel SRAMs, and the merge tree pulls
every term towards the outputs on the north edge. The floorplan is set
from that flow on the smaller core, not scaled from rev A's.

=======================  ==========================================  =============================================
item                     compact derivative                          reason
=======================  ==========================================  =============================================
kernel SRAMs             K0 to K3 on the south edge, K4 to K7 on     Each unit sits beside the SRAM that it reads.
                         the north edge, in four columns from        The 20 um west strip holds the capture
                         x = 20 um at a 27 um pitch (origins at      registers, delay line and input buffers, and
                         22.14, 49.14, 76.14 and 103.14 um),         the last column ends at 111.5 um, west of the
                         mirrored (MY) so that the pins face east    output pins on the north edge.
history SRAMs            H0 to H3 upright (R0) in two columns in     Beside the update engine, with the east
                         the south-east corner, at 137.43 and        column flush with the core edge, since rows
                         161.79 um, rows at 2.16 and 40.18 um        narrower than 14 um beside a macro get no taps
keep-out                 20 x 20 um at the north-east corner         Hard placement blockage and routing
                         (152.314, 96.370 to the die corner)         blockages on M1 to M7, as in rev B
channels                 18.6 um between kernel columns, 25.9 um     The kernel channels carry each column's MAC
                         from K3 and K7 to the history block,        units, and the history channels are soft
                         16 um between history columns and 10 um     blocked, since logic placed there overflows
                         between history rows                        their mouths in global routing
halos                    1.08 um of rows around each SRAM, and a     Every SRAM input needs a few hold buffers at
                         3 um soft blockage along each pin edge      the fast corner (50 ps hold time), so the pin
                                                                     edges keep room for repair
placement density        0.70                                        The cells fill about 62% of the free rows
                                                                     before the tree, so rev A's 0.60 cannot be
                                                                     met; 0.70 spreads the centre below the
                                                                     window limit
=======================  ==========================================  =============================================

The density limit of the compact derivative is 75% in every 40 x 40 um
window of free rows at global placement, windows with less than a tenth
of their area in rows left out. Rev A's 70% cannot hold at an average of
62%. A placement that exceeds the limit changes the floorplan, never the
limit. CI checks it on every landing.

Pins
~~~~

The pins keep rev B's groups by edge and rev B's committed pin order, and
are placed anew along the edges of the smaller die. The samples stand on
the west edge (4.0 to 112.4 um), the 57 outputs on the north edge between
the north kernel row and the keep-out (115.5 to 148.3 um), and AHB, clocks,
resets and test on the south edge (test 4.0 to 21.1 um, clocks and resets
91.8 to 95.8 um, AHB 112.5 to 136.4 um).

SRAM clocks
~~~~~~~~~~~

The SRAMs stay on the register tree. Their clock pins take an arrival early
in the flops' spread, within the skew limit of 80 ps, for two reasons. The
read data leave the kernel SRAMs with less setup margin than any other
SRAM path (about 150 to 190 ps at the slow corner), so an earlier read
clock gives that path more time. The write side has more than 190 ps to
spare, so the hold buffers at the pin edges stay few. Advancing the SRAM
clocks beyond the flops' earliest leaves would cost hold margin into the
SRAMs, whose 50 ps hold time already sets the repair there. ``make
sram-clock-report`` records the arrivals and margins of each SRAM.

Spare cells
~~~~~~~~~~~

The spares are rev C's group on a grid of 8 x 6 tiles of 21.0 x 18.7 um.
A grid point on an SRAM or its zone moves beside each of the SRAM's long
sides, and one in the keep-out is dropped, which gives 59 groups of 13
cells (767 cells, 102.4 um2). They are placed in the free sites nearest
their points after the scan chains are stitched, so the stitcher never
sees them, and are fixed, so that legalization moves the logic around
them. Each group's inputs, the flops' clock, scan-enable and scan-in pins
included, go to the group's own tie-low cell, and the outputs stay open.
The spares and their tie nets are kept from repair, which would otherwise
give every tied pin a tie cell of its own. Every logic cell must lie within
15 um of a group. The inventory (``spares.txt``) goes into the hand-off
views.

The chains hold 7,844 of the design's 7,852 flops. The eight flops of the
reset synchronizers are left off the chains, as in rev A, because a chain
must not end on a synchronizer's first stage. Every cell figure of the
derivative (cells, hold and clock buffers, area and the SLVT share) is
taken over the logic alone, and the spares are counted apart.

Rev D
-----

The modem's ACM controller chooses each link's profile from its margin, and
the slicer error measures that margin. Rev D (``seille_eq_revd``) reports a
mean squared error for each output in two read-only registers, ``MSE0`` and
``MSE1``, and reads revision 0x03 in ``ID``. It is rev C1 with this change
and nothing else, made as an ECO on rev C1's routed database. Rev A, rev B,
rev C, rev C1, the 1.1 GHz grade and the compact derivative keep their own
builds and layouts.

Link-quality measure
~~~~~~~~~~~~~~~~~~~~

For every symbol with ``err_valid``, each of the four error parts (I and Q
of outputs 0 and 1, 15 bits each, Q2.13) is scaled by the half spacing
``2^s`` of the symbol's own profile entry and limited to 8 bits::

   p = sat_8(floor(e / 2^(s-4)))     for s = 4 to 15
   p = sat_8(e * 2^(4-s))            for s = 0 to 3

where ``sat_8`` limits to -128..127. A part is thus the error in units of
1/16 of the half spacing, and a decision error of one full half spacing
gives 16. The slicer works at any shift, so the four small shifts are
scaled up rather than by a negative shift. The symbol's energy is::

   w = pI^2 + pQ^2

at most 2 x 128^2 = 2^15, so ``w`` has 16 bits. It is in units of 1/256 of
the half spacing squared, and reads alike in every profile: an error of
one half spacing on one axis gives 256.

Each output has an average ``M`` with 16 integer and 8 fraction bits (24
bits, reset 0). For every counted symbol::

   d = 256 w - M
   M = M + ceil(d / 256)             for d > 0
   M = M + floor(d / 256)            for d <= 0

The step is rounded away from zero, so it is at least one LSB whenever
``w`` and ``M`` differ. It never overshoots, since its size is at most
``|d|``, and a constant ``w`` is reached exactly. A step rounded down would
stall up to 255 LSB below ``w``, and an average started at 0 with ``w = 1``
would read 0 for good. The weight of a symbol decays by 1/256 per symbol,
so the memory is about 256 symbols (1 us at 250 MBd). ``M`` is at most
``256 x 2^15 = 2^23``, which fits its 24 bits. ``MSEk`` reads the integer
part ``M[23:8]`` in its bits 15:0.

Every symbol with ``err_valid`` counts, in every profile, frozen or not,
and in the adaptation hold-off, except the first ``max(T, 4) - 1`` symbols
after every core reset. Their outputs can rest on samples from before the
reset (see Pipeline), and one undefined saturated error would add 128 to
``M`` and take about 1,600 symbols to decay below 1. A 3-bit count, which
the core reset clears, skips them. The core reset clears both averages,
the count and the pipeline. The fabric reset alone leaves them.

Link-quality pipeline
~~~~~~~~~~~~~~~~~~~~~

The unit (``seille_eq_link_quality``) sits beside the slicer and runs on
ungated ``core_clk``. One squarer serves the four parts, one per cycle,
over the four cycles that ``err_0`` and ``err_1`` are held. The slicer's
choice stage still holds the symbol's shift in the cycle before
``err_valid``, and the unit registers it then, since the next symbol's
shift reaches that stage on the following edge. Cycles count as in the
pipeline table, from the accepting edge ``t0``:

=============  ================================================================
edge           link-quality unit
=============  ================================================================
``t0 + 21``    symbol's shift registered, ``err_0`` and ``err_1`` loaded,
               ``err_valid`` 1 in cycle ``t0 + 21``
``t0 + 22``    scaled part 0 I registered
``t0 + 23``    part 0 Q, square of 0 I
``t0 + 24``    part 1 I, square of 0 Q, energy of 0 I
``t0 + 25``    part 1 Q, square of 1 I, ``w`` of output 0
``t0 + 26``    square of 1 Q, energy of 1 I, ``M`` of output 0 updated
``t0 + 27``    ``w`` of output 1
``t0 + 28``    ``M`` of output 1 updated
=============  ================================================================

A symbol accepted four cycles later follows each step four edges later, and
no register is loaded by two symbols in one edge. Each stage holds one
register, so the squarer and each adder have a whole cycle.

============================  =====  ============================================
register                      bits   function
============================  =====  ============================================
shift                         4      symbol's shift
part index and valid flags    6      which part each stage holds
scaled part                   8      ``p`` of one part
square                        15     ``p^2``, at most 2^14
energy                        16     ``pI^2`` then ``w``
average 0, average 1          48     ``M`` of each output
skip count                    3      symbols skipped since the core reset
============================  =====  ============================================

The read multiplexer of the control registers gains words 5 and 6, and
the AHB slave's register decode widens from words 0 to 4 to words 0 to 6.
Words 7 to 15 still answer ERROR.

Link-quality testbench
~~~~~~~~~~~~~~~~~~~~~~

The patched testbench follows both averages from the model's energies of
each delivered line, and checks every read of ``MSE0`` and ``MSE1`` against
them in every run that reads the registers. Two tests are aimed at the
unit, and run one after the other in one run of the bench
(``+test=registers+rounding+link_quality+mse_reset+clip_reset``). The test
``link_quality`` streams the model's link-quality case: constant
errors from zero, exact decisions and saturated parts, every shift on a
profile of its own, and a core reset in mid-traffic, with reads under
traffic on both sides of the updates. The test ``mse_reset`` checks the
reset value. It sends the case's constant errors (``w`` of 1 and 100) one
symbol at a time, from power-up and again from a core reset that follows
averages away from 0, and reads both registers after every symbol, 267
symbols each time, against the averaging above started from 0. An average
that left the reset at another value reads differently only at a few
counts (from 1/256 with ``w = 1``, only at the 255th counted symbol), so
reads at intervals would miss it.

The last test of that run, ``clip_reset``, checks the interface's rule for
``STATUS.clip`` after a core reset, in 20 rounds. Each output takes tap 0
of its own stream at a gain of 0.25 and tap ``T - 1`` at 1.75, so
full-scale samples saturate it, and so does every output of the first
``max(T, 4) - 1`` symbols after a reset that cuts them off, while samples
within 1000 of 0 never do. A core reset comes in mid-traffic of full-scale
samples, small samples follow, and the host polls ``SYMBOLS`` and writes
the clear in the ``hclk`` cycle after the read that shows
``max(T, 4) + 4`` or more. ``clip`` must then read 0 under the rest of the
traffic and after it. The rounds start their polls one core cycle apart,
so that some of them clear at the count itself.

A read takes its data at edge ``C + 4`` and shows the symbols accepted up
to edge ``C + 1``, since ``SYMBOLS`` counts a symbol two edges after it is
accepted. When it shows ``max(T, 4) + 3``, the last of those
``max(T, 4) - 1`` symbols was accepted at least 16 cycles before the last
symbol that the read counts, so by edge ``C - 15``, and its clip (output 1,
18 edges after acceptance) is set by edge ``C + 3``, the last that the read
sees. The interface's count therefore holds one symbol
of margin at the read, and the clearing write adds its own passage through
the bridge. In simulation of the patched RTL the earliest clear at the
count came 22 core cycles after ``out_valid`` of the last saturated output.
With the count lowered in a copy of the testbench, clears at ``SYMBOLS``
of 3 or more still left ``clip`` at 0, and clears at 2 did not.

Rev D ECO
~~~~~~~~~

The change is a set of patches in ``eco/revd/`` that make applies to
copies of the RTL, the model and the testbench after rev C1's patches, so
rev C1's own build never sees them. The patched RTL is synthesized in full
with rev A's script and settings, and the ECO script (``flow/eco_revd.tcl``)
takes its logic from that netlist into a copy of rev C1's routed database:

- Both netlists are simulated from the same random register states
  (``flow/eco_cones.py``), 16,384 vectors in four rounds. Every register
  whose next state differs, or that is new, is listed, and its input cone
  is taken from the new netlist. Each net of the cone that equals a net of
  rev C1 on every vector is taken from rev C1 instead, unless fewer than 24
  vectors of a round set it apart from a constant, and only the rest of
  the cone is added.
- A read of ``MSE0`` or ``MSE1`` needs both bridge halves out of reset, an
  access in progress and an offset of 0x14 or 0x18, which uniform random
  states almost never give. The bridge's reset flops are therefore drawn
  near 0, the core's access flops near 1, and the offsets from the low
  words. The simulation then finds 31 changed registers: bits 15 to 0 of
  the core's response data, twelve request flops of the fabric bridge and
  three of the AHB slave. The project's own proof of the finished layout
  against the patched RTL confirms every choice. The sign-off command's
  proof against the synthesized patched RTL leaves 7 registers of the
  nonlinear units undecided, which the ECO does not change.
- The new cells are placed at the mean position of the cells that they
  connect to, found over 60 rounds with rev C1's cells held, and are
  legalized into the free sites after the fill there is removed. Every
  other cell is locked meanwhile. Cells of rev C1 whose outputs no longer
  reach a register or port are removed and reported.
- Each new flip-flop is a scan flip-flop clocked from an ungated
  ``core_clk`` leaf near it whose arrival lies within 10 ps of the tree's
  median on rev C1's extracted wires, at most ten new flip-flops to a
  leaf. A wider window cost a new path 51 ps of skew in the first trial.
- Every ``core_clk`` chain takes a share of the new flip-flops that keeps
  the fifteen core chains within one flop of each other (523 or 524), each
  share entering after the chain flop nearest to the flops still left,
  among those whose clocks arrive within 20 ps of the median. A new scan
  path under 10 ps of hold at the fast corner gets a buffer ahead of its
  scan input.
- The new and changed nets are routed incrementally, the rest keep their
  wires, and fill is inserted again.
- Every cell of rev C1 is kept out of repair, so that only new cells are
  sized and only nets are buffered. The new logic is sized on placed wires
  before the first routing, because synthesis gives the new adders its
  smallest cells, which miss the clock by far once placed.
- Timing and hold are repaired on the routed database in the same script,
  in up to three rounds. Setup repair aims at 20 ps, since the new adders
  are ripple chains that only sizing shortens.

At most 1,500 instances may be added, resized or moved, as for rev B.
Rev D keeps rev B's modes, constraints, port budgets and pins.

Low-power derivative
--------------------

The low-power derivative ``seille_eq_lp`` is rev A's function laid out
again in rev B's footprint, with rev B's pins, pin order, keep-out, layers,
power grid and constraints under the modes ``func_lp`` and ``shift_lp``,
and with changes for power only. Its specification's goal is a workload
power of at most 106.6 mW at TT over the streaming part of the workload
run, from ``workload_start_ns`` to ``workload_end_ns``. The power patches
live in ``eco/lp/`` and apply to a copy of the RTL, so the committed RTL
and every other level are unchanged. The ID reads ``0x5E1E0105``, the
outputs are bit-exact with rev A's and a symbol takes four cycles, and the
testbench and its cases run on the derivative unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off power check of rev B (run r12, TT, extracted wires, activity
of the workload run on the routed netlist) gives the figures below. The
streaming window is 1,712 to 11,308 ns of a 12,977 ns run.
``scripts/power_breakdown.py`` writes the full tables, by unit, cell
class, clock gate and SRAM port, into the run record of the low-power
derivative.

=====================================  ==========  =========
figure (mW)                            whole run   window
=====================================  ==========  =========
total                                  118.43      127.41
SRAM clock pins (24 pins)              64.56       64.56
SRAM figure of the limits (2 mW each)  24.00       24.00
clock buffers and clock gates          4.55        5.56
flip-flops                             7.30        9.53
other logic, hold buffers included     15.94       21.50
leakage, all cells                     1.63        1.63
=====================================  ==========  =========

Every SRAM clock pin takes 1.345 pJ on each edge, whether its port is
enabled or not, so the 24 pins draw 2.69 mW each at 1 GHz. In the window
the kernel SRAMs read in 99.9% of the cycles and write in 12.4%, and the
history SRAMs read in 25.0% and write in 99.9%. The datapath's gates that
load every cycle at line rate (operands, products, rounding, kernels and
update) are open in 99.9 to 100% of the window's cycles, and the others in
the phases that they own.

Recoveries
~~~~~~~~~~

Each recovery is listed with its estimated saving, largest first. The SRAM
figures rest on the SRAM's abstract timing and power view, so they are
estimates.

====  ============================================  ==========  ==========  ======================================
no.   recovery                                      window mW   whole mW    taken
====  ============================================  ==========  ==========  ======================================
1     gate each kernel SRAM's write clock with      18.86       19.55       yes
      its write enable (8 pins)
2     gate each history SRAM's read clock with      8.08        8.77        yes
      its read enable (4 pins)
3     write each regressor word only to the         8.08        6.52        no: the goal is met without it, and
      history SRAM that the update reads it from                            its proof needs a record of stale
      (narrowed write enable, 4 pins)                                       words at every read that an update
                                                                            uses
4     gate the kernel SRAMs' read clocks and the    0.02        8.37        yes, with 1 and 2, since every
      history SRAMs' write clocks with their                                SRAM clock pin gets its gate
      enables (12 pins)
5     place each clock gate at the centroid of its  under 0.5   under 0.5   yes
      sinks, and clock the SRAM gates one level
      up the tree (a part of the tree's 5.4 mW
      and the hold buffers' 0.7 mW)
6     downsize and move cells to a higher           at most     at most     no: the leakage of every cell
      threshold voltage where slack allows          0.8         0.8         together is 1.6 mW
7     clock gates for the 588 flip-flops on         at most     at most     no: they draw 0.8 mW with their
      ungated leaves                                0.5         0.5         clock pins, and are left for a
                                                                            later release
8     narrower enables on the existing gates,       not         not         no: not studied beyond the gate
      and operand isolation                         estimated   estimated   shares, which show each datapath
                                                                            gate open only in the phases of
                                                                            its registers (25, 50 or 100%)
====  ============================================  ==========  ==========  ======================================

The gates of recoveries 1, 2 and 4 are estimated to save 27.0 mW in the
window and 36.7 mW over the whole run, less their own power, which puts
the derivative at about 100.5 mW in the window against the goal of
106.6 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM wrapper puts a clock gate on each of the macro's two clock pins,
behind the clock-gate wrapper with ``scan_en`` as its test enable. The
read gate opens on the read enable and the write gate on the write enable,
so each gate drops exactly the edges on which its port is disabled. The
macro loads its read register only on a read-clock edge with the read
enable high and writes only on a write-clock edge with the write enable
high, so on a dropped edge it would neither change a word nor its read
data, and nothing downstream can tell a dropped edge from a taken one. The
read data are used in every cycle that a gate opens: kernel reads load the
kernel registers, the kernel copy, the update adder or the host response,
and history reads feed the update engine. The enables already carry the
core reset, and no gate of an SRAM drives a flip-flop, so no reset is
ORed into them.

The patched wrapper checks in every testbench run that no gate holds an
edge on which its port is enabled, and stops the run if one does. Two
patches in ``eco/lp/negative/`` each drop a needed edge, the reads or the
writes of every odd word, and ``make lp-gate-check-negative`` shows that
the workload run then stops on that check. No gate of the derivative
replaces an existing enable, so no register needs a register-by-register
proof against rev A's RTL. The sign-off command proves the routed netlist
equal to the synthesized patched RTL, and the project's own proof does the
same.

The SRAM model arms its collision error on a write-clock edge with the
write enable low. Behind the gates that edge never comes, so a read and a
write of one word in one cycle would return unknown data with no error. A
collision monitor is therefore bound to every instance of the model in
every testbench run, on the RTL and the netlists of every level. It
reports a read edge with the read enable at 1 and a write edge with the
write enable at 1 at one time on one word, in the model's words. It arms
once both enables have stayed at 0 for 10 ns, which before the first
access happens only in the core reset, so the random or unknown state
before the reset reaches the control flops is never judged. The sign-off
configurations list the monitor beside the model, since the sign-off
command takes no bind among the bench files. ``make
sram-collision-check`` runs the wrapper with and without its gates, and
its negative case shows that a read in the cycle of its write fails on
the monitor while the model alone stays silent behind the gates.

The flow's rule that only tree buffers may drive an SRAM clock pin allows
exactly one clock gate on that path in this derivative, and the clock-tree
stage stops on any other cell.

Layout
~~~~~~

The outline, SRAM places, keep-out, power grid and routing layers are rev
A's, and every pin stands where rev B has it. The netlist may fill the
frozen core within two points of rev A's planned utilization.

- Before the tree is built, every clock gate is moved to the centroid of
  the pins that it clocks and legalized, so that the tree below it starts
  among its sinks. An SRAM's gates then stand at its clock pins.
- A gated SRAM clock pin arrives one gate delay after the leaf that clocks
  its gate, which in the first layout put the SRAM clocks 10 to 15 ps
  later in the flops' spread than rev B's, with 134 more hold buffers
  after the tree. Each SRAM gate is therefore clocked from the net that
  drives its leaf buffer, one level up the tree, so that the pins arrive
  early in the spread as ungated ones do. The SRAM inputs have more than
  200 ps of setup margin at the slow corner, so the earlier clock costs
  nothing there, and it adds time to the kernel read paths, the tightest
  SRAM paths.
- Once the tree is built, each scan chain is walked again and its flops
  are taken leaf by leaf, in the order in which the chain first meets
  each leaf, with the chain's flops and last flop kept. A scan link inside
  one leaf has no skew to cover, so most scan inputs need no hold buffer.
  The new order is written to a chain list of its own
  (``scan_chains_cts.txt``), which the scan checks read and which the
  chain list of the views must equal, while the placed layout keeps the
  stitching's list.
- Insertion delay and skew are judged with the SRAM clock pins among the
  sinks, against the specification's 350 ps and 80 ps at every corner.

Rev E
-----

Rev E ``seille_eq_reve`` is the netlist for the block's next tape-out. It
has rev D's function at the ports and in every register, the low-power
derivative's SRAM clock gates, and spare cells, in a new layout of rev B's
footprint with rev B's pins, pin order, keep-out, layers, power grid and
constraints under the modes ``func_e`` and ``shift_e``. Its goals are the
low-power derivative's: at most 106.6 mW at TT over the streaming window,
a die of at most 23,300 um2 and four cycles per symbol. The ID reads
``0x5E1E0405`` at T = 5, and the outputs are bit-exact with rev D's model.

Sources
~~~~~~~

The build copies ``rtl/``, ``model/`` and ``tb/`` into rev E's folder and
applies the released patches in this order, each without fuzz or offset:

#. rev C1's patches (``eco/revc1_*.patch``);
#. rev D's patches (``eco/revd/``);
#. the low-power derivative's RTL patch (``eco/lp/lp_rtl.patch``);
#. rev E's own patches (``eco/reve/``).

Rev E's RTL patch changes the ID revision to 0x04 and nothing else, and
its model patch changes the model's ID to match. Its testbench patch
changes the expected ID and points the link-quality expectations at rev
E's own folder, ``build/reve/cases/``, which rev E's make writes from rev
E's patched model before any bench, sign-off or CI run of rev E reads it.
Rev E never reads rev D's folder, which rev D's chain writes late in
``make signoff``. Rev D's unit is synthesized with the rest of the block.

The low-power patch touches only the history, kernel store, SRAM wrapper
and storage files, which rev C1's and rev D's patches leave alone, so the
three stack as released. Rev E runs rev D's twelve bench runs, and the
gate checks of the patched SRAM wrapper run in each of them.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

Each SRAM clock pin hangs behind its port's clock gate, and the tree's
insertion and skew are judged with the 24 SRAM pins among the sinks. Rev E
keeps 15 ps of the 80 ps skew limit at every corner, so at each corner an
SRAM pin must arrive no earlier than the latest flop less 65 ps and no
later than the earliest flop plus 65 ps. Within that window the SRAM
paths set the arrival:

- Hold at the SRAM inputs needs 50 ps (the macro's Liberty view) and the
  8 ps hold uncertainty after the SRAM's clock edge. Each ps by which the
  SRAM pin arrives later adds a ps of delay to every short path into it,
  at the fast corner, where those paths are shortest. The SRAM inputs are
  the most numerous endpoints that need hold buffers, so the hold repair
  favours an early SRAM clock.
- Setup through the SRAM outputs starts 218 ps after the SRAM's clock edge
  (the macro's clock-to-output delay) and ends at a flop with the 30 ps
  setup uncertainty. The kernel reads are the tightest of these paths, so
  setup also favours an early SRAM clock, and it bounds the latest
  arrival: an SRAM pin may arrive at most by its read paths' setup slack
  later than it does.
- Setup into the SRAM inputs and hold through the SRAM outputs favour a
  late SRAM clock. They have hundreds of picoseconds of margin at the slow
  corner and 218 ps of clock-to-output respectively, so neither binds.

The SRAM pins must therefore arrive as early as the window allows, but no
earlier than the latest flop less 65 ps. The low-power derivative clocks
its SRAM gates one level up the tree, which puts its SRAM pins ahead of
all its flops (203 to 230 ps at the slow corner against 230 to 255 ps in
run r19), and nothing in that choice holds them within the window. Rev E
clocks each SRAM gate from a leaf of the tree, like every other clock gate,
and the gate's delay then puts the SRAM pins at the early edge of the
flops' spread. Its hold repair at the SRAM inputs is then no longer than
the low-power derivative's (2,702 hold buffers against 2,797 in run r19).

Spare cells
~~~~~~~~~~~

Rev E carries rev C's spare group (two inverters, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, a buffer, two scan flip-flops and a tie-low
cell) on a grid of 20 um, as the compact derivative does, so that every
logic cell lies within 15 um of a group's centre. A grid point on an SRAM
is replaced by points beside its long sides, and points in the keep-out
are dropped. The groups are placed and fixed after the chains are
stitched, every input of a group's cells is on that group's tie-low cell,
and each cell is named ``spare_<group>_<cell>``. The scan plan leaves out
``spare_*`` by name as well. Every cell, buffer and SLVT figure of rev E
is taken over the logic alone, and the spares are counted apart.

Scan
~~~~

Rev E has full scan: every flop except the eight reset synchronizer
flops is on one of the 16 chains, rev D's link-quality flops included.
Once the tree is built, each chain is ordered by leaf as in the low-power
derivative. The chain list of the routed netlist is the one that the
shift simulation reads and the one handed over with the views.

Checks
~~~~~~

Rev E's own checks are the clock tree (insertion at most 350 ps and skew
at most 65 ps at every corner, SRAM pins counted), the SLVT share, the
keep-out, pins and pin order against rev B's table, the scan shift through
every chain, the spares' reach and ties in the floorplan check, rev D's
MSE reset check and the gate checks' negative patches, each with a
negative case. The sign-off command's ``equiv`` and ``rtl`` prove the
routed netlist against the synthesized patched RTL, and the project's own
proof does the same.
