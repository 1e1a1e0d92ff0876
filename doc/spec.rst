.. ===========================================================================
.. spec.rst : Chalkstone-XPIC block specification
.. ===========================================================================

===================================
Chalkstone-XPIC block specification
===================================

1. Design
=========

Chalkstone-XPIC is a cross-polarization interference canceller for one
wideband DVB-S2X carrier. It takes timing-recovered symbols of both
polarizations, estimates the 2x2 complex channel from the Walsh-Hadamard
pilot fields of each super-frame, inverts it, and multiplies every symbol
pair by an inverse that is ramped linearly from one pilot field's estimate
to the next. The demodulator carries two instances, one per carrier.

The block is one hardened level, ``xpic``, implemented flat in IHP SG13G2.
The compute clock ``clk`` runs at 160 MHz and the fabric clock ``hclk`` at
80 MHz. The symbol streams carry ``LANES`` symbol pairs per cycle (4), so the
throughput is 640 Msymbol/s. Configuration and readback use a 32-bit
AHB-Lite slave on ``hclk``. Ports and registers are given in the interface
specification (Chalkstone-XPIC interface specification).

1.1 Units
---------

The units are listed below in data-flow order.

============================  ======================  =====  ==============================================
Unit                          Module                  Clock  Function
============================  ======================  =====  ==============================================
Top                           ``xpic``                both   ports, input and output registers, resets
Super-frame tracker           ``xpic_sf_tracker``     clk    configuration switch, grid, pilot flags, chips
Correlation engines (4)       ``xpic_corr``           clk    lane-sum tree, 28-bit saturating accumulator
Matrix inversion              ``xpic_matinv``         clk    gain, normalize, determinant, floor, inverse
Reciprocal                    ``xpic_recip``          clk    table lookup and one Newton-Raphson step
Coefficient interpolator      ``xpic_interp``         clk    estimate and segment queues, step, ramps
Delay buffer                  ``xpic_dbuf``           clk    3,072-symbol beat FIFO on twelve SRAMs
SRAM wrapper (12)             ``xpic_sram_256x48``    clk    RM_IHPSG13_1P_256x48_c2_bm_bist
Apply datapath (LANES)        ``xpic_apply``          clk    2x2 complex multiply, round, saturate
Register file                 ``xpic_ahb_regs``       hclk   AHB-Lite slave, shadow and readback registers
Handshake                     ``xpic_cdc_handshake``  both   4-phase request and acknowledge
Synchronizer                  ``xpic_sync``           any    two-stage synchronizer
Reset synchronizer            ``xpic_reset_sync``     any    asynchronous assertion, synchronous release
Clock gate                    ``xpic_clock_gate``     any    wrapper of ``sg13g2_slgcp_1``
============================  ======================  =====  ==============================================

2. Number formats and arithmetic
================================

Every result is defined in integers below and is bit-exact in the reference
model and the RTL.

2.1 Formats
-----------

The formats below are used throughout.

================  ======  =========================================
Quantity          Bits    Format
================  ======  =========================================
Symbol I, Q       12      signed Q1.11
Lane word         48      ``{y_q, y_i, x_q, x_i}``
Accumulator       28      signed integer, saturating
Channel estimate  20      signed Q2.17 (``H``)
Mantissa          16      signed, shared exponent (``M``)
Inverse term      14      signed Q3.11 (``W``)
Step              40      signed, LSB 2^-35
Ramp register     42      signed, LSB 2^-35, saturating
================  ======  =========================================

The helpers used below are defined once.

* ``sat(n, x)`` clamps ``x`` to ``[-2^(n-1), 2^(n-1)-1]``.
* ``rhu(x, k)`` is ``floor((x + 2^(k-1)) / 2^k)`` for ``k >= 1`` and ``x``
  for ``k = 0`` (round half up).
* ``rne(x, k)`` is ``x / 2^k`` rounded to the nearest integer, ties to even.
* ``rsb(n, x)`` is the number of redundant sign bits of the n-bit value ``x``:
  the largest ``k`` for which ``x`` fits in ``n - k`` bits, at most ``n - 1``.
