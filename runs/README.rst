.. ===========================================================================
.. README.rst : runs of the xpic block
.. ===========================================================================

===============
xpic block runs
===============

Each run below was built from the RTL of its day, and each that decided
something has its own record. Timing is at the slow corner, setup on ``clk``
and hold at the fast corner; placement runs use ideal clocks and the planned
0.6 ns lead of the SRAM clock branch. Runs 12A and 12B went past the global
route's overflow stop in scratch copies of the flow (record 12), and run 13
is the first whole sign-off, made on run 12B's routed layout.

The runs are listed below.

===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============
Run  RTL cells           Stage    WNS clk    TNS clk    Hold    Overflow  DRC    Cell area um2    Early sign-off
===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============
01   171,885             place    +0.196     0          n/a     n/a       n/a    not kept         FAIL, LEF views
02   130,360             place    -0.288     -29.648    n/a     n/a       n/a    2,237,228        PARTIAL
03   129,833             place    +0.101     0          n/a     n/a       n/a    2,261,568        PARTIAL
04   130,011             place    +0.224     0          n/a     n/a       n/a    2,300,156        PARTIAL
10   130,011             cts      +0.062     0          +0.051  n/a       n/a    not kept         not run
12A  129,833             final    -0.052     -0.09      +0.099  691       0      not kept         not run
12B  130,011 (older)     route    -0.647     -3.54      +0.032  2,142     0      2,400,473        not run
13   130,011 (older)     signoff  -1.380     -22.79     -0.019  2,142     0      2,400,473        whole run, FAIL
14   130,011             route    -0.934     -17.76     +0.062  413       0      2,396,572        PARTIAL
15   130,011             signoff  -0.368     -11.54     +0.034  413       0      2,400,549        whole run, stopped in DRC
16   130,011             route    -3.016     -149.24    +0.005  not kept  0      not kept         not run
17A  130,011             eco      -0.056     -0.06      +0.063  251       0      2,420,420        PARTIAL
17B  130,011             route    -1.807     -225.56    +0.022  294       0      2,440,410        not run
17C  130,011             eco      failed     n/a        n/a     251       n/a    not kept         not run
17D  130,011             eco      -0.013     -0.02      +0.063  251       0      2,421,034        not run
17E  130,011             final    -0.002     -0.00      +0.063  251       0      2,424,458        PARTIAL
18   130,542 (trial)     eco      -1.322     -110.73    +0.007  754       0      2,398,631        not run
19   130,011             signoff  +0.009     0          +0.088  251       0      2,424,458        FAIL, stale row
20   130,011             signoff  +0.009     0          +0.088  251       0      2,424,458        whole run, PASS
21   130,011             signoff  +0.009     0          +0.088  251       0      2,424,458        make signoff, PASS
22   130,011             signoff  +0.009     0          +0.088  251       0      2,424,458        clean clone, FAIL, record
23   130,011             signoff  +0.009     0          +0.088  251       0      2,424,458        --record, PASS
25A  130,011             route    -1.824     -2,112.19  -0.072  20,000    n/a    2,462,961        not run
25C  130,011             route    -0.857     -47.58     +0.038  823       n/a    2,421,520        not run
25D  130,011             route    -0.475     -0.62      +0.039  1,791     n/a    2,402,093        not run
27E  130,193 (new)       route    -3.273     -41.21     +0.043  370       0      2,401,179        not run
27F  130,193 (new)       route    -0.823     -2.06      +0.062  214       0      2,366,812        not run
27G  130,193 (new)       route    -0.132     -9.29      +0.036  97        0      2,390,247        not run
27H  130,193 (new)       route    -0.229     -1.81      +0.014  19        0      2,408,632        not run
27J  130,193 (new)       route    -0.183     -0.26      +0.047  1         0      2,422,850        not run
27K  130,193 (new)       route    -0.124     -0.12      +0.052  2         0      2,418,475        not run
27L  130,193 (new)       route    +0.017     0          +0.057  3         0      2,441,210        not run
27M  130,193 (new)       route    -0.188     -0.30      +0.055  1         0      2,456,405        not run
27P  130,193 (new)       route    -0.290     -0.29      +0.063  0         0      2,437,242        not run
28   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        clean clone, FAIL, record
29   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        --record, PARTIAL
30   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        --release, FAIL, density
31Q  130,181             drc      +0.106     0          +0.062  3         0      2,444,258        drc only, TM2.c
31R  130,193             route    +0.037     0          +0.026  13        0      2,432,172        not run
32   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        clean clone, OPEN, TM2.c
33   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        --release, FAIL, TM2.c
34S  130,193             route    -0.060     -0.06      +0.051  2         0      2,456,001        not run
34T  130,193             route    -0.466     -0.47      +0.042  3         0      2,467,060        not run
34U  130,193             route    +0.090     0          +0.039  0         0      2,455,310        not run
34V  130,193             route    +0.119     0          +0.060  2         0      2,443,110        not run
34W  130,193             global   -0.135     -3.64      +0.058  0         n/a    not kept         not run
34X  130,193             route    -0.165     -0.94      +0.022  0         0      2,445,470        grid only, PASS
34A  130,181             eco      +0.108     0          +0.071  0         n/a    2,461,299        clean clone, stopped, grid FAIL
34   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        clean clone, OPEN, TM2.c
35   130,181             signoff  +0.106     0          +0.062  3         0      2,444,258        --release, FAIL, TM2.c
36Y  130,193             route    +0.200     0          +0.056  0         0      2,436,197        --only, 4 passed
36D  130,181             drc      +0.106     0          +0.062  3         0      2,444,258        drc only, TM2.c
36   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        clean clone, FAIL, AFil.g
37   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        clean clone, OPEN, TM2.c
38   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        --release, FAIL, TM2.c
39   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        clean clone, OPEN, TM2.c
40   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        --release, FAIL, TM2.c
39H  130,181             route    +0.079     0          +0.048  7         0      2,463,500        not run
39J  130,181             route    +0.200     0          +0.056  0         0      2,436,197        not run
41   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        clean clone, OPEN, TM2.c
42   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        --release, FAIL, TM2.c
43A  130,181             fill     -0.093     -0.17      +0.044  0         0      2,436,197        not run
43F  130,181             fill     +0.178     0          +0.053  0         0      2,436,197        not run
44   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        clean clone, OPEN, TM2.c
44F  130,181             fill     +0.157     0          +0.082  0         0      2,436,197        timing only, PARTIAL
45   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        --release, FAIL, TM2.c
46X  130,181             drc      +0.214     0          +0.079  0         0      2,436,197        drc only, PASS
46J  130,181             ir       +0.214     0          +0.079  0         0      2,436,197        --only, 3 passed
46   130,181             signoff  +0.214     0          +0.079  0         0      2,436,197        clean clone, OPEN, TM2.c
47   129,907 (new)       signoff  +0.095     0          +0.093  0         0      2,453,312        clean clone, FAIL, record
47R  129,907 (new)       signoff  +0.095     0          +0.093  0         0      2,453,312        --record, PARTIAL
48   129,907 (new)       signoff  +0.095     0          +0.093  0         0      2,453,312        clean clone, OPEN, TM2.c
49   129,907 (new)       signoff  +0.095     0          +0.093  0         0      2,453,312        --release, FAIL, TM2.c
47X  129,907 (new)       drc      +0.095     0          +0.093  0         0      2,453,312        drc only, ERROR, killed
50   130,312 (new)       signoff  +0.106     0          +0.087  0         0      2,460,406        clean clone, FAIL, goals
51R  130,312 (new)       signoff  +0.168     0          +0.097  0         0      2,477,160        --record, PARTIAL
51   130,312 (new)       signoff  +0.168     0          +0.097  0         0      2,477,160        clean clone, OPEN, TM2.c
52   130,312 (new)       signoff  +0.168     0          +0.097  0         0      2,477,160        --release, FAIL, TM2.c
51X  130,312 (new)       drc      +0.168     0          +0.097  0         0      2,477,160        drc only, PASS
===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============

