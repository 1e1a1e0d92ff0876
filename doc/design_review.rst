.. ===========================================================================
.. design_review.rst : design review findings and their cover
.. ===========================================================================

=============================
Chalkstone-XPIC design review
=============================

1. Method
=========

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below was shown by a concrete failing case. The plan was
then fixed, and the block specification (Chalkstone-XPIC block
specification) carries each fix. A second set of cases was read from the
plan and the requirements without running anything, and each case was then
checked against the specification and the RTL.

2. Findings
===========

The table gives each finding, its severity, the fix and the test or run that
covers it. Bench runs are named as the testbench names them (``test=NAME``).

======  ========  ==============================================  ==============================================  ==========================================
Id      Severity  Failing case                                    Fix                                             Cover
======  ========  ==============================================  ==============================================  ==========================================
DR-1    high      The accumulators hold L a H, so at L = 64 the   Estimate gain G = 2^17 / (L a) in the            ``test=dr1`` (L = 64 and 512, coupled
                  inverse came out 45 times too small. L not a    transport stage; L a multiple of the code        channel, bit-exact, cross-polar bound);
                  multiple of N left the codes non-orthogonal.    length N                                         model test of a known H
DR-2    medium    A grid that runs on across a super-frame        The grid runs on across an agreeing             ``test=grid``
                  boundary left that span unramped.               ``in_sosf``; a disagreeing one restarts it
DR-3    medium    ERROR was answered with zero wait states.       OKAY with no wait state, ERROR in two cycles    bench protocol assertions; ``test=ahb``
DR-4    high      A transfer right after ``hresetn`` met a slave  ``hresetn`` drives the fabric registers; a      ``test=resets``
                  still held in reset; a commit during ``rst_n``  commit during ``rst_n`` gets ERROR
                  got OKAY.
DR-5    high      A commit copied as ``hresetn`` asserted mixed   Next-configuration register, ready after 4      ``test=handshake``
                  two configurations and took effect a cycle      cycles, discarded by the synchronized fabric
                  later.                                          reset
DR-6    medium    A commit of a new P and R changed the step of   Each interval carries its own parameters        ``test=commit``
                  an interval still in the buffer.
DR-7    medium    A status clear waited for the next              The clear acts at the copy                      ``test=floor``
                  ``in_sosf``.
DR-8    medium    The east region started at 68% density.         Interpolator in the north band; lane 0 beside   first placement record in runs/
                                                                  the keep-out
DR-9    low       The unit sizes did not add up to the total.     Sizes restated, inversion operands normalized   first synthesis record in runs/
                                                                  to 16 bits
DR-10   low       The outline was stated for the core.            The outline is the die; utilization excludes    floorplan check in CI
                                                                  the keep-out
======  ========  ==============================================  ==============================================  ==========================================

3. Second review cases
======================

The cases below were found by reading the plan. Each held for the plan and
was settled in the specification.

======  ===================================================  ==================================================  ==========================
Case    Failing case                                         Settlement                                          Cover
======  ===================================================  ==================================================  ==========================
C-1     The floor was compared after normalization, so a     The floor is a mantissa and exponent compared       model tests, ``test=floor``
        weak channel (0.01 I) passed it.                     with ``|det H|^2`` of H itself
C-2     A commit to a shorter P left the latency above 40    A commit that shortens P + L drains the buffer and  ``test=drain``
        cycles for good.                                     restarts at the next ``in_sosf``
C-3     A status clear also committed the shadow             ``COMMIT`` carries a CONFIG flag and a CLEAR mask   ``test=resets``
        configuration.                                       apart
C-4     The inverse of a held segment had several possible   The newest completed field before the segment's     ``test=grid``
        values.                                              end, identity after ``rst_n``
======  ===================================================  ==================================================  ==========================

4. First full pass of the implementation
========================================

The repository was read at commit 03b360f, after the first whole sign-off
had passed on run 17E's layout, and each finding below was shown on the
documents, the constraints, the flow and the run records. The table gives
each finding with its fix and the run or test that covers it.

======  ========  ==============================================  ==============================================  ==========================================
Id      Severity  Failing case                                    Fix                                             Cover
======  ========  ==============================================  ==============================================  ==========================================
R-1     high      ``make signoff`` ignored the command's exit     The own checks still run after the command,     run 22 failed the target on the record
                  status, so SIGNOFF FAIL ended the target with   and the target then fails unless the verdict    check (record 22); the verdict test was
                  success.                                        line is SIGNOFF PASS (OPEN exits 0 too)         seen to fail on an OPEN line
