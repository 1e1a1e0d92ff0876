.. ===========================================================================
.. 47_rtl_defects_and_new_layout.rst : five RTL defects, new layout, sign-off
.. ===========================================================================

================================================================
Run 47: five RTL defects mended, a new layout and its sign-off
================================================================

1. What was run
===============

* Commits 5382a6d to 98ce280: the RTL, constraint and crossing-list
  changes for five defects found on the RTL of commit 63f313b, the
  specifications, the testbench and model, and the unit benches (section
  2).
* Continuous integration (``.ci/run``) from a clean clone of commit
  98ce280 with an empty HOME (section 7).
* Run 47: ``make final views gds`` from a clean clone of commit 06997f6
  with an empty build folder, then, in the same clone brought to commit
  98ce280, ``make signoff``, then ``make handoff``, ``make check-views``,
  ``make clock-report`` and ``make routed-picture`` with the hand-off
  constraints' read of commit 76d209f (sections 3, 4 and 6). Commits
  06997f6 to 98ce280 change no input of a layout stage (RTL, constraints,
  flow scripts and settings), so no stage was redone.
* Run 47R: the sign-off command with ``--record`` on run 47's build
  (section 4).
* Run 48: ``make signoff`` from a clean clone of commit 1873e4c, which
  carries the renewed record, with an empty build folder, and run 49,
  ``signoff run signoff/xpic.toml --release -j 8`` on run 48's build
  (section 5).
* Run 47X: sign-off's ``drc`` with the kit's extra rules and without the
  density rules, from a scratch configuration outside the repository, on
  run 47's build (section 8).

All of it ran under signoff 1.6d, with six layout threads and ``-j 8``.

2. The defects and their tests
==============================

Each defect was found on the RTL of commit 63f313b with inputs inside
the specification's ranges. The mends are in commit 5382a6d, and each has a
test that fails on a copy of that RTL and passes on the mended one. The
testbench still has twelve runs, and the new cases sit inside them.

==========================  ===================================================  ==================================
Defect                      Mend                                                 Test, and its first failure on the
                                                                                 RTL of 63f313b
==========================  ===================================================  ==================================
Held beats before a grid's  the interpolator starts the open held segment from   ``grid``, ``held_head()``: beat 0
first field waited for the  the tracker's ``head_open`` and ``head_seq`` once    (released by input beat 0) not
beat that ends the segment  every earlier segment has left, and takes the        out by clk cycle 131
                            closing descriptor only for its end
``PENDING`` cleared when    ``PENDING`` is a register set while a configuration  ``commit``, ``pending_drain()``:
the drain started           waits, in a drain and in the wait for the            STATUS read 0x12, expected 0x32;
                            ``in_sosf`` after it                                 then a beat not out in time
A grid started behind an    a switch to an enabled configuration while the       ``drain``, ``backlogs()``: wrong
ended grid's backlog        block is disabled or in a drain starts the grid      data at beat 512; STATUS 0x18
(queues overflowed, wrong   only on an empty buffer, and drains otherwise        (OVERRUN) where 0x12 was
data, latency 61 to 506)                                                         expected
Reset assertions used as    each domain takes the other's reset through a        sign-off's ``crossings``, with the
data without a              two-stage synchronizer with no reset; the crossing   reset entries narrowed (section
synchronizer                list names a reset scheme for ``rst_n`` at the       4)
                            compute reset synchronizer alone
``rst_n`` late in a         done is qualified by the abort, ``LOST`` covers an   ``resets``, ``snapshot_sweep()``:
snapshot gave a zero        abort while the request is out, and the holding      read 0x060 gave 0x00000000,
snapshot with ``LOST``      registers lose their ``rst_n`` reset                 expected 0xffd30900
clear
==========================  ===================================================  ==================================

