.. ===========================================================================
.. 26_metal_fill.rst : the block's own metal fill and the density rules
.. ===========================================================================

==================================================
Run 26: metal fill and the kit's density rules
==================================================

Run 26 filled the merged GDS of run 22's layout with ``scripts/fill_gds.py``
(Metal1 to Metal5 and TopMetal1, datatype 22, 200 um tiles, inside the
outline and outside the keep-out, nothing on TopMetal2) and ran sign-off's
``drc`` with ``[decks] density = true`` and ``lvs`` on that copy. The fill
took 7.5 minutes and added about 1.05 million shapes. The main rules gave
no marker and LVS passed (10 of 10 items), so the fill shorts no net. The
density rules failed, as the table gives them from the deck.

==========  ===========  ==========  =======  ===================================
Layer       Before fill  After fill  Limits   Result
==========  ===========  ==========  =======  ===================================
Metal1      30.1%        41.83%      35-60%   pass
Metal2      15.5%        25.94%      35-60%   M2.j, M2Fil.h in 15 windows
Metal3      20.4%        29.24%      35-60%   M3.j, M3Fil.h in 5 windows
Metal4      18.6%        36.27%      35-60%   pass
Metal5      14.0%        34.73%      35-60%   M5.j, 0.27 points short
TopMetal1   11.8%        39.02%      25-70%   pass
TopMetal2   0%           0%          25-70%   TM2.c
==========  ===========  ==========  =======  ===================================

Metal2 and Metal3 leave too little room between the routed wires for fill
of at least 1 um, and TopMetal2 belongs to the chip, so TM2.c cannot pass
on the block alone. The fill is therefore not in the gds stage yet, and the
density rules stay off in the sign-off configuration. Not run: the kit's
extra rules on the filled GDS (fill width and spacing are checked only by
the script itself), timing and IR drop with the fill's capacitance.
