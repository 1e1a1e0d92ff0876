.. ===========================================================================
.. 39_rebuild_and_unit_benches.rst : clean rebuild, release bars, unit benches
.. ===========================================================================

==================================================================
Run 39: a clean rebuild, the release bars and the unit benches
==================================================================

1. What was run
===============

* Run 39: ``make signoff`` from a clean clone of commit 9a39260, whose
  only flow change since run 37 is the ECO stage's file times (section 2),
  then ``make handoff``, ``make check-views`` and ``make clock-report`` on
  its build.
* Run 40: ``signoff run signoff/xpic.toml --release -j 8`` on run 39's
  build, beside the views.
* Runs 40X and 40Y: sign-off's ``drc`` alone with the kit's extra rules,
  on run 37's build, from a scratch configuration outside the repository
  (section 5).
* The seven unit benches and the correlation bench on the held
  saturation term, now in make (section 6).
* The GDS writers, made to repeat their bytes (section 7).
* Trial 39H: no rows in the gap, built to detailed routing in a scratch
  folder (section 8).
* Trial 39J and run 41: the gap's ``VSS`` piece joined inside the block,
  and ``make signoff`` from a clean clone of commit 218b2e5, with the
  views, and run 42, ``--release`` on run 41's build (section 9).
* Continuous integration from a clean clone with an empty HOME (section
  10).

All of it ran under signoff 1.6d, with six layout threads.

2. The ECO stage's file times
=============================

When the routed block needs no repair, the ECO stage copies the routed
database. The copy kept the routed file's time, which is older than the
stage's input stamp, so make took the stage for out of date and ran it
again on each later call. The copies now get the time of the run. In run
39 the copy carries 14:28:12 against the stamp's 14:27:31, and the routed
file's 14:26:50.

3. Run 39: the rebuild
======================

``make signoff`` took 4,256 s and rebuilt run 37's layout. The netlist of
synthesis (``e8671d8d714e``), the placed DEF and the final DEF
(``6cb4531a16f1``) are equal to run 37's byte for byte. The merged and
filled GDS holds the same shapes as run 37's (KLayout's layout comparison
finds them identical), while its bytes differ in the library's time
stamps and in the order of the fill shapes. All 91 figures of the
sign-off report are equal to run 37's, but the simulator's time. The
verdict was::

    OPEN  drc          3 of 4 items passed, 3085 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The own checks all passed, and the target then failed on the verdict::

    check_route: PASS (setup_slow 0.2, hold_slow 0.242, setup_fast 2.547, hold_fast 0.056, global_overflow 0, ...)
    SCAN PASS 16 chains, 15135 flops, 4625 bits compared
    LOOP SLACK PASS 16 loops, worst 0.570 ns at u_corr_h22.acc_im
    BENCH FIGURES PASS
    sign-off verdict is not SIGNOFF PASS (exit status 0): SIGNOFF OPEN ...

``make handoff`` built every view, and its manifest names commit 9a39260
with no difference from it. Every view but the GDS has the checksum of
run 37's view. ``make check-views`` gave a report equal to run 37's
(largest difference 13.0 ps), and ``make clock-report`` gave reports equal
to run 37's at all three corners.

The figures below are those of run 39.

====================================  ==================
Figure                                Run 39
====================================  ==================
Setup, slow corner                    +0.214 ns
Hold, fast corner                     +0.079 ns
Shift mode setup, slow corner         +15.184 ns
Routed stage setup, before the ECO    +0.200 ns
Global route overflow, last route     none
Static IR drop, VDD and VSS           0.309%, 0.399%
Power, typical                        167.0 mW
Clock pin slew, typical               56.1 ps
Port registers off the mean           0.128 ns
====================================  ==================

4. Run 40: the release bars
===========================

The release run took 3,640 s and failed on TM2.c alone, as run 38 did::

    FAIL  drc          3 of 4 items passed, 3614 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

``mutants`` on the design's own testbench passed with survivor 98 as
before, and the record check passed on its 18 items. TM2.c was tried
again under signoff 1.6d in runs 39 and 40. Neither the command nor the
kit's decks have changed since run 37, and the row stays a 'tool:' row.
The block is not signed off and not released.

5. Runs 40X and 40Y: the kit's extra rules
==========================================