The model releases each beat of the held segment before a grid's first
field at once, so every run's head beats got the earlier deadline, and the
``longperiod`` run failed on the old RTL for that alone. On the mended RTL
such a beat leaves 10 cycles after its sampling edge on an empty buffer
(a scratch testbench on the issue's input: 20 beats, each 10 cycles). The
snapshot sweep sets ``rst_n`` at 200 points, 0 to 99.5 ns after the
SNAPSHOT write's data phase. On the old RTL every start from 50.0 to 62.0
ns read zeros with ``LOST`` clear. On the mended RTL ``LOST`` was set up to
37.0 ns and the snapshot completed from 37.5 ns, 75 and 125 points, and
every point read back the previous snapshot's values.

The tracker unit bench drives the buffer as busy for some cycles after any
grid ends and tells the model so. Its new scenario enables the block while
an ended grid's beats still leave, commits an equal grid inside that
drain, and starts the grid at the first ``in_sosf`` once the buffer is
empty. It fails on the old tracker (12,848 errors, ``PENDING`` first). The
four-state check waits until the fabric domain sees ``rst_n`` before it
expects a commit to be refused, since that now takes two or three ``hclk``
edges.

Sign-off's mutant draw on the new RTL left two survivors of 50: 97, the
held saturation term of the h11 accumulator (98 in earlier draws, caught by
the correlation unit bench), and 10, which holds the compute reset
synchronizer's ``test_mode`` bypass on. After ``rst_n`` no configuration is
active, so its two-edge release reaches no port. The register file unit
bench now compares that synchronizer with a reference of its two stages,
and ``make unit-mutant`` requires it to fail on the bypassed copy (28
releases, 56 cycles differ).

3. Layout
=========

Synthesis gave 129,907 cells (sign-off's count) against 130,181 before,
with 15,154 registers. The stages took 594 s. The figures of the flow's
own timing are given below against run 46, whose layout is that of runs
41 and 44.

==================================  ==============  ==============
Figure                              Run 46          Run 47
==================================  ==============  ==============
Placement setup, ideal clocks       not kept        +0.290 ns
Global route overflow               0               0
Routed stage setup before the ECO   +0.200 ns       +0.153 ns
Routed stage hold, fast             not kept        +0.026 ns
Router violations, antennas         0, 0            0, 0
Final setup, slow                   +0.200 ns       +0.153 ns
Final hold, fast                    +0.030 ns       +0.069 ns
Cells, no fill                      not kept        169,501
Setup with the fill as metal        +0.178 ns       +0.047 ns
Hold with the fill as metal         +0.053 ns       +0.074 ns
==================================  ==============  ==============

The routed stage had one capacitance violation, which the ECO mended. The
grid joined the column gap's short TopMetal1 piece of ``VSS`` to a stripe,
as in runs 41 to 46; that jumper and the ECO are steps of every build, so
no script or patch of an earlier layout is left unused. The
worst path at the routed stage runs from an SRAM's read data to the
prefetch word, as before. The fill drew Activ to 37.6% (35.0% from the
cells) and Metal2, the closest, to 35.7% against 35%.

4. Sign-off of run 47
=====================

``make signoff`` took 2,759 s. The verdict was::

    SIGNOFF FAIL xpic (not signed off): 27 passed; failed: record;
    open: drc; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 4942, recorded as 6888 (within 0.02)

The record check holds a run to the figures of run 36R, and the RTL change
moved the number of endpoints under the constraints' exceptions from 6,888
to 4,942. Every other check passed but ``drc``, open on TM2.c alone as
before. The crossing check judged nine items, among them the narrowed
reset entries::

    PASS  crossings    9 of 9 items passed, 256 s
      reset/rst_n             2 crossings
      synchroniser/rst_n      1 crossings
      synchroniser/hresetn    1 crossings

The figures are given below against run 46.

=================================  ==============  ==============
Figure                             Run 46          Run 47
=================================  ==============  ==============
Setup, slow corner, OCV            +0.214 ns       +0.095 ns
Hold, fast corner                  +0.079 ns       +0.093 ns
Shift mode setup, slow             +15.184 ns      +20.850 ns
Power, typical                     167.02 mW       169.68 mW
Static drop, VDD                   0.309%          0.320%
Static drop, VSS                   0.399%          0.386%
Clock pin slew, typical            56.1 ps         58.7 ps
Port register skew                 0.128 ns        0.090 ns
Synthesized cells                  130,181         129,907
Cell area                          2,436,197 um2   2,453,312 um2
Wire length                        9,152,860 um    8,976,400 um
Timed, excepted endpoints          66,496, 6,888   65,959, 4,942
Coverage, lines and branches       99.6%, 99.3%    99.5%, 99.4%
Netlist against RTL, random rest   3,765 points    3,767 of 48,289
=================================  ==============  ==============

Run 47R, ``signoff run signoff/xpic.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
-j 8`` on run 47's build (1,091 s, SIGNOFF PARTIAL, 9 checks passed, record
N/A as it writes rather than compares), wrote 16 figures to
``runs/signoff.csv``, of which eight changed:

=========================  ============  ============
Figure                     Run 36R       Run 47R
=========================  ============  ============
``setup_slack_ns``         0.213698      0.094562
``hold_slack_ns``          0.079278      0.093087
``power_mw``               167.016       169.679
``cell_area_um2``          2.4362e+06    2.45331e+06
``wire_length_um``         9.15286e+06   8.9764e+06
``synth_cells``            130181        129907
``timed_endpoints``        66496         65959
``excepted_endpoints``     6888          4942
=========================  ============  ============

5. Run 48: make signoff from a clean clone
==========================================

``make signoff`` from a clean clone of commit 1873e4c with an empty build
folder took 2,895 s. It rebuilt run 47's layout byte for byte (synthesized
netlist 784b9209c118, routed DEF 1faa4094e709, final DEF 6b865fa381ab,
final netlist ef6d30a46aed, GDS d01c342bb9ef), and every sign-off figure
equals run 47's. The verdict was::

    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    OPEN  drc          3 of 4 items passed, 1831 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' at (1355.04, 903.42) in xpic [open: tool: ...]

