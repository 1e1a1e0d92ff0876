.. ===========================================================================
.. 19_signoff_met.rst : whole sign-off of run 17E's layout
.. ===========================================================================

===================================================
Runs 19 and 20: whole sign-off of run 17E's layout
===================================================

1. Runs
=======

Run 19 is ``make signoff`` at commit ce79c3f on the layout of run 17E
(record 17): the final stage's views and GDS, then
``signoff run signoff/xpic.toml -j 8`` in both modes (``func``, ``shift``)
at the slow, typical and fast corners with extracted parasitics and 5%
derates, then the project's own checks. It took 52 minutes for sign-off
and about 5 more for the own checks. The kit's extra DRC rules were left
out (``[decks] extra_rules = false``), as a release of a block over 10,000
cells leaves them out; run 15 had not finished them in 1 h 50 min.

Run 20 is the same sign-off once more with ``--record``, after run 19's
two failures (section 3), at commit ee263a5.

2. Figures
==========

From run 19's report:

===============================  =====================================
Figure                           Value
===============================  =====================================
Setup slack, func, slow          +0.009 ns (shift: +15.995 ns)
Setup slack, func, typical       +1.749 ns
Setup slack, func, fast          +2.321 ns
Hold slack, func, fast           +0.088 ns (slow +0.286, typical +0.169)
Clock latency clk, slow          2.914 ns
Clock pin slew, typical          68.7 ps (limit 150)
Port register skew               0.100 ns (limit 0.5)
Static IR drop                   0.146% (1.75 mV), ideal supplies on
                                 the 31 TopMetal1 pins of each rail
Power, workload                  170.6 mW (SRAMs 51.0 mW, clock 21.9 mW)
Cells, placed                    168,718 (2,424,458 um2 without fill)
Utilization                      68.3% at the end (61.92% at the start)
Wire length                      10.07 m, 1,267,984 vias, Metal2 to 5
Router violations, DRC markers   0, 0
Coverage                         99.6% of lines, 99.3% of branches
Mutants                          96.7% killed (control 95.0%)
Bench                            640 Msymbol/s, latency 29 to 30 cycles
===============================  =====================================

3. Sign-off result
==================

Run 19 passed 28 checks; ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. It failed two:

.. code-block:: text

   FAIL  slack   42 of 43 items passed
         fail pending/setup/*: nothing fails under the pending row
              xpic:slack:setup/*: remove the row
   ERROR record  0 of 1 items passed
         error run: runs/signoff.csv has no row for xpic: run once with
              --record, and commit it
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: slack, record

Every timing item met; the pending row for setup was left from run 17A's
-0.108 ns and is now gone. The record file had never been written. Notes
of the passing checks: DRC ran the main rules (no extra rules, no density
rules); LVS and DRC take the SRAMs as black boxes; the rtl check rests
3,763 of 47,947 compare points on 20,000 random cycles; mutant survivors
24 and 98 remain, with 105 set aside by rule.

Run 20, with the pending row gone and ``--record`` (which wrote the
run's main figures to ``runs/signoff.csv``, committed with it), gave the
same figures and:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is
               false in a design of over 10,000 cells
         note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels,
         faults, record

What the PASS leaves out: the kit's extra DRC rules and its density rules
(no metal fill is drawn); the inside of the SRAMs, which DRC and LVS take
as the kit's black boxes; 3,763 compare points of the rtl check that rest
on random runs; glitch power. Run 20 is the sign-off command alone; the
own checks of ``make signoff`` ran in run 19 on the same layout.

Run 21 is ``make signoff`` at commit fce0b4d on the same build, with the
record committed: the sign-off gave ``SIGNOFF PASS xpic: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` (record 17 of 17 items
within 2% of run 20), and every own check of the target passed again
(floorplan, route, four-state on RTL and netlist, scan shift, loop slack
worst +0.300 ns, testbench figures). The stages were not rebuilt from a
clean checkout for it.

4. Own checks
=============

``make signoff`` ran them after the sign-off on the same layout, and all
passed: the floorplan check (die 2,710.08 x 1,806.84 um, aspect 1.4999,
61.92% of the core less the keep-out, 16 chains on their clocks), the
route check (run 17A's routed stage, -0.676 ns listed as ``route_setup``),
the four-state check on the RTL and on the final netlist (every control
output known after reset), the scan shift through the 16 chains of the
final netlist (15,034 flops, 4,614 bits compared), the loop slack report
on the slow corner's scaled SPEF (accumulators at least +0.300 ns at
``u_corr_h21.acc_re``, ramps at least +0.721 ns) and the testbench figures
(640 Msymbol/s, latency at most 30 cycles against 40). ``make
equiv-layout`` proved the final netlist equivalent to the RTL with
``scan_en`` held at 0.