The whole sign-off leaves the kit's extra rules out, as a release of a
block over 10,000 cells does. To learn what they find, sign-off's ``drc``
was run alone with ``extra_rules = true`` and ``density = false`` in a
scratch copy of the configuration, placed in run 37's clone and not
committed (``--only drc -j 4``), on run 37's build, whose GDS holds the
same shapes as run 39's. It was started beside run 40 and the views.

Memory ran out while run 40's own DRC, LVS and the views ran beside it.
The probe's processes had been given the highest out-of-memory score, so
the kernel ended two of them, the first extra part (every extra rule but
the latch-up and metal groups) and the metal part, and run 40 was not
touched. The probe then failed on the ended part::

    ERROR drc          2 of 3 items passed, 5922 s
            error run: klayout exited with -9: ...; see build/signoff/xpic-extra/drc/extra0.log

A second probe (run 40Y, the same command into another folder) was
started on its own and ran beside trial 39J, run 41 and run 42. Every part
finished with no marker, in the times below.

==========  ==================================  ==========  =======
Part        Rules                               Time        Markers
==========  ==================================  ==========  =======
extra1      LU.a                                1,077 s     0
extra2      LU.d                                2,864 s     0
extra3      LU.d1                               2,630 s     0
extra4      LU.c, LU.c1                         3,319 s     0
extra5      metal, via, slit and fill rules     1,597 s     0
wells       main rules, wells                   818 s       0
front       main rules, front end               1,038 s     0
back        main rules, back end                1,208 s     0
==========  ==================================  ==========  =======

The first extra part, which holds 179 of the deck's rule outputs on one
core, finished with no marker after 8,660 s (6.5 GB), and the probe
passed in 9,343 s::

    PASS  drc          3 of 3 items passed, 9334 s
    deck pass ran 862 KLayout rules; markers in build/signoff/xpic-extra2/drc

So the kit's main and extra rules find nothing in run 37's GDS, which
holds run 39's shapes. Run 41's jumper was not in it, and the extra rules
were not run on run 41's GDS.

6. The unit benches and mutant 98
=================================

The unit benches of the seven units had been run by hand when each unit
was written, and make did not run them. ``make unit`` now generates each
bench's vectors from the reference model and runs all seven (24 s)::

    corr: corr_tb: PASS
    apply: apply_tb: PASS
    interp: interp_tb: PASS
    tracker: tracker_tb: PASS
    matinv: 2161 passed, 0 failed
    ahb: ahb_tb: 1209 passed, 0 failed
    dbuf: 10 passed, 0 failed

The inversion's committed vectors were generated again and are equal to
the generator's output. Mutant 98 holds the positive saturation term of
the h11 accumulator's imaginary part at 1. The correlation bench's one
long field had brought the real parts of h11 and h22 onto the positive
rail and back, and the source mutant failed there (parts 0 and 6), while
h11's imaginary part, the mutant's own part, never reached that rail. Two
fields with one code on both polarizations now bring all eight parts onto
each rail and back off it, and ``make unit-mutant`` fails the bench on the
mutated copy with h11's imaginary part::

    corr_tb: cycle 84620 part 1 got 134217727 expected 109653727
    the correlation bench caught the held saturation term

Sign-off's mutant check runs the top-level testbench alone, so it still
lists 98 as a survivor.

7. GDS bytes
============

Runs 37 and 39 wrote GDS files with the same shapes and different bytes,
so the hand-off manifest's checksum of the GDS changed from one clean
build to the next. The writer put the time of writing into every
structure, and the fill's tiles, which finish in any order on four
workers, were drawn in the order they finished. The merge and fill
scripts (commit 83710be) now write no time stamps and draw each layer's
fill boxes in sorted order. On run 39's final DEF, in a scratch folder:

* the merge, run twice, wrote equal files;
* the fill, run with 4 and with 3 workers, wrote equal files (sha256
  ``db84560134700da6``) in 450 s, with the density table of run 39;
* KLayout's layout comparison finds the new filled GDS identical to run
  39's.

Sign-off was not run again on that file, since its shapes are those
that runs 39 and 40 judged. Runs 41 and 42 judged a GDS written by the
new scripts.

8. Trial 39H: no rows in the gap
================================

