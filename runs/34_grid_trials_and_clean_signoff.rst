.. ===========================================================================
.. 34_grid_trials_and_clean_signoff.rst : overflow trials, bench spacing, run 34
.. ===========================================================================

============================================================================
Run 34: six overflow trials, the testbench's spacing, and a clean sign-off
============================================================================

1. What was run
===============

* Trials 34S to 34X: six changes of the grid or the floorplan aimed at the
  global route's last overflowed edges, each built to detailed routing in a
  scratch copy of the flow on run 32's netlist (section 2).
* Run 34A: ``make signoff`` from a clean clone of commit 58be990, which
  carried trial 34U's grid; stopped during drc after the grid check failed
  (section 2).
* The sign-off command's ``bench``, ``coverage`` and ``mutants`` on the
  new testbench cases in the working copy (section 3).
* Run 34: ``make signoff`` from a clean clone of commit 18577ed with an empty
  build folder and the pinned six layout threads, then ``make handoff``,
  ``make check-views`` and ``make clock-report`` on its build, and run 35,
  ``signoff run signoff/xpic.toml --release -j 8`` on the same build
  (sections 5 and 6).
* Continuous integration (``.ci/run``) from clean clones of commits 58be990
  and 18577ed with an empty HOME, and ``signoff lock`` in the working copy
  (section 7).

All of it ran under signoff 1.6d.

2. Overflow trials (34S to 34X)
===============================

Run 32's three overflowed edges lie under TopMetal1 stripes (x 633.6,
2,282.4 and 2,484.0 um), each with a capacity of 2 to 4 upright tracks,
since each stack of vias from a 6 um stripe down to a Metal1 rail closes
the upright tracks of Metal2 to Metal4 across most of the stripe's width.
Trial 27P had cleared those with stacks of two via columns, and had then
overflowed at the column gap's north end, beside the stripe that crosses
the gap, whose stacks reach rails of gap rows that hold no cell. Trial 31R
had cut those rows away, which also moved the placement, and overflowed at
13 edges.

Each trial below was built from the floorplan to detailed routing in a
scratch copy of the flow on run 32's netlist, with six threads, in 7 to 9
minutes.

* **34S**: narrow stacks (``add_pdn_connect -max_columns 2``), and the rows
  inside the gap set aside while the grid is made and restored after it,
  so that the gap draws no rails and no stacks while the placer sees the
  same rows.
* **34T**: as 34S, with the stripe pitch doubled from 100 to 200 um, which
  halves the number of stacks on every rail.
* **34U**: as 34S, and no stack on the rails of a channel between macros
  within half a stripe pitch (50 um) of a macro column's edge, the
  channels' mouths (1,195 vias removed). Those rails are fed from the next
  stripes of their net, 200 um apart in place of 100.
* **34V**: as 34U, with the column gap widened from 60 to 67.2 um, one
  gcell more of upright passage. (This record first gave 34V as run 32's
  grid with the wider gap; its grid log shows 34U's, with 212 gap rows set
  aside and 1,195 vias removed at the mouths, corrected in record 36.)
* **34W**: 34U's placement and tree, with a second full global route after
  the repair in place of the incremental one alone.
* **34X**: 34U with the two faults that sign-off found in it mended
  (below): the stacks' Metal3 patches removed with their vias, and the two
  rows above the gap's blockage kept with their rails.

=====  =========  ===========  ========  ======================  ========
Trial  Placement  Global, 1st  Overflow  Detailed route (TNS)    Hold
=====  =========  ===========  ========  ======================  ========
32     +0.348     74 edges     3         +0.017 (0.00)           +0.057
34S    +0.261     12 edges     2         -0.060 (-0.06)          +0.051
34T    +0.254     11 edges     3         -0.466 (-0.47)          +0.042
34U    +0.260     1 edge       1         +0.090 (0.00)           +0.039
34V    +0.301     none         2         +0.119 (0.00)           +0.060
34W    +0.260     1 edge       1         not run                 n/a
34X    +0.346     1 edge       1         -0.165 (-0.94)          +0.022
=====  =========  ===========  ========  ======================  ========

Overflow is the route stage's, after the repair on global routes, at the
layer adjustment of 0.05, and the first pass counts the markers of each
run's first congestion report. (Record 36 found that the last routes of
34U, 34W and 34X had ended with no overflow, and that the stage had
counted their first routes' markers, which the report still held.) The slack columns are the stage reports' at
the slow corner on the scaled SPEF, hold at the fast corner. No trial had a
router or antenna violation.

