.. ============================================================================
.. design_review.rst                Review findings and their coverage
.. ============================================================================

==============================
Lubango-RCU design review
==============================

1. Method
=========

The plan was reviewed before design work against the requirements alone.
Each finding below comes with a concrete failing case, and the plan was fixed
before the RTL was written. The last column names the test or run that
covers the finding. A second reading of the plan added the cases S1 to S4.

2. Findings of the first review
===============================

The table below lists the findings of the first review.

=====  =========================================  ========  =========================================  ===============================
No.    Failing case                               Severity  Fix                                        Covered by
=====  =========================================  ========  =========================================  ===============================
R1     An asynchronous assertion of the timed     high      ``rst_n`` is sampled as data; assertion    bench ``test=reset``;
       ``rst_n`` lands 6.3 to 6.9 ns after the              and release act two cycles later, just     recovery and removal slack in
       edge, inside the output window and the               after an edge, and the clears are timed    func and shift
       macros' setup window.                                as recovery and removal.
R2     A report misses the open run, and the      high      A report first writes back the open run;   bench ``test=cinr``
       next pilot later restores stale totals.              a read of a user with a pending write-back (cinr_users case)
                                                            is forwarded from the write-back register.
R3     Pilots 900 and -1,200 differ by 2,100,     medium    Eight 13-bit squarers in the CINR unit.    bench ``test=cinr``
       which wraps in a 12-bit squarer.                                                                (cinr_users case)
R4     32-bit statistics fields overflow within   medium    Pair sums shifted right by 8, both fields  bench ``test=cinr``
       one frame at full scale.                             saturate; 8,196 full-scale pairs fit.      (cinr_saturation case)
R5     Lanes straddle products, pairs and banks   medium    The sequencer holds two products and sign  lane test at L = 2 to 6
       when L does not divide 8.                            bytes, a pass is ``ceil(6912/L)`` cycles,
                                                            and the sign word is ``108h + j``.
R6     A table rewrite during correlation mixes   medium    A table flag in the ranging records and    bench ``test=table_midway``
       two tables within one code.                          the summary; context latched at the start.
R7     The SRAM input hold was understated and    medium    One delay cell budgeted per macro input,   routed hold at both corners
       the hold fix not budgeted.                           ``A_BM`` tied on whole-word memories,      (open until routing)
                                                            sample data registered before fan-out.
R8     An unpaired pilot has nowhere to go.       low       A pair is two consecutive pilots of one    bench ``test=cinr``
                                                            user; a lone pilot is dropped and
                                                            counted.
R9     The last pass is judged against the next   low       Energy latched at the start.               bench ``test=workload``
       opportunity's energy.                                                                           (back-to-back opportunities)
R10    Capture with the reset bypass is timed in  medium    ``rst_n`` held at 1 in capture cycles;     scan shift simulation
       no mode.                                             clear-pin faults tested at the shift       (open until scan)
                                                            clock.
R11    Choosing L by cell count would add logic   none      Not accepted: every lane adds throughput;  placed accumulate slack at the
       to reach a size.                                     L is kept only where the accumulate meets  chosen L
                                                            timing at placement.
=====  =========================================  ========  =========================================  ===============================

3. Cases of the second reading
==============================

The table below lists the cases of the second reading. Each held for the
plan.

=====  =========================================  ========  =========================================  ===============================
No.    Failing case                               Severity  Fix                                        Covered by
=====  =========================================  ========  =========================================  ===============================
S1     Pass 31 stalls on a full result path; the  high      A correlation starts only once the         bench ``test=backpressure``
       next opportunity loads and its start                 detector has finished the previous
       relatches threshold and energy under the             opportunity; each result carries its own
       stalled codes.                                       target.
S2     The clear reaches the port flops late in   high      The first reset stage forces ``in_ready``  bench ``test=reset``
       the cycle, so ``out_valid`` and                      and ``out_valid`` to 0 one edge before the
       ``in_ready`` fall inside the receiver's              clear; ``out_data`` is undefined while
       and the MAC's setup window.                          ``out_valid`` is 0.
S3     The end of an opportunity is undefined,    medium    Start and positions are defined by tag; a  bench ``test=reset`` and
       so a reset in mid-opportunity mixes two              wrong position breaks the opportunity,     ``test=broken``
       opportunities.                                       and after reset the assembler waits for a
                                                            start.
S4     The CINR target is latched by ranging      medium    CINR_TARGET is latched when the REPORT     bench ``test=cinr``
       activity, and a live target changes                  write takes effect and carried with each
       between users of one report.                         record.
=====  =========================================  ========  =========================================  ===============================
