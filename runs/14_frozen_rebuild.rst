.. ===========================================================================
.. 14_frozen_rebuild.rst : the frozen RTL rebuilt through detailed routing
.. ===========================================================================

===================================================
Run 14: frozen RTL through detailed routing by make
===================================================

1. Run
======

``make route`` rebuilt the block from the frozen RTL with the committed
scripts: synthesis, floorplan, scan swap, power grid, placement with the new
chain ends, clock tree, global and detailed routing. Placement to the end of
detailed routing took 12 minutes 43 seconds on 6 threads, of which detailed
routing 527 s.

2. Changes since run 12B
========================

The scan chains of ``clk`` now end on the reset flop nearest each chain's
even share, taken out of the serpentine order first. The first version,
which searched forward from the boundary, failed because one chain's region
held only datapath flops without a reset. The route stage now stops only on
a far-missed clock or more than 5,000 overflowing gcell edges.

3. Figures
==========

The figures from the stage reports are given below, slow corner for setup
and fast corner for hold.

==============================  ===============  ===============
Figure                          Global route     Detailed route
==============================  ===============  ===============
Setup WNS clk                   -0.859 ns        -0.934 ns
Setup TNS clk                   -4.97 ns         -17.76 ns
Hold WNS                        +0.068 ns        +0.062 ns
Setup WNS hclk                                   +3.085 ns
Overflowing gcell edges         413
Router violations                                0
Antenna violations                               0
Clock pin slew, slow                             0.503 ns
Port registers off mean clk                      0.552 ns
Cells without fill                               167,633
==============================  ===============  ===============

The route check passes on this report with the setup miss listed as
``route_setup``. ``make xcheck-netlist`` and ``make scan-sim`` pass on the
placed netlist: every ``scan_out`` bit is known after reset, and a pattern
shifts through all 16 chains (15,034 flops).

``make equiv-layout`` proved the netlist of this routed layout equivalent to
the frozen RTL in 7 minutes 21 seconds, with ``scan_en`` held at 0:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0 ... boxes, compared at their
   pins alone: 12

4. Not done
===========

The ECO, final and GDS stages and a whole sign-off were not run on this
layout. The port register spread (0.552 ns) is above sign-off's 0.5 ns
window with macros, and the clock pin slew at the slow corner suggests the
150 ps typical limit is missed on the gated branches that cross the macro
block.
