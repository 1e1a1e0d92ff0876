.. ===========================================================================
.. 32_clean_signoff_open.rst : make signoff from a clean clone, commit 3d64e8e
.. ===========================================================================

=======================================================
Run 32: make signoff from a clean clone, commit 3d64e8e
=======================================================

1. What was run
===============

Run 32 is ``make signoff`` in a fresh clone of commit 3d64e8e with an empty
build folder and the pinned six layout threads, as run 28 was: every layout
stage, the GDS with the block's own metal fill (the fill of commit ee821e5),
``signoff run signoff/xpic.toml -j 8`` with the kit's density rules on, and
the project's own checks. It took 100 minutes (5,985 s); the sign-off's
``drc`` alone took 4,385 s. On the same build, ``signoff run --release``
(run 33), ``make handoff``, ``make check-views`` and ``make clock-report``
followed.

The clone lay outside the project's usual place, so the sign-off command
found no locked files to compare (``lock`` N/A); ``signoff lock`` passed in
the working copy on the same limits (record 31).

2. Layout
=========

Every layout stage came out bit for bit as run 28's (first 12 digits of
SHA-256): ``synth/xpic_synth.v`` e8671d8d714e, ``floorplan/xpic.def``
700f77d9bee0, ``place/xpic.def`` 06d85d2116bc, ``cts/xpic.def``
24b811c6bf26, ``route/xpic.def`` 1760670e9382, ``final/xpic.def``
adaef7e0b8f2, ``final/xpic.v`` ada2af96b088, ``final/xpic.spef``
88f079090381. The unfilled GDS has run 28's size and differs from it in
1,736 bytes, the first of them in the date fields of the library and
structure headers. KLayout's layout comparison (``LayoutDiff.compare``, in
a short script outside the repository) found the two identical in cells,
layers and shapes, and found the unfilled and filled GDS of run 32
different, as they are. The routed stage's own
report gives setup +0.017 ns and hold +0.057 ns before the ECO, and global
route 3 overflowed edges.

3. Sign-off verdict
===================

The verdict line was::

    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

``drc`` is open on TM2.c alone, the global TopMetal2 density that the
block leaves to the chip (a 'tool:' row in signoff/pending); the main rules
gave no marker and every other density rule passed:

==========  ==========  =======  ======
Layer       Density     Limits   Result
==========  ==========  =======  ======
Activ       35.02%      35-55%   pass
GatPoly     19.61%      15% min  pass
Metal1      45.02%      35-60%   pass
Metal2      35.48%      35-60%   pass
Metal3      37.14%      35-60%   pass
Metal4      47.14%      35-60%   pass
Metal5      48.86%      35-60%   pass
TopMetal1   39.79%      25-70%   pass
TopMetal2   0.00%       25-70%   TM2.c
==========  ==========  =======  ======

No 800 um window rule (M1Fil.h to M5Fil.h, and their maxima) failed. The
record passed, 18 of 18 figures within 2% of ``runs/signoff.csv`` (run 29).
Every figure equals run 28's: setup +0.106 ns (slow corner), hold
+0.062 ns (fast corner), shift setup +15.503 ns, 168.62 mW, IR drop 0.142%,
130,181 synthesized cells with 15,135 registers, 169,044 placed cells of
2,444,258 um2, 9,149,332 um of wire, die 4,896,681 um2 at an aspect of
1.4999, coverage 99.6% of lines and 99.3% of branches, mutants 100% with
survivor 98 as before, and latency 29 to 30 cycles at 640 Msymbol/s.

4. Own checks
=============

``make signoff`` ran the project's checks after the verdict, and each
passed: floorplan, route (setup +0.017 ns, hold +0.057 ns, no router or
antenna violation), four-state on the RTL and the final netlist, scan shift
(16 chains, 15,135 flops, 4,625 bits compared), loop slack (16 loops, worst
+0.556 ns at ``u_corr_h22.acc_im``) and the bench figures. The target then
failed with "sign-off verdict is not SIGNOFF PASS (exit status 0)": an open
verdict is not a pass.
5. Views and clock report
=========================

``make handoff`` built every view in ``build/xpic/handoff``, with its
manifest naming commit 3d64e8e. ``make check-views`` passed with the same
report as run 28's, bit for bit: every view agrees, the largest difference
of a Liberty arc from flat timing being 10.4 ps (``ahb_haddr`` setup, slow
corner). ``make clock-report`` gave the same three reports as on run 28's
layout, bit for bit. ``make fill-picture`` drew ``runs/xpic_fill_metal2.png``
from the filled GDS: Metal2 in a 60 x 40 um window of the east region,
where the fill takes the channels between the upright wires.

6. Continuous integration
=========================

``.ci/run`` (which runs ``make ci``) in a fresh clone of commit 9d58ca8,
with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set,
passed in 1,418 s: the command's lock (N/A outside the project's place),
design, bench, coverage and mutants checks, early sign-off on the placed
DEF (exceptions, constrained and sdc passed; PARTIAL), the floorplan and
route checks with their broken inputs refused, the route (+0.017 ns) and
the layout netlist's equivalence with the RTL.

7. Run 33: the release bars
===========================

``signoff run signoff/xpic.toml --release -j 8 --out
build/signoff/xpic-release`` on run 32's build took 63 minutes (3,778 s)
and ended::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

The release bars turn the open item into a failure: ``drc`` failed on
TM2.c alone, as in run 32, with no marker of the main rules and every other
density rule passed. The record passed, 18 of 18 figures, and the mutants
check passed on the design's own bench. The block is therefore not
released. The kit's extra DRC rules were left out ("the kit's extra rules
were not run: this is a release of over 10,000 cells").