The gap between the macro columns is blocked for the placer up to the top
of the macros, and the grid sets its rows aside, but the top macros' halo
leaves two row pieces in the gap (``ROW_270_2`` and ``ROW_271_2``, 47 um
long) that hold one cell and fill. The grid feeds their ground from a 16 um
TopMetal1 stripe of their own, the ``VSS`` piece that the chip must strap
(integration notes, section 4.1). In trial 39H, from a clean clone of
commit 5afb8ae in a scratch folder, the gap's blockage reached over the
top macros' halo and the grid set aside every row piece inside the gap.
The grid then had no ``VSS`` piece in the gap, but the routed stage came
out worse:

====================================  ==================  ==================
Figure                                Run 39              Trial 39H
====================================  ==================  ==================
Global route overflow, last route     none                7 edges
Routed stage setup, before the ECO    +0.200 ns           +0.079 ns
Hold, fast corner, routed stage       +0.056 ns           +0.048 ns
Cell area, no fill                    2,436,197 um2       2,463,500 um2
====================================  ==================  ==================

The overflowed edges are horizontal ones in the west column's second pin
channel (x 475 to 540 um, y 475 to 540 um), far from the gap, so the
larger blockage changed the placement of the whole block and, with it,
the channel's crowding. The route check failed on the overflow, and the
change was not committed. Trial 39J joined the piece instead (section
9).

9. Trial 39J, runs 41 and 42: the gap's piece joined
====================================================

Trial 39J kept the rows and the placement as they were and joined the
piece instead. After the grid is built, each TopMetal1 piece shorter than
half the core is joined on TopMetal1 to the nearest stripe of its net that
no stripe of the other net separates from it. The grid found one piece and
joined it to the ``VSS`` stripe at x 933.52 um with a jumper of the
piece's height (x 939.52 to 965.36 um, y 1,024.16 to 1,040.13 um). In a
scratch folder, from a clean clone with that change, the placed and routed
DEFs differed from run 39's only by the jumper's line, and the route check
and the floorplan check passed with run 39's figures.

Run 41 is ``make signoff`` from a clean clone of commit 218b2e5, which
carries the change. It took 4,045 s, with the probe of section 5 beside
it, and was open on TM2.c alone::

    OPEN  drc          3 of 4 items passed, 2985 s
    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The final DEF differs from run 39's by the jumper alone, and the final
netlist is equal. Setup (+0.214 ns), hold (+0.079 ns), shift setup
(+15.184 ns) and the static drop (0.309% ``VDD``, 0.399% ``VSS``) are
those of run 39. Sign-off's extraction gives 0.005 pF more wire
capacitance at the slow corner (1,583.606 pF), with the jumper as the only
change, and the figures that follow from it moved in their fifth digit (power 167.016 mW, fast-corner setup +2.462 ns). The own checks
passed as in run 39. TopMetal1 fill fell by 4 shapes and reads 39.8%.
``make handoff`` built every view from run 41's final database, with a
manifest naming commit 218b2e5 and no difference from it. The LEF is
run 39's, and the SPEF and Liberty views changed with the extraction.
``make check-views`` and ``make clock-report`` gave reports equal to run
39's.

Run 42, ``signoff run signoff/xpic.toml --release -j 8`` on run 41's
build, took 3,496 s and failed on TM2.c alone, as run 40 had::

    FAIL  drc          3 of 4 items passed, 3472 s
    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

10. Continuous integration
==========================

``.ci/run`` from a clean clone of commit 7e8b633, whose flow is run 39's,
with an empty HOME passed in 1,233 s, beside run 40X: the model's tests,
the seven unit benches and the mutated correlation bench, the command's
design, bench, coverage and mutants checks (mutants 326 s; lock N/A in a
clone outside the project's usual place), placement, early sign-off, the
floorplan check with its broken copy refused, the route (no overflow,
+0.200 ns before the ECO), the route check with both broken reports
refused, and the layout netlist's equivalence with the RTL. It passed
again from a clean clone of commit 2f75345, whose flow is run 41's, in
1,362 s, beside run 42 and run 40Y, with the same results (mutants
322 s). ``signoff lock`` in the working copy gave LOCK PASS.

11. What stays open
===================

* ``xpic:drc:rule/TM2.c``, the 'tool:' row: the block leaves TopMetal2 to
  the chip, so the kit's global TopMetal2 density cannot pass on the
  block alone. The block is not signed off and not released.
* Not run: timing and IR drop with the fill's capacitance, and the kit's
  extra DRC rules on run 41's GDS (run 40Y read run 37's).
* The later mean ``clk`` arrival of run 36's layout (0.27 ns at the slow
  corner, against run 34's) was not traced, and run 34's build is no
  longer kept.
