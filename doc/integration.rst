.. ===========================================================================
.. integration.rst : Chalkstone-XPIC integration notes
.. ===========================================================================

====================================
Chalkstone-XPIC integration notes
====================================

1. Design
=========

Chalkstone-XPIC is delivered as one flat hard block, ``xpic``, in IHP
SG13G2. The demodulator places two instances, one for each wideband
carrier, and each instance is integrated as described here. Inside the block
the compute clock ``clk`` (160 MHz) runs the symbol path and the twelve
256x48 SRAMs of the delay buffer, and the fabric clock ``hclk`` (80 MHz) runs
the AHB-Lite register file. Functions, ports and registers are given in the
block specification and the interface specification.

The figures measured on a layout in this document come from the layout
of run 51, built from a clean clone of commit e5a85d1 (the RTL of commit
92b0155), on which ``make signoff`` gave SIGNOFF OPEN: every check passed
but the kit's density rule for TopMetal2, the chip's layer, which is
listed as open. The clock insertion delays were measured on the same
layout with ``flow/clock_report.tcl`` (``make clock-report``), and the
abstract, Liberty views and parasitics described are the hand-off views of
the same layout (``make handoff``). The block is not released. Every
measured figure will be replaced by that of the release run. The outline,
pins, supply stripes, keep-out, port budgets, reset lengths and scan chains
are set by the floorplan and grid scripts, the constraints and the
specifications, and do not change from one run to the next.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 2,710.08 x 1,806.84 um (LEF class BLOCK,
origin at the south-west corner). A keep-out of 300 x 300 um takes the
south-east corner, from x = 2,410.08 to 2,710.08 um and y = 0 to 300 um.
It holds no cell, wire or supply shape of the block on any layer.

The block routes its signals on Metal2 to Metal5 and its supply stripes on
TopMetal1. The SRAMs reach no higher than Metal4, and TopMetal2 carries no
wire or shape of the block.

2.2 Pin map
-----------

Every signal pin sits on the outline, 0.20 x 0.72 um on Metal2 on the north
and south edges and 0.72 x 0.20 um on Metal3 on the west and east edges.
The pins of each edge are listed below, in order from south to north on the
west and east edges and from west to east on the north and south edges.
Positions are the pin centres, measured along the edge from the origin.

=====  ======  ==============================================================  ======================  ==========
Edge   Layer   Ports, in order                                                 From, to (um)           Pitch (um)
=====  ======  ==============================================================  ======================  ==========
West   Metal3  ``in_valid``, ``in_sosf``, ``in_data[0]`` to ``in_data[191]``   y 496.02 to 1,310.82    4.2
East   Metal3  ``out_valid``, ``out_sosf``, ``out_data[0]`` to                 y 330.12 to 1,765.68    about 7.4
               ``out_data[191]``
North  Metal2  ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr[0..11]``,      x 749.76 to 1,210.56    4.8
               ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
               ``ahb_hprot``, ``ahb_hwdata[0..31]``, ``ahb_hready``,
               ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0..31]``,
               ``irq``
North  Metal2  ``clk``, ``rst_n``                                              x 1,350.24, 1,359.84    9.6
South  Metal2  ``test_mode``, ``scan_en``, then ``scan_in[k]`` and             x 1,640.16 to 2,380.32  about 22.4
               ``scan_out[k]`` in pairs for k = 0 to 15
=====  ======  ==============================================================  ======================  ==========

Buses run with their index, so lane 0 of ``in_data`` and ``out_data`` is the
southern lane and lane 3 the northern one. The symbol outputs stand on the
east edge above the keep-out, and the test ports on the south edge between
the macro block and the keep-out.

3. Over the block
=================

The chip may draw on TopMetal2 over the block, for its supply grid and its
own wires, except over the keep-out. Nothing of the chip may be drawn over
the keep-out on any layer, and nothing on Metal1 to TopMetal1 anywhere over
the block. The rules by layer are given below.

===================  ===========================  ===========================
Layer                Over the block               Over the keep-out
===================  ===========================  ===========================
Metal1 to Metal5     the block's own              nothing
TopMetal1            the block's supply stripes   nothing
TopMetal2            free to the chip             nothing
===================  ===========================  ===========================

