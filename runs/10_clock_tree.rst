.. ===========================================================================
.. 10_clock_tree.rst : tree depth, buffer distance and the SRAM branch
.. ===========================================================================

=====================================================
Run 10: clock tree depth and the SRAM clock branch
=====================================================

1. Runs
=======

The tree settings were first tried on a scratch placement of the first
netlist (173,066 cells, a 2,640 x 1,760 um die with the macros in two
columns). ``flow/cts.tcl`` then ran on the placed checkpoints of runs 01, 02
and 03 as they came, with the three versions of the SRAM branch below in
that order. Figures are at the slow corner with placement parasitics unless
said otherwise.

2. Tree depth
=============

With ``sg13g2_buf_2`` among the tree cells and a buffer distance of 150 um
(which the tree builder raised to 151.2 um), the clk tree came out 28 to 34
levels deep, with 5,710 buffers for 13,493 sinks and 3.8 ns of insertion
delay. The port budgets and the SRAM read path both pay for every nanosecond
of latency, so the tree cells were narrowed and the distance widened. The
trials are listed below.

=======================================  =======  ======  ================  ==========
Tree cells and distance                  Buffers  Levels  Latency (ps)      Skew (ps)
=======================================  =======  ======  ================  ==========
buf_2 to buf_16, 150 um                  5,710    34      3,759 to 3,859    100
buf_4 to buf_16, no distance             2,340    9       1,720 to 1,846    126
buf_8 and buf_16, 400 um                 2,402    16      2,153 to 2,321    168
buf_4 to buf_16, 800 um                  2,340    11      1,770 to 1,898    128
=======================================  =======  ======  ================  ==========

The flow keeps ``sg13g2_buf_4`` to ``sg13g2_buf_16``, a root of
``sg13g2_buf_16``, clusters of 8 sinks for the fanout limit and a buffer
distance of 800 um, which costs 50 ps against none. The trees on the run 03
checkpoint are given below.

=======  =======  ========  ======  ================  ==========  ==================
Clock    Sinks    Buffers   Levels  Latency (ps)      Skew (ps)   Slew at sinks (ps)
=======  =======  ========  ======  ================  ==========  ==================
clk      14,399   2,760     10-13   1,907 to 2,033    125         85
hclk     477      109       5-6     893 to 944        50          84
=======  =======  ========  ======  ================  ==========  ==================

3. SRAM clock branch
====================

The SRAM clock pins leave the clock net before the tree is built and are
hung on a branch of their own afterwards. Three versions were run.

The first put one ``sg13g2_buf_8`` trunk at the centre of the macro block
and moved its input from tap to tap of the tree. The taps near the centre
gave arrivals of 1.691, 1.549, 1.192 and again 1.549 ns against an aim of
1.362 ns, the loop ended on the last move without timing it, and the macros
led the registers by 0.88 ns instead of 0.6 ns.

The second kept the best tap timed, which reached 1.353 ns, but its trunk
drove the six channel buffers over about 2,600 um of wire. Their inputs had
the worst clock slew of the block:

.. code-block:: text

   0.273106 sram_clock_channel57335/A sg13g2_buf_4
   0.258878 sram_clock_channel57334/A sg13g2_buf_4
   0.176908 clkbuf_leaf_0__000676_/A sg13g2_buf_4

Moving the channel buffers into the gap between the macro columns cured the
slew on placement parasitics (0.173 ns, the tree's own), but the gap is the
only upright way past the macros below Metal5 and was already full. After
detailed routing and extraction the branch arrived at 1.278 to 1.672 ns and
its channel buffers saw 0.54 ns of slew (record 11).

The third, which the flow keeps, has one trunk on each side of the macro
block, just outside the halo, and each channel buffer at the outer mouth of
its channel, so the branch's upright wires run in the open rows west and
east of the block. Each trunk hangs on the nearest inner net of the tree
that arrives 0.6 ns ahead of the aim and has room for a ninth load, and
``sg13g2_buf_8`` stages are put in between until the macros' mean arrival
is within 60 ps below the aim; the size of the stage nearest the tap trims
the rest:

.. code-block:: text

   SRAM branch west: 1 stages, -0.046 ns from the aim of 1.372 ns
   SRAM branch east: 3 stages, 0.030 ns from the aim of 1.372 ns

The result after timing repair is given below.

=====================================  ==================  ==================
Figure                                 Slow corner         Fast corner
=====================================  ==================  ==================
Mean register arrival, clk             2.001 ns            0.915 ns
SRAM clock arrival                     1.188 to 1.406 ns   0.547 to 0.642 ns
Mean register arrival, hclk            0.926 ns            0.418 ns
Port registers off the mean, clk       0.063 ns            0.051 ns
Port registers off the mean, hclk      0.033 ns            0.019 ns
Clock pin slew, worst                  0.170 ns            not measured
Setup WNS, clk                         +0.076 ns           +1.994 ns
Hold WNS, clk                          +0.155 ns           +0.050 ns
=====================================  ==================  ==================

4. Sign-off of the clocks
=========================

The routed block of record 12's first pass (the third branch on the run 03
checkpoint, routed with the overflow gate lifted) was judged with
``signoff run --only clocks,electrical,slack``. The clocks check passed all
16 items, which takes in the built tree, clock-pin slew at the typical
corner and the port registers' distance from the mean arrival at every
corner.

5. Not checked
==============

Clock pin slew was measured by the flow at the slow corner only; the typical
corner was judged by sign-off alone. With placement and global-route
estimates the 576 ``A_DOUT`` pins of the macros read a capacitance limit of
0 (the SRAM's Liberty sets its 0.064 pF at bus level only), so the clock
tree stage reports 576 capacitance violations that no buffer can cure and
the flow leaves these nets untouched. With extracted parasitics neither the
flow nor sign-off lists them.
