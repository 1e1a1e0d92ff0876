.. ===========================================================================
.. 50_snapshot_copy_and_fixed_outline.rst : snapshot mend, outline, sign-off
.. ===========================================================================

=====================================================================
Runs 50 and 51: the snapshot mend, a fixed outline and the sign-off
=====================================================================

1. What was run
===============

* Commit 92b0155: the RTL mend of the snapshot (section 2). Commit
  c1dfb0d: the testbench part that finds the defect. Commit e5a85d1: the
  outline taken from settings (section 3). Commit 1f6a340: the record of
  run 51R.
* Run 50: ``make final views gds`` from a clean clone of commit 92b0155
  with an empty build folder (960 s), then ``make signoff`` in the same
  clone brought to commit c1dfb0d (3,176 s), which changes no input of a
  layout stage.
* Run 51: ``make final views gds`` from a clean clone of commit e5a85d1
  with an empty build folder (844 s); run 51R, ``signoff run
  signoff/xpic.toml --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
  -j 8`` on its build (1,245 s); then ``make signoff`` in the same clone
  brought to commit 1f6a340 (2,951 s), which changes only the record, and
  ``make routed-picture``, ``make handoff``, ``make check-views``, ``make
  check-views-broken`` and ``make clock-report``.
* Continuous integration (``.ci/run``) from a clean clone of commit
  1f6a340 with an empty HOME (section 6).
* Run 52: ``signoff run signoff/xpic.toml --release -j 8`` on run 51's
  build (section 7).
* Probe 51F: sign-off's ``parasitics``, ``power`` and ``ir`` on a copy of
  run 51's final DEF with the fill as ``VSS`` shapes (section 8).
* Run 51X: sign-off's ``drc`` with the kit's extra rules and without the
  density rules, from a scratch configuration outside the repository, on
  run 51's GDS (section 7).

All of it ran under signoff 1.6d, with six layout threads and ``-j 8``
unless given otherwise.

2. The defect and its test
==========================

The matrix inversion drives its effective inverse in the ``clk`` cycle in
which its done strobe is high, while the field count and the copy of the
estimate load at the edge that ends that cycle. The snapshot holding
registers took the inverse straight from the inversion, so a take in the
done cycle paired field n+1's inverse with field n's ``EST_H`` and
``FIELDS``. Commit 92b0155 adds a 112-bit copy of the inverse that loads at
the same edge as the count, on the estimate copy's gated clock, and resets
to the identity as the inversion does. ``EST_H``, ``INV_W``, ``FIELDS``
and the ``FLOOR`` bit of a snapshot now come from registers that all load
at that one edge (``FLOOR`` already did).

The ``resets`` run gained a part, ``field_snapshots``, in which fields
complete every 32 ``clk`` cycles under continuous input while the bus
takes 500 snapshots at random moments. The testbench requires each
snapshot's ``EST_H``, ``INV_W`` and ``FLOOR`` bit to equal the model's
entry for the field that its ``FIELDS`` names. On the RTL of commit
e1dceb7 the part failed with 15 mixed snapshots of 500 (12 to 19 over
seven seeds), each with field n+1's inverse; on the mended RTL it passed
with none. The testbench still has twelve runs.

3. Run 50: the outline grew with the RTL
========================================

The floorplan stage sized the die from each synthesized area at 62% start
utilization. The mend's 112 registers grew the die, and sign-off failed
on the outline goal, on the Metal2 density and on the record::

    SIGNOFF FAIL xpic (not signed off): 26 passed; failed: drc, goals,
    record; not applicable: lock, frozen, rebuilt, levels, faults

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail die_area_um2/max: 4.9174e+06 (at most 4.8975e+06)
    fail excepted_endpoints: 5166, recorded as 4942 (within 0.02)
    fail wire_length_um: 9.4535e+06, recorded as 8.9764e+06 (within 1.8e+05)

