.. ===========================================================================
.. 36_overflow_count_and_activ_fill.rst : overflow count, trial 36Y, Activ fill
.. ===========================================================================

==========================================================================
Run 36: the overflow count, trial 36Y, Activ fill and a clean sign-off
==========================================================================

1. What was run
===============

* The route stage's logs of every kept trial, read again for the router's
  own count of the last global route's overflow (section 2).
* Trial 36Y: trial 34X's grid with the column gap widened to 67.2 um,
  built to detailed routing in a scratch copy of the flow on run 32's
  netlist, with sign-off's ``grid``, ``slack``, ``electrical`` and
  ``clocks`` on its final database (section 3).
* Run 36: ``make signoff`` from a clean clone of commit fac47cb, which
  carries 36Y's grid and gap and the route stage's new count (section 4).
* Activ fill in the fill script, run on run 36's unfilled GDS, with the
  kit's DRC script on the result in a scratch folder (section 5).
* Run 36R: sign-off with ``--record`` on run 36's build (section 6).
* Run 37: ``make signoff`` from a clean clone of commit 64f508a, then
  ``make handoff``, ``make check-views`` and ``make clock-report`` on its
  build, and run 38, ``signoff run signoff/xpic.toml --release -j 8`` on
  the same build (sections 7 and 8).
* Run 36D: sign-off's ``drc`` alone on run 34's build, for the 'tool:' row
  (section 9), and a bad input for the case generator's accepted-beat
  assertion (section 10).
* Continuous integration from a clean clone with an empty HOME (section
  11).

All of it ran under signoff 1.6d, with six layout threads.

2. The overflow count
=====================

The route stage counts the markers of the congestion report that its last
global route writes. The router keeps each route's congestion markers in
the block, and a route that ends with no overflowed edge stores none of its
own and writes the markers of the block's earlier route into its report
instead, with a warning in the log. The count then gave the first route's
edges for a last route that had ended with none. Reading the warning and the
number of markers in the first route's report, in every kept trial,
gave:

=====  ===========  ==================  ==================
Trial  First route  Reported, last      Last route
=====  ===========  ==================  ==================
27L    74 edges     3                   3
27P    3 edges      3                   none
31R    n/a          13                  13
34S    12 edges     2                   2
34T    11 edges     3                   3
34U    1 edge       1                   none
34V    none         2                   2
34W    1 edge       1                   none (both routes)
34X    1 edge       1                   none
34A    1 edge       1                   none
36Y    4 edges      4                   none
=====  ===========  ==================  ==================

So trials 27P, 34U, 34W and 34X, and run 34A (34U's grid built from a
clean clone, with 34U's routed stage), had already reached detailed routing
with no overflow, and records 27 and 34 gave their first routes' edges as
the last routes' (for 34U, "one edge alone in both passes"; for 27P, "three other
edges, at the north mouth of the column gap"). Runs 28, 32 and 34 (run 32's
layout) did end with three edges, which their logs count again in the last
route. The logs of 31R and 34A were read for the warning alone and then
removed with their scratch folders. The logs of trials 27E to 27K and 27M
are no longer kept, so their figures (1 edge for 27J and 27M among them)
were not read again.

The route script now clears the block's congestion markers before the last
global route (commit 9083193), so that the report holds that route's edges
alone and is not written when there are none. On trial 36Y's cts database
the stage gave the same routed DEF as before (SHA-256 6cb4531a16f1) with a
report of no overflow. The route check (``scripts/check_route.py``) now
reads the overflow figure and fails on it unless ``route_overflow`` is
listed, and ``make check-route-broken`` shows it refusing a copy of the
report with two edges and an empty pending list.

3. Trial 36Y
============