Run 01 is recorded in ``01_first_placement.rst``, runs 02 and 03 (the read
register fence) in ``02_read_registers.rst``, and run 04 (the SRAM Liberty
and the placed block) in ``04_placed_block.rst`` with the layout picture
``xpic_placed.png``. WNS and TNS are in ns, and the cell area leaves out the
macros.

Runs 10 to 12 are recorded in ``10_clock_tree.rst``, ``11_global_route.rst``
and ``12_routed_block.rst``, and run 13 in ``13_first_signoff.rst``. Runs 12B and 13 carry a netlist of the
inversion from before commit 122efeb, so their equivalence with the frozen
RTL fails.

Run 15 took run 14 through the ECO, final and GDS stages and ran the whole
sign-off on it (``15_whole_signoff.rst``). Runs 16 to 18 tried the fixes
that it called for (``17_trees_and_scaled_wires.rst``): from run 17 on,
timing at routing and after is read on SPEF copies scaled as sign-off
scales each corner, so those figures are not comparable with the nominal
ones of runs 12 to 16. Run 18 was a trial of an RTL change in a scratch copy, not
taken; its figures are at detailed routing (the ECO was stopped). Runs 19
to 21 are the whole sign-off of run 17E's layout (``19_signoff_met.rst``),
whose figures come from sign-off's own extraction. Early sign-off was run on the placed
DEF of run 17 (``make early``, PARTIAL with no failure), which runs 17A
to 17E share. Sign-off's ``--only slack,electrical,clocks`` on run 17A's
final layout read setup at -0.108 ns on one endpoint (record 17). Hold is
at the fast corner.

