.. ===========================================================================
.. README.rst : runs of the xpic block
.. ===========================================================================

===============
xpic block runs
===============

Each run below was built with ``make place`` from the RTL of its day, and
each that decided something has its own record. Timing is at
the slow corner with ideal clocks and the planned 0.6 ns lead of the SRAM
clock branch. Hold, overflow of global routing and router DRC are not yet
measured, since no run went past placement.

The runs are listed below.

===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============
Run  RTL cells           Stage    WNS clk    TNS clk    Hold    Overflow  DRC    Cell area um2    Early sign-off
===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============
01   171,885             place    +0.196     0          n/a     n/a       n/a    not kept         FAIL, LEF views
02   130,360             place    -0.288     -29.648    n/a     n/a       n/a    2,237,228        PARTIAL
03   129,833             place    +0.101     0          n/a     n/a       n/a    2,261,568        PARTIAL
04   130,011             place    +0.224     0          n/a     n/a       n/a    2,300,156        PARTIAL
===  ==================  =======  =========  =========  ======  ========  =====  ===============  ==============

Run 01 is recorded in ``01_first_placement.rst``, runs 02 and 03 (the read
register fence) in ``02_read_registers.rst``, and run 04 (the SRAM Liberty
and the placed block) in ``04_placed_block.rst`` with the layout picture
``xpic_placed.png``. WNS and TNS are in ns, and the cell area leaves out the
macros.