* A complex product ``a b`` is ``(a.re b.re - a.im b.im, a.re b.im + a.im b.re)``
  and ``conj(a)`` is ``(a.re, -a.im)``.

2.2 Pilot codes and correlation
-------------------------------

The code length is ``N = 2^CODE_LOG2`` (2 to 256), and the code indices of
the two polarizations are ``CODE_X`` and ``CODE_Y`` (below ``N``). Symbol
``t`` of a pilot field (``t = 0`` at the field's first symbol) carries the
chip ``c(code, t) = +1`` when ``popcount(code & (t mod N))`` is even, and
``-1`` otherwise.

Correlation engine ``h_ij`` (i the received polarization, j the code's
polarization) adds, on every beat of a pilot field,

``sum = sum over lanes n of c(CODE_j, t_n) * s_i[n]``

separately for I and Q (15 bits), where ``s_x`` and ``s_y`` are the lane's
x and y symbols and ``t_n`` the lane's field index. On the first beat of a
field the accumulator loads ``sum``, on every later beat it becomes
``sat(28, acc + sum)``. The value after the field's last beat is the
field's correlation ``A_ij``. Engines: ``h11`` x against code x, ``h12``
x against code y, ``h21`` y against code x, ``h22`` y against code y.

2.3 Estimate gain
-----------------

The estimate gain ``G = GAIN_MANT * 2^-GAIN_SHIFT`` (16-bit unsigned
mantissa, shift 0 to 31) is programmed as ``2^17 / (L a_int)``, where
``a_int`` is the pilot amplitude in Q1.11 LSB. For each real part,

``H_ij = sat(20, rhu(A_ij * GAIN_MANT, GAIN_SHIFT))``

so that ``H`` is the channel itself in Q2.17.

2.4 Matrix inversion
--------------------

The inverse ``W = H^-1`` is formed as below. No multiplier is wider than
16 x 16 bits.

1. Normalize: ``u = min(rsb(20, v))`` over the eight real parts of ``H``,
   limited to 19. ``M_ij = floor(H_ij * 2^(u-4))`` (16 bits).
2. Determinant: ``D = M11 M22 - M12 M21`` (33 bits per part, exact).
3. Normalize: ``v = min(rsb(33, D.re), rsb(33, D.im))``, limited to 32.
   ``Dn = floor(D * 2^(v-17))`` (16 bits per part).
4. Magnitude: ``Q = Dn.re^2 + Dn.im^2`` (32 bits, unsigned). When ``Q = 0``
   the determinant is zero. Otherwise ``w`` is the count of leading zeros of
   ``Q`` in 32 bits and ``q = floor(Q * 2^w / 2^16)``, with bit 15 set.
5. Exponent: ``|det H|^2 = (q / 2^15) * 2^X`` with ``X = 13 - w - 2v - 4u``
   (signed, 9 bits).
6. Floor: the field is below the floor when ``Q = 0``, or when
   ``FLOOR_MANT != 0`` and (``X < FLOOR_EXP``, or ``X = FLOOR_EXP`` and
   ``q < FLOOR_MANT``). The floor is ``(FLOOR_MANT / 2^15) * 2^FLOOR_EXP``
   with bit 15 of ``FLOOR_MANT`` set (a floor of 0.1 is 0xCCCD with
   exponent -4), and ``FLOOR_MANT = 0`` disables it for every non-zero
   determinant.
7. Reciprocal (``xpic_recip``): ``r0 = RECIP_TABLE[q[14:8]]``, where
   ``RECIP_TABLE[i] = min(65535, floor(2^31 / (32768 + 256 i + 128) + 1/2))``
   for i = 0 to 127. Then ``p = q r0`` (32 bits),
   ``d = floor((2^32 - p) / 2^17)`` (16 bits),
   ``r1 = min(65535, floor(r0 d / 2^14))``. ``r1 / 2^16`` approximates
   ``2^15 / q`` with an error between -6 and 0 LSB of ``2^31 / q``, since
   both truncations round down.
8. Scaled adjugate: ``adj = [[M22, sat(16, -M12)], [sat(16, -M21), M11]]``,
   ``T_ij = adj_ij conj(Dn)`` (33 bits per part),
   ``Tn_ij = sat(16, floor(T_ij / 2^16))``, ``P_ij = Tn_ij r1`` (32 bits,
   r1 taken as unsigned). The saturation acts only when an adjugate term and
   ``Dn`` are both near ``-32768 - 32768j``.
9. Scale: ``z = 24 - u - v - w``. For ``z > 0``, ``W_ij = sat(14, rhu(P_ij, z))``;
   for ``z <= 0``, ``W_ij = sat(14, P_ij * 2^-z)``.

The steps share eight multipliers, whose operands are selected by the
inversion's stage register. Each multiplier has its own registered copy of
the seven stage bits that select its operands, equal to them in every cycle
(an assertion checks it in simulation), so that no stage bit drives the
select gates of all sixteen operands.

When the field is below the floor, its effective inverse is the previous
effective inverse, and the status bit ``FLOOR`` is set. The effective
inverse starts as the identity (``W11 = W22 = 2048``, the rest zero) at
``rst_n`` and is not changed by a grid restart.

2.5 Ramp
--------

An interval with near inverse ``Wa`` and far inverse ``Wb`` and the step
reciprocal ``R = STEP_RECIP * 2^-24`` (24-bit unsigned, programmed as
``round(2^24 / P)``) gives, for each real part, the step
``s = (Wb - Wa) * STEP_RECIP`` (40 bits, exact). Symbol ``j`` of the
interval (``j = 0`` first) uses the ramp value ``rho_j``, with
``rho_0 = Wa * 2^24``, ``rho_(j+4) = sat(42, rho_j + 4 s)`` from beat to
beat, and lane ``n`` of the beat taking ``sat(42, rho + n s)``. The term
applied is ``sat(14, rhu(value, 24))``. A held segment uses ``s = 0``.

2.6 Apply
---------

For each lane, with ``x = x_i + j x_q`` and ``y = y_i + j y_q``,
``out_x = W11 x + W12 y`` and ``out_y = W21 x + W22 y`` are formed at full
precision (28 bits per part, LSB 2^-22), then each part is
``sat(12, rne(value, 11))``.

3. Operation
============

3.1 Grid and intervals
----------------------

The configuration gives the first-field offset ``F``, the pilot period ``P``
and the field length ``L`` in symbols. All are multiples of ``LANES``, so
fields start and end on beat boundaries. The ranges are
``128 <= P <= 2048``, ``N <= L <= min(512, P/2)`` with ``L`` a multiple of
``N``, and ``0 <= F < P``, and ``CODE_X`` differs from ``CODE_Y``. Accepted
``in_sosf`` beats must be at least 1,024 symbols apart, so that no more than
four markers are in the buffer at once. Other values are not supported.
A ``P`` above 2,048 is outside these ranges, but the grid counters take all
twelve bits of ``PERIOD``: while ``P + L + 184`` symbols fit the 3,072 of the
buffer (section 4), fields start and ``in_sosf`` agrees at multiples of ``P``
and the output is as this section defines, and with ``P + L`` above 3,072
the buffer overflows (``OVERRUN``).

Within one grid, fields complete ``P`` symbols apart. A restart can make the
new grid's first field complete as soon as one beat after the old grid's
last field, so the inversion takes a second field while the first is in
flight and processes both in order.

The grid is anchored at the ``in_sosf`` beat that starts it. Fields start at
``anchor + F + m P`` for m = 0, 1, ... and last ``L`` symbols. An ``in_sosf``
at a position that is a multiple of ``P`` symbols after the anchor agrees
with the grid and changes nothing. An ``in_sosf`` that disagrees restarts
the grid at its beat.

The accepted stream is divided into segments, each a run of whole beats.

* A ramped segment runs from the start of field k to the beat before field
  k+1 starts, when both fields complete in one grid. It holds ``P`` symbols
  and is ramped from ``W_eff(k)`` to ``W_eff(k+1)`` with the ``STEP_RECIP``
  that was active at the start of field k.
* Every other run of beats is a held segment: from the first accepted beat
  to the first field start, an interval cut by a restart or a configuration
  change, and the beats between a restart and the new grid's first field.
  It uses the effective inverse of the newest field completed, in stream
  order, by the segment's last beat (the identity if no field has completed
  since ``rst_n``), with no ramp.

