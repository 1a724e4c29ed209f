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
covers the finding. A second reading of the plan added the cases S1 to S4,
and a reading of the first full sign-off's constraints, flow, run records and
notes added the implementation findings C1 to C5.

2. Findings of the first review
===============================

The table below lists the findings of the first review.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
R1     An asynchronous assertion of the timed     high      ``rst_n`` is sampled as data; assertion and     bench ``test=reset_phase``;
       ``rst_n`` lands 6.3 to 6.9 ns after the              release act two cycles later, just after an     recovery and removal slack in
       edge, inside the output window and the               edge, and the clears are timed as recovery and  func and shift
       macros' setup window.                                removal.
R2     A report misses the open run, and the      high      A report first writes back the open run, and    bench ``test=cinr`` and
       next pilot later restores stale totals.              no read meets a pending write-back of the same  ``test=pilots``
                                                            user.
R3     Pilots 900 and -1,200 differ by 2,100,     medium    The CINR unit squares the 13-bit differences    bench ``test=cinr`` and
       which wraps in a 12-bit squarer.                     with squarers of its own.                       ``test=pilots``
R4     32-bit statistics fields overflow within   medium    Pair sums shifted right by 8, both fields       bench ``test=cinr`` and
       one frame at full scale.                             saturate; 8,196 full-scale pairs fit.           ``test=pilots``
R5     Lanes straddle products, pairs and banks   medium    The sequencer holds two products and sign       lane test at L = 2 to 6
       when L does not divide 8.                            bytes, a pass is ``ceil(6912/L)`` cycles, and
                                                            the sign word is ``108h + j``.
R6     A table rewrite during correlation mixes   medium    A table flag in the ranging records and the     bench ``test=table_midway``
       two tables within one code.                          summary; context latched at the start.
R7     The SRAM input hold was understated and    medium    One delay cell budgeted per macro input,        routed hold at both corners
       the hold fix not budgeted.                           ``A_BM`` tied on whole-word memories, sample
                                                            data registered before fan-out.
R8     An unpaired pilot has nowhere to go.       low       A pair is two consecutive pilots of one user;   bench ``test=pilots``
                                                            a lone pilot is dropped and counted.
R9     The last pass is judged against the next   low       Energy latched at the start.                    bench ``test=workload`` and
       opportunity's energy.                                                                                ``test=pass_end``
R10    Capture with the reset bypass is timed in  medium    ``rst_n`` held at 1 in capture cycles; clear-   scan shift simulation with one
       no mode.                                             pin faults tested at the shift clock.           capture; test protocol in the
                                                                                                            integration notes
R11    Choosing L by cell count would add logic   none      Not accepted: every lane adds throughput; L is  placed and routed accumulate
       to reach a size.                                     kept only where the accumulate meets timing at  slack at the chosen L
                                                            placement.
=====  =========================================  ========  ==============================================  ===============================

3. Cases of the second reading
==============================

The table below lists the cases of the second reading. Each held for the
plan.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
S1     Pass 31 stalls on a full result path; the  high      A correlation starts only once the detector     bench ``test=pass_end`` and
       next opportunity loads and its start                 has finished the previous opportunity; each     ``test=extremes``
       relatches threshold and energy under the             result carries its own target.
       stalled codes.
S2     The clear reaches the port flops late in   high      The first reset stage forces ``in_ready`` and   every reset of the bench
       the cycle, so ``out_valid`` and                      ``out_valid`` to 0 one edge before the clear;
       ``in_ready`` fall inside the receiver's              ``out_data`` is undefined while ``out_valid``
       and the MAC's setup window.                          is 0.
S3     The end of an opportunity is undefined,    medium    Start and positions are defined by tag; a       bench ``test=reset_ranging``
       so a reset in mid-opportunity mixes two              wrong position breaks the opportunity, and      and ``test=broken``
       opportunities.                                       after reset the assembler waits for a start.
S4     The CINR target is latched by ranging      medium    CINR_TARGET is latched when the REPORT write    bench ``test=pilots``
       activity, and a live target changes                  takes effect and carried with each record.
       between users of one report.
=====  =========================================  ========  ==============================================  ===============================

4. Implementation findings
==========================

The table below lists the findings of the reading of the first full pass
(run r06), C1 to C5, of the closure layout (run r08), D1 to D6, and of
release 1.0 (run r10), E1 to E5, and of release 1.1 (runs r13 and r14), G1
to G5. Run r08 is the full sign-off of the layout with the fixes of C1 to
C5, run r10 that with the fixes of D1 to D6, runs r13 (133 MHz) and r14
(160 MHz) those with the fixes of E1 to E5, and runs r19 (133 MHz) and r20
(160 MHz) those with the fixes of G1 to G5.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
C1     The clear and ``scan_en`` trees, built     medium    Trees into clears and scan enables are cut      ``make fanout-trees`` at each
       five levels deep, left placement 24 and              into full clusters of eight with a top buffer   stage; recovery and removal in
       14 levels deep and the final layout 25               at the driver, and are held as built through    r08
       and 18; the clear's arrival spread 3.2               every later repair.
       ns. Placement's setup repair restrung
       them and its reset-noise repair added
       399 buffers.
C2     The differential unit's antenna-select     medium    The unit's registers and the gates that serve   ``make capture-report`` at
       gates join words of channels A and B, so             only it are held to a striped region west of    placement and global route;
       the placer put them over the memories'               the sample memories, with free rows for the     setup to and from the memories
       straight line, in the capture rows (62               clock and repair buffers.                       in r08
       gates and registers at global route),
       with detours that the wire repair hid.
