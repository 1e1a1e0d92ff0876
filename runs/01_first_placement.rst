.. ===========================================================================
.. 01_first_placement.rst : first placement and the sign-off LEF views
.. ===========================================================================

==================================
Run 01: first placement of the RTL
==================================

1. Run
======

The first complete RTL (171,885 cells after synthesis, 13,982 registers) was
taken through synthesis, floorplan, scan swap, power grid and placement. The
outline came to 2,863.20 x 1,908.90 um at a starting utilization of 61.88%.
Placement closed with positive slack on both clocks, with the SRAM clock
branch timed 0.6 ns ahead of the registers as the clock plan gives it.

The early sign-off of the placed DEF then stopped before it judged anything.
The run was made again on the next RTL commit (171,820 cells), with the same
flow, and the early check failed the same way:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 6 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot
           file VIA GENERATE rule in technology (viaTop1Array).
   SIGNOFF FAIL xpic (not signed off): 1 passed; failed: placement, sdc,
           constrained, exceptions

2. Cause and fix
================

The flow read the technology LEF of the PDK, whose TopMetal1 via rule is
``viaTop1Array``, while sign-off reads the flow platform's copy of the same
kit, where the rule is ``viagen56`` and the TopMetal1 pitch is 2.28 um instead
of 3.28 um. The grid's TopVia1 arrays were written against a rule that
sign-off's technology does not have, so its DEF reader stopped.

Synthesis and every layout stage now read the platform's LEF and Liberty
views, which are those that sign-off reads, and TopMetal1 takes its tracks
from that LEF.

3. Figures
==========

The table gives the placed figures of this run, before the fix.

=======================  ===========
Figure                   Run 01
=======================  ===========
Synthesized cells        171,885
Die                      2,863.20 x 1,908.90 um
Start utilization        61.88 %
clk setup WNS / TNS      +0.196 / 0 ns
hclk setup WNS           +1.68 ns
West strip density       58.9 %
North band density       63.6 %
East region density      63.7 %
Early sign-off           FAIL (DEF not read)
=======================  ===========

Hold, routing and the full sign-off were not run. The matrix inversion held
74,400 of the cells at this commit, over three times its planned 22,000.
