.. ===========================================================================
.. 43_fill_timing.rst : timing with the metal fill, and the fill kept clear
.. ===========================================================================

=====================================================================
Run 43: timing with the metal fill, and wires the fill keeps clear of
=====================================================================

1. What was run
===============

* Trial 43A: run 41's final database with the metal fill of its GDS added
  as grounded metal, extracted and timed as the final stage times it
  (section 2).
* Trials 43B to 43F: fills that keep a wider distance from the clock nets
  and from the nets of the slowest paths, each made from run 41's unfilled
  GDS and timed as in 43A, and trials 43G and 43H with higher limits, on
  run 44's (section 3).
* The fill timing check and its fault, now in ``make signoff`` (section
  4).
* Run 44: ``make signoff`` from a clean clone of commit 1d4f175, which
  carries the new fill, then ``make handoff``, ``make check-views`` and
  ``make clock-report`` on its build (section 5).
* Probe 44F: sign-off's timing and power on a copy of run 44's layout
  that holds the fill as grounded metal (section 6).
* Run 45: ``signoff run signoff/xpic.toml --release -j 8`` on run 44's
  build (section 7).
* Trial 43T: run 34's layout rebuilt to the clock tree stage, to trace
  the later clock arrival that record 36 left open (section 8).
* Runs 45X and 45Y: sign-off's ``drc`` alone with the kit's extra rules
  on run 44's GDS (section 9).
* Continuous integration from a clean clone with an empty HOME (section
  10).

All of it ran under signoff 1.6d, with six layout threads.

2. Trial 43A: the fill's capacitance
====================================

The fill is added to the GDS after the final stage, so the final stage's
SPEF, sign-off's own extraction and the hand-off views leave it out. To
learn what it adds, ``flow/fill_timing.tcl`` reads the final database,
adds every metal fill box of the GDS (757,728 boxes on Metal1 to
TopMetal1, listed by ``scripts/fill_boxes.py``) as a shape of the ``VSS``
net, extracts with the final stage's rules and reads the result at each
corner with the final stage's scaling. Grounded fill gives at least the
capacitance that floating fill adds, so the figures bound the fill's
effect from above. The extraction took 6 s, the whole run 48 s.

On run 41's database and GDS, in the flow's timing:

===============================  ==============  ================
Figure                           No fill         Fill as ground
===============================  ==============  ================
Wire capacitance, nominal        1,441.815 pF    1,625.987 pF
Setup ``clk``, slow corner       +0.200 ns       -0.093 ns
Setup TNS, slow corner           0               -0.17 ns, 3 ends
Hold, fast corner                +0.030 ns       +0.044 ns
Mean ``clk`` arrival, slow       2.945 ns        3.076 ns
Clock pin slew, slow             0.180 ns        0.212 ns
===============================  ==============  ================

The nominal capacitance of the 169,368 nets rose by 12.8%, by a median
8.8% over all nets, 10.5% over the 10,239 nets of more than 30 fF, and
20.7% over the 3,075 nets whose names mark them as the clock trees' nets.
The worst path runs from ``u_interp.g_part[1].ramp[0]`` to
``u_interp.lane_coef[350]``; its last net, 432 um on Metal5 from a
``sg13g2_a21oi_1`` near x 1,777 um to the register near x 2,210 um, read
48.6 fF without fill and 64.3 fF with it, and the path lost 0.351 ns
(+0.258 to -0.093 ns): 0.167 ns in that last stage, 0.035 ns of setup time
from its slower slew, and the rest along the path and in the clock
arrivals. The fill of run 41 keeps only the kit's 0.43 um from every wire,
and raised Metal5 from 12.2% to 48.8%.

3. Trials 43B to 43F: wires kept clear
======================================

``flow/fill_nets.tcl`` lists the routed wire shapes of every net of the
clock trees (3,179 nets) and of every net on the worst setup path into
each endpoint whose slack at the slow corner is below a limit (1,620
endpoints and 6,909 nets below 0.6 ns, 591 endpoints and 2,293 nets below
0.4 ns). ``scripts/fill_gds.py --keep-clear`` then keeps, on each metal
layer, a distance "clear" from those wires on the layer itself and a
distance "under" from their footprint on the metal layers below and
above. Each trial was filled from run 41's unfilled GDS with four threads
(280 to 500 s) and timed as in trial 43A. Distances are in um, given as
clear / under for Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1.

