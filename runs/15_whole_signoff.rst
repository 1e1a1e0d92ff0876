.. ===========================================================================
.. 15_whole_signoff.rst : the frozen RTL to GDS and the whole sign-off on it
.. ===========================================================================

=========================================================
Run 15: frozen RTL to GDS, and the whole sign-off on it
=========================================================

1. Run
======

Run 14's routed block (commit 73acfb5, frozen RTL) went through the
remaining stages with ``make eco final views gds``: the ECO stage (three
rounds of repair on extracted wires, 877 wires rerouted, 217 s), the final
database with its netlist, abstract and SPEF, one timing view for each
corner in a session of its own, and the GDS merged with the kit's cell and
SRAM layouts. The whole sign-off then ran on that GDS with
``signoff run signoff/xpic.toml -j 8`` at commit 5971e1f, in both modes
(``func``, ``shift``) and at the slow, typical and fast corners with
extracted parasitics and 5% derates. The project's own checks ran with
``make check-floorplan check-route checks xcheck-netlist`` on the same
layout.

2. Flow figures
===============

The ECO stage's report, on nominal extracted wires:

==============================  ===============  ===============
Figure                          Before the ECO   After the ECO
==============================  ===============  ===============
Setup WNS clk, slow             -0.934 ns        +0.093 ns
Setup TNS clk, slow             -17.80 ns        0
Hold WNS, fast                  +0.062 ns        +0.075 ns
Slew, capacitance violations    3, 19            0, 0
Clock pin slew, slow            0.503 ns         0.504 ns
Port registers off mean clk     0.552 ns         0.556 ns
Router, antenna violations      0, 0             0, 0
Cells without fill              167,633          167,975
==============================  ===============  ===============

3. Sign-off
===========

The checks came out as below; DRC is given in section 5.

=============  ======  ============================================================
Check          Result  What it found
=============  ======  ============================================================
lock, design   PASS
bench          PASS    11 runs
size           PASS
coverage       PASS    6 points in constant code not counted
placement      PASS
structure      PASS    18 unread inputs, all listed (commit 5971e1f)
grid, macros   PASS
antenna        PASS
routing        PASS
parasitics     PASS
corners        PASS    max and min RC are the nominal rules' capacitance
                       times 1.12 and 0.88
gatesim        PASS    22 runs
power, ir      PASS    static drop with ideal supplies on the 31 TopMetal1 pins
mutants        PASS    survivors 24 and 98, 105 set aside by rule
exceptions     PASS
constrained    PASS    rst_n is timed by set_max_delay alone
sdc            PASS
equiv          FAIL    only because the pending row xpic:equiv no longer fails
rtl            FAIL    only because the pending row xpic:rtl no longer fails;
                       3,766 of 47,947 compare points rest on random runs
lvs            PASS    the SRAMs are black boxes
crossings      FAIL    hresetn: the fabric registers that hresetn clears were
                       taken as stages of a reset synchronizer
electrical     OPEN    1 slew pin: u_dbuf.stage_word[517]/D, 2.526 ns against
                       2.507 ns, slow corner, both modes
slack          FAIL    setup -0.368 ns at the slow corner in func (162 of
                       30,817 endpoints, TNS -11.54 ns); hold met; the
                       pending row for hold no longer fails
clocks         FAIL    clock pin slew 349.6 ps at typical on one of 15,034
                       pins (u_dbuf.g_prefetch[1].word[91]/CLK, limit 150);
                       port register skew 0.801 ns slow, 0.631 ns typical,
                       0.503 ns fast (limit 0.5), on the first flop of
                       scan chain 4
=============  ======  ============================================================

Excerpts of the report:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36762 ns (at least 0),
        u_dbuf.stage_word[239]$_DFF_P_/Q to u_interp.lane_data[47]$_DFF_P_/D;
        162 of 30817 endpoints miss, by 11.54 ns in all
   fail slew/func/typ_1p20V_25C: 349.6 ps (at most 150),
        u_dbuf.g_prefetch[1].word[91]$_DFF_P_/CLK; 1 of 15034 pins over
   fail port_skew/func/slow_1p08V_125C/clk: 0.80099 ns (at most 0.5),
        u_dbuf.g_prefetch[1].word[526]$_DFF_P_/CLK at 2.977, mean 2.176;
        1 of 417 port registers over
   fail reset/hresetn: hresetn to u_commit_handshake.request: stage 1 of 2
        (u_commit_handshake.request) must feed one flip-flop of its own
        clock and nothing else, ...

4. Diagnosis
============

Setup. Every failing endpoint is a lane data register of the interpolator,
fed from the delay buffer's head select. The worst path runs from the
staged word at x = 289 um through the select gates in the 40 um gap between
the macro columns (x = 951 um) to the lane data register at x = 1,714 um,
on weak drivers with about 1 pF of wire in all. The ECO had met it by
+0.093 ns on nominal wires; timed on a copy of the same SPEF with every
capacitance times 1.12, as sign-off reads the slow corner, the layout gave
-0.285 ns. The repairs after routing were aiming at the wrong wires.

Recovery of the compute reset passes at sign-off (+0.149 ns), but through a
chain of 35 buffers that repair strung across the die from the reset
synchronizer's bypass multiplexer to the 1,757 clear pins.

Port skew. The failing port register is the first flop of scan chain 4, a
prefetch slot flop behind the slot's clock gate, fed by ``scan_in[4]``.

Clock slew. The top nets of the gated trees spanned the macro block with
800 um between buffers; the one failing pin hangs on such a tree.

Crossings. The configuration named hresetn as a reset crossing into every
register that it clears, while only the compute domain's reset synchronizer
takes it across clocks; the fabric registers take it as an hclk input,
which the system releases synchronously. The entry now names that
synchronizer's stages (``to``), and ``signoff run --only crossings`` passed
on this layout with it (8 of 8 items).

5. DRC
======

The DRC ran the kit's main and extra rules. When the run was stopped, 1 h
50 min after the DRC began, the back-end, front-end and well parts and
four of the six extra-rule parts (1, 2, 4 and 5) had finished with no
marker; extra parts 0 and 3 had not finished. The drc check of this layout
is therefore not judged, and the run wrote no verdict line or report file:
the results above are its printed lines. The whole run that followed (run
19, record 19) leaves the extra rules out.

6. Own checks
=============

All passed on this layout: the floorplan check (die 2,710.08 x 1,806.84 um,
aspect 1.4999, 61.92% of the core less the keep-out, 16 chains), the route
check on run 14's report, the four-state check on the RTL and on the final
netlist, the scan shift through 16 chains of the final netlist (15,034
flops, 4,614 bits compared), the loop slack report (16 loops, worst +0.173
ns at u_corr_h11.acc_im, on the nominal SPEF) and the testbench figures
(640 Msymbol/s, latency at most 30 cycles).

7. Fixes that followed
======================

The repairs after routing time copies of the SPEF scaled as sign-off scales
each corner; each reset net gets a buffer tree by location before the
timing-driven placement; both ends of every scan chain are ungated flops;
and the clock tree's buffers stand at most 300 um apart. These were tried
in runs 16 and 17 (record 17).