The outline goal holds the block to the figures that the block
specification derives at RTL freeze (section 6.2), so commit e5a85d1
takes the outline from settings (472 rows of 5,598 sites) and no longer
solves it from the current area. The excepted endpoints grew by the new
registers' reset and scan pins, which the reset exceptions cover, and
were recorded anew in run 51R.

==================================  ==============  ==============  ==============
Figure                              Run 47          Run 50          Run 51
==================================  ==============  ==============  ==============
Die                                 2,710.08 x      2,715.84 x      2,710.08 x
                                    1,806.84 um     1,810.62 um     1,806.84 um
Start utilization                   61.92%          62.09%          62.36%
Synthesized cells                   129,907         130,312         130,312
Routed stage setup before the ECO   +0.153 ns       +0.040 ns       +0.079 ns
Final setup, flow's timing          +0.153 ns       +0.101 ns       +0.146 ns
Final hold, flow's timing           +0.069 ns       +0.062 ns       +0.068 ns
Metal2 density after fill           35.7%           34.9%           35.2%
Wire length                         8,976,400 um    9,453,472 um    9,269,824 um
Sign-off setup, slow, OCV           +0.095 ns       +0.106 ns       +0.168 ns
Sign-off hold, fast                 +0.093 ns       +0.087 ns       +0.097 ns
==================================  ==============  ==============  ==============