The final stage's own abstract obstructs every layer up to TopMetal2 over
the whole outline, because the keep-out's obstructions count as occupied
layers. The hand-off abstract (section 13) is written apart from it: it
obstructs Metal1 to TopMetal1 over the outline less the keep-out and leaves
TopMetal2 open.

4. Supplies
===========

4.1 Supply pins
---------------

The block has one supply ``VDD`` and one ground ``VSS``, both at the core
voltage (1.2 V nominal, 1.08 V at the slow corner and 1.32 V at the fast
corner). The SRAM array supply is joined to ``VDD`` inside the block. The
pins are the TopMetal1 stripes of the block's grid, 6 um wide and upright,
27 shapes for ``VDD`` and 28 for ``VSS``, as listed below.

=====  ==============================  ======================================================
Net    Stripes (x of the west edge)    Extent
=====  ==============================  ======================================================
VDD    83.52 + 100 k um, k = 0 to 26   y 11.12 to 1,795.72 um, from y 301.64 um for the three
                                       stripes east of x = 2,410.08 um
VSS    33.52 + 100 k um, k = 0 to 26   y 10.71 to 1,796.13 um, from y 301.64 um for the three
                                       stripes east of x = 2,410.08 um
VSS    965.36 um                       one piece in the gap between the macro
                                       columns, y 1,024.16 to 1,040.13 um, joined
                                       inside the block to the stripe at 933.52 um
=====  ==============================  ======================================================

The chip joins the stripes from horizontal TopMetal2 stripes of its own,
with TopVia2 arrays at every crossing of a stripe of the same net. Every one
of the shapes of each net must be joined, because the drop of section 4.3
was computed with all of them fed. The gap's piece of ``VSS`` is 15.97 um
long and feeds the rails of the two row pieces above the gap's blockage. A
TopMetal1 jumper of the same height joins it to the ``VSS`` stripe at x
933.52 um inside the block, so those rows do not rest on a strap of the
chip's. Every other piece is at least 1,494.08 um long. The chip's
stripes stop at the keep-out's west edge below y = 300 um.

4.2 Power
---------

The power of one instance on the testbench workload, at the typical corner
in the functional mode, was measured in sign-off run 51 as given below.
Glitch power is not counted.

===============================  ================
Figure                           Run 51
===============================  ================
Total                            169.3 mW
SRAMs                            50.9 mW
Clock network                    22.4 mW
Current from 1.2 V               141 mA
Two instances                    338.5 mW
===============================  ================

4.3 IR-drop budget
------------------

The block's share of the static IR-drop budget is 2.5% of the supply for
each net, counted from its TopMetal1 pins to every cell and macro pin
inside. The drop of the chip's grid up to those pins is not part of it and
falls to the chip's own share. Sign-off run 51 computed the static drop at
the power of section 4.2 with ideal supplies on the 27 pin shapes of
``VDD`` and the 28 of ``VSS``, as given below.

=====  ==========  ================================  ==========================
Net    Limit       Measured, run 51                  Worst at
=====  ==========  ================================  ==========================
VDD    2.5%        0.333% (3.99 mV)                  x 19.84, y 529.69 um
VSS    2.5%        0.433% (5.20 mV)                  x 944.04, y 533.36 um
=====  ==========  ================================  ==========================

5. Clocks
=========

5.1 Clock figures
-----------------

Both clocks enter on the north edge. The block was signed off with the
periods and uncertainties below, and the jitter of the chip's clocks at the
block's pins must stay within the uncertainties.

=====  ==========  ==================  ==================  ===============================
Clock  Period      Setup uncertainty   Hold uncertainty    Shift mode
=====  ==========  ==================  ==================  ===============================
clk    6.25 ns     0.19 ns             0.05 ns             40 ns (25 MHz), 0.375 ns setup
hclk   12.5 ns     0.375 ns            0.05 ns             40 ns (25 MHz), 0.375 ns setup
=====  ==========  ==================  ==================  ===============================

5.2 Insertion delay
-------------------

