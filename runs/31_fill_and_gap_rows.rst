.. ===========================================================================
.. 31_fill_and_gap_rows.rst : denser metal fill, and a fourth overflow attempt
.. ===========================================================================

===============================================================
Run 31: denser metal fill, and a fourth attempt at the overflow
===============================================================

1. What was run
===============

* **31Q**: ``scripts/fill_gds.py`` as of commit ee821e5 on run 28's unfilled
  GDS (6 workers, 395 s), then the sign-off command's ``--only drc`` with the
  kit's density rules, in a scratch copy of run 28's build whose GDS was
  replaced by the new one (2,836 s, signoff 1.6d).
* Three mutated copies of the fill script on the same input, to see its own
  rule checks fail.
* **31R**: a scratch copy of the flow at commit 35b78cb with two changes,
  built from the floorplan to detailed routing on run 28's netlist: the
  rows inside the column gap cut away, and the grid's stacks from the
  TopMetal1 stripes to the Metal1 rails cut to two columns of vias (trial
  27P's change).
* ``signoff lock`` in the working copy at commit 35b78cb.

2. Fill (31Q)
=============

The fill had placed four box sizes from the lower left corner of each free
polygon, taken up to the kit's grid. On run 28's layout the area where a box
of 1 um fits, at the kit's 0.42 um from drawn metal, was measured on four
200 um tiles: on Metal2 it was 33% to 39% of a tile in the east region and
the north band, of which the old fill used 8% to 11%. The free area is
mostly channels 1 to 2 um wide between routed wires, which a fixed origin
meets only by chance.

The script now fills each free polygon from an origin of its own and
repeats until nothing more fits (KLayout's ``fill_region_multi``), in twenty
passes from 5 x 5 um down to 1 x 1 um, upright boxes first on the upright
layers (Metal2, Metal4) and flat ones first on the others. The boxes are
then moved to the kit's 5 nm grid (2.5 nm at most; the script keeps
0.43 um where the kit asks 0.42). The kit's density deck, run by the
sign-off command on the result, gave:

==========  ===========  ==========  ==========  =======  ========
Layer       Before fill  Run 28      31Q         Limits   Result
==========  ===========  ==========  ==========  =======  ========
Activ       n/a          n/a         35.02%      35-55%   pass
Metal1      30.2%        41.56%      45.02%      35-60%   pass
Metal2      15.3%        25.70%      35.48%      35-60%   pass
Metal3      18.8%        28.63%      37.14%      35-60%   pass
Metal4      18.1%        34.85%      47.14%      35-60%   pass
Metal5      12.5%        35.70%      48.86%      35-60%   pass
TopMetal1   11.7%        39.04%      39.79%      25-70%   pass
TopMetal2   0%           0%          0.00%       25-70%   TM2.c
==========  ===========  ==========  ==========  =======  ========

"Before fill" is the script's own measure of drawn metal. No 800 um window
of Metal1 to Metal5 was under 25% or over 75% (the script's estimate ran
from 28.1% on Metal2 to 69.2% on Metal4). The check's verdict::

    FAIL  drc          3 of 5 items passed, 2836 s
            fail pending/rule/M*: nothing fails under the pending row
                 xpic:drc:rule/M*: remove the row
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
                 [%]: 25.00.' ... [open: tool: ...]

The Metal density row was removed from signoff/pending (commit 3d64e8e).
TM2.c still fails under signoff 1.6d, on a layer that the block leaves to
the chip, and stays a 'tool:' row. Activ passes by 0.02 points; its density
comes from the cells and filler cells, not from this fill. Metal2 passes by
0.48 points.

Not run on the filled GDS: the kit's extra rules, and timing and IR drop
with the fill's capacitance.

3. The fill script's own checks
===============================

Each mutated copy was run on run 28's unfilled GDS:

========================================  ====  ==========================================
Mutation                                  Exit  Message
========================================  ====  ==========================================
Metal2 fill spacing 0.41 um in the table  1     Metal2: spacing under the kit's 0.42 /
                                                0.42 um
Free area 0.30 um from metal, not 0.43    1     no output written; spacing to metal
                                                markers in 759 of 840 tiles and layers
Boxes left where the fill put them        1     no output written; fill off the 0.005 um
(no move to the grid)                           grid in every layer
========================================  ====  ==========================================

4. Gap rows and narrow stacks (31R)
===================================

Trial 27P had cleared the three overflowed edges under the TopMetal1
stripes but overflowed at three edges in the column gap (x 986 to 994 um,
y 1,008 to 1,030 um), next to the stripe that crosses the gap at x 983.52
um. The gap holds no cells, so its rows only draw rails, whose stacks from
that stripe close upright tracks. 31R cut the rows at the gap's edges in
the floorplan and kept 27P's narrow stacks.

=====  =========  =====================  ========  ======================  ========
Trial  Placement  Global route, first    Overflow  Detailed route (TNS)    Hold
=====  =========  =====================  ========  ======================  ========
27L    +0.348     99 edges by 99 tracks  3         +0.017 (0.00)           +0.057
27P    +0.347     3 edges by 3 tracks    3         -0.290 (-0.29)          +0.063
31R    +0.258     18 edges by 18 tracks  13        +0.037 (0.00)           +0.026
=====  =========  =====================  ========  ======================  ========

Overflow is after the repair on global routes (the route stage's report),
at the layer adjustment of 0.05. With the rows gone the placement changed
(its slack fell from +0.348 to +0.258 ns), and thirteen edges overflowed,
eleven by one track and two by two, at the west ends of two pin channels
(x 381.6 to 388.8 um, y 475 to 568 um, under the stripe at x 383.52 um,
where the macros' pins start) and at the east column's first channel
(x 1,576.8 to 1,584.0 um, under the stripe at x 1,583.52 um); all 13 of the
report's markers were horizontal congestion. The routed stage met setup
(+0.037 ns) with no router violation. Not taken: the overflow rose from 3 to 13.

This is the fourth attempt (after record 25's fences, trials 27F to 27L and
trial 27P) that has not reached zero overflow; each moved the few
overflowed edges elsewhere, by one or two tracks at places where the
local demand is at capacity. ``route_overflow`` stays in signoff/pending
with run 28's three edges as the best figure.

5. Lock
=======

``signoff lock`` in the working copy at commit 35b78cb: LOCK PASS, 0 of 1
locked files missing or changed.