Every accepted beat leaves exactly once and in order. After ``OVERRUN``
(input outside the supported ranges) the output is not defined until
``rst_n``. A ramped segment leaves only once ``W_eff(k+1)`` is known, and a
held segment once its inverse is known. The held segment before a grid's
first field has its inverse when it starts, so its beats leave as they
arrive, without waiting for the beat that ends it. ``out_sosf`` is set on the
beat that carried an accepted ``in_sosf``. The estimate gain and the floor of a field are those active at
the field's first beat.

3.2 Configuration switch
------------------------

The active configuration is disabled after ``rst_n``, and no beat is
accepted while it is. A commit copies the shadow configuration into the
next-configuration register, which becomes ready 4 ``clk`` cycles after the
copy. A later commit replaces a waiting configuration and restarts that
count. At the first accepted-or-dropped ``in_sosf`` beat while it is ready,
the next configuration becomes active and the cases below apply. The block
is running while a grid runs, disabled while the active configuration is
disabled, and in a drain from a drain's start until a grid starts after it.

=================  =======================================  ==============================================
Block              New configuration                        Action at the ``in_sosf`` beat
=================  =======================================  ==============================================
any                disabled                                 the beat and later beats are dropped; the
                                                            current segment ends held; the buffer drains
disabled or in a   enabled, buffer empty                    the grid starts at this beat, which is accepted
drain
disabled or in a   enabled, buffer not empty                drain: the beat and later beats are dropped
drain                                                       until the buffer is empty, and the grid then
                                                            starts at the next ``in_sosf``