C3     A register or table write between an       medium    The interface document gives the start edge     bench ``test=pass_end``
       opportunity's last ranging transfer and              and the outcome of a write at each edge         (writes at every edge of the
       its correlation start was left to                    (section 4.7). A write is used for the whole    start window)
       timing, so the MAC could not tell which              opportunity or not at all.
       threshold an opportunity used.
C4     Counter saturation, the                    low       Tests by stimulus: 65,540 lone pilots, 65,537   bench ``test=pilots``,
       ``OPPORTUNITIES`` wrap and a table                   broken opportunities and 6,169 readbacks in     ``test=broken``,
       readback meeting a sign read were                    one correlation at the top, and 65,539 starts   ``test=table_midway``; unit
       untested.                                            at the register block's ports.                  bench of the register block
C5     Table accesses during a correlation hold   medium    The specification derives every cycle of N      bench ``test=workload`` and
       back its sign reads. table_midway                    (section 7), and the interface document         ``test=table_midway`` with the
       reached 224,874 of 225,000 lane-cycles,              states the stream conditions under which the    bench's throughput check
       and 535 writes behind the last ranging               limit holds (section 9).
       transfer exceed the limit.
D1     The released layout held no spare cell,    medium    73 groups of ten gates and a scan flop with     ``make spare-report`` at
       so no change after tape-out could be made            clear, inputs tied low through tie cells,       placement and final layout; r10
       in the metal layers alone.                           fixed on a lattice that leaves no row point
                                                            over 150 um from a group (specification,
                                                            section 8.4).
D2     The layout tool's noise estimate put up    high      Clusters are cut by memory channel, with the    the noise estimate at every
       to 0.69 of the supply at global route                last buffer of a channel's part at its mouth,   stage; ``make capture-report``
       (0.73 at its worst stage) on nets of the             and inner buffers drive four. Tree nets over    at global route; r10
       held clear tree, whose clusters spanned              400 um get double spacing and top branches
       channels C and D; detours at global route            over 800 um a repeater. The code-table
       rose from 28 (r06) to 60.                            memories' input registers are held at channel
                                                            C's mouth, tree buffers are kept off the
                                                            memories, and memory clock taps are chosen by
                                                            routed length.
D3     The channel blockage covered part of the   low       Each channel blockage starts on a row edge      ``make check-floorplan`` (fails
       third capture row, so 36 capture                     after the third whole capture row, and          on a register off its rows);
       registers were off their rows at                     placement puts the capture registers on free    r10
       placement.                                           sites of their rows.
D4     The accumulate path lost 0.54 ns from      medium    Global route estimates wires by the extraction  ``make compare-slack``; the ECO
       global route to extraction through a                 rules. The select trees stay with the repairs,  stage's log; r10
       read-select tree restrung into weak                  since holding them cost more than it gained.
       buffers, and the ECO stage resized 26
       cells on every build.
D5     Mutant 17 (``rst_n`` held at 1 in the      low       ``test=reset_phase`` starts with a power-up     bench ``test=reset_phase``;
       test-mode arm of the first reset stage)              reset in test mode and traffic under the reset  verification notes, section 2
       survives, and the proof that it changes              values; it fails the mutant from zero and
       no output did not finish.                            random starts. The mutant check's all-ones
                                                            start clears every flop at time zero, so the
                                                            mutant stays a survivor.
D6     The flow's make rules named the tools'     low       The message patterns are variables of the tool  reading of ``flow/`` and
       own message codes, and the ECO record                layer's make include, and the record names the  ``runs/``
       named the layout tool.                               command line by its make variable.
E1     The hand-off views were compared with      medium    ``make views`` times each corner's model in a   ``make views`` on every layout;
       the sign-off's timing by hand, on the                top of its own and the routed block flat on     ``make views-compare-fault``;
       layout of run r08 only, so the Liberty               the same SPEF, and fails where any stream port  r13, r14
       and LEF of release 1.0 (r10) were never              arc differs by more than 10 ps.
       compared with its layout.
E2     The worst path of r10 spent 2.29 ns in     high      Each lane registers its read select in four     ``make select-trees``; r13, r14
       seven buffers and inverters between a                copies, one for each half of I and of Q, each
       lane's read-select register and the                  driving eleven read-gate inputs (the
       file's read gates, a tree that placement             specification, section 5.2). The detector's
       built for a fanout of 211; at 6.25 ns                multiplier bit comes from a shift register
       275 ends failed. The detector's threshold            loaded with the threshold.
       product failed by 0.169 ns through a
       16-to-1 multiplexer ahead of its adder.
E3     The 73 spare flops were clocked on every   low       Each patch of at most seven spare flops is      ``make clock-levels``; the
       cycle, so the tree served sinks that                 clocked through a clock gate whose enable       sign-off's power check; r13,
       never need a clock and the workload's                comes from a flop held in clear, so their       r14
       power rose to 25.2 mW.                               branches never switch and the timer still
                                                            times them as clocked (specification,
                                                            section 8.4).
E4     Hold at the fast corner fell to 31 ps at   medium    The ECO stage repairs hold to 0.065 ns on the   the ECO stage's log; hold in
       ``u_sign.u_ram0/A_DIN[38]``. The global              extracted layout, and the memories are          r13, r14
       route's wire estimate, which follows the             clocked 0.45 ns ahead of the flops' mean.
       extraction rules, read its data net 53%
       heavier than routed (0.118 against 0.077
       pF) and so its hold 90 ps better.