Its own checks passed with run 47's figures, and the target then failed
with "sign-off verdict is not SIGNOFF PASS", as it must.

Run 49, ``--release`` on run 48's build, took 1,942 s and failed on TM2.c
alone, since the release bars let nothing stay open::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

6. The project's own checks
===========================

Every own check of ``make signoff`` passed on run 47's build: the
floorplan and route checks, the four-state check on the RTL and the final
netlist, the scan shift through 16 chains of 15,154 flops, the loop check
(16 loops, worst +0.534 ns at ``u_corr_h21.acc_re``), the testbench
figures (latency 29 to 30 cycles, 640 Msymbol/s) and the fill timing check
(+0.047 ns setup, +0.074 ns hold), whose broken fill was refused at
-0.193 ns.

``make handoff`` first stopped in the read of the hand-off constraints:
``check_setup`` listed ``u_compute_seen.stage1/D``, the first stage of the
fabric domain's ``rst_n`` synchronizer, as an unconstrained endpoint,
because ``rst_n``, its only startpoint, has no input delay, although the
bound from ``rst_n`` times it. Commit 76d209f accepts such an endpoint only
while a constrained path from ``rst_n`` reaches it; a copy of the
functional constraints without that bound still fails with this endpoint
as its one gap. ``make handoff`` then built every view, and ``make
check-views`` passed: the largest difference of a Liberty arc from flat
timing was on the setup arcs of ``ahb_haddr`` (9.8 ps slow, 7.9 ps fast),
and every other group was within 4.6 ps slow and 3.9 ps fast. ``make
clock-report`` gave a mean ``clk`` register arrival of 3.092, 1.916 and
1.266 ns at the slow, typical and fast corners, with the SRAM branch
leading it by 0.765, 0.490 and 0.331 ns.

7. Continuous integration
=========================

``.ci/run`` from a clean clone of commit 98ce280 with an empty HOME passed
in 891 s, with the command's lock, design, bench, coverage and mutants
checks (two survivors, section 2), placement, early sign-off, the
floorplan and route checks with their broken inputs refused, the route
(+0.153 ns) and the layout netlist's equivalence with the RTL. From a
clean clone of commit 3801294, which adds the records and the hand-off
constraints' read, it passed again in 806 s.

8. Run 47X: the extra rules on run 47's GDS
===========================================

The first attempt ran with ``-j 8`` beside runs 48 and 49. The main parts
(front, back, wells) and extra parts 1 to 5 completed with no marker
(616 to 1,876 s each), but the kernel's out-of-memory killer ended extra
part 0, the longest (7,384 s on run 44's GDS, record 46), after 4,034 s::

    ERROR drc          2 of 3 items passed, 4034 s
            error run: klayout exited with -9: ...
    Out of memory: Killed process 7295 (klayout.bin) ... oom_score_adj:1000

The second attempt, alone with ``-j 2``, ran the extra rules as one part
on one thread. It was stopped unfinished after an hour at landing time,
with no result. Extra part 0 is therefore unchecked on the current GDS.

9. Not done or unchecked
========================

* Extra part 0 of the kit's DRC rules on run 47's GDS (section 8).

* The testbench holds a held beat to the 40-cycle deadline, not to the 10
  and 5 cycles that the block specification states beside it. Those come
  from the scratch testbench and the design's stage count.
* The estimate store of the interpolator is still overwritten without a
  check when more than eight estimates wait, which the mend keeps out of
  every supported input but which would give wrong data and no
  ``OVERRUN`` under unsupported ones.
