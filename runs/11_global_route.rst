.. ===========================================================================
.. 11_global_route.rst : layer reserve, clock layers and the column gap
.. ===========================================================================

==============================================================
Run 11: global route overflow, clock layers and the column gap
==============================================================

1. Runs
=======

``flow/route.tcl`` stops before detailed routing unless the global route
ends with no overflow and setup at the slow corner is within 0.5 ns. On
every placement so far it stopped at the first condition. The trials below
ran the global route alone on clock tree checkpoints, and record 12 lifted
the gate in a scratch copy to see how far the block routes.

2. Layer reserve
================

The reserves tried first (0.65 on Metal2, 0.5 on Metal3, 0.15 above) cut the
capacity of the layers that the macro block needs most. On the run 01
checkpoint each reserve gave the overflowing gcell edges below, counted in
the congestion report.

======================================  ===================
Reserve on Metal2 to Metal5             Overflowing edges
======================================  ===================
0.65, 0.50, 0.15, 0.15                  8,269
0.30 on every layer                     4,136
0.45, 0.35, 0.10, 0.10                  1,432
0.15 on every layer                     506 and 1,253
0.10 on every layer                     607
0.05 on every layer                     92
======================================  ===================

The two figures at 0.15 came from runs at two and four threads, so the
global route itself varies by a factor of two from run to run. The flow keeps
the kit's 0.05. Without any reserve the run 03 checkpoint still overflowed
at 59 edges, each by one or two tracks.

3. Clock layers
===============

On the run 03 checkpoint the tree's long nets past the macro block were
routed on Metal2, whose resistance per micron is four times that of Metal4.
Keeping clock nets on Metal3 to Metal5 was compared with the default in two
routes of the same checkpoint, taken through detailed routing and
extraction. The figures at the slow corner are given below.

========================================  ==============  ==============
Figure                                    Metal2 to 5     Metal3 to 5
========================================  ==============  ==============
Setup WNS, global route                   -3.938 ns       -0.745 ns
Setup WNS, extracted                      -2.701 ns       -1.697 ns
Setup TNS, extracted                      -683.81 ns      -7.91 ns
Clock pin slew, extracted                 0.508 ns        0.293 ns
Port registers off the mean, extracted    0.429 ns        0.255 ns
Detailed route, wall time                 275 s           176 s
Router violations                         0               0
========================================  ==============  ==============

The flow keeps the clock nets on Metal3 to Metal5.

4. The gap between the macro columns
====================================

Over 80% of the overflowing edges lie in and beside the 40 um gap between
the two macro columns (x 900 to 1,000 um), the rest along the block's east
and west edges and below the north band. In a scratch copy of the floorplan
with a 100 um gap the overflow on the run 04 netlist fell from 1,281 to 523 edges and setup at the
global route rose from -4.251 to +0.085 ns, but the gap still held most of
the overflow. Of the nets named at the overflowing edges in the gap, 321 of
328 markers are upright, and the nets are mostly the following:

==================================  ===========
Net                                 Markers
==================================  ===========
``u_dbuf.g_prefetch[*].word[*]``    1,914
``u_dbuf.stage_word[*]``            723
``u_dbuf.g_build[*].beat[*]``       114
Repair buffers on these             about 3,000
Clock tree nets                     about 150
==================================  ===========

The read data of the left column leaves its channels at the gap and climbs
it toward the read select, and the write data of both columns comes down it
from the staging registers, so about 1,700 nets share the only upright way
past the macros below Metal5. Widening the gap alone does not carry them.
The read select and staging registers would have to sit where these nets
cross the macros on Metal5, east and west of the block, or the channels'
data would have to leave by their outer mouths.

5. Not done
===========

No placement passed the gate, so ``make route`` stops there on every
checkpoint so far, and the stages after it were run only in scratch copies.
The floorplan and placement that would lift the overflow are not part of
these runs.
