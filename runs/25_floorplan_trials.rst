.. ===========================================================================
.. 25_floorplan_trials.rst : unit fences and the column gap at global route
.. ===========================================================================

====================================================
Run 25: unit fences and the column gap, three trials
====================================================

1. Aim
======

Run 22's routed stage misses setup by 0.676 ns before the ECO, and its
global route overflows at 251 gcell edges with the layer adjustment at
0.05. Three changes to the floorplan were tried in scratch copies of the
flow, each judged at global route against run 22, to find one that makes
the routed stage meet setup and global routing end without overflow. None
was taken. The flow of commit e517837 stands.

2. Where the overflow is
========================

The congestion report of run 22 puts 166 of the 251 edges in the 40 um gap
between the macro columns (x 966 to 1,006 um), all of them vertical and
spread from y 200 to 1,000 um, 57 at the macro block's east edge and the
rest at the west column's channel mouths. The global route guides of run
22 show 580 nets with three or more vertical guides in the gap. By driver
they are 152 repair buffers (``rebuffer*``), 114 slew buffers, 112 prefetch
registers and 30 write staging registers, and the buffers drive chains of
further buffers and the scan enable pins of channel registers. The prefetch
nets run to head select multiplexers that the placer had put in the gap
itself (for example ``_153119_`` at 981, 863 um), because the three beats
of one lane come from macros in different channel rows and in both columns
(lane bits 0 to 47 from macros 0, 4 and 8), so each multiplexer sits at the
centre of its inputs. The same multiplexers end the worst routed path,
``u_dbuf.landed[1]`` to ``u_interp.lane_data[43]``, -0.676 ns.

3. Trials
=========

Trial A fenced the registers of each unit by name: the inversion and
register file in the north band's west part, the interpolator in its east
part, the apply lanes east of the macro block below it, each fence cut to
the unit's register area at 55%, and the head select (the pointers, the
lane data registers and the 2,010 cells of their fan-in cone) whole in a
150 um band at the macro block's east edge. A first version that fenced
whole regions stopped placement (GPL-0301, 325% in the unfenced area),
since the flat netlist's logic has no unit names and had no rows left. The
scan stitcher's search for a chain head also failed once the interpolator's
gated registers filled a whole stretch of the chain order, and was changed
in the trial to take heads and ends from the whole order.

Trial C kept only the head select fence of trial A.

Trial D was trial C with the column gap cut from 40 to 20 um, the halos of
the two columns then meeting, so that no cell could be placed in the gap
and its upright tracks served only wires. It ran with four layout threads,
so its placement is not comparable bit for bit.

The figures are at the slow corner. Setup at global route is on estimated
wires; after detailed routing it is on the extracted SPEF scaled by 1.12.

=====  ===============  ==========  ======================  ========  =============================
Run    Placement WNS    Tree WNS    Global route WNS (TNS)  Overflow  Detailed route WNS (TNS, ends)
=====  ===============  ==========  ======================  ========  =============================
22     +0.079           +0.148      -0.286 (-0.43)          251       -0.676 (-8.32, 132)
25A    -0.101           -0.466      -1.824 (-2,112)         20,000    stopped at the overflow gate
25C    +0.060           +0.012      -0.609 (-4.00)          823       -0.857 (-47.58, 552)
25D    +0.279           +0.110      -0.475 (-0.62)          1,791     stopped
=====  ===============  ==========  ======================  ========  =============================

4. What each decided
====================

Trial A compressed each unit's registers into a band with their logic
outside it, so every pipeline stage of the interpolator and the apply lanes
ran out of its fence and back. The paths between the interpolator's
``s1`` and ``s2`` registers and the inversion's stage fan-out failed first,
and routing demand grew everywhere. Fencing registers alone is the wrong
tool for a flat netlist. A fence of a whole unit needs every cell given to
a unit by its connections, and every buffer that repair and the clock tree
add joined to its region's group before each legalization, which was not
built.

Trial C moved the head select out of the gap and the head select path left
the worst list, but the gap overflowed more (274 vertical edges), because
the prefetch nets of the west column now crossed to the east edge and many
took the gap to change rows, and repair buffers of the scan enable tree
(27 nets) still ran through it. The worst routed paths moved to the west
strip, ``in_data_q[15]`` to ``u_corr_h12.sum_im[13]`` at -0.857 ns, with a
placement that had changed around it.

Trial D closed the gap to cells, and the overflow moved to the 150 um band
of the head select and the macro block's east edge (338 horizontal and 262
vertical edges near x 1,400 to 1,600 um), where all 1,152 prefetch nets and
the write staging nets now had to turn. The band is too narrow to take the
read data of twelve macros.

5. Open
=======

Each trial missed both aims, so the routed stage's slack stays in
``signoff/pending`` (``route_setup``) with the ECO closing it, and so does
the global route overflow (``route_overflow``). The cause is read from
these runs as the delay buffer's read side: 1,152 prefetch registers in
three channel rows feed one 192-bit head select whose lanes draw from macros
in different rows and columns. A fix would change the order of the macros
and the head select together, so that no lane's multiplexers draw from both
columns and the rows are joined where upright tracks are free, and would build the scan enable tree by
location like the reset trees. Neither was tried.