running            enabled, grid equal, ``in_sosf`` agrees  nothing changes but the field parameters
running            enabled, ``P + L`` not shorter           the current segment ends held; the grid
                                                            restarts at this beat, which is accepted
running            enabled, ``P + L`` shorter than active   drain, as above
=================  =======================================  ==============================================

The grid is equal when ``F``, ``P``, ``L``, ``CODE_LOG2``, ``CODE_X`` and
``CODE_Y`` are all equal. A grid therefore starts on an empty buffer, or
restarts behind at most the backlog of a grid whose ``P + L`` is not longer
than its own, so its intervals never queue behind more beats than the
interpolator's queues and the latency limit allow. The drain keeps the
estimate-to-apply latency within its limit, because input and output both
carry one beat a cycle and a backlog of ``(P + L) / LANES`` beats could not
otherwise shrink. Inside a drain an enabled configuration, an equal grid
included, takes effect and the drain goes on until the buffer is empty. Each
beat that is dropped while the active configuration is enabled, during the
drain or while waiting for the ``in_sosf`` after it, sets ``GAP``, and so
does the ``in_sosf`` beat that starts a drain.

The drain ends when the buffer is empty; the first ``in_sosf`` after that
starts the grid and is accepted. ``PENDING`` stays set from a commit until
the configuration takes effect and, when that starts a drain, until the grid
starts after it or a disabled configuration takes effect.

A commit captured at a ``clk`` edge can switch at the fourth edge after it
at the earliest. A commit and a ready switch in one cycle switch the
configuration that was waiting, and the new one waits. The tracker sees
``hresetn`` through a two-stage synchronizer. An ``in_sosf`` that the input
register samples at the first ``clk`` edge after ``hresetn`` falls, or
earlier, can still switch the waiting configuration, one sampled at the third
edge or later finds it discarded, and one sampled at the second edge can
meet either outcome.