R-2     high      Nothing showed that the committed files         ``make signoff`` in a clean clone with an       run 22: every stage equal to 17E's, all
                  rebuild run 17E's passing layout.               empty build folder                              sign-off figures equal (record 22)
R-3     medium    The routed stage misses setup by 0.676 ns and   Registered head select, one copy per lane,      closed: +0.200 ns before the ECO in run
                  only the ECO closes it.                         and operand select copies (RTL); macros by      37 (records 27, 36); the ECO finds
                                                                  beat and lane; gap blocked, 67.2 um; 90 um      nothing to mend
                                                                  channels; wires scaled per corner and 0.625
                                                                  ns slew at the repair on global routes
R-4     medium    Global route overflows at 251 edges with the    As R-3; narrow stacks, no rails in the gap and  closed: the last route ends with none in
                  layer adjustment at 0.05.                       no stacks at the channel mouths; the route      run 37; trials 27P, 34U, 34W and 34X had
                                                                  counts its own markers alone                    also ended with none (record 36)
R-5     low       A pending row called the locked cell ceiling a  Row and README sentence removed; the setting    commit e517837
                  misstatement of the planned size.               is a ceiling above the estimate
R-6     low       The grid bench run sent ``in_sosf`` every 384   Every bench run keeps each ``in_sosf`` it       every bench run, with the generator's
                  symbols, below the 1,024-symbol minimum, and    drives, dropped ones too, at least 1,024        driven and accepted spacing assertions
                  six other runs placed accepted beats 128 to     symbols after the one before, with the cases    (record 34)
                  880 symbols apart.                              it had, in longer runs
R-7     low       Mutants 24 and 98 survived.                     24: the specification states what a period      ``test=longperiod`` catches 24; 98
                                                                  above 2,048 does, and a run checks it. 98: the  survives the top-level testbench, and the
                                                                  h11 accumulator cannot come within 32,768 of    correlation unit bench catches it
                                                                  its limit from the ports, so a unit bench       (``make unit-mutant``, section 4.1)
                                                                  drives it there
======  ========  ==============================================  ==============================================  ==========================================

4.1 Mutant 98
-------------

Mutant 98 (97 in the draw of the RTL since commit 5382a6d) holds the positive saturation term of the h11 accumulator's
imaginary part at 1, which changes the result only within 32,768 of the
28-bit limit (about 1.34 x 10^8). One beat adds at most 4 x 2,048, so the
longest supported field of 512 symbols reaches about 2^20, and any field
start reloads the accumulator, while the tracker's field counter ends a
pilot run after about 256 beats whatever is programmed. No input of the
block reaches the mutant, and the block is not changed to remove it. It
still survives the top-level testbench with every run keeping the
1,024-symbol spacing (record 34), and sign-off's mutant check, which runs
that testbench alone, lists it as a survivor.

The correlation engines' unit bench drives the engines directly. Two of
its fields carry one Walsh code on both polarizations for 17,000 beats, so
that all eight accumulator parts reach the positive rail (and, in the
second, the negative one), and then 3,000 beats of the opposite sign, which
must bring them back off the rail before the field ends. ``make
unit-mutant`` runs that bench on a copy of the engine with the positive
saturation term held at 1, and requires it to fail with h11's imaginary
part held at 134,217,727 where the reference model gives 109,653,727.
Continuous integration runs it with the seven unit benches (``make
unit``).

4.2 Mutant 10
-------------

Since commit 5382a6d the compute reset synchronizer is the only instance of
``xpic_reset_sync``, and sign-off's draw holds its ``test_mode`` bypass on,
so that the compute domain leaves reset as ``rst_n`` rises instead of two
``clk`` edges later. No configuration is active after ``rst_n`` and a
commit cannot be taken within those two edges, so no port shows the
difference and the mutant survives the top-level testbench. The register
file unit bench compares the synchronizer's output in every ``clk`` cycle
with a reference of its two stages, reset by ``rst_n``, and ``make
unit-mutant`` requires that bench to fail on a copy with the bypass held
on (28 releases, 56 cycles differ).
