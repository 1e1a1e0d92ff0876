.. ===========================================================================
.. 17_trees_and_scaled_wires.rst : clock and reset trees, scaled wires, sizing
.. ===========================================================================

=====================================================================
Runs 16 to 18: clock and reset trees, scaled wires and a sizing round
=====================================================================

1. Purpose
==========

Run 15's sign-off left four kinds of miss on the frozen RTL (record 15):
setup on the delay buffer's head select into the lane data registers, port
skew on a gated scan chain head, clock pin slew on a gated tree, and a
compute reset that hung on a chain of 35 buffers. These runs tried the
fixes from the same synthesized netlist (run 04's, frozen RTL), each from
the stage that it changes. Figures at routing and after are timed on SPEF
copies scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales the
nominal extraction rules, from run 17 on; run 16 still used nominal wires.

2. Runs
=======

Run 16. Scan chains start and end on ungated flops; clock tree buffers at
most 150 um apart (800 before). The tree took 4.01 ns to the registers at
the slow corner against 2.00 ns, and the clock gating check of the delay
buffer's stage gate failed by 0.397 ns after the tree, since the gates sit
near the root while their enables come from late registers. Setup after
detailed routing was -3.016 ns (nominal wires). Port registers were at most
0.156 ns off the mean and clock pin slew 0.225 ns at the slow corner. Not
taken further.

Run 17, placement. Reset nets that clear or set more than 64 registers get
a buffer tree by location before the timing-driven placement (656
sg13g2_buf_8 on the compute reset's 1,756 loads and hresetn's 474). Placed
setup +0.079 ns with the planned SRAM clock lead.

=========  =============  ==========  ============  ===========  ==========
Run        Buffers apart  Tree, slow  Global route  Routed WNS   Clock slew
=========  =============  ==========  ============  ===========  ==========
17A        300 um         2.830 ns    -0.286 ns     -0.676 ns    0.169 ns
17B        800 um         2.087 ns    -2.752 ns     -1.807 ns    0.565 ns
=========  =============  ==========  ============  ===========  ==========

Global-route overflow was 251 gcell edges for 17A and 294 for 17B; both
routed with no router or antenna violation. Port registers were 0.098 ns
(17A) and 0.253 ns (17B) off the mean. 17B was stopped and 300 um kept.

Run 17A, ECO. Three rounds on the scaled wires: -0.058, -0.073 and -0.056
ns, one endpoint. ``signoff run --only slack,electrical,clocks`` on its
final layout (commit d23af2b with the crossings entry of section 4 of
record 15): setup -0.108 ns on one endpoint, ``u_dbuf.landed[1]`` to
``u_interp.lane_data[41]``; hold +0.088 ns; electrical and clocks passed
(clock pin slew at typical within 150 ps, every port register within
0.5 ns). The failing path ran through an inv_2 driving 0.343 pF (0.76 ns)
and an inv_1 driving 0.103 pF with a 0.65 ns edge into the register.

Run 17C, from 17A's routing: the ECO held edges to 0.75 ns (slew margin
70%). Its first round put 2,185 buffers and 1,009 hold buffers in, the
router left 1,040 faults, and extraction refused the layout (RCX-0577).
The margin stays at 40%.

Run 17D, from 17A's routing: the ECO's three rounds, then a round that
tries each cell of drive 1 or 2 on the paths under 0.10 ns at every larger
drive of its kind and keeps the size that gains most on its endpoint
without costing other setup or hold (139 cells, 477 wires rerouted, 16 s of
sizing). Setup -0.013 ns at the slow corner, TNS -0.02 ns, hold +0.063 ns,
no slew, capacitance, router or antenna violation. The worst paths were
then the inversion's (``u_matinv.stage[6]`` to ``g_adj_dn_re[5].value[29]``),
met or missed by under 0.03 ns, with the lane data paths at +0.002 ns.

Run 17E, from 17A's routing with the committed ECO (commit d1754e9): the
three repair rounds, then up to two sizing rounds that try drives 1, 2 and
4 on every path under 0.15 ns. They resized 688 and 132 cells and rerouted
2,127 and 417 wires; setup at the slow corner went from -0.056 to -0.013
and then -0.002 ns (inversion paths from ``u_matinv.stage[10]`` and
``stage[6]``), hold stayed at +0.063 ns, with no slew, capacitance, router
or antenna violation and 168,718 cells (2,424,458 um2 without fill). Every
stage's inputs of this layout equal those of commit d1754e9, so ``make``
rebuilds it from that commit. The whole sign-off ran on it as run 19.

3. RTL trial (run 18), not taken
================================

In a scratch copy of the repository, not committed, the delay buffer's head source and beat were decided one
cycle ahead from the pointers' next values and held in one-hot registers,
so that the head select becomes an AND-OR of registers. The testbench
passed (11 runs, latency 29 cycles, coverage passed), the delay buffer's
unit bench passed, and a lock-step run of the old and new buffer side by
side (300,000 cycles of mixed traffic and resets, not committed) found no
difference in head_valid, empty, overrun or head data, and found a changed
slot select at once. Synthesis gave 130,542 cells. The layout came out
worse than 17A: global route -1.376 ns with 754 overflowing edges and
0.808 ns of clock pin slew, -1.322 ns after routing, and the first ECO
round put in 1,802 hold buffers; it was stopped. Since 17D came within
0.013 ns on the frozen RTL, the RTL stays frozen and the change is not
made.