=====  =====  ====================================================  ======  ======  =========  ============
Trial  Limit  Distances                                             Metal2  Metal3  Setup clk  Wire pF
=====  =====  ====================================================  ======  ======  =========  ============
43A    none   0.43 / 0 on every layer (run 41's fill)               35.9%   37.4%   -0.093     1,625.987
43B    0.6    1.5 / 1.0 on every layer, vias too                    32.1%   32.9%   +0.202     1,573.823
43C    0.4    1.0/0.3, 0.43/0, 1.0/0.3, 1.5/0.5, 1.5/0.5, 3.2/1.0    35.7%   35.4%   +0.034     1,594.682
43D    0.6    as 43C                                                35.6%   35.0%   +0.184     1,589.175
43E    0.6    as 43C, Metal3 0.8/0.2                                35.6%   35.6%   +0.181     1,590.756
43F    0.6    as 43C, Metal3 0.6/0                                  35.6%   36.2%   +0.178     1,592.170
=====  =====  ====================================================  ======  ======  =========  ============

Trial 43B, with the listed vias and 1.5 um on their own layer, gave back
the whole loss but took Metal2 and Metal3 below their 35% minimum. An
estimate of the cleared area that followed (the listed shapes grown by the
distances, less the kit's 0.43 um round them) put it at 12.6% of the die
on Metal2 and 19.6% on Metal3 for 43B, of which the clock nets' wires,
which reach every register, made 8.0% and 14.2%, and the vias 0.2% each.
The later trials leave the vias out, since a via's capacitance is small
against its wire's, and give each layer what its density can spare:
Metal2, 0.9% above its minimum with the kit's distances alone, keeps only
those, and Metal4, Metal5 and TopMetal1, 11% to 15% above theirs, keep the
most. A limit of 0.4 ns left paths just above it exposed (43C, +0.034 ns).
The distance on Metal3 moved setup by 0.006 ns between 43D and 43F and its
density by 1.2%, so 43F's 0.6 / 0 was taken. Hold at the fast corner was
+0.053 ns in 43C to 43F, and the mean ``clk`` arrival at the slow corner
2.964 to 2.968 ns against 2.945 ns without fill; the clock pin slew stayed
at 0.180 ns.

Trial 43F's fill is the flow's: a limit of 0.6 ns and the distances of the
table, which ``scripts/fill_gds.py`` holds layer by layer. Metal1 to
TopMetal1 read 44.9%, 35.6%, 36.2%, 40.9%, 43.9% and 33.8%, each density
window between 27.7% and 66.2%, and Activ is unchanged at 37.5%.

Trials 43G and 43H were made after run 44 (section 6), from run 44's
unfilled GDS with 43F's distances, to see what a higher limit costs and
gives; they were not taken into the flow.

=====  =====  =========  =========  ======  ======  =========  =========  ============
Trial  Limit  Endpoints  Path nets  Metal2  Metal3  Setup clk  Hold fast  Wire pF
=====  =====  =========  =========  ======  ======  =========  =========  ============
43F    0.6    1,620      6,909      35.6%   36.2%   +0.178     +0.053     1,592.170
43G    0.8    3,126      10,089     35.5%   36.0%   +0.180     +0.053     1,587.437
43H    1.0    4,289      12,881     35.4%   35.8%   +0.184     +0.055     1,583.101
=====  =====  =========  =========  ======  ======  =========  =========  ============

At 0.8 ns the SRAM enable net of section 6 is kept clear, and its path no
longer appears among the flow's three worst with the fill (those end at
+0.180, +0.201 and +0.202 ns), for 0.1% of Metal2's density. Sign-off's
timing was not run on either trial.

4. The fill timing check
========================

``make fill-timing`` lists the fill boxes of the final GDS, times the
final database with them as in trial 43A, and passes only when no setup
or hold slack is negative at either corner and the fill adds capacitance
(if it adds none, the extraction did not see the boxes). It writes
``build/xpic/fill/xpic.rpt`` with the final stage's table and the two
capacitances. ``make fill-timing-fault`` fills run 41's way, keeping only
the kit's distances, and requires the check to refuse that fill on setup.
On run 41's database it did::

    wire capacitance, no fill      1441.815 pF
    wire capacitance, fill         1625.987 pF (+12.8%)

    FILL TIMING FAIL setup at the slow corner: -0.093 ns

``make signoff`` runs both after the floorplan, route and own checks.

5. Run 44: the rebuild with the new fill
========================================

``make signoff`` from a clean clone of commit 1d4f175 took 4,809 s, with
probe 44F (section 6) beside it from its 43rd minute. The final DEF is
run 41's byte for byte, the keep-clear list (118,500 wire boxes of 1,620
endpoints' 6,909 nets and 3,179 clock nets) is that of trials 43D to 43F
byte for byte, and the GDS's shapes equal trial 43F's (KLayout's layout
comparison). All 91
figures of the sign-off report equal run 41's, but the simulator's time.
The kit's density deck read Activ at 37.47% and Metal2 at 35.61%, and the
verdict was open on TM2.c alone::

    OPEN  drc          3 of 4 items passed, 3058 s
    SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed, the new one among them (53 s), and its fault
(466 s to fill, 50 s to time) was refused::

    FILL TIMING PASS no negative setup or hold slack at either corner, with 739942 fill boxes as grounded metal
    FILL TIMING FAIL setup at the slow corner: -0.093 ns
    the fill timing check refused the fill without cleared wires

The fill check's table gives +0.178 ns setup and +0.053 ns hold, the
figures of trial 43F. The target then failed on the verdict, as it must.
``make handoff``, ``make check-views`` and ``make clock-report`` on run
44's build gave the views of run 41 but the GDS and the logs, the same
views report and the same clock reports.

6. Probe 44F: sign-off's timing with the fill
=============================================

To hold the flow's figures to sign-off's own extraction and timing,
``flow/fill_timing.tcl`` also wrote a copy of run 44's final DEF that
holds the 739,942 fill boxes as ``VSS`` shapes (236 MB), and sign-off ran
``parasitics``, ``slack``, ``electrical``, ``clocks`` and ``power`` on it
(``--only``, ``-j 2``), from a scratch copy of the configuration that
names that DEF and was not committed. The copy is for timing alone: its
fill is on ``VSS``, so the layout checks were not run on it. It took
3,544 s beside run 44 and ended SIGNOFF PARTIAL with the five checks
passed. Against run 44's own sign-off, which leaves the fill out:

=====================================  ==============  ================
Figure                                 Run 44          Probe 44F
=====================================  ==============  ================
Wire capacitance, slow corner          1,583.606 pF    1,744.230 pF
Setup, ``func``, slow corner           +0.214 ns       +0.157 ns
Setup, ``func``, fast corner           +2.462 ns       +2.316 ns
Hold, ``func``, fast corner            +0.079 ns       +0.082 ns
Setup, ``shift``, slow corner          +15.184 ns      +15.005 ns
Mean ``clk`` arrival, slow corner      3.032 ns        3.064 ns
Clock skew                             0.288 ns        0.267 ns
Port register skew                     0.128 ns        0.122 ns
Power, typical corner                  167.02 mW       169.54 mW
=====================================  ==============  ================

Sign-off's extraction sees the fill (10.1% more wire capacitance), and
with it counted as grounded metal every slack stays positive. Sign-off
loses 0.057 ns of setup where the flow's timing loses 0.022 ns. Its worst
path with the fill is a different one: ``u_dbuf.mem_enable`` into the
enable pins of SRAMs 4 and 5 at +0.157 ns, which the flow's fill timing
gives +0.190 ns, second after the interpolator's +0.178 ns. That path is
not among the kept-clear ones: without fill the flow's timing gives it
+0.622 ns, just above the 0.6 ns limit, and the fill took 0.432 ns from it
(+0.190 ns with the fill). A limit set in slack alone thus leaves long
nets just above it exposed; the fill timing check is what guards the
result. The two extract with the same rules, so the 0.033 ns between them
on this path lies in their timing of the SRAM's inputs; it was not traced
further. Switching power rises by 2.5 mW, which the static drop of run 44
(0.309% ``VDD``, 0.399% ``VSS`` at 167.0 mW against a 2.5% limit) can
take; the drop was not run again with it.

7. Run 45: the release bars
===========================

``signoff run signoff/xpic.toml --release -j 8`` on run 44's build took
2,696 s and failed on TM2.c alone, as runs 40 and 42 had::

    FAIL  drc          3 of 4 items passed, 2676 s
    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

Beside it, ``make handoff``, ``make check-views`` and ``make clock-report``
ran on the same build. The scratch configuration of probe 44F lay in the
clone's ``signoff/`` folder then, so the first manifest named it as a
change to the tree; it was removed and the manifest written again, and
now names commit 1d4f175 alone. Every view but the GDS equals run 41's.

8. The later clock arrival since run 36
=======================================

Record 36 found the mean ``clk`` arrival at the slow corner 0.27 ns later
on run 37's layout than on run 34's, and left it untraced. Run 34's
layout was built again to the clock tree stage in a scratch clone of its
commit, 18577ed (trial 43T), and its tree was walked from the ``clk``
port, with a scratch script that was not committed, against run 44's
clock tree stage. The clock tree script is the same in both commits;
the grid's stacks and the 67.2 um column gap, which came with run 36,
changed the placement that the tree is built on.

=================================  ===============  ===============
Figure, clock tree stage           Trial 43T        Run 44
=================================  ===============  ===============
Mean ``clk`` arrival, slow         2.662 ns         2.927 ns
SRAM clock arrival, slow           1.852-2.064 ns   2.090-2.321 ns
Clock pin slew, slow               0.169 ns         0.164 ns
Tree buffers (buf_4, 8, 16)        1,405, 1,508,    958, 1,767,
                                   214              280
Clock gates                        72               72
Sinks (register, SRAM and gate     14,670           14,670
pins)
Mean depth of a sink, in cells     18.90            21.97
Deepest sinks                      22               23
Tree nets' half-perimeter          442,176 um       437,447 um
=================================  ===============  ===============

The later arrival comes from the tree's depth: on run 44's placement the
tree builder put the sinks three cells deeper on average (13,325 of them
at depth 22, where on run 34's placement 12,567 were at depth 18 and 19),
with fewer buffers in all and about the same wire. The 0.265 ns at this
stage is about 0.09 ns a level, and the final stage's 0.27 ns carries it
on. Why the builder chose a deeper tree on that placement was not traced
inside the builder. Skew and the port registers' distance from the mean
stay within their limits, and the insertion delay that the chip balances
against is the one the notes give.

9. Runs 45X and 45Y: the kit's extra rules on run 44's GDS
==========================================================

Sign-off's ``drc`` was run alone with ``extra_rules = true`` and
``density = false``, from a scratch copy of the configuration outside the
repository, on run 44's build (``--only drc -j 4``), beside run 45. Memory
ran short while run 45's DRC and LVS ran beside it; the probe's processes
had been given the highest out-of-memory score, and the kernel ended the
first extra part, which holds most of the deck's rules on one core. The
probe then failed on that part after 4,810 s::

    ERROR drc          2 of 3 items passed, 4810 s
            error run: klayout exited with -9: ...; see build/signoff/xpic-extra/drc/extra0.log

Every other part finished with no marker:

==========  ==================================  ==========  =======
Part        Rules                               Time        Markers
==========  ==================================  ==========  =======
extra1      LU.a                                1,004 s     0
extra2      LU.d                                2,443 s     0
extra3      LU.d1                               2,352 s     0
extra4      LU.c, LU.c1                         2,905 s     0
extra5      metal, via, slit and fill rules     1,483 s     0
wells       main rules, wells                   821 s       0
front       main rules, front end               996 s       0
back        main rules, back end                1,146 s     0
==========  ==================================  ==========  =======

Run 45Y is the same command on its own (``-j 8``), started at 23:52 for
the first extra part, which took 8,660 s in run 40Y. Its eight shorter
parts again found no marker (extra1 935 s, extra2 2,310 s, extra3
2,281 s, extra4 2,880 s, extra5 1,679 s, wells 789 s, front 966 s, back
1,139 s). The command started the first extra part after the others, and
it had run for about 7,260 s when the run was stopped, unfinished, at
the session's time for landing its work. That part therefore has no
result on run 44's GDS: the kit's extra rules found no marker on run 37's
GDS (run 40Y), and on run 44's every part but the first extra one found
none.

10. Continuous integration
==========================

``.ci/run`` from a clean clone of commit 67b0b58, which carries the new
fill and its check, with an empty HOME passed in 1,151 s, beside run 45X:
the model's tests, the seven unit benches and the mutated correlation
bench, the command's design, bench, coverage and mutants checks (mutants
303 s; lock N/A in a clone outside the project's usual place), placement,
early sign-off, the floorplan check with its broken copy refused, the
route (no overflow, +0.200 ns before the ECO), the route check with both
broken reports refused, and the layout netlist's equivalence with the
RTL. Continuous integration stops at the route, so the fill and its check
are not in it; they run in ``make signoff``.

11. What stays open
===================

* ``xpic:drc:rule/TM2.c``, the 'tool:' row: the block leaves TopMetal2 to
  the chip, so the kit's global TopMetal2 density cannot pass on the
  block alone. The block is not signed off and not released.
* The first extra DRC part on run 44's GDS (run 45Y, stopped unfinished).
* The static drop with the fill's capacitance (2.5 mW more switching
  power in probe 44F) was not run.
* The keep-clear limit is set in slack alone; the SRAM enable net just
  above it lost 0.432 ns to the fill. A limit of 0.8 ns (trial 43G) keeps
  it clear and is not yet in the flow.
* Why the clock tree builder makes a tree three cells deeper on the
  current placement than on run 34's (section 8) was not traced inside
  the builder.