Trial 34V (34U's grid with the column gap widened from 60 to 67.2 um) had
no overflow at its first route, and the repair's buffers left two upright
edges under stripes in the west strip and the east region. Trial 34X had
mended 34U's grid so that sign-off's grid check passed, and its last route
had in fact ended with no overflow (section 2), but its routed stage missed
setup by 0.165 ns on an SRAM read path into a prefetch register in the gap.
Trial 36Y puts the two together: 34X's grid with the 67.2 um gap, built
from the floorplan to detailed routing in a scratch copy of the flow on run
32's netlist (synthesized netlist e8671d8d714e), with six threads, in 6
minutes 22 s to the routed stage.

=====  =========  ===========  ==========  ======================  ========
Trial  Placement  First route  Last route  Detailed route (TNS)    Hold
=====  =========  ===========  ==========  ======================  ========
32     +0.348     74 edges     3 edges     +0.017 (0.00)           +0.057
34X    +0.346     1 edge       none        -0.165 (-0.94)          +0.022
36Y    +0.324     4 edges      none        +0.200 (0.00)           +0.056
=====  =========  ===========  ==========  ======================  ========

Slack is the stage reports' at the slow corner on the scaled SPEF, hold at
the fast corner. The first route's four edges were horizontal at the east
inside the pin channel of the east column's middle pair (x 1,476 to 1,490
um, y 497 to 554 um, capacity 28), on prefetch and staging nets, and the repair's
incremental route rerouted them with their neighbours and ended with none.
Detailed routing ended with no violation and no antenna violation, and the
ECO found nothing to mend, so the final DEF equals the routed one. The
regions held 60.0% (west), 64.9% (north), 65.3% (east) and 63.8% (lane 0)
at placement. On the final database the floorplan check passed, and
sign-off's ``grid``, ``slack``, ``electrical`` and ``clocks``
(``--only``, 4 passed) gave setup +0.214 ns and hold +0.079 ns, with a
clock pin slew of 56.1 ps and port registers within 0.128 ns of the mean.

The grid and the gap were taken into the flow (commit fac47cb), and the
``route_overflow`` row left signoff/pending.

4. Run 36: make signoff from a clean clone, commit fac47cb
==========================================================

``make signoff`` from a clean clone of commit fac47cb with an empty build
folder and six layout threads rebuilt trial 36Y's layout bit for bit
(synthesized netlist e8671d8d714e, routed and final DEF 6cb4531a16f1) and
took 5,479 s, of which the sign-off's ``drc`` took 4,088 s. Its route check
read no overflow and +0.200 ns before the ECO. The verdict was::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  drc          3 of 5 items passed, 4088 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density
                 [%]: 35.00.' at (1355.04, 903.42) in xpic
            fail rule/TM2.c: ... [open: tool: ...]

The kit's density deck read Activ at 34.94%, against 35.02% on run 32's
layout. Activ came from the cells alone, and the new layout has 8,061 um2
less cell area (2,436,197 against 2,444,258 um2). Every other check
passed, the record among them (18 of 18 figures within their bars), and
so did every own check of ``make signoff``.

5. Activ fill
=============

The chip's fill stays out of a hard block, so the block must meet the
kit's global Activ density of 35% on its own. The cells gave 34.94%, and
the margin of 0.02 points that record 31 had noted on run 28's layout was
gone. The fill script now also draws Activ fill (layer 1, datatype 22),
which the kit's density deck counts with the drawn Activ (commit
64f508a):

* squares of 5, 4, 3, 2, 1.5 and 1 um, largest first, 1.01 um apart (the
  kit asks 1.0 um between Activ fill shapes, and 1 to 5 um of width);
* 1.12 um clear of the outline of every cell and macro, so that the fill
  lies over no cell, as sign-off's layout rules ask of shapes added to
  the GDS alone, and clears the cells' Activ (0.42 um), GatPoly and Cont
  (1.1 um), NWell (1.0 um) and TRANS (1.0 um) with room for the 5 nm snap;
* inside the outline less 1.12 um, and 1.12 um clear of the keep-out.

The free area lies in the core margin, the macros' halos and the column
gap (208,868 um2 in all). On run 36's
unfilled GDS the script drew 11,365 squares in 323 s with eight workers:

==========  ===========  ==========  ============  ============
Layer       Before fill  After fill  800 um min    800 um max
==========  ===========  ==========  ============  ============
Activ       34.9%        37.5%       33.4%         38.9%
==========  ===========  ==========  ============  ============