E5     The registers on the worst path sat nine   low       None to the construction. The tree's depth      ``make clock-levels`` at the
       buffers below the clock port, and a leaf             comes from the builder balancing the sinks      clock tree and final stages;
       buffer drove an upper level of the tree.             without a gate against the 3,889 behind the     r13, r14
                                                            56 clock gates, which take up to 0.87 ns. One
                                                            memory chain left without a load, a fault of
                                                            the memory branch step, is now removed.
G1     On the same builder settings the 160 MHz   medium    The builder aims its leaves at a slew of 150    ``make clock-levels`` at the
       tree was two to three levels deeper than             ps at the slow corner (about 90 ps at the       clock tree and final stages;
       the 133 MHz one (plain registers 10 to 11            typical corner, where the sign-off allows 150   trials r18a to r18c; r19, r20
       buffers against 7 to 8, latency 1.71                 ps). At the libraries' own aim of 84 ps the
       against 1.46 ns) and took 7.57 mW,                   builder's depth moved with the period alone:
       against 7.10 mW for the 133 MHz tree                 the placement of r14 took 7 to 9 levels at 6.6
       scaled by frequency.                                 to 7.5 ns and 9 to 11 at 6.2 to 6.4 ns, and
                                                            the builder's skew and timing options did not
                                                            change that.
G2     The detector's entry select reached the    medium    The detector registers the select of each of    ``make select-trees`` with the
       file's two detector ports through trees              its two ports one-hot in four copies, each      detector ports; ``make
       that the repairs strung into                         driving one column group, loaded as the drain   select-trees-fault``; ``make
       ``sg13g2_buf_1`` chains (fanout 171,                 enters its read state and zero outside it,      compare-slack``; r19, r20
       three in series on the worst path of                 behind a clock gate (the specification,
       r13), and the global route read that path            section 6).
       0.67 ns better than the sign-off.
G3     The timing views were compared with the    low       ``make signoff`` compares them with the routed  ``make signoff``; r19, r20 and
       routed block on the sign-off's own                   block on its sign-off run's extraction, after   the fresh clones
       extraction on r10 only.                              that run, and fails beyond 20 ps.
G4     The spare report did not count the 11      low       The report counts each gate with its holding    ``make spare-report``; ``make
       spare clock gates, their holding flops               flop and tie cell by the groups that it         spare-report-fault``; r19, r20
       and tie cells.                                       clocks, with their area, and fails where one
                                                            is missing or wired otherwise.
G5     The densities of the filled GDS of         low       ``make views`` measures every layer of the      ``make views``; ``make views-
       release 1.1 were not measured, and the               filled GDS over the block and over the kit's    density-fault``; r19, r20
       integration notes gave those of r08.                 800 um windows, stepped by 400 um, against the
                                                            kit's density rules.
H1     Scan covered the flops alone, and of the   high      A memory self-test at the func clock through    ``make mbist-faults`` and
       seven memories only the code table could             the launch and capture registers (the           ``make mbist-faults-fault``;
       be written and read back from the ports.             specification, section 15): March C- with two   the bench's self-test checks;
       The sample memories (4 x 12,288 bits)                backgrounds and three write-mask elements,      r26 to r32
       could not be read at all.                            started from ``mbist_start``.
H2     The routed 160 MHz layout missed setup by  medium    Holding the data-path fanout trees' nets as     ``make select-trees`` with the
       3 ps before the ECO stage, which resized             built stopped the restringing (r25) but took    write selects; ``make
       96 cells, because placement's first                  0.58 mW at 160 MHz, so it was taken out. The    select-trees-fault``; r25,
       setup repair restrung the lanes' write-              global route's estimate at the corner and its   r26f, r28; open in part
       select trees into ``sg13g2_buf_1``                   repair of failing paths alone leave the 160
       chains, seven in series.                             MHz layout met before the ECO stage (+0.049
                                                            ns), which resizes 172 cells.
H3     At 133 MHz the global route read the 100   medium    The global route estimates wires from the       ``make compare-slack``; r25,
       worst func ends 0.25 ns better than the              extraction rules scaled to each corner (1.12    r27, r28
       sign-off on average and 0.67 ns on the               slow, 0.88 fast), as the sign-off scales its
       worst, because its estimate took the                 extraction.
       nominal capacitance where the sign-off
       scales it by 1.12 at the slow corner.
H4     That the detector's port selects are 0     medium    The unit benches assert that each gate of       ``make units`` and ``make
       outside READ rested on a monitor outside             release 1.2 is closed in its unit's idle        units-fault``
       the repository, and gates held open                  states and that the selects are 0 outside
       (control mutants 94 and 109/110) were                READ.
       seen by no committed test.
=====  =========================================  ========  ==============================================  ===============================

The figures of D1 to D4 before and after are listed in the record of run
r10. D4 stays partly open there: the worst path of r10 still runs through a
read-select tree that placement's repair restrings into a chain of seven
buffers and inverters (2.29 ns), with +0.776 ns of setup slack, and the
global route reads the 100 worst ends 0.31 ns better than the sign-off on
average.

