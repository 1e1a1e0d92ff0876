.. ===========================================================================
.. 02_read_registers.rst : SRAM read registers fenced at their macros
.. ===========================================================================

======================================
Run 02: SRAM read registers placed far
======================================

1. Run
======

The RTL commit with the narrowed matrix inversion (130,360 cells, 14,763
registers) was placed with the platform's views. The outline came to
2,704.80 x 1,803.06 um at 61.90%. The early sign-off passed with SIGNOFF
PARTIAL, but placed setup missed on clk:

.. code-block:: text

   worst slack max -0.288
   tns max -29.648
   u_dbuf.g_prefetch[0].word[421]$_DFF_P_/D (sg13g2_sdfrbpq_2)  5.69  5.98  -0.29 (VIOLATED)

Of the 320 failing endpoints, 235 were prefetch registers of the delay buffer.
The rest lay within 0.15 ns (apply products -0.149 ns, inversion -0.074 ns).

2. Cause
========

Each ``A_DOUT`` pin drives the same bit of both prefetch slots. The placer
drew these registers east toward the read select and the apply lanes, so the
macro's weak output had to be buffered across the block:

.. code-block:: text

   -0.600  -0.600   clock network delay (ideal)
    5.529   4.929 ^ u_dbuf.g_sram[8].u_sram.u_macro/A_DOUT[37]
    0.562   5.491 ^ rebuffer18177/X (sg13g2_buf_1)      load 0.109 pF, slew 0.687
    0.434   5.925 ^ rebuffer41004/X (sg13g2_buf_8)
    0.055   5.980 ^ u_dbuf.g_prefetch[0].word[421]$_DFF_P_/D

With 5.53 ns of clock-to-output at the slow corner and 0.37 ns of scan flop
setup, the read path has about 0.2 ns for wire even with the 0.6 ns clock
lead, so these registers must sit at the pins.

3. Fix
======

Placement now puts every flop whose D pin is on an ``A_DOUT`` net into an
inclusive region over the 25 um register band at its macro's pin edge (96
flops a macro, about half of the band's area). The middle of each pin channel stays
under a soft blockage. The band grew from 20 to 25 um, because at 20 um two
bands that end between rows held over 72% (GPL-0302).

4. Figures
==========

The table compares run 02 with run 03, which added the fence and was built
from the next RTL commit (129,833 cells).

===========================  ============  ============
Figure                       Before        After
===========================  ============  ============
clk setup WNS                -0.288 ns     +0.101 ns
clk setup TNS                -29.648 ns    0
Failing clk endpoints        320           0
SRAM read path, ideal tree   -0.888 ns     -0.499 ns
hclk setup WNS               +2.96 ns      +3.35 ns
East region density          63.1 %        64.2 %
===========================  ============  ============

The ideal-tree figure is the read path without the planned 0.6 ns lead of
the SRAM clock branch. It stays negative, so the clock tree must deliver
that lead. Hold, the clock tree and routing were not run here.
