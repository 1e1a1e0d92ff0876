.. ===========================================================================
.. 46_ci_space_and_extra_rules.rst : continuous integration, extra rules, drop with fill
.. ===========================================================================

======================================================================
Run 46: continuous integration, the extra rules and the drop with fill
======================================================================

1. What was run
===============

* Continuous integration from a clean clone of commit 5d7c8f5 with an
  empty HOME, after the project's own run of it had ended in the route
  stage (section 2).
* Run 46X: sign-off's ``drc`` alone with the kit's extra rules on run
  44's GDS (section 3).
* Probes 46I and 46J: sign-off's ``parasitics``, ``power`` and ``ir`` on
  copies of run 44's final DEF that hold the metal fill (section 4).
* Run 46: ``make signoff`` from a clean clone of commit 02e082b with an
  empty build folder, then ``make handoff`` and ``make check-views`` on
  its build (section 5).

All of it ran under signoff 1.6d, with six layout threads.

2. Continuous integration
=========================

The project's run of continuous integration on commit 5d7c8f5 ended after
864 s with the route stage's error exit; its output holds every step up to
the route (the model's tests, the unit benches, the command's checks,
placement, early sign-off and the floorplan check with its broken copy
refused), and nothing of the route's own log, which the stage wrote to a
file alone. Commit 5d7c8f5 changed no flow file since commit 67b0b58, on
which the same run had passed in 1,151 s (record 43, section 10).

``.ci/run`` was run again from a clean clone of commit 5d7c8f5 with an
empty HOME. When it began, the machine's file system had 3.3 GB free (98%
used), most of it taken by earlier clean-clone builds of this project; the
route stage is the first that writes files of hundreds of MB (its
database of 293 MB, the DEF of 179 MB and three SPEF files of 245 MB
each). Those builds were removed while the run was in its first checks,
before its route stage (81 GB free then), and it passed in 1,102 s, with
a routed DEF equal to run 44's byte for byte. Its build folder took 2.3 GB at
the end (route stage 1.3 GB). That the project's run ran short of space
is the likeliest cause and is not proven, since its route log was not
kept.

Commit 02e082b makes the next such failure readable and the cause
explicit:

* each synthesis and layout stage that writes its log to a file prints
  the log's last 40 lines and the build folder's free space when it
  fails;
* ``.ci/run`` prints the free space before the test command and stops
  with exit 1 when it is under 3 GB. Run once from a clone in a 400 MB
  file system, it stopped there::

      free space for the build: 378 MB
      under 3 GB free for the build folder; the layout stages need about 2.3 GB

``.ci/run`` from a clean clone of commit c32e67d, which carries these
changes, with an empty HOME then passed in 1,086 s, having printed
"free space for the build: 83954 MB" before the test command.

The old clean-clone builds are removed at the end of each session, so
that the project's run of continuous integration finds the space.

3. Run 46X: the extra rules on run 44's GDS
===========================================

Runs 45X and 45Y had not finished the first extra part on run 44's GDS
(record 43, section 9). Run 46X ran sign-off's ``drc`` with the extra
rules and without the density rules (a scratch configuration outside the
repository) on run 44's build, with ``-j 8``, beside run 46's layout
stages, probes 46I and 46J and the first 33 minutes of run 46's sign-off::

    PASS  drc          3 of 3 items passed, 8019 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads "ran 862 KLayout rules" with no marker. The first
extra part took 7,384 s in 6.3 GB on one core, as its log gives it. So
every main and extra rule of the kit passes on run 44's GDS, which is the
current layout and fill; the density rules are those of run 44, where
only TM2.c fails.

4. Probes 46I and 46J: the static drop with the fill
====================================================

Sign-off's drop check runs on the DEF, which holds no fill. Two copies of
run 44's final DEF were made, in scratch folders outside the repository:

* 46I: the DEF of probe 44F, with the fill as ``VSS`` shapes (the fill
  timing check's grounded metal);
* 46J: the same shapes on a special net ``FILL`` of their own, with no pin
  and no load.

=====  ================  =====================  =====================  ==========================
Run    Power             VDD drop               VSS drop               Note
=====  ================  =====================  =====================  ==========================
44     167.02 mW         0.30867% (3.70 mV)     0.39867% (4.78 mV)     run 44, no fill in the DEF
46I    169.54 mW         0.31917% (3.83 mV)     no verdict             grid solver stopped on VSS
46J    167.02 mW         0.30867% (3.70 mV)     0.39867% (4.78 mV)     fill on a net of its own
=====  ================  =====================  =====================  ==========================

In 46I the grid solver gave no verdict on ``VSS`` (``map::at`` in its log),
since the probe makes each fill tile an island of that net, which the fill
keeps apart from the grid; on ``VDD`` the fill's extra capacitance (power
+1.5%) raised the drop to 0.319%, at the same register as in run 44. In
46J the fill's capacitance did not reach the cell loads, so power and
both drops are run 44's to the last digit: the fill joins nothing of
the grid and adds no path to it. The ``VSS`` drop at the fill's power was
therefore not measured; scaled as the ``VDD`` drop rose (3.4%), it would be
about 0.41%, against the limit of 2.5%.

5. Run 46: make signoff from a clean clone of commit 02e082b
=============================================================

Commit 02e082b changes no input of any stage, only how a failing stage
reports. A clean clone of it with an empty build folder was first built
to the GDS (``make final views gds``, 1,028 s); ``make signoff`` was
started once run 46X's shorter parts had ended, found every stage built,
and took 3,348 s with the own checks (sign-off alone 2,630 s), its first
33 minutes beside the first extra part of run 46X.

* The routed DEF, the final DEF, the unfilled GDS and the filled GDS equal
  run 44's byte for byte.
* The verdict is run 44's, **SIGNOFF OPEN**: 28 checks passed, the record
  among them, and only ``rule/TM2.c`` open::

      OPEN  drc          3 of 4 items passed, 2630 s
      figures: ... power_mw=167.02 period_ns=6.25 setup_slack_ns=0.2137 hold_slack_ns=0.079278 ...
      SIGNOFF OPEN xpic (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

  TM2.c, the 'tool:' row, was so tried again and still fails (1 marker,
  "Min. global TopMetal2 density [%]: 25.00"). All 91 figures of the
  report equal run 44's but the RTL simulation's run time, and every item
  of every check reads as in run 44.
* Every own check passed: the floorplan check, the route check (+0.200 ns
  setup before the ECO, no overflow, no router violation), the four-state
  check on the RTL and on the final netlist, scan shift (16 chains,
  15,135 flops), the loop check (worst +0.570 ns at
  ``u_corr_h22.acc_im``), the bench figures, the fill timing check and its
  fault (refused at -0.093 ns). The target then failed, as it must on a
  verdict other than SIGNOFF PASS.
* ``make handoff`` and ``make check-views`` passed; the manifest names
  commit 02e082b, every view's checksum equals run 44's (only the logs,
  which hold run times, differ), and the views check report equals run
  44's (0 faults).

``signoff run --release`` was not run on run 46's build: its inputs are
run 44's byte for byte, and run 45 gave FAIL on TM2.c alone on those.

6. What stays open
==================

* ``xpic:drc:rule/TM2.c``, the 'tool:' row: the block leaves TopMetal2 to
  the chip, so the kit's global TopMetal2 density cannot pass on the
  block alone. The block is not signed off and not released.
* The ``VSS`` drop at the fill's power is an estimate (section 4).
* The keep-clear limit is set in slack alone, and the SRAM enable net just
  above it lost 0.432 ns to the fill (record 43); a limit of 0.8 ns
  (trial 43G) is not in the flow.
* Why the clock tree builder makes a tree three cells deeper on the
  current placement than on run 34's was not traced inside the builder
  (record 43).
* The cause of the project's failed continuous integration run on
  commit 5d7c8f5 is not proven (section 2).
