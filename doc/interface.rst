.. ===========================================================================
.. interface.rst : Chalkstone-XPIC ports and registers
.. ===========================================================================

=======================================
Chalkstone-XPIC interface specification
=======================================

1. Ports
========

All inputs are sampled and all outputs launched on the rising edge of the
clock named in the table. ``LANES`` is 4, so the symbol buses are 192 bits.

=================  ======  ===============  =====  ==================================================
Port               Dir     Width            Clock  Function
=================  ======  ===============  =====  ==================================================
``clk``            in      1                       compute clock, 160 MHz
``rst_n``          in      1                       compute reset, asserted low, asynchronous
``in_valid``       in      1                clk    a beat is on ``in_data``
``in_sosf``        in      1                clk    lane 0 of this beat is a super-frame's first symbol
``in_data``        in      ``LANES*48``     clk    lane n in bits ``48n+47:48n``, ``{y_q, y_i, x_q, x_i}``
``out_valid``      out     1                clk    a corrected beat is on ``out_data``
``out_sosf``       out     1                clk    this beat carried an accepted ``in_sosf``
``out_data``       out     ``LANES*48``     clk    as ``in_data``
``hclk``           in      1                       fabric clock, 80 MHz
``hresetn``        in      1                hclk   fabric reset, asserted low, released synchronously
``ahb_hsel``       in      1                hclk   AHB-Lite slave select
``ahb_haddr``      in      12               hclk   byte address
``ahb_htrans``     in      2                hclk   transfer type
``ahb_hwrite``     in      1                hclk   write
``ahb_hsize``      in      3                hclk   transfer size; only 2 (word) is accepted
``ahb_hburst``     in      3                hclk   burst type, not used
``ahb_hprot``      in      4                hclk   protection, not used
``ahb_hwdata``     in      32               hclk   write data
``ahb_hready``     in      1                hclk   the bus is ready
``ahb_hreadyout``  out     1                hclk   the slave is ready
``ahb_hresp``      out     1                hclk   1 for ERROR
``ahb_hrdata``     out     32               hclk   read data
``irq``            out     1                hclk   any enabled status bit is set
``scan_en``        in      1                       scan shift enable, also the clock gates' test enable
``test_mode``      in      1                       bypasses the reset synchronizer, disables the SRAMs
``scan_in``        in      16                      scan chain inputs
``scan_out``       out     16                      scan chain outputs
=================  ======  ===============  =====  ==================================================

There is no backpressure. ``out_valid`` is low while ``rst_n`` is low and
for the cycles it takes the block to release the next beat. ``out_data``
holds its value while ``out_valid`` is low, except at the first ``clk`` edge
after ``rst_n`` falls, when the output register takes the apply pipeline's
last word. ``ahb_hreadyout``
is high during reset.

2. Bus protocol
===============

The slave answers every transfer with OKAY and no wait state, except the
cases below, which get the two-cycle ERROR response (``ahb_hreadyout`` low
and ``ahb_hresp`` high, then both high). A transfer with ERROR has no effect.
``ahb_hreadyout`` is low only in the first cycle of an ERROR response.

* Any transfer with ``ahb_hsize`` other than 2.
* A write to a shadow register (0x008 to 0x028) while ``COMMIT_BUSY`` is set.
* A write to ``COMMIT`` while ``COMMIT_BUSY`` is set or the compute domain
  is in reset.
* A write to ``SNAPSHOT`` while ``SNAP_BUSY`` is set or the compute domain
  is in reset.

Reads of unmapped addresses and of ``COMMIT`` and ``SNAPSHOT`` return zero,
and writes to unmapped addresses or to read-only registers are ignored, with
OKAY.

The fabric domain sees ``rst_n`` through a two-stage synchronizer. A
``COMMIT`` or ``SNAPSHOT`` write whose address phase ends at the fourth
``hclk`` edge after ``rst_n`` falls, or later, is refused as made while the
compute domain is in reset. One whose address phase ends at the second edge
or earlier is taken, and one that ends at the third edge can meet either
outcome. ``COMPUTE_RESET`` follows the same synchronizer.

