.. ===========================================================================
.. 27_head_select_and_macro_order.rst : registered selects, macro order, gap
.. ===========================================================================

=====================================================================
Run 27: registered selects, macro order and column gap, trials E to M
=====================================================================

1. Aim
======

Run 22's routed stage missed setup by 0.676 ns before the ECO (132 ends)
and its global route overflowed at 251 gcell edges, 156 of them upright in
the 40 um gap between the macro columns. Record 25 read the cause as the
delay buffer's read side. Run 22's worst routed path was read cell by cell
here: it starts at the landing count ``u_dbuf.landed[1]``, runs through
about eight gates of pointer arithmetic (``landed - head_word`` and the
compares), then through a select chain whose gates the placer had put in
the column gap and in channels of both columns (lane 0 draws from macros 0,
4 and 8, two in the west column and one in the east), on ``buf_1`` repair
buffers that drove up to 0.171 pF with 1.08 ns of slew, to
``u_interp.lane_data[43]`` east of the macro block. The inversion's paths
start at ``u_matinv.stage[2]``, one bit that selects operands of all eight
multipliers.

Trials E to M were run in scratch copies of the flow, each built to
detailed routing at six layout threads, judged at global route and then at
detailed route. J, L and M redid only the route stage, on the clock tree
of H (J) and of K (L, M). The figures are at the slow corner for setup and the fast
corner for hold. From trial J on, global route times estimated wires scaled
as sign-off scales extraction (1.12 slow, 0.88 fast), so its figures read
lower than those of E to H for the same wires. Detailed route figures are
on the extracted SPEF scaled so, as in record 25.

2. Changes
==========

RTL (commit 4314aa1), in every trial:

* The delay buffer decides the head's source and beat one edge ahead from
  the pointers' next values into a one-hot select register, one copy for
  each lane, and registers head valid the same way. Assertions check in
  simulation that the registered values equal those from the present
  pointers in every cycle.
* The inversion gives each of its eight multipliers its own registered copy
  of the seven stage bits that select its operands, with an assertion that
  the copies equal the stage bits.

Floorplan and flow, by trial:

=====  =============================================================================
Trial  Change on the trial before it (E on commit e517837 with the RTL above)
=====  =============================================================================
E      RTL only; the scan stitch takes chain heads from the whole order (commit
       a49326b), since the first placement left a chain with no ungated flop
F      macros ordered by beat and lane: pair b holds beat b, the west column
       lanes 0 and 1 and the east column lanes 2 and 3
G      placement blockage over the whole column gap
H      column gap 40 to 60 um
J      H's tree, estimated wires scaled per corner for the route stage's repair
K      J with pin channels 80 to 90 um (a new build from the floorplan)
L      K's tree, repair on global routes to 75% slew margin (0.625 ns) from 40%
M      L with repair_timing's setup margin at 0.15 ns on global routes
P      L with the grid's stacks from TopMetal1 to the Metal1 rails cut to two
       columns of vias (``add_pdn_connect -max_columns 2``), a new build from
       the grid
=====  =============================================================================

3. Figures
==========

=====  =========  ======  =====================  ========  ======================  =====  ========
Trial  Placement  Tree    Global route (TNS)     Overflow  Detailed route (TNS)    Ends   Hold
=====  =========  ======  =====================  ========  ======================  =====  ========
22     +0.079     +0.148  -0.286 (-0.43)         251       -0.676 (-8.32)          132    +0.088*
E      +0.313     +0.181  -2.342 (-5.34)         370       -3.273 (-41.21)         393    +0.043
F      +0.246     +0.184  -0.123 (-0.12)         214       -0.823 (-2.06)          14     +0.062
G      +0.276     +0.080  +0.042 (0.00)          97        -0.132 (-9.29)          243    +0.036
H      +0.306     +0.074  +0.106 (0.00)          19        -0.229 (-1.81)          28     +0.014
J      +0.306     +0.074  -0.156 (-0.16)         1         -0.183 (-0.26)          3      +0.047
K      +0.348     +0.158  -0.105 (-7.00)         2         -0.124 (-0.12)          1      +0.052
L      +0.348     +0.158  -0.113 (-9.56)         3         +0.017 (0.00)           0      +0.057
M      +0.348     +0.158  -0.242 (-62.31)        1         -0.188 (-0.30)          2      +0.055
P      +0.347     +0.150  +0.001 (0.00)          3         -0.290 (-0.29)          1      +0.063
=====  =========  ======  =====================  ========  ======================  =====  ========

\* run 22's hold figure is sign-off's; the others are the routed stage's.
Placement is the placement stage's worst setup slack; the tree's is after
its repair.