34S cleared both earlier places: nothing overflowed under a stripe in the
upright direction, and nothing in the gap. Its two edges were horizontal,
at the west end of the second pin channel (x 432.0 to 439.2 um, y 489.6
to 504.0 um, capacity 28, usage 29), where the channel's read data and
write staging nets pass the stripe at x 433.52 um, whose stacks close the
Metal3 and Metal5 tracks on each rail's line; its first pass had all 12
edges there. 34T put a stripe on the west column's edge (x 350 um) and
overflowed at the mouths of the first two channels. 34U, with no stack at
any mouth, overflowed at one edge alone in both passes, upright at the
gap's north end beside the west column (x 943.2 to 950.4 um, y 1,022.4 to
1,029.6 um, capacity 12 where the macro covers part of the gcell), and its
routed stage met setup by 0.090 ns. 34V's first pass had no overflow, and
the repair's buffers left two upright edges under stripes in the west
strip and the east region. 34W's full reroute left 34U's edge as it was,
and was stopped in detailed routing.

34U's grid was taken into the flow at commit 58be990, and ``make signoff``
from a clean clone of that commit (run 34A) rebuilt trial 34U's routed
stage; after the ECO, setup stood at +0.108 ns and hold at +0.071 ns. Sign-off's ``grid`` check failed on it::

    FAIL  grid         5 of 7 items passed, 265 s
      fail connected/VDD: 133 pins and shapes are cut off: FILLER_271_1969/VDD, ...
      fail connected/VSS: 140 pins and shapes are cut off: Metal3 (336.160um,
      132.200um) - (336.880um, 132.400um), ...

The grid generator draws a small Metal3 patch between the vias of each
stack, and removing the vias alone left 239 of them unconnected (at x
336.16, 936.16, 1,036.16 and 1,636.16 um for VSS and the matching stripes
for VDD). Row 271 (y 1,035.72 um) lies above the gap's blockage but within
the macros' halo, so that only its piece in the gap is left, which the
rule took for a gap row, and its fill cells had no rails. Run 34A was
stopped during its drc check, and the flow returned to run 32's grid at
commit ef2cca6.
34X mended both, and sign-off's grid check passed on its final database
(``--only grid``, 7 of 7 items); but the placement moved, and
its routed stage missed setup by 0.165 ns on an SRAM read path
(``u_dbuf.g_sram[5].u_sram.u_macro`` to ``u_dbuf.g_prefetch[0].word[258]``)
with one edge in the gap (x 972.0 um, capacity 24, usage 25).

None of the six was taken. Each moved the last one to three edges, by one
track, to another place where the local demand is at capacity, and
``route_overflow`` stays open with run 32's three edges, whose routed
stage meets setup before the ECO.

3. Testbench spacing
====================

The block specification (section 3.1) supports accepted ``in_sosf`` beats
at least 1,024 symbols apart. Review finding R-6 had moved the grid run
within that bound, but six other runs still placed accepted beats closer:

==========  ================================
Run         Accepted spacing before (symbols)
==========  ================================
resets      256, 512
handshake   128, 384
drain       256, 512, 880
floor       128
arith       128
testmode    256, 512
==========  ================================

Every scenario of the case generator now asserts the spacing for each
driven ``in_sosf`` beat, dropped ones too, and for each accepted one, and
the runs that need several superframes are longer, each with the resets,
accesses, commits, restarts and checks that it had. The handshake run grew
from 13,776 to 48,424 beats, so the testbench's stream and expected-output
depths went from 32,768 to 65,536 words. With one scenario's spacing set
back to 256 symbols in a scratch copy, the generator stopped with
``AssertionError: in_sosf 64 beats after the one before``; only the
driven-beat assertion was seen to fail this way.

The sign-off command's ``bench`` and ``coverage`` (``--only
lock,design,bench,coverage``, 37 s) and ``mutants`` (``--only mutants``,
315 s, both with six jobs) passed on the new cases in the working copy,
before commit fb852b3:

===========================================  ===============  ===============
Figure                                       Run 32           New cases
===========================================  ===============  ===============
Latency, workload, min, max (cycles)         29, 29, 30       29, 29, 30
Throughput (Msymbol/s)                       640              640
Lines, branches covered                      99.63%, 99.33%   99.63%, 99.33%
Mutants, control mutants                     100%, 95%        100%, 95%
RTL simulation (s)                           1.55             2.30
===========================================  ===============  ===============

Control mutant 98 still survives and 105 is set aside by the command, as
before. The model's own tests (``tests/test_model.py``) passed. The
gate-level runs were left to the whole sign-off of run 34.

4. Abstract symmetry
====================

The integration notes (section 11) allow the block in R0, MX, MY and
R180, but the abstract stated no symmetry, which held a placer to R0. The
abstract script now writes ``SYMMETRY X Y`` after the size (commit
6441167); rotations stay excluded, since they would turn the TopMetal1
stripes parallel to the chip's TopMetal2 stripes.