The figures of E1 to E5 before and after are listed in the record of runs
r13 to r16, and they close the part of D4 that stayed open. The select
copies of E2 leave at most one buffer on the worst select path (0.28 ns at
160 MHz against 2.29 ns in r10), and the global route reads the 100 worst
ends 0.12 ns (133 MHz) and 0.21 ns (160 MHz) better than the sign-off on
average. The copies take 1.97 mW more on the workload at 133 MHz than the
single select registers of r10, and the spare gates of E3 saved 0.80 mW on
their trial. Release 1.1 takes 1.46 mW more than release 1.0 at that grade,
with sequential power 1.62 mW higher and the clock tree and the logic
0.06 mW and 0.10 mW lower. E5 is closed as a report: the tree's depth is the builder's
balancing, and the one fault found, a memory chain left without a load, is
fixed. The mutant of D5 was drawn again for the RTL of release 1.1, and the
sign-off's proof then found it equivalent.

The figures of G1 to G5 before and after are listed in the record of runs
r17 to r24. The slew aim of G1 takes the 160 MHz tree from 9 to 11 levels
to 7 above the plain registers and its latency from 1.71 to 1.38 ns, and
the clock tree's power on the workload falls from 7.57 to 4.82 mW at
160 MHz and from 5.92 to 4.50 mW at 133 MHz, with the fewer free-running
sinks of the power changes. The detector's port paths of G2 now have over
+2.3 ns of slack in both grades, where r13's worst path ran through them
at +0.671 ns. At 133 MHz the global route still reads the 100 worst ends
0.25 ns better than the sign-off on average, now on the file's
entry-to-entry paths. The views of G3 took the layout tool's extraction up
to release 1.1, and on the first layouts of release 1.2 they differed by up
to 24.9 ps from the block on the sign-off's extraction, so ``make views``
now extracts with OpenROAD, which gives the sign-off's wire capacitance,
and the worst arc differs by 3.8 ps.

The figures of H1 to H4 before and after are listed in the records of runs
r25 and of runs r26 to r32. H1, H3 and H4 are closed. H2 stays open in
part: the write selects' trees are again strung by placement's repair
(depth 10 and 9 at global route). The 160 MHz layout meets setup before
the ECO stage (+0.049 ns) and the 133 MHz one misses by 9 ps, and the ECO
stage resizes 19 cells at 133 MHz and 172 at 160 MHz (96 in release 1.2),
since the capture registers stay in place through the global route's
repairs. The self-test of T1 to T5 is covered by runs r27 and r28, whose
memory input, read-data and self-test paths all meet setup, and the 160 MHz
clock tree came out one level deeper than in release 1.2 in spite of T5's
fix (5.08 mW against 4.82 mW).

5. Review of the memory self-test plan
======================================

The plan of the memory self-test was read before its RTL was written. The
findings are listed below, each with the test or run that covers it.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
T1     A test through the macros' own BIST port   high      The self-test enters the existing launch        the sign-off's func slack of
       group cannot be timed: the kit's Liberty             registers through a select and compares the     the memory input and read-data
       times ``A_DOUT`` from ``A_CLK`` alone and            existing capture registers. The BIST port       paths in both grades (r27,
       has no check on ``A_BIST_EN``, so the                group stays tied off.                           r28), with the select's cost in
       sample memories' read data would miss by                                                             the specification, section 15
       about 0.23 ns at 160 MHz unseen.
T2     A reset during the test would drop the     high      The test's memory accesses stop from edge k     bench: reset during the test;
       test's enables with the clear, mid-                  of a reset like the functional ones, and none   scan shift simulation and
       cycle, and in shift the controller's                 is made while ``scan_en`` is 1. The interface   four-state run
       flops follow scan data.                              document gives the reset edge by edge.
T3     A mutant that reverses an address order    high      An aimed inversion names a memory, element,     the sign-off's mutants at
       or fixes the background changes the                  address and bit; the bench checks the           release 1.2's figures or better
       write and the expected data alike, so a              recorded memory, element, address, operation
       fault-free test still passes.                        number and word and the test's exact length.
                                                            ``mbist_fail`` is 0 until done, and every
                                                            diagnosis register is reset.
T4     The BIST port group would add about 860    medium    Fixed by T1: no macro pin is added. The test    global route overflow and
       nets at the memories' pin edges, where               ports stand in stripes west of their            ``make capture-report``
       both macro bands are full.                           channels' mouths, and each sends 16 wires of
                                                            its failing word out of its channel.
T5     One gate over the controller's flops       medium    Two gates for the controller (84 and 52         ``make clock-levels`` before
       would deepen the clock tree: the widest              registers), one for each test port (20 or 21)   routing; the sign-off's clock
       gate of release 1.2 (192 registers)                  at its channel, and one for each port's word    tree power (r27, r28)
       already sets its depth.                              register.
=====  =========================================  ========  ==============================================  ===============================


6. Findings of the reading of release 1.3
=========================================