A waiting configuration is discarded, and ``DISCARD`` set, when the
synchronized fabric reset arrives before it takes effect, because the
shadow data may have changed during the copy.

3.3 Estimate-to-apply latency
-----------------------------

Latency runs from the ``clk`` edge that samples the beat holding the last
symbol of pilot field k+1 at the input to the edge that launches the beat
holding the first corrected symbol of interval k at the output. The limit is
40 cycles. The budget below is kept by the RTL.

=============================================  ======
Stage                                          Cycles
=============================================  ======
Input register                                 1
Lane-sum tree and last accumulation            2
Capture and estimate gain                      4
Inversion                                      14
Step set-up and lane terms                     5
Apply                                          3
Output register                                1
Total                                          30
=============================================  ======

The count starts at the sampling edge, so the output register's edge is the
30th after it. A field that completes while the inversion is busy with the
previous one (only the first field after a restart) waits for it, and no
interval's far estimate is such a field. The remaining 10 cycles are the
margin for timing fixes.

A held beat leaves by 40 cycles after the edge that samples the beat that
releases it, or by one cycle after the deadline of the beat before it,
whichever is later. Each grid start while earlier beats wait adds 5 cycles
to the deadlines of those beats and of all later ones. A beat of the held segment before a grid's first field
releases itself, and any other held beat is released by the beat that ends
its segment (the ``in_sosf`` of a restart or a switch). On an otherwise
empty buffer a beat that releases itself leaves 10 or 11 cycles after its
sampling edge when it starts the grid and 6 cycles after it otherwise, and
behind earlier beats it leaves at most 5 cycles after the beat before it.

4. Delay buffer
===============

The delay buffer is a first-in first-out store of beats. A buffer word is
one address of all twelve macros and holds 12 symbols, three beats at four
lanes, with symbol ``4 b + n`` (beat b of the word, lane n) in macro
``4 b + n``. Each word is written once and read once, so each macro needs at
most two accesses in every three cycles. A read has priority, and a write
waits at most one cycle. The staging register holds two words, and the read
side prefetches up to two words. Beats of a word not yet written are read
from the staging register, so a held segment leaves without waiting for
later input. The worst occupancy is ``P + L + 4 x 40 + 24 = 2,744``
symbols of the 3,072.

The head's source (a prefetched word, the staged word or a beat under
construction) and its beat are decided one edge ahead from the pointers'
next values and held in a registered one-hot select, one copy for each
lane, so that the head multiplexers start at registers; the decision is the
same in every cycle as one made from the present pointers, which an
assertion checks in simulation. Head valid is registered the same way.

The read data register of each macro is placed at its ``A_DOUT`` pins with
no logic between, because the macro's clock-to-output is 5.3 ns of the
6.25 ns period at the slow corner. Bit masks are tied to ones, ``A_DLY`` to
1 and the BIST inputs to 0.

5. Clocks and resets
====================

5.1 Clocks
----------

``clk`` (160 MHz) and ``hclk`` (80 MHz) are asynchronous. In the scan shift
mode both run at 25 MHz. Register groups with an enable are clock gated by
``xpic_clock_gate``, whose test enable is ``scan_en``.

5.2 Resets
----------

``rst_n`` resets the compute domain. It is asserted asynchronously and
released through ``xpic_reset_sync``. The active configuration becomes
disabled, and a waiting configuration is dropped, without ``DISCARD``. The
buffer, queues and pipelines are emptied, and the effective inverse returns
to the identity. The fabric domain keeps its shadow configuration, and a
commit while the compute domain is in reset gets an ERROR response. A
handshake that the reset interrupts is dropped and flagged ``LOST`` in the
fabric domain.

Each domain takes the other's reset as data through a two-stage
``xpic_sync`` with no reset of its own, so that all its registers see the
assertion and the release in the same cycle, two or three cycles of their
own clock after the pin changes.

``hresetn`` resets the fabric domain. It is released synchronously to
``hclk`` by the system and drives the fabric registers directly, so the
slave takes a transfer in the first cycle after release. The compute domain
keeps running on its active configuration. A waiting configuration is
discarded (section 3.2).