The insertion delay runs from the clock pin of the block to the clock pin of
each register or SRAM. It was measured with ``flow/clock_report.tcl`` on the
layout of run 51, in one session for each corner
holding that corner's Liberty files alone, with the final stage's
parasitics (the nominal extraction scaled by 1.12 at the slow corner and by
0.88 at the fast corner, unscaled at the typical corner) and the functional
constraints with propagated clocks. The clock pins are driven by
``sg13g2_buf_8`` as the constraints give. Each figure is the pin's arrival
midway between early and late, which is the arrival without derates, since
the derates are 0.95 and 1.05. The SRAM lead is the mean register arrival of
``clk`` less the SRAM clock pin's arrival. The figures in ns are given below.

=======  ===========================  ===========================  ===========================  ======================
Corner   clk registers (14,789)       SRAM clock pins (12)         hclk registers (477)         SRAM lead
         min, mean, max               min, mean, max               min, mean, max               mean (least to most)
=======  ===========================  ===========================  ===========================  ======================
slow     2.828, 2.960, 3.121          2.207, 2.224, 2.239          1.173, 1.191, 1.225          0.737 (0.721 to 0.754)
typical  1.752, 1.834, 1.923          1.360, 1.369, 1.376          0.733, 0.752, 0.769          0.465 (0.458 to 0.474)
fast     1.159, 1.213, 1.266          0.898, 0.902, 0.906          0.498, 0.505, 0.522          0.311 (0.307 to 0.315)
=======  ===========================  ===========================  ===========================  ======================

Sign-off run 51 extracts the layout afresh with its own rules and read the
mean register arrival of ``clk`` as 3.022, 1.899 and 1.278 ns and that of
``hclk`` as 1.220, 0.784 and 0.538 ns at the slow, typical and fast corners,
between 2% and 7% later than the table. The hand-off parasitics are the
final stage's, so the chip's timing will see the figures of the table.

Run 51 also found the clock pin slew at the typical corner at most 56.8 ps
(limit 150 ps), and every register that a port launches or captures within
0.109 ns of its clock's mean arrival (limit 0.5 ns), on all three corners.

5.3 Balancing the chip's tree
-----------------------------

