.. ===========================================================================
.. 13_first_signoff.rst : first whole sign-off on the routed block
.. ===========================================================================

=========================================
Run 13: first whole sign-off of the block
=========================================

1. Run
======

The whole sign-off (``signoff run signoff/xpic.toml -j 8``) was run on the
routed layout of run 12B: the DEF after detailed routing, before the ECO,
with its GDS merged from the kit's cell and SRAM layouts. The synthesized
netlist named in the configuration was that of run 04. The layout itself was
built from a netlist of the inversion from before commit 122efeb, which was
the first version of the waiting-field fix. The run took 45 minutes to LVS.

2. Results
==========

The checks came out as below.

=============  ======  ============================================================
Check          Result  What it found
=============  ======  ============================================================
lock, design   PASS
bench          PASS    11 runs, 640 Msymbol/s, latency 29 cycles
coverage       PASS    lines and branches at or above 90%
mutants        PASS    survivors 24 and 98, both out of reach of supported input
gatesim        PASS    22 runs on the synthesized and the final netlist
size           PASS    130,011 cells against 1.5 x 210,000
placement      PASS
grid, macros   PASS
antenna        PASS
routing        PASS    no router marker, open or short
power, ir      PASS    static drop 0.25% on VDD and 0.21% on VSS
parasitics     PASS
corners        PASS
sdc            PASS
constrained    PASS
exceptions     PASS
lvs            PASS    the SRAMs are black boxes
structure      FAIL    18 unread inputs not listed (AHB byte address, burst,
                       protection, one HTRANS bit and unused write data bits)
crossings      FAIL    461 crossings with no entry
electrical     FAIL    8 slew and 6 capacitance pins over at the slow corner
slack          FAIL    setup -1.380 ns (188 endpoints) at the slow corner, hold
                       -0.019 ns (1 endpoint) at the fast corner
clocks         FAIL    port register skew 0.545 ns against 0.5 ns, 2 registers
equiv, rtl     FAIL    2,352 registers differ, the layout being older than the RTL
=============  ======  ============================================================

The worst setup path runs from a prefetch word of the delay buffer through
the head select into the interpolator's lane data register:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.3801 ns (at least 0),
        u_dbuf.g_prefetch[0].word[477]$_DFF_P_/Q to u_interp.lane_data[93]$_DFF_P_/D;
        188 of 31042 endpoints miss, by 22.79 ns in all

Other failing groups are the compute reset's recovery into the correlator
accumulators, which passes through a chain of eleven slew buffers behind the
reset synchronizer's test bypass, and ``ahb_hrdata`` against its 6.0 ns
output budget.

3. Fixes that followed
======================

The crossings are now listed in the configuration by scheme (reset,
synchronizer, qualified) with their reasons, and the unread AHB inputs under
``[[allow]]``. ``hresetn`` was declared a synchronous reset in the design
description, which the rtl check refused, since the RTL resets the fabric
registers asynchronously and the system releases it synchronously; it is
now declared asynchronous. The flow was rebuilt from the frozen RTL (run 14).

4. Not judged
=============

The DRC deck had not finished after 80 minutes, when the run was stopped
at the end of the session, so the drc check of this layout is not judged.
Of its parts, the back-end layers (``back.lyrdb``) and two of the six
extra-rule parts had finished with no marker; the front-end, well and the
other extra parts had not. The ECO stage
was not part of this layout, so the ECO's gain seen in run 12A (from -1.697
to -0.052 ns) is not in these figures.