5. Run 34: make signoff from a clean clone, commit 18577ed
==========================================================

The flow of commit 18577ed equals that of commit 3d64e8e (run 32) in every
layout script and setting, and the run rebuilt run 32's layout bit for bit
(first 12 digits of SHA-256): ``synth/xpic_synth.v`` e8671d8d714e,
``floorplan/xpic.def`` 700f77d9bee0, ``place/xpic.def`` 06d85d2116bc,
``cts/xpic.def`` 24b811c6bf26, ``route/xpic.def`` 1760670e9382,
``final/xpic.def`` adaef7e0b8f2, ``final/xpic.v`` ada2af96b088,
``final/xpic.spef`` 88f079090381. The filled GDS differs from run 32's in
the order of its records, since the fill runs in four workers, and KLayout's
layout comparison found the two identical in cells, layers and shapes.
``make signoff`` took 3,914 s, of which the sign-off's ``drc`` took 2,597 s.

The verdict line was::

    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

``drc`` is open on TM2.c alone, the global TopMetal2 density of 0%
against 25% that the block leaves to the chip; it was tried again under
signoff 1.6d and still fails, and the row stays as a 'tool:' row. Every
other density figure equals run 32's (Activ 35.02%, GatPoly 19.61%,
Metal1 45.02%, Metal2 35.48%, Metal3 37.14%, Metal4 47.14%, Metal5
48.86%, TopMetal1 39.79%). Every figure of the report equals run 32's but
the RTL simulation time (1.68 s, against 1.55 s, from the longer runs of
section 3), the record check passed on its 18 items, and the gate-level
runs (``gatesim``) passed on the new cases.

The own checks that ``make signoff`` runs after the command all passed:
the floorplan check on the grid and the placement, the route check
(setup +0.017 ns before the ECO, no router or antenna violation), the
four-state runs on the RTL and the final netlist, the scan shift through
16 chains of 15,135 flops (4,625 bits compared), the loop check (16 loops,
worst +0.556 ns at ``u_corr_h22.acc_im``) and the testbench figures. The
target then failed, as it must on a verdict other than SIGNOFF PASS::

    sign-off verdict is not SIGNOFF PASS (exit status 0): SIGNOFF OPEN ...
    make: *** [Makefile:177: signoff] Error 1

``make handoff`` built every view, and its manifest names commit 18577ed
and lists the run's own log files in the clone as the only difference from
it. The views equal run 32's but the LEF, which now states ``SYMMETRY X
Y``, and the GDS, whose record order differs as above. ``make
check-views`` passed with a report equal to run 32's (largest difference
10.4 ps), and ``make clock-report`` gave the same insertion delays.

6. Run 35: the release bars
===========================

``signoff run signoff/xpic.toml --release -j 8`` on run 34's build took
2,840 s and ended::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars let nothing stay open, so the pending TM2.c row no longer
holds the ``drc`` check open, and it fails on that rule alone. ``mutants``
on the design's own bench alone passed (2,291 s), and the record check
passed on its 18 items. The block is not released.

7. Continuous integration and lock
==================================

``.ci/run`` from a clean clone with an empty HOME passed at commit 58be990
in 1,455 s and at commit 18577ed, whose flow is run 32's, in 1,140 s; at
18577ed its route check read +0.017 ns before the ECO, and its sign-off
``mutants`` on the new cases took 311 s of the run. ``signoff lock`` in
the working copy at commit 18577ed gave LOCK PASS, 0 of 1 locked files
missing or changed. The clones lay outside the project's usual place, so
the sign-off runs in them found no locked files to compare (``lock``
N/A).

8. What stays open
==================

* ``xpic:drc:rule/TM2.c``, the 'tool:' row: the block leaves TopMetal2 to
  the chip, so its global density is 0% against the kit's 25%. With it the
  verdict cannot be SIGNOFF PASS and the release bars cannot pass.
* ``route_overflow``: 3 edges, each by one track, in run 34, whose
  detailed routing closes them with no violation; ten attempts have missed
  zero, the six of section 2 among them.
* Trial 34U's grid, the best of the trials at global route, failed the
  grid check as built; the mended grid (34X) moved the placement and missed
  setup at the routed stage. Its figures are those of one placement each,
  and the trials do not show whether the mouths' rule gains on average.
* Only the generator's driven-beat spacing assertion was seen to fail on a
  bad input; the accepted-beat assertion was not shown failing by itself.
* The kit's extra DRC rules were not run, as a release of a block over
  10,000 cells leaves them out.
