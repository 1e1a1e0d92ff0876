.. ===========================================================================
.. README.rst : runs of the xpic block
.. ===========================================================================

===============
xpic block runs
===============

Each run below was built from the RTL of its day, and each that decided
something has its own record. Timing is at the slow corner, setup on ``clk``
and hold at the fast corner; placement runs use ideal clocks and the planned
0.6 ns lead of the SRAM clock branch. Runs 12A and 12B went past the global
route's overflow stop in scratch copies of the flow (record 12), and run 13
is the first whole sign-off, made on run 12B's routed layout.

The runs are listed below.

===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============
Run  RTL cells           Stage    WNS clk    TNS clk    Hold    Overflow  DRC    Cell area um2    Early sign-off
===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============
01   171,885             place    +0.196     0          n/a     n/a       n/a    not kept         FAIL, LEF views
02   130,360             place    -0.288     -29.648    n/a     n/a       n/a    2,237,228        PARTIAL
03   129,833             place    +0.101     0          n/a     n/a       n/a    2,261,568        PARTIAL
04   130,011             place    +0.224     0          n/a     n/a       n/a    2,300,156        PARTIAL
10   130,011             cts      +0.062     0          +0.051  n/a       n/a    not kept         not run
12A  129,833             final    -0.052     -0.09      +0.099  691       0      not kept         not run
12B  130,011 (older)     route    -0.647     -3.54      +0.032  2,142     0      2,400,473        not run
13   130,011 (older)     signoff  -1.380     -22.79     -0.019  2,142     0      2,400,473        whole run, FAIL
14   130,011             route    -0.934     -17.76     +0.062  413       0      2,396,572        PARTIAL
===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============

Run 01 is recorded in ``01_first_placement.rst``, runs 02 and 03 (the read
register fence) in ``02_read_registers.rst``, and run 04 (the SRAM Liberty
and the placed block) in ``04_placed_block.rst`` with the layout picture
``xpic_placed.png``. WNS and TNS are in ns, and the cell area leaves out the
macros.

Runs 10 to 12 are recorded in ``10_clock_tree.rst``, ``11_global_route.rst``
and ``12_routed_block.rst`` with the routed picture ``xpic_routed.png``, and
run 13 in ``13_first_signoff.rst``. Runs 12B and 13 carry a netlist of the
inversion from before commit 122efeb, so their equivalence with the frozen
RTL fails.
