.. ===========================================================================
.. 12_routed_block.rst : routing, ECO and views past the overflow gate
.. ===========================================================================

=================================================
Run 12: the block routed past the overflow gate
=================================================

1. Runs
=======

Since no placement passes the overflow gate of ``flow/route.tcl``
(record 11), the stages after the clock tree were run in scratch copies of
the flow with that gate lifted and nothing else changed. Pass A took the
run 03 checkpoint through ``route``, ``eco``, ``final``, both timing views,
the GDS and the picture, and was judged with
``signoff run --only clocks,electrical,slack``. Pass B took the run 04
checkpoint through the same stages after the changes below.

The routed picture of run 12B that stood here was replaced with later
layouts; ``xpic_routed.png`` now shows the current one (the list of runs
names it).

2. Pass A
=========

Detailed routing took 173 s on 6 threads and left no violation and no
antenna. One ECO round, on extracted wires, took setup at the slow corner
from -1.697 to -0.052 ns and rerouted 154 nets in 72 s. The flow's figures
are given below.

==========================  ==========  ==========  ==========
Figure                      Route       ECO         Final
==========================  ==========  ==========  ==========
Setup WNS, slow             -1.697 ns   -0.052 ns   -0.052 ns
Setup TNS, slow             -7.91 ns    -0.09 ns    -0.09 ns
Hold WNS, fast              +0.058 ns   +0.099 ns   +0.099 ns
Clock pin slew, slow        0.293 ns    0.292 ns    0.292 ns
Router violations           0           0           0
Antenna violations          0           0           0
Cells without fill          167,138     167,815     167,815
==========================  ==========  ==========  ==========

The timing views came out at a clock-to-output of 2.61 ns for
``out_data[0]`` at the slow corner and 1.10 ns at the fast one, each from a
session with only its own corner loaded. The GDS (196 MB) merged the kit's
cell and SRAM layouts in 26 s.

Sign-off passed the clocks and failed slack and electrical:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer20052/A 3.235 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_dbuf.g_prefetch[1].word[403]$_DFF_P_/Q 320.5 fF (at most 300)
   FAIL  slack        41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.64128 ns (at least 0),
          u_dbuf.stage_word[347]$_DFF_P_/Q to u_interp.lane_data[155]$_DFF_P_/D; 285 of 30501 endpoints miss
   PASS  clocks       16 of 16 items passed

The flow's own extraction uses the platform's nominal rules, and sign-off
the slow corner's maximum RC. The worst path hangs a 305 fF wire on an
``sg13g2_inv_1``, whose 1.9 ns edge makes its delay swing with the wire's
resistance, and the capacitance misses sat at 292 fF of a 300 fF limit on
nominal wires. Route and ECO therefore repair with 40% of the slew limit and
20% of the capacitance limit kept in hand, and the ECO repairs setup to a
0.1 ns margin.

3. Pass B
=========

On the run 04 checkpoint, with those margins, the global route overflowed
at 2,142 edges and detailed routing took 23 minutes, but it closed with no
violation. The route gave setup -0.647 ns (33 ends) and hold +0.032 ns, and
clock pin slew reached 0.556 ns at the slow corner on six nets of the gated
trees that cross the macro block.

The ECO then failed twice. Buffers put halfway along those six clock nets
and a hold margin of 0.05 ns gave 1,426 hold buffers for 62 ends in the pin
channels, and the router left 1,144 violations. Without the clock buffers,
1,352 hold buffers still left 16 violations after 12 rounds, and extraction
refused the layout (shorts on ``u_dbuf.g_prefetch[1].word[*]``). With hold padded
by 0.02 ns, 512 hold buffers still left 41 violations after 10 rounds, and
the stage stopped at extraction again. The attempts are listed below.

=========================================  ============  ==========  ===================
ECO on the run 04 route                    Hold buffers  Route time  Router violations
=========================================  ============  ==========  ===================
Clock nets split, hold margin 0.05 ns      1,426         14 min      1,144
Hold margin 0.05 ns                        1,352         23 min      16
Hold margin 0.02 ns                        512           12 min      41
=========================================  ============  ==========  ===================

The same ECO closed on pass A's route, whose global route overflowed at 691
edges against 2,142 here, so the pin channels of the run 04 placement leave
no room for repair. The flow keeps the 0.02 ns margin, and the clock nets
are left to the floorplan.

4. Not done
===========

Pass B did not reach the final stage, so its views, GDS and picture were
not made; the picture above is pass A's.
No full sign-off was run: the decks, LVS, power and IR were not judged, and
the equivalence of the routed netlist was not checked. Clock pin slew at the
typical corner on pass B's layout was not judged; at 0.556 ns at the slow
corner it would miss the 150 ps limit.
