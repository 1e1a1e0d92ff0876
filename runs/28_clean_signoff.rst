.. ===========================================================================
.. 28_clean_signoff.rst : make signoff from a clean clone of commit d22682e
.. ===========================================================================

=======================================================
Run 28: make signoff from a clean clone, commit d22682e
=======================================================

1. What was run
===============

Run 28 is ``make signoff`` in a fresh clone of commit d22682e with an empty
build folder and the pinned six layout threads: synthesis, floorplan, scan,
grid, placement, clock tree, routing, ECO, final views, GDS with the
block's own metal fill, then ``signoff run signoff/xpic.toml -j 8`` with the
kit's density rules on, then the project's own checks. It took 96 minutes
from the start of synthesis to the last check, 68 of them in sign-off. On
the same build, and one after the other, ``make handoff``, ``make
check-views`` and ``make clock-report`` were run, and then the sign-off
command with ``--record`` on the checks whose figures feed the record
(run 29, section 5).

The clone lay outside the project's usual place, so the sign-off command
found no locked files to compare (``lock`` N/A). The lock check was not
run in the working copy with this run; ``signoff lock`` was run there later
at commit 35b78cb, whose locked limits are this commit's, and passed (record
31).

2. Layout
=========

Every layout stage up to detailed routing came out bit for bit as trial
27L's, which was built stage by stage in a scratch copy (first 12 digits of
SHA-256 below).

========================  ============  ============
File                      Run 28        Trial 27L
========================  ============  ============
synth/xpic_synth.v        e8671d8d714e  e8671d8d714e
floorplan/xpic.def        700f77d9bee0  700f77d9bee0
place/xpic.def            06d85d2116bc  06d85d2116bc
cts/xpic.def              24b811c6bf26  24b811c6bf26
route/xpic.def            1760670e9382  1760670e9382
final/xpic.def            adaef7e0b8f2  not built
final/xpic.v              ada2af96b088  not built
final/xpic.spef           88f079090381  not built
========================  ============  ============

The stages' own figures, at the slow corner for setup and the fast corner
for hold (routed and later stages on the extracted SPEF scaled as sign-off
scales it):

=====================  ==========  =========  ========  ========
Stage                  Setup WNS   TNS        Hold WNS  Overflow
=====================  ==========  =========  ========  ========
Placement              +0.348      0          n/a       n/a
Clock tree             +0.158      0          +0.051    n/a
Global route           -0.113      -9.56      +0.020    3
Detailed route         +0.017      0          +0.057    3
ECO                    +0.107      0          +0.073    3
=====================  ==========  =========  ========  ========

Global route times estimated wires scaled by 1.12 at the slow corner; the
detailed route meets setup before the ECO. The router and antenna checks
gave no violation.

3. Sign-off verdict
===================

The verdict line was::

    SIGNOFF FAIL xpic (not signed off): 27 passed; failed: record; open: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

``record`` failed on two of its 18 figures, which the new layout had moved
beyond 2% of the record of run 23: ``excepted_endpoints`` 6,888 (recorded
6,644) and ``wire_length_um`` 9.149 x 10^6 (recorded 1.007 x 10^7). The
record was renewed on this build in run 29. ``drc`` is open: the main rules
gave no marker and the density rules failed as listed in signoff/pending.
The kit's density figures on the filled GDS were:

==========  ==========  =======  =======================================
Layer       Density     Limits   Result
==========  ==========  =======  =======================================
Metal1      41.56%      35-60%   pass
Metal2      25.70%      35-60%   M2.j; M2Fil.h in 14 windows
Metal3      28.63%      35-60%   M3.j; M3Fil.h in 6 windows
Metal4      34.85%      35-60%   M4.j; M4Fil.h in 3 windows
Metal5      35.70%      35-60%   pass
TopMetal1   39.04%      25-70%   pass
TopMetal2   0.00%       25-70%   TM2.c (the chip's layer)
==========  ==========  =======  =======================================

Every other check passed. Its main figures:

===============================  ======================================
Figure                           Run 28
===============================  ======================================
Setup slack, slow corner         +0.106 ns (``u_dbuf.g_head[1].select[0]``
                                 to ``u_interp.lane_data[67]``)
Hold slack, fast corner          +0.062 ns
Shift mode setup, slow corner    +15.503 ns
Recovery, removal (worst)        +0.995 ns slow, +0.168 ns fast
Power, typical                   168.62 mW (SRAMs 50.99, clock 22.11)
Static IR drop                   VDD 0.142%, VSS 0.112%
Clock pin slew, typical          73.6 ps
Port register skew               0.068 ns
Synthesized cells                130,181 (15,135 registers)
Placed cells, cell area          169,044, 2,444,258 um2 (68.7%)
Wire length                      9,149,332 um
Die, aspect                      4,896,681 um2, 1.4999
Coverage                         99.6% lines, 99.3% branches
Mutants                          100%, control 95%; survivor 98
Equivalence with the RTL         3,765 of 48,232 points on random runs
===============================  ======================================

4. Own checks
=============

``make signoff`` ran the project's checks after the verdict, and each
passed: floorplan (grid and placed DEF), route (setup +0.017 ns, hold
+0.057 ns, no router or antenna violation), four-state (RTL and final
netlist), scan shift (16 chains, 15,135 flops, 4,625 bits compared), loop
slack (16 loops, worst +0.556 ns at ``u_corr_h22.acc_im``) and the bench
figures. The target then failed with "sign-off verdict is not SIGNOFF PASS
(exit status 1)", as it must.

``make handoff`` built every view, and ``make check-views`` passed: every
view agrees, the largest difference of a Liberty arc from flat timing
being 10.4 ps (``ahb_haddr`` setup, slow corner). The fill took 411 s.

5. Run 29: the record renewed
=============================

``signoff run signoff/xpic.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``
on run 28's build wrote ``runs/signoff.csv`` afresh (16 figures; SIGNOFF
PARTIAL, 9 checks passed, record N/A as it writes rather than compares).
Its figures equal run 28's: setup +0.106 ns, hold +0.062 ns, 168.62 mW,
130,181 synthesized cells, 2,444,258 um2 of cells, 9,149,332 um of wire,
66,496 timed and 6,888 excepted endpoints.

Continuous integration (``.ci/run``, which runs ``make ci``) in a fresh
clone of commit 78ff462 with an empty HOME passed in 1,440 s: the
command's lock, design, bench, coverage and mutants checks, placement,
early sign-off, the floorplan and route checks with their broken inputs
refused, the route (+0.017 ns) and the layout netlist's equivalence with
the RTL.

6. Run 30: the release bars
===========================

``signoff run signoff/xpic.toml --release -j 8`` on run 28's build, with the
renewed record, took 73 minutes and ended::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars turn the open items into failures: ``drc`` failed on the
density rules listed in signoff/pending (M2.j, M2Fil.h, M3.j, M3Fil.h,
M4.j, M4Fil.h and TM2.c), with no marker of the main rules. The record
passed, 18 of 18 figures. Every other check passed as in run 28. The
block is therefore not released. The kit's extra DRC rules were left out
("this is a release of over 10,000 cells").