Run 22 is ``make signoff`` from a clean clone of commit e517837, which
rebuilt run 17E's layout bit for bit, and run 23 the sign-off with
``--record`` on that build (``22_clean_rebuild.rst``). Runs 25A, 25C and
25D are floorplan trials in scratch copies of the flow, judged at global
route and not taken (``25_floorplan_trials.rst``); 25A and 25D give global
route figures, 25C detailed route figures (scaled SPEF).

Runs 27E to 27P are trials of the registered head select and operand
select copies (RTL commit 4314aa1) with a new macro order, a blocked and
widened column gap, wider pin channels, scaled wire estimates and a
tighter slew target for repair and narrower grid stacks, each built to detailed routing in a
scratch copy of the flow (``27_head_select_and_macro_order.rst``). Their
figures are the routed stage's, before the ECO, on the scaled SPEF; trial
L's flow was taken.

Run 28 is ``make signoff`` from a clean clone of commit d22682e, which
rebuilt trial 27L's routed stage bit for bit and failed only on the record
(two figures moved) with the density rules open (``28_clean_signoff.rst``).
Its RTL cell count is sign-off's (130,181), where the trials give the
synthesis log's (130,193). Run 29 is ``--record`` on run 28's build, which
renewed ``signoff.csv``, and run 30 ``--release`` on the same build, which
failed on the density rules alone.

Run 31Q is the new metal fill on run 28's layout with sign-off's ``drc``
alone, and run 31R a fourth attempt at the global route's overflow (rows
cut out of the column gap, narrow grid stacks), in a scratch copy of the
flow (``31_fill_and_gap_rows.rst``). 31Q's timing columns are run 28's,
whose layout it shares; 31R's are the routed stage's, before the ECO.

Run 32 is ``make signoff`` from a clean clone of commit 3d64e8e, which
rebuilt run 28's layout bit for bit with the new fill and ended SIGNOFF
OPEN, on TM2.c alone, and run 33 ``--release`` on the same build
(``32_clean_signoff_open.rst``). ``xpic_fill_metal2.png`` is
Metal2 of run 44's filled GDS in the window x 1,800 to 1,860 um, y 1,000
to 1,040 um (wires blue, fill orange), generated by ``make fill-picture``
(``scripts/fill_picture.py``) on that build.

