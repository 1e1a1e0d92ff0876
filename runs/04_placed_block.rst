.. ===========================================================================
.. 04_placed_block.rst : placed block, densities, paths and early sign-off
.. ===========================================================================

=========================
Run 04: the placed block
=========================

1. Run
======

The RTL of commit 122efeb (130,011 cells, 15,034 registers) was built from
synthesis through placement with ``make place`` and judged with
``make early`` and ``make check-floorplan``. A second placement of run 03
from the same checkpoint had given a byte-identical DEF.

Run 03 had left one warning that no repair could clear:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met
   at 576 driver(s), such as u_dbuf.g_sram\[0\].u_sram.u_macro/A_DOUT[24].

The flow platform's Liberty of the SRAM gives every ``A_DOUT`` pin a
``max_capacitance`` of ``"6.4e-14"`` in a library whose unit is 1 pF, where
the kit's own file gives 0.064. Synthesis and layout now read the kit's SRAM
Liberty, so repair holds each read data net under 64 fF. The table compares
the two runs, whose RTL differs by three commits.

============================  ============  ============
Figure                        Run 03        Run 04
============================  ============  ============
A_DOUT nets over their limit  576           0
clk setup WNS                 +0.101 ns     +0.224 ns
SRAM read path, ideal tree    -0.499 ns     -0.288 ns
============================  ============  ============

.. image:: xpic_placed.png
   :width: 800

2. Outline
==========

The outline is derived from the synthesized area with every flop counted at
its scan twin's size. The figures are given below.

==================================  ==================
Quantity                            Value
==================================  ==================
Cells with scan flops               2,066,934 um2
Macros (12 x 596.48 x 118.78 um)    850,199 um2
Core less keep-out at 62%           4,705,052 um2
Core margin (24 sites, 3 rows)      11.52 x 11.34 um
Keep-out inside the core            288.48 x 288.66 um
Die                                 2,710.08 x 1,806.84 um
Aspect                              1.4999
Start utilization                   61.92 %
Macro block                         x 349.92 to 1,582.88, y 11.34 to 1,003.30 um
==================================  ==================

With a = 1.5, margins mx and my and keep-out k, the die height H solves
(a H - 2 mx) (H - 2 my) = 4,705,052 + (k - mx) (k - my), which gives
H = 1,805.7 um. The core is then rounded to 472 rows and 5,598 sites.

3. Cells by unit
================

The unit pass keeps every module and optimises across the borders, so its
total (134,760) is 4% above the flat netlist's 130,011 cells, and logic near a
border is counted where synthesis left it. The counts are listed below.

=======================  ========
Unit                     Cells
=======================  ========
u_interp                 34,803
u_matinv (with recip)    33,939
g_apply[0]               13,697
g_apply[1]               13,604
g_apply[2]               13,597
g_apply[3]               13,560
u_dbuf                   2,750
top                      2,119
u_tracker                1,293
u_corr_h11 to h22        4,843
u_regs                   520
synchronizers, gates     35
=======================  ========

4. Region densities
===================

Density is cell area over row area, by cell centre, after the first
detailed placement and again after timing repair. The regions follow the
floorplan plan.

==========  ==============================  ==========  ==========
Region      Box (um)                        First       Placed
==========  ==============================  ==========  ==========
West        0, 0 to 350, 1,807              55.8 %      58.2 %
Macros      350, 0 to 1,583, 1,003          40.1 %      41.2 %
North       350, 1,003 to 1,583, 1,807      62.1 %      62.6 %
East        1,583, 0 to 2,710, 1,807        64.7 %      65.3 %
Lane 0      1,583, 0 to 2,410, 330          62.1 %      62.1 %
==========  ==============================  ==========  ==========

The east region starts at 65%. The clock tree and hold repair add 15 to 20%
of area, which would take it to about 75%, past the 68 to 74% that routed on
this kit, so its routing is the main risk of this floorplan.

5. Timing
=========

Placed timing is read at the slow corner (1.08 V, 125 C) with 5% derates,
ideal clocks and placement parasitics. The SRAM clock pins are timed 0.6 ns
ahead of the registers, as the clock plan builds them. The worst path of
each group is listed below.

==========================  ===============================================  ========
Group                       Worst endpoint                                   Slack ns
==========================  ===============================================  ========
Accumulator loop            ``u_corr_h21.acc_re[7]``                         +0.621
Lane-sum tree               ``u_corr_h11.sum_im[12]``                        +0.292
Ramp loop                   ``u_interp.g_part[4].ramp[5]``                   +0.590
SRAM read                   ``u_dbuf.g_prefetch[1].word[246]``               +0.312
SRAM read, ideal tree       ``u_dbuf.g_prefetch[1].word[246]``               -0.288
Inversion                   ``u_matinv.scaled[3][18]``                       +0.23
Reciprocal                  ``u_matinv.u_recip.refine_d[6]``                 +0.224
Apply                       ``g_apply[3].u_apply.g_row[0].product[3][24]``   +0.339
Interpolator lanes          ``u_interp.lane_data[137]``                      +0.290
hclk                        ``ahb_hrdata[1]`` (output)                       +3.29
==========================  ===============================================  ========

The worst path of the block is the reciprocal's Newton-Raphson step, from
``u_matinv.u_recip.lookup_q[2]``. The worst lane-sum path starts at the
fabric reset's synchronizer ``u_fabric_seen.stage2``; those from the input
registers have 0.87 ns to spare. Setup TNS is 0 on both clocks.

6. Checks
=========

The early sign-off of the placed DEF gave its best verdict:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 229 s
   SIGNOFF PARTIAL xpic (not signed off): 4 passed; not applicable: placement

The floorplan check passed on the power grid's DEF (aspect 1.4999,
utilization 61.92%) and on the placed DEF (15 chains of 970 or 971 clk flops
and one of 477 hclk flops). Its first pass on this run reported 17 cells in
the keep-out, which only abutted its west edge: the check now treats shapes
that touch within a rounding of 1e-6 um as apart. On a copy with one macro turned R90 and ``in_valid``
moved to the east edge it failed, as it must.

7. Not run
==========

Hold was not judged, since it has no meaning before the clock tree. The
clock tree, routing, extraction and the full sign-off were not run from this
stage. The scan chains were traced by the floorplan check only, and not
shifted in simulation. The routing stage, run on an earlier placement of
this floorplan, reported its worst crowding (up to 140% at 921.6, 547.2 um)
at the east mouth of a pin channel, beside the 40 um gap between the macro
columns.