3. Registers
============

Offsets are bytes from the block's base. Shadow registers reset to the
values given and reach the compute domain only through a commit. The
snapshot registers are fabric registers. ``hresetn`` clears them, and
``rst_n`` leaves them until the next snapshot.

==========  ===============  ====  ============  ============================================================
Offset      Name             Type  Reset         Fields
==========  ===============  ====  ============  ============================================================
0x000       ``ID``           RO    0x58504943    block identifier
0x004       ``PARAMS``       RO    0x00000004    [3:0] LANES
0x008       ``CTRL``         RW    0x00000000    [0] ENABLE
0x00C       ``FIRST``        RW    0x00000000    [10:0] F, first-field offset in symbols
0x010       ``PERIOD``       RW    0x00000800    [11:0] P, pilot period in symbols (2048 encoded as 0x800)
0x014       ``FIELD``        RW    0x00000020    [9:0] L, field length in symbols
0x018       ``CODE``         RW    0x00010005    [3:0] CODE_LOG2, [15:8] CODE_X, [23:16] CODE_Y
0x01C       ``GAIN``         RW    0x00118000    [15:0] GAIN_MANT, [20:16] GAIN_SHIFT
0x020       ``STEP``         RW    0x00002000    [23:0] STEP_RECIP
0x024       ``FLOOR``        RW    0x00000000    [15:0] FLOOR_MANT, [23:16] FLOOR_EXP (signed)
0x028       ``RESERVED``     RW    0x00000000    not used
0x030       ``COMMIT``       WO    0             [0] CONFIG: copy the shadow configuration; [11:8] CLEAR
                                                 mask; [12] clear ``LOST``
0x034       ``STATUS``       RO    see below     status bits
0x038       ``IRQ_EN``       RW    0x00000000    [3:0] enables for the sticky status bits
0x03C       ``SNAPSHOT``     WO    0             [0] request a snapshot
0x040       ``EST_H11``      RO    0             [19:0] H11.re, snapshot of H of the newest completed field,
                                                 0 until a field completes after ``rst_n``
0x044       ``EST_H11I``     RO    0             [19:0] H11.im
0x048       ``EST_H12``      RO    0             [19:0] H12.re
0x04C       ``EST_H12I``     RO    0             [19:0] H12.im
0x050       ``EST_H21``      RO    0             [19:0] H21.re
0x054       ``EST_H21I``     RO    0             [19:0] H21.im
0x058       ``EST_H22``      RO    0             [19:0] H22.re
0x05C       ``EST_H22I``     RO    0             [19:0] H22.im
0x060       ``INV_W11``      RO    0             [13:0] W11.re, [29:16] W11.im, snapshot of the effective
                                                 inverse, after the floor hold
0x064       ``INV_W12``      RO    0             [13:0] W12.re, [29:16] W12.im
0x068       ``INV_W21``      RO    0             [13:0] W21.re, [29:16] W21.im
0x06C       ``INV_W22``      RO    0             [13:0] W22.re, [29:16] W22.im
0x070       ``FIELDS``       RO    0             fields completed since ``rst_n``, those below the floor
                                                 included, snapshot
0x074       ``SNAP_STATUS``  RO    0             compute status bits [7:0] at the snapshot
==========  ===============  ====  ============  ============================================================

Values in the H and W registers are sign-extended to 32 bits in their
fields' upper bits where a field ends the register (H registers [31:20]).
``INV_W`` bits 15:14 read zero and bits 31:30 repeat the sign of the
imaginary part. Other bits outside the named fields, and all of
``RESERVED``, read zero, and writes to them are ignored.

Every accepted write to ``COMMIT`` runs the commit handshake, also with
``CONFIG`` and the clear mask at zero.

``STATUS`` bits:

=====  =================  ======  ===========================================================
Bit    Name               Domain  Meaning
=====  =================  ======  ===========================================================
0      ``FLOOR``          clk     sticky: a field was below the determinant floor
1      ``GAP``            clk     sticky: a beat was dropped while enabled (drain or wait)
2      ``DISCARD``        clk     sticky: a waiting configuration was discarded by ``hresetn``
3      ``OVERRUN``        clk     sticky: a queue or the buffer overflowed (unsupported input)
4      ``ACTIVE``         clk     level: the active configuration is enabled
5      ``PENDING``        clk     level: a configuration waits to take effect, or a drain
                                  runs or waits for the ``in_sosf`` that ends it
6      ``COMPUTE_RESET``  clk     level: the compute domain is in reset
8      ``COMMIT_BUSY``    hclk    level: the commit handshake is in flight
9      ``SNAP_BUSY``      hclk    level: the snapshot handshake is in flight
10     ``LOST``           hclk    sticky: a handshake was dropped by ``rst_n``; cleared by a
                                  write of 1 to ``COMMIT`` bit 12
=====  =================  ======  ===========================================================

Bits 0 to 6 are read through two-stage synchronizers, so they follow the
compute domain by two to three ``hclk`` cycles. ``irq`` is the OR of
``STATUS[3:0] & IRQ_EN[3:0]``, registered in ``hclk``.

4. Handshake timing
===================

The times below count from the ``hclk`` edge that ends the data phase of the
``COMMIT`` or ``SNAPSHOT`` write, at 160 MHz and 80 MHz. The rows of the
compute status bits count instead from the event, which for a beat is the
``clk`` edge that samples it at the input, to the bit's register, ahead of the
synchronizers of section 3.

====================================================================  =====================================
Event                                                                 Time
====================================================================  =====================================
The copy is made in the compute domain                                within 4 ``hclk`` cycles
A configuration takes effect at an ``in_sosf``                        not before 5 ``clk`` cycles; at every
                                                                      ``in_sosf`` from 20 ``clk`` cycles on
``irq`` falls after a clear of every enabled bit                      within 9 ``hclk`` cycles
``COMMIT_BUSY`` clears                                                within 12 ``hclk`` cycles
``SNAP_BUSY`` clears                                                  within 12 ``hclk`` cycles
``GAP``, ``ACTIVE`` and ``PENDING`` follow their events               within 1 ``clk`` cycle
``DISCARD`` follows ``hresetn``                                       within 4 ``clk`` cycles
``FLOOR`` follows the last beat of its field                          within 21 ``clk`` cycles, or 37 for a
                                                                      field that waits for the inversion
====================================================================  =====================================

5. Requests that meet
=====================

The outcome of requests that reach one resource together is given below.

=================================================  =====================================================
Case                                               Outcome
=================================================  =====================================================
Write to a shadow register during a commit         ERROR, the shadow register keeps its value
Commit while a configuration is waiting            the new one replaces it and its 4-cycle count restarts
Status clear and a new event of that bit together  the event wins, the bit stays set
Status clear with ``CONFIG`` = 0                   only the status bits are cleared, the waiting and
                                                   active configurations are unchanged
Snapshot in flight and a read of its registers     the read returns the previous snapshot until all
                                                   snapshot registers change, together in one ``hclk``
                                                   cycle, up to 4 ``hclk`` cycles before ``SNAP_BUSY``
                                                   clears; once ``SNAP_BUSY`` reads 0 they hold the new
                                                   snapshot
``hresetn`` during a commit                        the handshake is dropped; a configuration already
                                                   copied is discarded before it can take effect
``rst_n`` during a commit or snapshot              when the fabric domain sees ``rst_n`` (section 2)
                                                   while the request is out, the handshake is dropped
                                                   and ``LOST`` set; once the acknowledge has
                                                   returned the handshake is complete, a snapshot
                                                   holds the values taken, and ``rst_n`` clears a
                                                   copied configuration as it clears the active one
Commit while the compute domain is in reset        ERROR
=================================================  =====================================================