The reading of release 1.3's specification, RTL, run records and notes
found the cases below. K1 and K2 are fixed by revision 0x02, which is made
as a change of the metal layers alone on release 1.3's layouts (the
specification, section 16). Runs r33 (133 MHz) and r34 (160 MHz) are the
full sign-offs of the changed layouts.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
K1     After reset (THRESHOLD 0x0400) one         high      Code c is detected when M > H. The threshold    the patched bench: an all-zero
       opportunity of zero samples gives E = 0              product starts at 2^24 at ``opp_start`` and     and a quiet opportunity, codes
       and H = 0, so ``M >= H`` detects all 256             ends at H + 1, so the existing compare detects  at M = H and M = H + 1, and
       codes: 256 ranging records of magnitude 0            M > H (an exclusive OR from a spare group       THRESHOLD 0 (``extremes``,
       and a summary that counts 256. Every                 drives the product's bit 24).                   ``table_midway``); ``make
       opportunity with ``E < 2^24 / THRESHOLD``                                                            eco-bench-fault``; r33, r34
       detects every code.
K2     A part cannot tell software which          medium    ``ID[15:8]`` reads 0x02. A spare multiplexer    the patched bench's ID check in
       detection rule it applies: release 1.3               ORs the register 0x00 decode into bit 9, and    every run; the sign-off's
       and earlier read 0x01.                               the decode's bit-8 input is tied low.           equivalence and gate-level runs
                                                                                                            in r33, r34
K3     Release 1.3's mutant 22 (a start loads     low       A proof: a miter of the self-test controller    ``make mbist-mutant-proof`` and
       ``element`` into ``operation_element``               and its four ports against the mutated copy,    its bad-input check in CI; the
       instead of 0) survived the sign-off's                proved equal on every output from reset by      sign-off's mutants, which in
       mutants in r27 and r28 and was argued,               k-induction (65 s). The controller alone is     r33 and r34 also settle mutant
       not proved, to change no output.                     not enough: with a free mismatch its record     22 as equivalent (29 of 30
                                                            differs.                                        drawn mutants caught)
K4     The 160 MHz grade's power is 26.21 mW      medium    None in a metal change. The change adds no      r34: 26.2053 mW against r28's
       against release 1.3's target of 26.05 mW,            cell and moves no wire of the clock tree, and   26.2053 mW; clock tree 5.0766
       with its clock tree one level deeper than            its power stays within 0.5 % of release 1.3.    mW in both
       release 1.2's (0.26 mW) and the global               The miss stays listed with its figures.
       route's power recovery taking back every
       move at 160 MHz, both untraced.
=====  =========================================  ========  ==============================================  ===============================

K1, K2 and K3 are closed. K4 stays open, as in release 1.3: the tree's depth
and the recovery's result at 160 MHz were not traced further, since no
change of the metal layers can alter them.

7. Findings of the release 1.5 work
===================================

Release 1.5 moves revision 0x02 into the RTL and lays both grades out anew
(the specification, section 16). The findings below are those of the
reading of release 1.4 (L1, L2) and of the review of the release 1.5 plan
(U1 to U5), each with the test or run that covers it. Runs r39 (133 MHz)
and r40 (160 MHz) are the full sign-offs of the new layouts, and the trace
of K4 with its trials is in the record of runs r39 to r44.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
L1     The reset pipeline's mutant (``rst_n``     low       A proof of the reset pipeline against the       ``make reset-mutant-proof`` and
       held at 1 in the test-mode arm of the                mutated copy that both outputs stay equal       its three bad inputs in CI; the
       first stage, mutant 19 of r33 and r34)               while ``test_mode`` is 0, with a cover that     unit bench
       was settled as equivalent by the                     takes a reset through both stages, and a unit   ``rcu_reset_sync_tb`` in ``make
       sign-off in r13 and r14 and left                     bench in test mode whose bypass checks catch    units`` with the fault
       undecided from then on.                              the mutant.                                     ``reset_bypass_held`` in ``make
                                                                                                            units-fault``; r39, r40
L2     The project's power report read 12 %       medium    The report computes each instance's power in    ``make power-report`` with
       below the sign-off on the same layout,               OpenROAD from the stage's DEF at the typical    ``SIGNOFF_REPORT``, which fails
       so it could not apportion the 160 MHz                corner's extraction, with every pin set from    beyond 2 %; ``make
       difference between releases 1.2 and 1.4.             the activity file, the memories' outputs read   power-compare-fault``; the
                                                            as the sign-off reads them and no clock         reports of release 1.2, r25b,
                                                            defined. It agrees with the sign-off within     release 1.4 and release 1.5 in
                                                            0.001 % on all eight layouts compared.          the record of runs r39 to r44
U1     The detector's unit bench kept revision    high      The bench takes ``M > H`` (127 codes at the     ``make units`` and ``make
       0x01's rule and would fail on the new                median threshold), and its ``detect_strict``    units-fault`` in CI
       RTL.                                                 fault is revision 0x01's rule.
U2     The metal change cannot stay working at    high      The metal-change path is taken out of the       ``make signoff`` and ``make
       the tip: its gate edits name release                 tip, ``make signoff`` signs off the grade's     GRADE=160 signoff`` from fresh
       1.3's cells and its configurations                   own layout, and commit 0953d4b builds release   clones (r43, r44)
       include limits that the lock no longer               1.4. The mask comparison stays as ``make
       holds.                                               masks-compare``.
U3     Old commits cannot pass today's lock.      medium    The README names each release's sign-off runs   the README's table of releases
                                                            of its time and the commit that rebuilds it.
U4     A listed miss cannot end in SIGNOFF        medium    A goal missed after three attempts would be     the ``--record`` and
       PASS.                                                listed in ``signoff/pending`` and end the run   ``--release`` runs r39 to r42
                                                            SIGNOFF OPEN on that row alone. No goal is
                                                            missed in release 1.5, so none is listed.
U5     The 160 MHz power difference was laid to   medium    Trial r25b stands beside releases 1.2 and 1.4   the power and clock-tree trace
       the self-test, while release 1.2's RTL               in every comparison of the trace, and the       in the record of runs r39 to
       on release 1.3's flow (r25b) already                 flow's repairs are traced by the stage that     r44
       took 26.09 mW.                                       placed each buffer.