Overflow is the count of gcell edges over capacity after the repair on
global routes, at a layer adjustment of 0.05. On trial K's tree a global
route alone at an adjustment of 0.15 overflowed at 315 edges (396 tracks),
all of them with free tracks left.

4. What each decided
====================

E: the registered selects alone, with run 22's macro order, made the head
select's gates spread over both columns further, and global route
overflowed at 370 edges; not taken alone.

F: with each lane's three macros in one column, the overflow fell to 214
and the routed stage to -0.823 ns on 14 ends; the inversion's stage paths
left the worst list. The worst path now ran from a lane's select copy east
of the macros west along a channel to a multiplexer gate in the gap, up
the gap to the north band and east again to ``lane_data``, on an
``a22oi_1`` driving 0.186 pF with 2.4 ns of slew. The gap still held 717
cells after the tree (271 repair buffers, 75 slew buffers, 84 multiplexer
gates) and 122 of the overflowed edges.

G: with no cell in the gap the overflow fell to 97 (47 in the gap) and
global route met setup, but the routed stage had 243 failing ends, most of
them lane data into the apply lanes' products.

H: the wider gap took the overflow to 19, all at the mouths of the middle
pair's channel, each edge by one track. The worst routed paths were now
the select copies' own inputs, from ``u_dbuf.valid_q`` through the
interpolator's pop and the pointers' next values (about sixteen gates) to
a copy placed in the west strip, with a hold buffer of 0.62 ns on the
shared segment.

J: timing the repair on global routes with scaled wires took the routed
stage to -0.183 ns on 3 ends and the overflow to 1.

K: 90 um channels gave the lowest failing count, one path at -0.124 ns,
from the lane 1 select copy placed east of the macros to ``lane_data[82]``
through four nets of 0.6 to 1.1 ns slew: weak drivers on long wires that
repair at a 40% slew margin (1.5 ns) left alone.

L: with a 75% slew margin the routed stage met setup before the ECO,
+0.017 ns with no failing end, and hold +0.057 ns at the fast corner; three
gcell edges stayed over capacity by one track each, at isolated spots in the
east region and the north band (capacity 2 to 4 tracks there).

M: a setup margin on top of L made repair add more and the routed stage
missed by 0.188 ns; not taken.

P: with the stacks under the TopMetal1 stripes cut from 14 to 2 columns
of vias (they had blocked the upright tracks of Metal2 to Metal5 across
each 6 um stripe at every rail), the three edges under the stripes cleared
and global route met setup with the scaled wires (+0.001 ns), but three
other edges, at the north mouth of the column gap (x 986 to 994 um, y
1,008 to 1,030 um), overflowed by one track each, from prefetch and
repair buffer nets. The routed stage missed by 0.290 ns on one end (the
lane 3 select copy to ``lane_data[147]``). Not taken, since its routed
stage missed and the overflow count stayed at 3. (Record 36 found that
P's last global route had ended with no overflow: the route stage counted
the markers of a report that still held the first route's three edges.)

Trials F, G (as H's blockage), H, J, K and L were taken into the flow
(commits 5ddaed9, 9774648 and c51568f). ``make signoff`` from a clean clone
of the result is run 28.

5. Checks of the assertions
===========================

Each new assertion was seen to fail on a mutated copy of the RTL with the
bench (``signoff run --only design,bench``):

* the delay buffer with ``in_stage_next`` taken from the present
  ``head_word``: runs ``grid`` and ``drain`` (among others) failed with
  "registered head select of lane 0 differs from the pointers";
* the inversion with the fourth select copy taken one stage early: runs
  ``testmode`` and ``longperiod`` (among others) failed with "operand
  select copy 0 differs from the stage".

On the committed RTL the sign-off command's ``lock``, ``design``,
``bench`` (16 items), ``coverage`` and ``mutants`` checks passed, with
survivor 98 as before; latency 29 cycles and 640 Msymbol/s are unchanged.

6. Not done
===========

Global route does not end with no overflow (3 edges in L). All three
edges lie under TopMetal1 supply stripes (VDD at x 633.52 and 2,283.52 um,
VSS at 2,483.52 um, each 6 um wide), where the via stacks from the stripes
down to the Metal1 rails leave 2 to 4 upright tracks in a gcell. Narrower
stacks (trial P) moved the three edges to the gap's north mouth, so
three attempts (record 25, trials F to L, trial P) have missed the aim,
and ``route_overflow`` stays in signoff/pending. The nets were not traced
one by one. The select copies' input paths and
the lane data paths into the apply lanes hold the least margin after
routing; no useful skew was tried.
