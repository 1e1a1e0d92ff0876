.. ===========================================================================
.. 22_clean_rebuild.rst : make signoff from a clean checkout
.. ===========================================================================

===============================================
Runs 22 and 23: make signoff from a clean clone
===============================================

1. Run
======

Run 22 is ``make signoff`` in a fresh clone of commit e517837 with an empty
build folder and the pinned six layout threads: synthesis, floorplan, scan,
grid, placement, clock tree, routing, ECO, final views and GDS, then
``signoff run signoff/xpic.toml -j 8``, then the project's own checks. It
took about 90 minutes from the clone to the last check, 49 of them in
sign-off.

Every layout stage came out bit for bit as run 17E's, which had been built
stage by stage while the flow was edited. The table gives the SHA-256 of
each stage's result in both builds (first 12 digits).

========================  ============  ============
File                      Run 22        Run 17E
========================  ============  ============
synth/xpic_synth.v        f6cf23855fe9  f6cf23855fe9
floorplan/xpic.def        df18dae6c78f  df18dae6c78f
place/xpic.def            5ae258c17647  5ae258c17647
cts/xpic.def              72b573ba1703  72b573ba1703
route/xpic.def            1c76df8ef2ea  1c76df8ef2ea
final/xpic.def            ce47664ed5e4  ce47664ed5e4
final/xpic.v              c889dec06114  c889dec06114
final/xpic.spef           e0d8f834b47b  e0d8f834b47b
========================  ============  ============

The two GDS files have the same length and differ in 1,302 bytes, the first
of them in the library header's date fields; the rest were not traced, and
the DEF that both were streamed from is the same. The stage stamps compare
content, so the stages that 17E built had been redone whenever an input
changed, and the flow repeats exactly at a fixed thread count. The swing
of placement quality seen in record 17 therefore came with changed inputs
(tree settings, reset trees), not from run-to-run noise.

2. Result
=========

The sign-off figures equal run 19's: setup +0.009 ns (slow, ``func``), hold
+0.088 ns (fast), clock pin slew 68.7 ps, port skew 0.100 ns, IR drop
0.146%, DRC and LVS clean, die 2,710.08 x 1,806.84 um (4,896,708 um2,
aspect 1.4999, both outline goals met). Sign-off gave 28 checks passed and
one failure:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``die_aspect`` is new with the outline goals, so the record of run 20 did
not hold it. The lock check had nothing to compare in the clone. The own
checks then all passed (floorplan on the grid and placed DEF, route,
four-state on RTL and final netlist, scan shift through 16 chains and
15,034 flops, loop slack +0.300 ns at ``u_corr_h21.acc_re``, bench figures
640 Msymbol/s and 30 cycles), and the target ended with

.. code-block:: text

   sign-off verdict is not SIGNOFF PASS (exit status 1)
   make: *** [Makefile:177: signoff] Error 1

which is the failure that the signoff target now gives on a failed verdict
(before commit e517837 it ignored the command's exit status).

Run 23 is ``signoff run signoff/xpic.toml -j 8 --record`` on the same
build, which wrote ``runs/signoff.csv`` afresh with ``die_aspect``. A first
try ran beside a ``--release`` run and was killed by the kernel for lack of
memory after the ``crossings`` check, so the ``--release`` run was stopped
and the record run started again. It passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3447 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures are run 22's (setup 0.009125 ns, hold 0.08837 ns, 170.61 mW,
die 4,896,708 um2 at an aspect of 1.4999).

3. Not run
==========

``--release`` did not finish in this session. It cannot pass while
``signoff/pending`` lists the routed stage's slack (``route_setup``), which
the floorplan trials of record 25 did not close.