=====  =========================================  ========  ==============================================  ===============================

K4 is closed on its power bar, and open in part on the clock tree. The
power report of L2 split the 160 MHz difference between
release 1.2 (25.54 mW) and release 1.4 (26.21 mW) by class: clock tree
+0.24 mW, flops +0.16 mW, buffers and inverters off the clock +0.17 mW,
logic +0.03 mW and clock gates with the memories +0.07 mW. Against release
1.2, trial r25b's buffers and inverters took +0.53 mW, of which +0.40 mW
were placed by placement's repair around the held data-path trees (the fix
of H2 in r25, taken out in release 1.3) and +0.27 mW were cells of the
netlist sized up by the global route's repair on the corner's estimate
(limited to the failing paths in release 1.3). In release 1.5 placement,
the clock tree stage and the global route's repairs give the slack beyond
their targets back for area and power and price power by the workload's
port trace, and the 160 MHz layout takes 26.03 mW (r40) with buffers and
inverters off the clock at 4.23 mW, 0.18 mW under release 1.2's. The 160
MHz clock tree, the part that stays open, is still one level deeper than
release 1.2's (5.09 mW against
4.82 mW in the tree's cells). Its depth is a step of the tree builder's
balancing, which keeps back about 120 ps of the 100 ps skew limit for later
changes and pads the free-running part of the tree; the twelve gates of the
self-test tip it, and three trials at the tree's settings (a cluster
diameter of 150 um, a slew aim of 0.16 ns and a skew limit of 0.18 ns)
cost power or skew and were not kept. The global route's power recovery
gives nothing in either grade under the pricing. It stays, since a trial
without it gave another layout and a 160 MHz ECO check of 0.113 ns.

H2 is closed as traced: the ECO stage resizes 11 cells at 133 MHz and 100
at 160 MHz (172 in release 1.4), adding none. On other placements drawn
with other seeds its setup repair buffered whole cones of the write-select
trees (up to 2,052 buffers), which a draw of the release's own placement
does not meet, and which stays listed in the record.


8. Findings of the release 1.6 work
===================================

Release 1.6 adds the compact derivative ``rcu_compact`` of the 133 MHz
grade (the specification, section 17) and mends the ECO stage on other
placements. The findings V1 to V5 are those of the review of the release
1.6 plan, W1 to W4 those of the work, each with the test or run that covers
it. Run r45 is the compact's full sign-off, and the record of runs r45 to
r49 holds the floorplans tried, the draws and the release runs.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
V1     A fix of the ECO stage moves the signed-   high      The fix acts only where the repair stalls:      both grades rebuilt from
       off grades: r40 meets the 160 MHz power              sizing alone restores the margin, and the       synthesis on the flow of
       goal by 0.017 mW, while other draws took             full repair runs under a floor and is taken     commit da968d8, final DEF
       26.38 to 26.48 mW.                                   back beyond 300 cells. The power goal binds     files byte-equal to r39's and
                                                            the default draw; the others are reported       r40's; the draws' table of the
                                                            with their spread.                              record (three per
                                                                                                            configuration, at most 16
                                                                                                            cells added)
V2     The shared sign-off include fixes the      high      The standard outline's sources stand in a       r45's static drop (0.81%) at
       drop check's supply sources at the                   file of their own, and the compact's            its 29 sources;
       standard die's strap ends, outside the               configuration names its own; the abstract's     ``make OUTLINE=compact
       compact die, and the abstract check                  pins are compared for order with release        pin-order-release`` and
       compares shape for shape with release                1.5's in place of shape.                        ``make pin-order-release-fault``
       1.4.                                                                                                 in CI
V3     Metal1 and Metal2 global densities fall    medium    Fill and densities ran on the first compact     ``make OUTLINE=compact
       under their minimum: the memories take               floorplan that routed. Metal2 came to           views-density`` on r45's GDS:
       29% of the compact die.                              34.26%, and the compact's fill plan places      Metal1 37.64%, Metal2 36.02%,
                                                            its Metal2 boxes 0.42 um apart in 4.5, 2.5      every window within limits
                                                            and 1.5 um steps.
V4     A third placed configuration may take CI   medium    The compact takes the 133 MHz grade's netlist   CI's idle time in the record
       past 20 minutes.                                     and port trace; CI adds its placement, its      of runs r45 to r49
                                                            floorplan check and the pin-order check.