Runs 34S to 34X are six trials of the grid and the floorplan aimed at the
global route's last overflowed edges, each built to detailed routing in a
scratch copy of the flow (34W only to global route, 34X also through the
sign-off's grid check), and run 34A is ``make signoff`` from a clean clone
of commit 58be990, which carried trial 34U's grid and failed the grid
check. Run 34 is ``make signoff`` from a clean clone of commit 18577ed,
which rebuilt run 32's layout bit for bit with the testbench's new cases
and ended SIGNOFF OPEN on TM2.c alone, and run 35 ``--release`` on the same
build (``34_grid_trials_and_clean_signoff.rst``). The trials' figures are
the routed stage's before the ECO (34W's the global route's), 34A's the
ECO stage's.

Until record 36 the route stage counted the markers of its last congestion
report, which after a last global route that ended with no overflow held
the first route's markers. The overflow of trials 27P, 34U, 34W and 34X and
of run 34A is given here as their logs show it, none, where records 27 and
34 gave the first route's count (3, 1, 1, 1 and 1). The logs of trials 27E to 27K and 27M
are not kept, so their figures were not read again.

Run 36Y is trial Y of record 36 (trial 34X's grid with a 67.2 um column
gap) in a scratch copy of the flow, with its routed stage's figures and
sign-off's ``grid``, ``slack``, ``electrical`` and ``clocks`` on its final
database. Run 36D is sign-off's ``drc`` alone on run 34's build. Run 36 is
``make signoff`` from a clean clone of commit fac47cb, which rebuilt trial
36Y's layout bit for bit and failed on the kit's global Activ density rule
(AFil.g) with TM2.c open. Run 37 is ``make signoff`` from a clean clone of
commit 64f508a, with Activ fill, on the same layout, and run 38
``--release`` on run 37's build (``36_overflow_count_and_activ_fill.rst``).
Runs 36 to 38 give sign-off's figures, 36Y its routed stage's. Run 39 is
``make signoff`` from a clean clone of commit 9a39260, which rebuilt run
37's layout (its DEF byte for byte), and run 40 ``--release`` on run 39's
build (``39_rebuild_and_unit_benches.rst``). Trial 39H blocked the gap's
last two row pieces, in a scratch folder, and was not committed. Trial 39J
joined the gap's ``VSS`` piece to a stripe, and run 41 is ``make signoff``
from a clean clone of commit 218b2e5, which carries that change, and run 42
``--release`` on its build.

Trials 43A to 43F time run 41's final database with the metal fill of a
GDS added as grounded metal, 43A with run 41's fill and 43B to 43F with
fills that keep clear of the clock nets and the slowest paths; the table
gives 43A and 43F, the fill that the flow took, with the flow's timing of
the filled copy (stage "fill"). Run 44 is ``make signoff`` from a clean
clone of commit 1d4f175, which carries the new fill and rebuilt run 41's
final DEF byte for byte, run 44F sign-off's ``parasitics``, ``slack``,
``electrical``, ``clocks`` and ``power`` on a copy of run 44's final DEF
that holds the fill as grounded metal, from a scratch configuration that
was not committed, and run 45 ``--release`` on run 44's build
(``43_fill_timing.rst``).

Run 46X is sign-off's ``drc`` with the kit's extra rules on run 44's GDS,
whose timing columns are run 44's; probes 46I and 46J are sign-off's
``parasitics``, ``power`` and ``ir`` on copies of run 44's final DEF with
the fill as ``VSS`` shapes (46I, no verdict on ``VSS``, so not in the table)
and on a net of its own (46J), from scratch configurations that were not
committed; and run 46 is ``make signoff`` from a clean clone of commit
02e082b, which rebuilt run 44's layout and GDS byte for byte
(``46_ci_space_and_extra_rules.rst``).

Run 47 is the layout of the RTL of commit 5382a6d, which mends five
defects of the earlier RTL: ``make final views gds`` from a clean clone
of commit 06997f6, then ``make signoff`` in the same clone brought to
commit 98ce280, which changes no input of a layout stage. It failed the
record check on the excepted endpoints alone, with TM2.c open, and run
47R is ``--record`` on its build. Run 48 is ``make signoff`` from a clean
clone of commit 1873e4c, which carries the renewed record and rebuilt run
47's layout and GDS byte for byte, and run 49 ``--release`` on run 48's
build, and run 47X sign-off's ``drc`` with the kit's extra rules on run
47's GDS, whose longest part was killed for lack of memory
(``47_rtl_defects_and_new_layout.rst``).

Run 50 is the layout of the RTL of commit 92b0155, which mends the
snapshot: ``make final views gds`` from a clean clone of that commit, then
``make signoff`` in the same clone brought to commit c1dfb0d. Its
floorplan still sized the die from the current area, and it failed on the
outline goal, the Metal2 density and the record. Run 51 is the layout at
the outline fixed by commit e5a85d1, from a clean clone of that commit,
run 51R ``--record`` on its build, run 51 ``make signoff`` in the same
clone brought to commit 1f6a340, which adds only the record, run 52
``--release`` on run 51's build, run 51X sign-off's ``drc`` with the
kit's extra rules on run 51's GDS, and probe 51F sign-off's
``parasitics``, ``power`` and ``ir`` on a copy of run 51's final DEF with
the fill as ``VSS`` shapes (no verdict on ``VSS``, so not in the table)
(``50_snapshot_copy_and_fixed_outline.rst``).
The routed picture ``xpic_routed.png`` was made by ``make routed-picture``
from run 51's final DEF.