The minimum lengths follow from what each reset must clear.

=========  =====================  ===================================================
Reset      Minimum low time       Reason
=========  =====================  ===================================================
rst_n      4 ``hclk`` cycles      the fabric domain must see it through two stages
hresetn    3 ``hclk`` cycles      the compute domain must see it through two stages
=========  =====================  ===================================================

6. Size and floorplan
=====================

6.1 Lane count
--------------

The first synthesis at ``LANES`` = 4, with scan-ready flip-flops and clock
gates, gave the cells by unit below (run 04 of the run records). The block
comes to 130,011 cells against the planned 105,000.

==========================  ========  =======
Unit                        Cells     Plan
==========================  ========  =======
Coefficient interpolator    34,803    6,000
Matrix inversion            33,939    22,000
Apply lanes (4)             54,500    48,000
Delay buffer                2,750     12,000
Correlators (4)             4,843     6,000
Tracker                     1,293     1,500
Top level                   2,119     5,000
Register file               520       4,000
==========================  ========  =======

At ``LANES`` = 2 the apply lanes and the interpolator's lane terms halve,
which gives an estimated 100,000 cells, nearer the plan (not synthesized). The throughput target of
640 Msymbol/s needs one symbol pair per lane per cycle at 160 MHz, so four
lanes, and ``LANES`` stays 4. The excess is in the interpolator, whose eight
40-bit steps and 32 lane terms are wider than the plan assumed, and in the
inversion, whose shared multipliers still carry 17-bit operands and wide
shifters.

6.2 Outline
-----------

The die is a rectangle 1.5 times as wide as tall. Utilization is the area
of standard cells and macros over the core area less the keep-out, 62% at
the start. With 2,066,934 um2 of cells with scan flops and 850,199 um2 of
macros, the core less the keep-out is 4,705,052 um2. With core margins of
11.52 and 11.34 um and the 300 um keep-out, the height H solves
``(1.5 H - 23.04)(H - 22.68) = 4,705,052 + 288.48 x 288.66``, so the die is
2,710.08 x 1,806.84 um (472 rows), with a starting utilization of 61.92%.
The outline is fixed at these figures (472 rows of 5,598 sites), so an RTL
change after the freeze moves only the starting utilization.
The keep-out is the die's south-east corner, 300 x 300 um.

6.3 Regions
-----------

The macros stand in two columns of three back-to-back pairs between x 350
and 1,610 um from y 0, with a 67.2 um gap between the columns that holds no
cells, and with their pins facing a 90 um pin channel in each pair (lower
macro MX, upper R0). Pair b holds beat b of the buffer word, the west
column lanes 0 and 1 and the east column lanes 2 and 3, so that each lane's
head select draws from one column. The read data registers are fenced into a
25 um band at each macro's pin edge. The west strip holds the input
registers, correlators, tracker and write staging, the north band the
inversion, register file and interpolator, and the east region the apply
lanes and output registers. Symbols enter on the west edge and leave on the
east edge above the keep-out, lane 0 south to lane 3 north. The AHB-Lite
port, ``irq`` and the clocks sit on the north edge and the test ports on the
south edge between the macros and the keep-out.

6.4 Power and clocks
--------------------

The grid has Metal1 rails, Metal5 straps over the macros that cross their
upright Metal4 supply pins, and TopMetal1 stripes that are the block's
supply pins. TopMetal2 is left to the chip and nothing is drawn over the
keep-out. Signals route on Metal2 to Metal5. The ``clk`` tree drives the
SRAM clock pins from a branch of its own that leads the mean register
arrival, so the read data registers gain setup margin and the macro inputs
gain hold margin.

7. Test
========

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` registers and
chain 15 the ``hclk`` registers. With ``test_mode`` high the compute reset
synchronizer is bypassed, so the reset pins control every register that has
a reset, and the SRAMs are disabled. No chain ends on a synchronizer's first
stage.