The kit's limits are 35 to 55% globally and 25 to 65% in every 800 um
window. On that filled GDS, in a scratch folder, the kit's own DRC script
ran its Activ filler table (``--table=activfiller``: AFil.c1, c, d, e and
j) with no marker in 366 s, and its density rules alone
(``--density_only``) read Activ at 37.47% and failed on TM2.c alone. A copy of the script that ignored the cells
when it placed Activ fill was refused by the script's own checks (193
errors of "spacing to metal" and "over a cell" in its tiles, and no output
written). Metal fill is unchanged in method, and its figures moved with
the layout (below).

6. Run 36R: the record renewed
==============================

Run 36's figures had moved from the record of run 29 (setup +0.106 to
+0.214 ns, hold +0.062 to +0.079 ns, power 168.6 to 167.0 mW, cell area
2,444,258 to 2,436,197 um2), all within the record check's bars, so its
record check passed. The record was renewed on run 36's build, whose
layout run 37 rebuilt bit for bit, with ``signoff run signoff/xpic.toml
--record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
-j 4`` (2,707 s, SIGNOFF PARTIAL, 9 checks passed, record N/A as it writes
rather than compares). It wrote 16 figures to ``runs/signoff.csv``, of
which five changed:

=====================  ============  ============
Figure                 Run 29        Run 36R
=====================  ============  ============
``setup_slack_ns``     0.106341      0.213698
``hold_slack_ns``      0.061628      0.079278
``power_mw``           168.615       167.016
``cell_area_um2``      2.44426e+06   2.4362e+06
``wire_length_um``     9.14933e+06   9.15286e+06
=====================  ============  ============

Runs 37 and 38 ran at commit 64f508a, so their record checks compared
with run 29's record.

7. Run 37: make signoff from a clean clone, commit 64f508a
==========================================================

``make signoff`` from a clean clone of commit 64f508a with an empty build
folder took 5,623 s, of which the sign-off's ``drc`` took 3,983 s. It
rebuilt run 36's layout bit for bit (synthesized netlist e8671d8d714e,
routed and final DEF 6cb4531a16f1, final netlist 485850f56aa4, SPEF
4b4db2d5556a), and its fill drew the 11,365 Activ squares of section 5.
The verdict was::

    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

    OPEN  drc          3 of 4 items passed, 3983 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
                 [%]: 25.00.' at (1355.04, 903.42) in xpic [open: tool: ...]

LVS passed with the Activ fill (10 of 10 items, 325,395 instances), and
the record check passed on its 18 items. The kit's density deck gave:

==========  ==========  ==========  ==========  ==========
Layer       Run 32      Run 36      Run 37      Limits
==========  ==========  ==========  ==========  ==========
Activ       35.02%      34.94%      37.47%      35-55%
GatPoly     19.61%      19.57%      19.57%      15% min
Metal1      45.02%      45.21%      45.21%      35-60%
Metal2      35.48%      35.94%      35.94%      35-60%
Metal3      37.14%      37.39%      37.39%      35-60%
Metal4      47.14%      46.45%      46.45%      35-60%
Metal5      48.86%      48.83%      48.83%      35-60%
TopMetal1   39.79%      39.75%      39.75%      25-70%
TopMetal2   0.00%       0.00%       0.00%       25-70%
==========  ==========  ==========  ==========  ==========

The figures against run 34, on run 32's layout, are given below.

====================================  ==================  ==================
Figure                                Run 34              Run 37
====================================  ==================  ==================
Global route overflow, last route     3 edges             none
Routed stage setup, before the ECO    +0.017 ns           +0.200 ns
Setup, slow corner (sign-off)         +0.106 ns           +0.214 ns
Hold, fast corner (sign-off)          +0.062 ns           +0.079 ns
Shift mode setup, slow corner         +15.503 ns          +15.184 ns
Cell area                             2,444,258 um2       2,436,197 um2
Wire length                           9,149,332 um        9,152,861 um
Power, typical                        168.6 mW            167.0 mW
Static IR drop, VDD and VSS           0.142%, 0.112%      0.309%, 0.399%
Clock pin slew, typical               73.6 ps             56.1 ps
Port registers off the mean           0.068 ns            0.128 ns
Mean ``clk`` arrival, slow (notes)    2.676 ns            2.946 ns
Worst loop slack                      +0.556 ns           +0.570 ns
====================================  ==================  ==================