V5     The outline at 64% left too little room    high      Sized at 62% (1100.16 x 1761.48 um), the        the floorplan record of r45a
       for the standard cells.                              cells budgeted over the placeable rows (63.7%   to r45c; r45: 63.3% of the
                                                            of them for release 1.5's final cells), a       rows outside the channel
                                                            placement density of 0.70, the memories kept    blockages at the end
                                                            as horizontal strips.
W1     At the standard 50% the compact's stripe   high      The compact fills its stripe regions to 62%.    trials r45a and r45b; the
       regions need more width than the                                                                     final floorplan check of r45
       narrower core leaves: the differential
       unit's reached x -7.2 um and the
       statistics port's x -55.6 um (r45a).
W2     The spare lattice gives 64 groups in the   medium    Groups are added at the points farthest from    r45b and r45: 73 groups, 11
       compact core, where 73 stay fixed.                   a group until there are 73; the standard        spare clock gates; the
                                                            outline makes 73 before and is unchanged.       standard grades' DEF files
                                                                                                            unchanged
W3     Release 1.5's four waived view arcs came   medium    The comparison times the model from the         ``make views-compare`` in all
       from the comparison: the model's top put             model's own pin; the waivers, their file and    three configurations, within
       the port's driving cell delay into the               their bad inputs are dropped.                   3.7 ps; ``make
       arc, which grows with the 12 fF load of                                                              views-compare-fault``
       these two port nets.
W4     On other placements the ECO stage's        high      As V1: the margin is restored by the repair's   the 160 MHz draws of seeds 5,
       setup repair worked towards its 0.3 ns               few-cell sizing steps, and buffering runs only  8, 11 and 13 before and after
       margin on layouts that met setup, stalled            under a 0.05 ns floor, taken back beyond 300    the fix in the record of runs
       on cells at their largest size (the                  cells.                                          r45 to r49
       file's one-size multiplexers) and
       buffered the ends' fan-in cones, 1,258 to
       2,240 buffers and up to 1.35 mW.
=====  =========================================  ========  ==============================================  ===============================

K4 is unchanged by this work: both grades keep release 1.5's layouts, so
the 160 MHz clock tree stays one level deeper than release 1.2's. The draws
of section 4 of the record show that the tree's power follows its upper
levels' wide buffers and wire rather than its depth (4.93 to 5.71 mW over
seven draws, the default the deepest and among the cheapest). H2 is closed
on other placements too: no draw's ECO stage added more than 16 cells after
the fix.


9. Findings of the release 1.7 preparation
==========================================

This work adds the one-table derivative ``rcu_ct512`` (the specification,
section 18) through its function sign-off and a first placement and global
route. The findings X1 to X4 are those of the review of the release 1.7
plan, Y1 to Y8 those of the work, each with the test or run that covers
it. The record of runs r50 to r54 holds the floorplans tried, the function
sign-off and the release runs.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
X1     A 512-word self-test cannot pass the       high      The bench takes T, the element table, the       ``make bench-release-compare``
       locked testbench: its length of 6,660                operation numbering and the field widths from   (12 of 12 logs and the
       cycles and 13-bit operation numbers are              its define RCU_CT512_BENCH; without it the      preprocessed text equal) and
       fixed, while the derivative's march takes            bench's text and logs are release 1.6's. It is  its fault; r51 bench 12 of 12;
       11,780 cycles and numbers up to 11,775.              locked again as this work leaves it.            fault bench 28 of 28 with T =
                                                                                                            11,780, the alias of words w
                                                                                                            and w + 256 and failures above
                                                                                                            operation 8,191
X2     The plan hung the 512x64's clock pin on a  high      The 512x64 stays on the early memory branch,    ``make OUTLINE=ct512 capture-
       common branch near the leaves and gave up            its lead raised for it alone to an aim of 0.6   report`` at placement and
       the memories' 0.45 ns lead: the read                 ns, since its inputs keep over 4.5 ns of        global route of r50a to r50f:
       leaves about +0.19 ns without it.                    setup; its input hold cells are counted         read +0.187 and +0.776 ns, lead
                                                            against one for each input.                     0.661 ns, inputs' setup and
                                                                                                            hold at both corners, 10 hold
                                                                                                            cells in r50e; the tree and
                                                                                                            sign-off figures follow at
                                                                                                            closure
X3     A moved released configuration could miss  medium    Define-selected RTL, and the released netlists  ``make netlists-release`` and
       its goals, among them the 160 MHz power              compared byte for byte before any layout of     its fault, in CI; r52 to r54,
       goal met by 0.017 mW.                                the derivative (commit 7dae03f) and at the      ``--release`` of the three
                                                            tip.                                            configurations at the tip
X4     A parameter cannot select the derivative:  medium    One define, named in                            r51 design 14 of 14 and equiv;
       the sign-off's description takes no                  ``designs/rcu_ct512.json`` and read by          ``make OUTLINE=ct512 check-
       parameters and the bench overrides none.             synthesis, equivalence, the port trace, the     floorplan`` and its three bad
                                                            activity and every own simulation; the          inputs; the fault bench from
                                                            floorplan check requires exactly one 512x64 in  the derivative's description
                                                            the sign fetch.
Y1     Synthesis of the derivative merged the     high      The derivative's synthesis keeps the border of  r50f: worst path from rst_n
       reset pipeline's test-mode bypass into               ``rcu_reset_sync``, as it keeps the             +2.70 ns on the global route
       the loads of rst_early_n, so rst_n was               accumulator file's; the released grades name    (compact +2.73 ns); ``make
       timed into out_valid, in_ready and launch            no module.                                      netlists-release``
       registers at the port's budget: -0.70 ns
       at out_valid (r50b).
Y2     A shared channel C at the compact's 84 um  high      Channel C is 112 um, from the mouth's           r50b to r50f: 12 to 47 edges
       lacked 72 tracks at its mouth and sent 39            shortfall at 2.85 tracks per um.                over, all with free tracks
       nets round the code table's east end,
       where 27 fit (r50a, 358 edges over
       capacity, setup -1.06 ns).
Y3     An aim of 0.9 ns for the code table's      medium    The lead is aimed at 0.6 ns: the buffer hangs   r50e and r50f: 0.69 and 0.66 ns
       lead hung its clock buffer on a net on               38 um from the pin.                             of lead, read +0.837 and +0.776
       the far side of the memory: a 1.56 mm                                                                ns on the global route
       clock wire with 0.22 ns of slew at the
       typical corner, against 0.15 ns (r50c).
Y4     The global route's setup after repair      high      Closed on revision 0x03's netlist and r50f's    r58: global route +0.079 ns,
       stays under the 0.15 ns goal on every                floorplan: the ECO stage sizes 41 cells on      ECO check +0.311 ns, sign-off
       draw of the kept floorplan (+0.006 to                the routed layout.                              SIGNOFF PASS
       +0.092 ns).
Y5     Another draw of the derivative             medium    The draw takes its netlist and port trace from  the draws of r50c to r50e
       (PLACE_SEED) ran the standard synthesis              its own design's build.
       into the derivative's folder.
Y6     The sign-off's logic checks read the       low       Its configuration takes the global route's      r51
       final layout, which the derivative has               layout for them (``-D layout=5_global_route``,
       not reached.                                         ``make global-route-def``); the closure takes
                                                            the final one.
Y7     The port-trace and activity scripts went   low       Each list must be read, or the script stops.    a description without its bench
       on without the description's defines when                                                            files: the script stops with
       a list could not be read.                                                                            its message
Y8     The self-test controller's mutant proof    medium    The mutated copy is written from the released   ``make mbist-mutant-proof`` and
       stopped with no proof: the derivative's              text, with the derivative's branches taken      ``make mbist-mutant-proof-
       branches doubled the lines that its                  out; any other condition in the file stops it.  fault``, in CI
       mutated copy is anchored on (integration
       run of commit 27217a5).
=====  =========================================  ========  ==============================================  ===============================

10. Findings of revision 0x03 and release 1.7
=============================================

Revision 0x03 mends the power adjustment and the CINR (the interface
document, sections 4.4 to 4.6), and release 1.7 lays every configuration
out anew from it. The findings below are those of the change and of its
layouts, each with the test or run that covers it. The record of runs r55
to r63 holds the layouts, the trials and the sign-offs.

=====  =========================================  ========  ==============================================  ===============================
No.    Failing case                               Severity  Fix                                             Covered by
=====  =========================================  ========  ==============================================  ===============================
Z1     A code received x units of 0.25 dB         high      The adjustment is sat_16(RANGING_TARGET -       bench ranging_steps (-190,
       stronger got an adjustment 2x units                  L(M)) (the interface document, section 4.5),    -214, -238); make formulas-
       lower: M is a sum of products of two                 in the RTL, the model, the cases and the        before and its fault; model
       samples and already follows the power,               testbench.                                      tests; unit bench fault
       and the adjustment subtracted 2 L(M) (A,                                                             ranging_double_level
       2A, 4A gave -380, -428, -476).
Z2     The CINR was L(P) - L(R), which measures   high      The signal S = P - R, held at 0 when P <= R,    bench cinr_snr (-14, 0, 28, 68
       1 + C/N: pilots at -2.99 and -0.14 dB of             gets a level unit of its own and cinr is L(S)   against -12, 0, 28, 68); make
       C/N read 1.75 and 3.00 dB, and no CINR               - L(R) (section 4.6); the record's low field    formulas-before; unit bench
       below 0 dB could be reported.                        stays L(P).                                     faults cinr_from_power,
                                                                                                            signal_wrapped,
                                                                                                            signal_borrow_bit31
Z3     Parts built before the mend keep the old   medium    ID[15:8] reads 0x03; the interface document's   bench ID check on every run;
       formulas, and software had no way to tell            table in section 4.4 gives each revision's      model test of ID
       them apart.                                          three rules.
Z4     The 160 MHz grade laid out anew from       high      The tree builder's skew limit is 0.2 ns at      r59 and its sign-off; other
       revision 0x03 built a tree of nine                   6.25 ns: the builder keeps about 0.12 ns of     draws (PLACE_SEED 5 and 8) took
       levels, 5.17 mW in its buffers, and took             its limit for routing, and within 0.1 ns it     26.62 and 26.13 mW, so the bar
       26.44 mW on the workload against the                 padded the free-running levels. Eight levels,   holds on the released draw
       26.05 mW bar; its setup stayed at +0.084             4.55 mW, 25.83 mW, setup +0.171 ns.             alone
       ns with 0.27 ns of skew against the
       detector's path into u_log_a (r56).
Z5     The views comparison took an output's arc  medium    The arc is the latest (earliest) arrival over   make views-compare on the four
       from its path of least slack, which                  the launching registers.                        layouts (3.8 ps at most) and
       carried 0.04 ns less common-path                                                                     make views-compare-fault
       pessimism removal than the latest path:
       in_ready of the compact outline read 17
       ps early at the fast corner against the
       10 ps tolerance.
Z6     The scan shift simulation named the two    low       It reads the models from the design             make OUTLINE=ct512 scan-sim and
       256-word memories' models alone and                  description.                                    scan-sim-faults (r58)
       stopped on the one-table derivative's
       final netlist.
Z7     The sign-off's bench takes at most 12      low       A run may list tests separated by commas, each  sign-off bench 12 of 12 on both
       runs, and two more tests made 14.                    after a reset of two edges: test=cinr,cinr_snr  descriptions
                                                            and test=extremes,ranging_steps.
Z8     The comparisons with releases 1.4 and 1.6  low       They are left out of the integration run and    the record of runs r55 to r63
       (cases, netlists, testbench logs) fail by            hold at commit d03a329, where they ran.
       design on revision 0x03.
=====  =========================================  ========  ==============================================  ===============================