The chip balances its trees to the block's mean register arrival of each
clock, because the port budgets of section 6 count from it. The SRAM branch
is part of the block and leads the registers on purpose (block
specification, section 6.4), so it is no target for the chip. Note that the
Liberty views give the block's clock tree paths as the earliest and the
latest sink, and the earliest is an SRAM clock pin (``min_clock_tree_path``
of ``clk`` 2.15 ns at the slow corner and the smallest input slew, against
the latest register's 3.06 ns). A tool that balances to the Liberty's
minimum, or to the middle of minimum and maximum, clocks the block early
against its registers.

6. Port budgets
===============

The input and output delays of the functional constraints count from the
mean register arrival of their clock, not from the block's clock pin. The
constraints name as reference pin the port register whose arrival is
nearest that mean, at each corner. An input delay of 2.8 ns thus allows the
chip 2.8 ns from the moment its own clock edge reaches the block's
registers on average to the moment the data settles at the block's pin, and
an output delay of 2.5 ns leaves the chip 2.5 ns from the block's pin to its
capturing register, both with the chip's registers clocked at that mean
arrival. At the slow corner, with the mean of section 5.2, an input must
settle within 2.960 + 2.8 = 5.760 ns after the ``clk`` edge at the block's
pin. The minimum delays of 0 ns mean that an input must not change before
the mean arrival, and that the chip's register after an output must have
its hold time covered by the chip's own path. The budgets are given below.

==========================================================  =====  ===============  ===============
Ports                                                       Clock  Input max, min   Output max, min
==========================================================  =====  ===============  ===============
``in_valid``, ``in_sosf``, ``in_data``                      clk    2.8, 0.0 ns
``out_valid``, ``out_sosf``, ``out_data``                   clk                     2.5, 0.0 ns
``ahb_*`` inputs, ``hresetn``                               hclk   6.0, 0.0 ns
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``   hclk                    6.0, 0.0 ns
``scan_en``, ``scan_in[0..14]``                             clk    2.5, 0.0 ns
``scan_out[0..14]``                                         clk                     2.5, 0.0 ns
``scan_in[15]``, ``scan_out[15]``                           hclk   5.0, 0.0 ns      5.0, 0.0 ns
==========================================================  =====  ===============  ===============

In the shift mode every port gets 16 ns (40% of the 40 ns period) on its
side's clock. ``in_*``, ``out_*``, ``scan_en``, ``test_mode`` and chains 0
to 14 are on ``clk``, and the AHB-Lite ports, ``irq``, ``hresetn`` and chain
15 on ``hclk``.

The budgets hold for an ``sg13g2_buf_2`` driving each input, an
``sg13g2_buf_8`` driving each clock pin and 25 fF on each output. Every
port that switches has a buffer of the block at its pin. ``rst_n`` is not
timed as an input of either clock. Its paths inside the block are bounded
at 6.25 ns, with no hold check.

7. Resets
=========

Both resets are asserted low, and their minimum low times follow from what
each must clear (block specification, section 5.2). The lengths are given
below.

===========  ======================  ==============================================
Reset        Minimum low time        Release
===========  ======================  ==============================================
``rst_n``    4 ``hclk`` cycles       asynchronous, synchronized in both domains
``hresetn``  3 ``hclk`` cycles       synchronous to ``hclk``, timed as an ``hclk``
                                     input
===========  ======================  ==============================================

Both clocks must run while either reset is low and at its release, because
the lengths are counted in ``hclk`` cycles and each reset reaches the other
domain through a two-stage synchronizer. The specification defines each
reset alone and the cases in which one meets a handshake (interface
specification, section 5), so the chip may assert and release the two in
either order. Software must not commit a configuration before
``STATUS.COMPUTE_RESET`` reads 0, because a commit while the compute domain
is in reset is answered with ERROR.

``hresetn`` drives the fabric registers directly, so the chip must release
it from a register on ``hclk`` within the input budget of section 6. Its
removal slack at the fast corner was +0.170 ns in run 51. With
``test_mode`` high the compute reset synchronizer is bypassed and both
reset pins act directly on every register that has a reset.

8. Clock-domain crossings
=========================

``clk`` and ``hclk`` are asynchronous, and the chip declares them so. Every
crossing between them lies inside the block, through two-stage
synchronizers or on data held still by a handshake, and each is bounded in
the block's constraints. The crossings are listed below, and sign-off run
51 passed all 9 items of its crossing check, which judges each of them.

====================================  ============  ===============================================
Crossing                              Kind          Scheme
====================================  ============  ===============================================
``rst_n`` into the compute domain     reset         asynchronous assertion, release through a
                                                    two-stage reset synchronizer
``rst_n`` into the fabric domain      synchronizer  two stages, taken as data
``hresetn`` into the compute domain   synchronizer  two stages, taken as data
Commit and snapshot handshakes        synchronizer  request and acknowledge, two stages each way
Compute status levels                 synchronizer  two stages for each bit
Shadow configuration and commit flag  qualified     held still while the commit handshake is busy,
                                                    with the clear mask
Snapshot registers                    qualified     held still from the take to the next request
====================================  ============  ===============================================

At the pins, the chip must drive and sample each port on the clock of the
pin table in the interface specification (section 1), with ``hresetn``
released on ``hclk`` and ``rst_n`` free of either clock. ``irq`` is a
registered ``hclk`` output, and the chip needs a synchronizer of its own to
take it into another clock. The two instances share no signal inside, so
no crossing runs between them unless the chip makes one.

A chip timing run that reads the block's netlist flat takes the exceptions
of the block's constraints for each mode, since a blanket asynchronous group
between the two clocks removes the bounds of the crossings.

9. Test
=======

9.1 Scan chains
---------------

The block holds 16 full-scan chains of 15,266 flops in all, stitched by
location after placement. Chains 0 to 14 hold the ``clk`` registers and
chain 15 the ``hclk`` registers. They shift at 25 MHz on both clocks, and
the shift mode's constraints declare the two clocks at 40 ns with one
waveform, so one test clock may drive both. The chains are listed below.

===========  =====  ==========  ============================
Chains       Clock  Flops       Pins
===========  =====  ==========  ============================
0 to 14      clk    985 or 986  ``scan_in[k]``, ``scan_out[k]``
15           hclk   477         ``scan_in[15]``, ``scan_out[15]``
===========  =====  ==========  ============================

The first and last flop of every chain is clocked without a clock gate, the
last flop has a reset, and no chain ends on the first stage of a
synchronizer. Sign-off run 51 met the shift mode's setup by 20.675 ns at
the slow corner and its hold by 0.097 ns at the fast corner, and the
project's scan check shifted through all 16 chains of the final netlist.

9.2 Test-mode pins
------------------

The test-mode pins are given below. In functional operation both must be
held low, because the block was signed off with them at 0 in the
functional mode.

=============  ==================================================  ==========
Pin            Function when high                                  Functional
=============  ==================================================  ==========
``scan_en``    every flop loads from its chain, and every clock    0
               gate is enabled
``test_mode``  the compute reset synchronizer is bypassed, so the  0
               reset pins act on every register that has a
               reset, and the SRAMs are disabled
=============  ==================================================  ==========

Sign-off covers the functional and the shift modes only. Capture with
``test_mode`` high is not a constrained mode of its own, and with the SRAMs
disabled the registers at their read data pins capture values that the
patterns cannot set.

10. SRAMs
=========

The delay buffer holds twelve ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros of
the kit, 596.48 x 118.78 um each, in two columns of three back-to-back pairs
(x 349.92 to 946.40 um and 1,013.76 to 1,610.24 um, y 11.34 to 1,033.54 um).
Pair b holds beat b of the buffer word, the west column lanes 0 and 1 and
the east column lanes 2 and 3.
Their pins are tied or driven as below.

=========================================  ===============================================
Pin                                        Connection
=========================================  ===============================================
``A_CLK``                                  ``clk``, through the SRAM branch of section 5.2
``A_MEN``                                  the buffer's enable, low while ``test_mode`` is
                                           high
``A_WEN``, ``A_ADDR``, ``A_DIN``           the delay buffer's write and address logic
``A_REN``                                  1, so every write is a write-through
``A_BM``                                   all ones
``A_DLY``                                  1, the kit's recommended setting
``A_DOUT``                                 the read data registers, with no logic between
``A_BIST_EN``                              0
every other ``A_BIST_*`` input             0
=========================================  ===============================================

With ``A_BIST_EN`` high the macro takes its address, data, mask, enables and
clock from the ``A_BIST_*`` inputs in place of the functional ones. These
inputs are tied inside the block and reach no pin, so the chip has no
access to the SRAMs for a memory self-test, and the arrays are tested only
through the block's own function.

11. Orientation
===============

The pin edges and the keep-out corner fix the block's orientation. Under a
mirror the pins move to the opposite edge and the keep-out to another
corner, while the layers keep their directions. A rotation by 90 degrees
would turn the TopMetal1 stripes parallel to the chip's TopMetal2 stripes,
which then could not join them, and would put every pin against its layer's
preferred direction. The orientations are given below.

=====================  ==========================================  ==========  ================================
Orientation            Pins                                        Keep-out    Allowed
=====================  ==========================================  ==========  ================================
R0                     as section 2.2                              south-east  yes, as signed off
MY                     symbols in on the east, out on the west     south-west  if the chip takes the moved edges
MX                     AHB-Lite and clocks on the south, test      north-east  if the chip takes the moved edges
                       ports on the north, lanes north to south
R180                   both of the above                           north-west  if the chip takes the moved edges
R90, R270, MX90, MY90  against the layers' directions              n/a         no
=====================  ==========================================  ==========  ================================

A mirror leaves the length and the neighbours of every wire as they are, so
the Liberty views, SPEF and netlists hold in every allowed orientation. The
GDS can be placed mirrored, and the kit's SRAM abstract allows X and Y
symmetry. The block's abstract states ``SYMMETRY X Y``, so a placer may
mirror the block but not rotate it. The keep-out shows in the abstract only
as the corner that every obstruction leaves open, so in a mirrored placement
the chip's floorplan must carry the keep-out at its new corner. Sign-off ran
on R0 alone.

12. What the views leave out
============================

The views and the figures of this document leave out or rest on the items
below.

* The SRAMs are the kit's black boxes in DRC and LVS, and their layout is
  the kit's GDS, merged in unchanged.
* Every timing, power and insertion delay figure rests on the kit's SRAM
  Liberty at each corner, among them the clock-to-output of 5.3 ns of the
  6.25 ns period at the slow corner.
* The kit's extra DRC rules are left out of the sign-off runs. Run on
  run 51's GDS (run 51X), the kit's 862 main and extra rules found no
  marker. The GDS carries the block's own fill (datatype 22) inside the
  outline and outside the keep-out: Activ fill clear of every cell and
  macro, and metal fill on Metal1 to TopMetal1, with nothing on
  TopMetal2. The kit's density rules are run on it and, in run 51, pass
  on every layer (Activ at 37.6%, 35.1% from the cells alone; Metal2,
  the closest, at 35.2% against 35%) but TopMetal2,
  whose global density of 25% the block cannot meet since the layer is
  the chip's. The chip's fill must keep out of the block and its keep-out,
  and the chip's own density rules judge the whole die, TopMetal2 included.
  The fill's capacitance is not in the SPEF or the timing views. The fill
  keeps a wider distance, layer by layer as the density rules allow, from
  the wires of the clock nets and of the worst path into each endpoint
  with less than 0.6 ns of setup slack at the slow corner (Metal1 to
  TopMetal1 at 44.8%, 35.2%, 36.0%, 40.7%, 45.2% and 33.8%, as the fill
  script measures them). With every fill box counted as grounded metal,
  which bounds the fill's capacitance from above, the final database's
  nominal wire capacitance rises by 10.2% and, in the flow's timing, setup
  at the slow corner goes from +0.146 to +0.104 ns and hold at the fast
  corner from +0.068 to +0.077 ns, and the mean ``clk`` arrival at the slow
  corner moves from 2.960 to 2.990 ns (the fill timing check of run 51,
  run record 50). A fill that keeps only the kit's distances took setup to
  -0.019 ns on the same layout.
* The static drop of section 4.3 is computed without the fill. On run
  51's layout, with the fill as grounded metal, the block's power rose by
  1.6% and the ``VDD`` drop from 0.333% to 0.339% (probe 51F, run record
  50). The grid solver gave no verdict on ``VSS`` there, since each fill
  tile is then an island of that net, so the ``VSS`` drop with the fill
  was not measured. The fill joins nothing of the grid.
* The Liberty views are for the slow and fast corners only. They are
  written without the ports' driving cells, and they leave out path
  exceptions given with ``-through`` or ``-to``, so they can be tighter
  than the block.
* The Liberty clock-to-output arcs are nominal, without the block's 5%
  derates, so the chip's own derate must apply to them. The reset inputs'
  arcs are not compared with flat timing.
* Glitch power is not counted in section 4.2.
* The sign-off comparison with the RTL rests the next states of 3,766 of
  the 15,260 registers on random runs (64 runs of 20,000 cycles).

13. Hand-off views
==================

``make handoff`` builds the views that the chip takes into
``build/xpic/handoff/``. A check of the target holds the views to each
other before they are handed off. The views are listed below.

=================  ===========================================================
View               Content
=================  ===========================================================
GDS                the block, merged with the kit's cell and SRAM layouts, with its own fill
LEF                the abstract, with pins, supply stripes and obstructions
Liberty            timing views at the slow and fast corners
Netlists           Verilog of the final layout, with and without supply pins
SPEF               parasitics for each corner (slow, typical, fast)
SDC                constraints for each mode (functional, shift)
Manifest           the list of the views
=================  ===========================================================

The views check (``make check-views``) compares the names, directions and
widths of the ports in the interface specification's port table, the LEF,
both netlists and both Liberty views, and each Liberty view's arcs for the
symbol ports, the AHB-Lite ports and the clock-to-output with flat timing on
the final database, one corner to a session with its SPEF read. The
tolerance is 20 ps or 3% of the flat time, whichever is larger, which is
about one small buffer at the fast corner and keeps a view's error well
inside the chip's 5% derate. On run 51's layout the largest difference was
on the early clock-to-output arcs of ``ahb_hrdata`` (39.9 ps or 1.6% slow,
14.9 ps fast, the view earlier than flat timing), then on the setup arcs of
``ahb_haddr`` (11.2 ps slow, 8.5 ps fast, the view later), and every other
group was within 8.3 ps slow and 6.2 ps fast. Setup and hold in the views carry the block's
derates but not clock uncertainty, which the chip adds.