The static drop rose two- to threefold with the new grid, whose stacks
from a stripe to a rail have two via columns and whose channel mouths have
none, and stays under a sixth of the 2.5% limit. The mean ``clk`` arrival
is 0.27 ns later at the slow corner; its cause was not traced.

The own checks that ``make signoff`` runs after the command all passed:
the floorplan check, the route check (no overflow, +0.200 ns before the
ECO), the four-state runs on the RTL and the final netlist, the scan shift
through 16 chains of 15,135 flops, the loop check (16 loops, worst +0.570
ns at ``u_corr_h22.acc_im``) and the testbench figures (latency 29 to 30
cycles, 640 Msymbol/s). The target then failed, as it must on a verdict
other than SIGNOFF PASS::

    sign-off verdict is not SIGNOFF PASS (exit status 0): SIGNOFF OPEN ...
    make: *** [Makefile:179: signoff] Error 1


``make handoff`` built every view from run 37's final database, and its
manifest names commit 64f508a with no difference from it. ``make
check-views`` passed, with a report equal to run 36's (largest difference
13.0 ps, ``ahb_haddr`` setup at the slow corner, within 20 ps or 3%), and
``make clock-report`` gave the insertion delays of the integration notes
(section 5.2), equal to run 36's. The hand-off abstract now shows one short
``VSS`` piece in the column gap (x 965.36 um, y 1,024.16 to 1,040.13 um),
the stripe's stub above the gap's blockage that feeds the rails of the
two rows kept there; the chip must join it with a strap of its own, and
the integration notes (section 4.1) say so.

8. Run 38: the release bars
===========================

``signoff run signoff/xpic.toml --release -j 8`` on run 37's build was
started when run 37's ``make signoff`` ended, with the views built beside
it, and took 3,622 s. It ended::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars let nothing stay open, so the pending TM2.c row no longer
holds ``drc`` open, and it fails on that rule alone (3 of 4 items passed,
3,598 s). ``mutants`` on the design's own bench alone passed (2,462 s,
survivor 98 as before), LVS passed, and the record check passed on its 18
items. The block is not released.

9. TM2.c under signoff 1.6d
===========================

Sign-off's ``drc`` alone (``--only drc -j 8``, run 36D) on run 34's build
took 2,817 s and was open on TM2.c alone, and runs 36 and 37 found TM2.c
again on the new layout. The row stays a 'tool:' row.

10. The accepted-beat spacing assertion
=======================================

Record 34 had shown only the case generator's assertion on driven
``in_sosf`` beats failing. In a scratch copy of ``tests/gen_cases.py`` with
the driven-beat assertion turned off and the grid run's spacing set back
to 64 beats, the generator stopped on the accepted-beat assertion::

    AssertionError: accepted in_sosf 168 beats after the one before

The committed generator and its cases are unchanged.

11. Continuous integration
==========================

``.ci/run`` from a clean clone of commit 63d6c2c, whose flow is run 37's,
with an empty HOME passed in 1,218 s, beside run 38: the command's
design, bench, coverage and mutants checks (mutants 314 s; lock N/A in a
clone outside the project's usual place), placement,
early sign-off, the floorplan check with its broken copy refused, the
route (no overflow, +0.200 ns before the ECO), the route check with both
broken reports refused (router violations, and two overflowed edges with
nothing listed), and the layout netlist's equivalence with the RTL.
``signoff lock`` in the working copy at commit c2a5073 gave LOCK PASS.

12. What stays open
===================

* ``xpic:drc:rule/TM2.c``, the 'tool:' row: the block leaves TopMetal2 to
  the chip, so the kit's global TopMetal2 density cannot pass on the
  block alone. The block is not signed off and not released.
* The ``VSS`` stub in the column gap needs a strap of the chip's; a grid
  without it was not tried, because the rows above the gap's blockage need
  their rails (trial 34U).
* The ECO stage copies the routed database when it has nothing to mend,
  and the copy keeps the routed file's time, so make runs the ECO stage
  again on each later call (about 20 s, with the same result). It was
  seen in runs 36 and 37 and left as it is, since a change of the ECO
  script would have meant another whole run.
* The logs of trials 27E to 27K and 27M are not kept, so their overflow
  figures were not read again.
* Not run: the kit's extra DRC rules, and timing and IR drop with the
  fill's capacitance.