Both layouts ended global routing with no overflow and detailed routing
with no violation or antenna. The worst path of run 51's final stage is
the loop of the h21 correlation accumulator (``u_corr_h21.acc_re[16]`` to
``acc_re[20]``, the loop check's worst too), while in run 50 it ran inside
the inversion (``u_matinv.m`` to ``u_matinv.adj_dn_im``).

4. Sign-off of run 51
=====================

The verdict of ``make signoff`` was::

    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc; not
    applicable: lock, frozen, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    OPEN  drc          3 of 4 items passed, 2382 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' at (1355.04, 903.42) in xpic [open: tool: ...]

TM2.c was tried again under signoff 1.6d and still fails, since the
block draws nothing on TopMetal2. The figures are given below against
run 48, whose layout is run 47's.

=================================  ==============  ==============
Figure                             Run 48          Run 51
=================================  ==============  ==============
Setup, slow corner, OCV            +0.095 ns       +0.168 ns
Hold, fast corner                  +0.093 ns       +0.097 ns
Shift mode setup, slow             +20.850 ns      +20.675 ns
Power, typical                     169.68 mW       169.25 mW
Static drop, VDD                   0.320%          0.333%
Static drop, VSS                   0.386%          0.433%
Clock pin slew, typical            58.7 ps         56.8 ps
Port register skew                 0.090 ns        0.109 ns
Registers                          15,154          15,266
Cell area                          2,453,312 um2   2,477,160 um2
Timed, excepted endpoints          65,959, 4,942   66,631, 5,166
Coverage, lines and branches       99.5%, 99.4%    99.5%, 99.4%
Registers left to random runs      3,767 of        3,766 of
                                   15,148          15,260
=================================  ==============  ==============

The mutant draw left the same two survivors as before, 97 (the held
saturation term of the h11 accumulator, which the correlation unit bench
catches) and 10 (the compute reset synchronizer's ``test_mode`` bypass,
which the register file unit bench catches).

5. The project's own checks
===========================

Every own check of ``make signoff`` passed on run 51's build: the
floorplan and route checks, the four-state check on the RTL and the final
netlist, the scan shift through 16 chains of 15,266 flops, the loop check
(16 loops, worst +0.146 ns at ``u_corr_h21.acc_re``), the testbench
figures (latency 29 to 30 cycles, 640 Msymbol/s) and the fill timing
check (+0.104 ns setup, +0.077 ns hold), whose broken fill was refused at
-0.019 ns.

6. Hand-off and continuous integration
======================================

``make handoff`` built every view, ``make check-views`` passed and ``make
check-views-broken`` saw the check refuse its broken copy. The largest
difference of a Liberty arc from flat timing was on the early
clock-to-output arcs of ``ahb_hrdata`` (39.9 ps or 1.6% slow, 14.9 ps
fast, the view earlier than flat timing), within the bound of 20 ps or 3%,
and the setup arcs of ``ahb_haddr`` followed (11.2 ps slow, 8.5 ps fast).
``make clock-report`` gave a mean ``clk`` register arrival of 2.960, 1.834
and 1.213 ns at the slow, typical and fast corners, with the SRAM branch
leading it by 0.737, 0.465 and 0.311 ns. The routed picture was made from
run 51's final DEF.

``.ci/run`` from a clean clone of commit 1f6a340 with an empty HOME
passed in 902 s, with the command's lock, design, bench, coverage and
mutants checks, the unit benches and their two mutants, placement, early
sign-off, the floorplan and route checks with their broken inputs refused,
the route (+0.079 ns, no overflow, no violation) and the layout netlist's
equivalence with the RTL.

7. Run 51X, the extra rules, and run 52, the release bars
=========================================================

The first attempt ran with ``-j 8`` beside run 51R and then run 51's
``make signoff``. The main parts (front, back, wells) and extra parts 1,
2 and 4 completed with no marker, but with the machine's memory nearly
full the kernel's out-of-memory killer ended extra parts 0 and 5, and
extra part 3 was stopped with the run::

    Out of memory: Killed process 12880 (klayout.bin) ... oom_score_adj:1000
    Out of memory: Killed process 15992 (klayout.bin) ... oom_score_adj:1000

The second attempt ran with ``-j 4``, with continuous integration beside
its first 15 minutes and run 52 beside its last 14 (peak memory 35.5 GB of
47). It took 5,350 s
and passed, with no marker in any part::

    PASS  drc          3 of 3 items passed, 5350 s
            deck: ran 862 KLayout rules
            note: density was not checked

Run 52, ``signoff run signoff/xpic.toml --release -j 8`` on run 51's
build, took 1,654 s and failed on TM2.c alone, since the release bars let
nothing stay open::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc;
    not applicable: lock, frozen, rebuilt, levels, faults

8. Probe 51F: the static drop with the fill
===========================================

The fill timing script wrote a copy of run 51's final DEF with every fill
box as a ``VSS`` shape (the fill timing check's grounded metal), and
sign-off's ``parasitics``, ``power`` and ``ir`` ran on it from a scratch
configuration outside the repository (701 s). As in probe 46I, the grid
solver stopped on ``VSS`` (``map::at`` in its log), since each fill tile is
then an island of that net::

    ERROR ir           1 of 2 items passed, 698 s
            error drop/VSS: check_power_grid gave no verdict on VSS

=====  ================  =====================  =====================
Run    Power             VDD drop               VSS drop
=====  ================  =====================  =====================
51     169.25 mW         0.3328% (3.99 mV)      0.4332% (5.20 mV)
51F    171.87 mW         0.3385% (4.06 mV)      no verdict
=====  ================  =====================  =====================

The fill's capacitance raised the power by 1.6% and the ``VDD`` drop by
1.7%, at the same register as without it. Scaled alike, the ``VSS`` drop
would be about 0.44%, against the limit of 2.5%, but it was not measured.

9. Not done or unchecked
========================

* The ``VSS`` drop with the fill (section 8).
* The held-beat figures of block specification 3.3 beside the 40-cycle
  deadline come from scratch simulations, not from the testbench.
* The new testbench part finds a mixed snapshot only when the snapshot
  falls on the done cycle, about one chance in 32 for each snapshot, and
  it relies on the run's ``hclk`` of 12.47 ns to drift over both ``clk``
  phases (it refuses an ``hclk`` of exactly twice the ``clk`` period).
  The ``FLOOR`` bit rises once in the part, and no snapshot is aimed at
  that cycle.
