.. ============================================================================
.. verification.rst                 Tests, checks and what they leave out
.. ============================================================================

==============================
Lubango-RCU verification
==============================

1. Testbench
============

The self-checking testbench (``tb/``) is written from the interface
document, independently of the RTL. It drives the sample stream from the
generated cases in ``tests/cases/`` or from stimulus of its own, collects
the records by kind and compares each field with the reference model's
expected record or with the bench's own reference of the same rules. Each
run starts with a reset of the minimum length from whatever state the
simulator gives. The runs are listed below, with the sections of the
interface document that each one covers.

================================  ===================================================
Run                               Covers
================================  ===================================================
``test=workload``                 sections 4 and 9: three back-to-back opportunities,
                                  48 users, a report; the activity for power
``test=backpressure``             sections 2 and 6.2: random gaps and ``out_ready``
``test=config``                   sections 3.3 and 8: every register, table readback
``test=cinr,cinr_snr``            section 4.6: user changes, full scale, saturation,
                                  then cinr against the C / N sent
``test=pilots``                   section 4.6: lone pilots, runs, the CINR target;
                                  section 8: ``LONE_PILOTS`` past 65,535
``test=broken``                   section 4.1: broken and replaced opportunities;
                                  section 8: ``BROKEN`` past 65,535
``test=table_midway``             section 4.7: table writes during a correlation,
                                  table readbacks that meet its sign reads
``test=pass_end``                 sections 4.7 and 6.2: the last pass stalled,
                                  writes at every edge around a correlation start
``test=reset_ranging``            section 7: reset while correlating, 188 of 288
``test=reset_pilots``             section 7: reset in a run and in a stalled report
``test=reset_phase``              section 7: power-up reset and traffic in test
                                  mode, reset by cycle phase, table writes at
                                  k - 3 to k, minimum length, test-mode bypass
``test=extremes,ranging_steps``   sections 4.2 to 4.5: saturation and rounding steps,
                                  every code detected, a start held behind results;
                                  section 4.5: the adjustment against the rise of E
================================  ===================================================

Every run checks the throughput limit of section 9 for each opportunity
measured with ``out_ready`` held at 1, and the handshake assertions (stable
records while stalled, no unknown control output after reset). The workload
prints ``FIGURE opportunity_cycles 36975`` and ``FIGURE lanes 6``. The
twelve runs take about 10 s of simulation together (9.52 s in the run of
section 2).

The start window of ``test=pass_end`` checks the outcome table of section
4.7. In four trials ``out_ready`` is held at 0 from the release of a held
start, so that the previous summary record waits, and is raised 100 cycles
before the last ranging transfer in two trials and 40 and 41 cycles after it
in the other two. Behind the last transfer a THRESHOLD or RANGING_TARGET
write is accepted at every edge for 320 cycles, with one table write to an
unused word at edge S - 2 or S - 1. Consecutive THRESHOLD writes differ by a
factor of two or more, so each moves many codes across the threshold, and
RANGING_TARGET shows in every ranging record. The bench takes S from the
edge of the summary record as section 4.7 gives it, and compares every
record of the opportunity with its own reference under the registers in
effect at edge S - 1. The starts came at A + 4, A + 4, A + 101 and A + 102,
so no write of the window was used in the first two trials, and those up to
A + 97 and A + 98 in the other two.

``test=pilots`` and ``test=broken`` take ``LONE_PILOTS`` and ``BROKEN`` to
65,533 by lone second pilots and by starts that replace one another, about
65,500 transfers at one a cycle, and then past 65,535 by one and by two at a
time, with a readback after each step. ``test=table_midway`` sends about
6,200 table readbacks through one correlation, each as soon as the one before
has left, three in four of them of the memory that the sign reads use in
that pass. Its ranging records, flags included, are compared with the bench
reference, its readbacks with the written words, and its length with the
limit of section 9.

The lane test (``tests/lanes/``) builds the RTL at two to six lanes and
compares every record of the workload, the table rewrite and the extremes
with the model. The four-state run repeats the reset and configuration runs
in a four-state simulator and fails on an unknown control output.

The wrap of ``OPPORTUNITIES`` is tested by the unit bench of the register
block (``tests/units/``, ``make units``), since through the block each of the
65,536 correlation starts takes about 37,000 cycles. The bench drives the
block's own ports, where a start is one cycle of ``opp_start``, and reads
the counters through its readback port. ``OPPORTUNITIES`` is read after
65,533 starts and after each single start from 65,534 to 65,539, and reads
``0xFFFF``, ``0x0000`` and ``0x0001`` after 65,535, 65,536 and 65,537. A
second lap of starts on consecutive edges wraps it again. ``BROKEN`` and
``LONE_PILOTS`` are driven past 65,535 in the same run and hold at
``0xFFFF``, and a reset with all three counters non-zero clears them to 0.
The run takes 354,460 cycles, under 2 s with its compile, on commit
2d9e421.

2. Coverage and mutants
=======================

The figures below come from the bench, coverage and mutant checks of the
sign-off command (``make bench``), run on commit 91d2398 with the command's
own job count. The RTL is that of the sign-off run r06, and the mutant
draw is that of the same check on commit 05e5f68, before the change to
``test=reset_phase``, which gave the same figures.

==========================  =========
Figure                      Value
==========================  =========
RTL lines covered           100%
RTL branches covered        99.2%
mutants caught              29 of 30
control mutants caught      20 of 20
==========================  =========

The one survivor, mutant 17, holds ``rst_n`` at 1 in the test-mode arm of
the first reset stage, so that ``rst_early_n`` stays at 1 through a reset in
test mode and the clock gates are not held open. It differs from the design
only while ``test_mode`` is 1 and ``rst_n`` is 0. The clear then follows
``rst_n`` and holds every flop but the two of the reset pipeline, which are
clocked from ``clk`` directly, so in silicon the mutant changes nothing. In a
two-state simulation it shows where a clear is low from time zero and so has
no edge, because a gated register then takes its reset value only from the
edges that its gate passes during the reset. The mutant check starts every
run with all bits at 1. Every clear net then starts at 1 and falls at time
zero, and the simulator clears every flop on that edge whether its gate opens
or not. No test can catch the mutant from that start, so it stays a survivor.
The sign-off's proof that it changes no output did not finish.

``test=reset_phase`` now starts with such a reset. The sign-off allows a
bench twelve runs, and all twelve are taken, so the reset opens this run
rather than one of its own. ``test_mode`` is 1,
``scan_en`` 0 and ``rst_n`` 0 from time zero, and ``rst_n`` is released in
test mode after two edges. In this capture operation the run reads back every
register, the counts and the statistics words of four users. It then sends
pilot pairs, lone pilots and a report under the reset ``CINR_TARGET``, and the
whole code table and one opportunity under the reset ``THRESHOLD`` and
``RANGING_TARGET``. Last, it returns to function, resets there with the same
release phase, and checks that ``in_ready`` rose two cycles earlier after the
test-mode reset than after the reset in function (257 against 259 cycles
after edge r). The clear is released by ``rst_n`` before edge r in test mode,
and just after edge r + 1 in function. A copy of the RTL whose clear takes
the second stage in test mode too failed this check, with 259 cycles after
both resets, and no other check of the run.

The runs of the bench check start from zeros, and the gate-level runs from
random values and from all ones. With mutant 17 switched on in a build of the
mutant check's netlist, ``test=reset_phase`` fails from zeros and from random
values. From zeros ``THRESHOLD`` reads 0x0000 instead of 0x0400 and the
ranging records differ. From random values the three writable registers read
random values and the CINR records differ as well. From all ones the run
passes, as the mutant check found. The bench before this change passed from
all three starts. The new run also passed on the synthesized and final
netlists of r09 from all ones and from three random starts, in a repeat of
the gate-level runs with this bench, and in the four-state run of
``test=reset_phase``.

The RTL of release 1.1 (commit 145c8c8) adds the read-select copies and
the detector's multiplier register, so the mutant check draws afresh. Its
figures in the sign-off runs r13 and r14 (commit 456c34d) are listed below.

==========================  ================================================
Figure                      Value
==========================  ================================================
RTL lines covered           100% (1,072 of 1,072)
RTL branches covered        99.2% (491 of 495)
mutants caught              30 of 30, 2 more proved equivalent
control mutants caught      20 of 20, 1 more proved equivalent, 1 set aside
==========================  ================================================

Mutant 17 is drawn again, the same change as above, and this time the
sign-off's proof finished and found it equivalent, as the argument above
holds. The other two proved equivalent are a CINR user register that is
never reset and an inverted ``stat_ready`` in the pilot path's ready, and
the one set aside keeps the sign memories' address gate open. The bench,
which is locked for the 160 MHz work, passed all twelve runs unchanged.

2.1 Clock gating of release 1.2
-------------------------------

The clock gates of release 1.2 (the specification, section 3.3) change the
RTL of seven units, so the mutant check draws afresh. The bench, coverage
and mutant checks of the sign-off command ran on commit 95e40fc with four
cores, and the bench passed all twelve runs unchanged. Their figures are
listed below.

==========================  ================================================
Figure                      Value
==========================  ================================================
RTL lines covered           100% (1,083 of 1,083)
RTL branches covered        99.2% (496 of 500)
mutants caught              29 of 30, 1 more proved equivalent
control mutants caught      16 of 20, 2 more proved equivalent, 1 set aside
==========================  ================================================

Of the 50 mutants of the default draw, 15 lie in the registers that the new
gates clock or in the gates' enables, and the bench catches 11 of them (6,
7, 9, 10, 18, 91, 95, 96, 99, 100 and 112). Mutant 17 is the change of section 2 again, and the sign-off's
proof did not finish this time. The four control survivors are these:

- 93 drops the reset of ``u_diff.prologue``. The register is read only while
  ``running`` is set, and ``opp_start`` loads it at the edge at which
  ``running`` rises, so its reset value reaches no output of the unit.
- 94 holds the table term of the sign-read stage gate's enable at 1, so
  the gate opens in every cycle. The other terms keep it open until every
  stage holds the memory and byte of the current pass, which the extra
  edges load again, so no register of the unit changes.
- 102 holds ``u_sample.started`` at 0, so ``opp_complete`` stays set after
  the start. The sequencer's ``correlating`` and the detector's idle flag
  block a second start until ``samples_done`` has cleared the memories, so
  the block's outputs do not change.
- 103 keeps ``fill_active`` set after the last pass. No product is offered
  after the last pass, so the block's outputs do not change.

Mutants 102 and 103 change the outputs of their units, and the unit benches
of the sample buffer and the sequencer catch them (``tests/units``). The
sign-off runs only benches of the whole block, so it still counts both as
survivors. ``make units-fault`` runs these benches on five faulty copies of
their units, the two mutants among them, and each bench fails. No test was
written for 93 and 94, since neither changes an output of its unit.

``make units``, ``make fourstate``, ``make lanes`` (all five lane counts)
and ``make equiv-place`` at 133 MHz passed on the same commit. The
gate-level runs of the sign-off were not made.

2.2 Select paths of release 1.2
-------------------------------

The RTL of commit 9d01ea2 registers the lanes' read selects as two one-hot
groups per copy and their write selects as entry numbers, registers the
detector's port selects one-hot, and adds five clock gates to the detector
(the specification, sections 5.2 and 6). The checks listed below were run
on that commit. The testbench is unchanged.

==============================  ============================================
Check                           Result
==============================  ============================================
bench, coverage and mutants of  all twelve runs pass, with
the sign-off command            ``FIGURE opportunity_cycles 36975``, lines
                                100% (1,094 of 1,094) and branches 99.2%
                                (501 of 505) covered, 29 of 30 mutants and
                                19 of 20 control mutants caught
lane test, ``make lanes``       all 15 runs pass at two to six lanes, with
                                the cycle counts of the RTL before the
                                change (36,975 and 37,479 at six lanes)
four-state run,                 ``test=reset_phase``, ``test=config`` and
``make fourstate``              ``test=extremes`` pass
unit benches, ``make units``    the register block's bench passes, and the
                                changed modules have none
equivalence,                    the placed and the final netlists of both
``make equiv-place`` and        grades' trial layouts equal the RTL
``make equiv-final``
gate-level runs of the          all twelve runs pass on the synthesized and
sign-off command (gatesim)      final netlists of both grades' trials, from
                                three random starts and from all ones
select-tree report,             fails on a stage copy whose detector select
``make select-trees-fault``     flops are renamed, as no detector select
                                register is found
==============================  ============================================

The bench, coverage and mutant figures come from one run of the sign-off
command with ``--only lock,design,bench,coverage,mutants``, and the
gate-level runs from one with ``--only gatesim`` for each grade. Besides the
figures above, the CINR user register that is never reset and the inverted
``stat_ready`` were proved equivalent and the sign memories' address gate
was set aside, as in runs r13 and r14. The default
draw puts ten mutants into the lanes, the file, the detector and the CORDIC
engines, and the bench catches nine of them.
Survivor 103 holds the step gate's enable at 1 through the term of state
COMPARE, so that the gate of the step count and the compare results never
closes. The step count then also advances outside the CORDIC steps, but it
is set to 0 in state NEGATE before every run of steps and read in state STEP
alone, and the compare results load only in COMPARE. No output differs, so
no test at the block's or the detector's ports can catch it, and it only
costs clock power. The sign-off's proof did not decide it in its time, and
it stands as a survivor. Mutant 17 of the reset pipeline is drawn again.
Its proof, which found it equivalent in runs r13 and r14, did not finish in
this run, so it is the other survivor.

The bench checks the function of the new clock gates, but not that they
close. That the detector's selects are 0 outside state READ was seen once,
in a simulation of the workload with a monitor that is not part of the
repository. Both ports' selects were 0 in every cycle outside the 384 READ
cycles, and the ports' data changed only at the edges into and out of
READ. The power that the change saves was measured by the sign-off's
power check on routed trial layouts (the specification, section 5.2). No
check of the project bounds it.

2.3 Release 1.2
---------------

The RTL of release 1.2 holds both changes above (commit 89e5f97). Its full
sign-offs, runs r19 (133 MHz) and r20 (160 MHz), ran every check of the
function on it, with the figures below, the same in both grades.

==========================  ================================================
Figure                      Value
==========================  ================================================
bench runs passed           12 of 12, unchanged, and 3 more of the sign-off
RTL lines covered           100% (1,105 of 1,105)
RTL branches covered        99.2% (506 of 510)
mutants caught              29 of 30, 1 more proved equivalent
control mutants caught      15 of 20, 2 more proved equivalent, 1 set aside
gate-level runs             24 of 24, synthesized and final netlists
==========================  ================================================

The survivors are mutant 17 of section 2, whose proof did not finish, and
the control mutants 93, 94, 102 and 103 of section 2.1 and 109 (110 in the
160 MHz run, the same change as survivor 103 of section 2.2). The unit
benches catch 102 and 103. The others change no output of their units, as
sections 2.1 and 2.2 argue, and stand as survivors. Of the draw, 13
mutants lie on lines that release 1.2 changed against the RTL of release
1.1 (commit 145c8c8), and the bench catches 8 of them. The other five are
the control survivors above. The control bar of 14 of 20 is met with one
mutant to spare.

2.4 Memory self-test
--------------------

Release 1.3 adds the memory self-test of the interface document's section
10. The testbench is not locked for this release, and the self-test is
checked from the ports within the twelve runs, folded into the ten that
start from reset. The workload and ``test=pass_end`` are not changed. Every
run asserts in every cycle that ``mbist_fail`` is 1 only with
``mbist_done`` and that both are known from the edge after the first clear.
The bench keeps a reference of the self-test from the document (the start
rule edge by edge, T, each element's operations and address order, the
backgrounds and the numbering rule) and compares ``in_ready``,
``out_valid``, ``mbist_done``, ``mbist_fail`` and the registers 0x11 to
0x19 with it. The table below lists the self-test checks of each run.

=======================  ===================================================
Run                      Self-test checks
=======================  ===================================================
``test=config``          a fault-free test with the inversion's fields set
                         but not enabled, registers kept, statistics read 0
                         and a report sends nothing after it; a request
                         during the statistics clear after reset dropped;
                         writes to 0x11 to 0x19
``test=backpressure``    a request with a record waiting dropped; memory 3
                         in element 14 at address 255 (operation 6,655);
                         memory 5 in element 8
``test=cinr``            memory 6 in element 9; the contents after the
                         test; memory 4 in element 13, which inverts nothing
``test=pilots``          requests with a first pilot held and with a pilot
                         run open dropped; memory 4 in element 7; element 0,
                         which has no read
``test=broken``          memory 5 in element 4; memory 7, which inverts
                         nothing; the whole case after the tests, with the
                         table written again, against the model; requests
                         while loading and with a transfer taken at the
                         request edge dropped
``test=table_midway``    memory 2 in element 10; memory 6 in element 1
``test=reset_ranging``   a request during a correlation dropped; a reset
                         2,000 cycles into a test, then the whole case
``test=reset_pilots``    a request during a stalled report dropped; memory 0
                         in element 12, then a reset; a reset at s + T - 1,
                         so that ``mbist_done`` never rises
``test=reset_phase``     memory 1 in element 3; memory 2 in element 13; bit
                         63 of memory 3, which inverts nothing
``test=extremes``        memory 0 in element 11 with a second request during
                         the test and ``mbist_start`` held 1 past its end;
                         a restart with bit 48 of memory 1 named
=======================  ===================================================

Each memory's fail bit is seen to rise under the aimed inversion and to
clear in a later test without it. The inversions cover elements 1, 3, 4 and
7 to 14, rising and falling address orders, and expected words of 0, 1, C,
~C and ~C/C, and each checks the recorded memory, element, address,
operation number and word, with the test's exact length. The self-tests add
128,562 cycles to the ten runs, and the twelve runs took 18.0 s of
simulation in the sign-off's bench check, against 12.8 s on the RTL of
release 1.2.

The bench's diff against commit 89e5f97 adds 552 lines and changes two, as
the table below lists. No line is removed.

=======================  =====  ============================================
Part                     Lines  Content
=======================  =====  ============================================
``rcu_tb.sv``, lane      2      changed: the ``scan_out`` connection gains a
testbench                       comma, since the self-test ports follow it
``rcu_tb.sv``, lane      24     added: the three self-test nets and their
testbench                       connections
``rcu_handshake_``       24     added: two ports and the assertions
``checks.sv``                   ``self_test_known`` and ``fail_needs_done``
``rcu_bench.sv``         504    added: ports, register addresses, T and the
                                element table, the self-test's reference
                                and monitor, its steps, and the additions to
                                ten runs listed above
=======================  =====  ============================================

``make mbist-faults`` runs the block top with the kit's behavioural memory
models and writes faults into a model's storage array right after each edge
at which the model writes, so that each acts as a faulty cell. Its 23 cases
are the fault-free test and, on all seven memories, stuck-at 0 and 1, both
transition faults, two addresses reaching one word, an address reaching
none, coupling between adjacent bits of a word and between words, both
write-mask faults, and three cases of two faulty memories. Each sets
exactly the faulty memories' fail bits and records the first failing read
that a reference run of section 10.3 predicts, and every memory access is
checked against the element table at edge s + 3 + j.
``make mbist-faults-fault`` shows the bench failing on three copies of the
sequencer: without element 5 (five cases recorded at the wrong operation),
without element 14 (a held-mask fault of memory 0 missed) and ending one
edge early. Faults of retention, read disturb, address-decoder delay and
coupling between bits of equal parity in one word lie outside what the
test detects, and the fault bench does not drive the aimed inversion.

The unit benches (``tests/units``) assert that the enable of every clock
gate of release 1.2 is 0 in the idle states of its unit, and the
detector's bench that both ports' four select copies are 0 outside READ
and one-hot during it, which replaces the monitor of section 2.2. A check
that saw no idle edge fails its bench. ``make units-fault`` runs the
benches on 34 faulty copies, each of which must fail with its named check.
Control mutant 94 of the release 1.2 draw fails ``stage_gate_closed`` and
control mutant 109 (110 at 160 MHz) fails ``step_gate_closed``. Control
mutant 93 passes the differential unit's bench, since before the first
start the tile gate's enable is 0 whatever ``prologue`` holds. The checks
do not cover holding states inside a correlation, test mode, or that a
gate opens when it must.

2.5 Release 1.3
---------------

The full sign-offs of release 1.3, runs r27 (133 MHz) and r28 (160 MHz),
ran every check of the function on the RTL and bench of commit 9886f03,
with the figures below, the same in both grades.

==========================  ================================================
Figure                      Value
==========================  ================================================
bench runs passed           12 of 12, and 3 more of the sign-off
RTL lines covered           100%
RTL branches covered        99.3%, the four branches of release 1.2 not
                            reached
mutants caught              28 of 30, 1 more proved equivalent
control mutants caught      15 of 20, 3 more proved equivalent
gate-level runs             24 of 24, synthesized and final netlists
==========================  ================================================

The control survivors are those of release 1.2 (93, 94, 102, 103 and 109
there, 93, 98, 103, 104 and 110 in this draw), and survivor 19 is release
1.2's mutant 17. The new survivor, mutant 22, holds the operation registers'
element at its old value when a test starts, so that operation 0 carries
the element of the end of the previous test. Operation 0 is a write, and
only the element of a failing read is ever recorded, so the mutant changes
no output. This is argued, not proved: the sign-off's proof did not decide
it within its time. Of the mutants drawn in the self-test's modules, the
bench catches the others. A draw with ``--seed 2`` (on the RTL of an
earlier commit, before the readback slices) put 13 mutants into the
self-test and left four survivors, which change only which read is recorded
when two fail in one test, which bit the inversion flips inside a 64-bit
channel, or the address while no test runs. The aimed inversion makes
exactly one read fail, so the first two cannot be seen at the ports.

2.6 Revision 0x02
-----------------

This section describes release 1.4, which carried revision 0x02 as a
patch. Release 1.5 has applied the patch to the sources (section 2.8).

Release 1.4 is revision 0x02, which detects code c when ``M > H`` and reads
0x02 in ``ID[15:8]`` (the interface document, sections 4.4 and 8). Release
1.3's RTL, testbench, model and cases stay in the repository unchanged, and
the change of the tests is one patch, ``eco/tests.patch``. ``make
eco-source`` applies it after the RTL's patch to a copy of the sources in
``build/eco/src``, whose design file the sign-off configuration of the change
names. The bench keeps its twelve runs, and every check of release 1.3 stays
in. The patch against release 1.3 is listed by part in the table below.

=======================  =====  =====  ======================================
Part                     Added  Taken  Content
=======================  =====  =====  ======================================
``rcu_model.py``         12     5      ID revision 0x02; ``detected()``, which
                                       the correlation uses, with ``M > H``;
                                       ``highest_threshold`` for the new rule,
                                       -1 for a code with M = 0
``gen_cases.py``         110    3      magnitudes, the search for a THRESHOLD
                                       that puts one code at M = H and another
                                       at M = H + 1, sparse samples, the cases
                                       ``quiet`` and ``threshold_edge``, the
                                       folder's README text; a margin kept
                                       finite where no THRESHOLD detects a
                                       code
``test_model.py``        89     6      the replaced start now detects no code;
                                       tests of the zero and quiet
                                       opportunities, M = H, THRESHOLD 0,
                                       ``highest_threshold`` and the ID
                                       register
generated cases          2,434  4      two ID records of ``config`` changed,
                                       the two new cases and the README
``rcu_bench.sv``         93     10     the reference with ``M > H`` and
                                       revision 0x02, the ID check, the
                                       magnitudes and H of every opportunity,
                                       the rule check of an excess ranging
                                       record, two runs' new steps
``design.json``          0      0      unchanged, twelve runs
=======================  =====  =====  ======================================

The ten lines of the bench that the patch replaces are the reference's
compare (``>=`` to ``>``), its ID value (0x01 to ``REVISION``), the
reference's declaration and comment, which gain an argument that keeps the
magnitudes of a case's opportunity without expecting its records, four
lines of the reference that this argument guards (the start edge, the test
and message of an unwritten table word, and the summary record), and the two
places in ``receive_record`` where an unexpected ranging record now meets
the rule check first. The test of the model's replaced start expected every
code of an opportunity with M = 0 and H = 0, and now expects none. Of the
model tests, 7 of 32 fail on release 1.3's model.

``make eco-cases-diff`` regenerates the patched copy's cases and finds them
current, then compares release 1.3's cases with them record by record. It
runs the model on each case's stimulus, which must be the same file in both,
recomputes M and H of every opportunity, and accepts a difference only for a
ranging record at M = H, the summary count that loses it, or an ID record
whose ``[15:8]`` goes from 0x01 to 0x02. Any other difference fails it, as
does a record whose magnitude field is not the model's M >> 8. Its result is
listed in the table below.

================  =======  ======  ============================================
Case              Records  Differ  Differences
================  =======  ======  ============================================
workload          73       0       detected codes at M - H of 4,629 and more
config            289      2       lines 2 and 29, ID 0x0106 to 0x0206
cinr_users        21       0       no opportunity
cinr_saturation   10       0       no opportunity
broken            268      0       detected codes at M - H of 194 and more
table_midway      9        0       detected codes at M - H of 18,878 and more
================  =======  ======  ============================================

No record of release 1.3's cases is at M = H, so only the two ID records
change. The new cases hold 104 and 134 records. Under revision 0x01's rule
the patched generator writes release 1.3's six cases byte for byte, and the
comparison of its records of all eight cases with the patched copy explains
540 ranging records at M = H, four summary counts and three ID records.
``make
eco-cases-diff-fault`` checks both of these and fails the comparison on
three bad copies (section 3).

The new checks are listed below by run. Each run plays its case after a
reset of its own, once its release 1.3 steps are done, so the case starts at
the reset THRESHOLD of 0x0400.

=======================  ===================================================
Run                      New check
=======================  ===================================================
``test=extremes``,       an all-zero opportunity after reset: no ranging
case ``quiet``           record, a summary with count 0 and E = 0; a quiet
                         opportunity of three samples of 46, E = 6,348 and
                         H = 0, in which the 100 codes with M = 17 are
                         detected and the 156 with M = 0 are not; the ID and
                         THRESHOLD read back after the reset
``test=table_midway``,   THRESHOLD 1,741 with E = 22,570,352 gives H =
case ``threshold_edge``  2,342, so code 201 at M = H is not detected and code
                         21 at M = H + 1 is, with code 150 above it; then
                         THRESHOLD 0 with E = 2,415,259,744 (H = 147,415 at
                         the reset THRESHOLD), in which the 129 codes with
                         M > 0 are detected and the 127 with M = 0 are not
every run                every ID readback, the bench's and the cases', must
                         read 0x02 in ``[15:8]``; the lane count in ``[7:0]``
                         is learned at the first reset and then held, and
                         the cases' ID records are exact at 0x0206
=======================  ===================================================

Every record of the new cases is compared exactly, as before. The bench also
keeps M and H of each complete opportunity. A ranging record that differs
from the one due and is for a code with ``M <= H`` fails with its code, M and
H, or with the all-zero opportunity when E = 0. The record due stays due,
and only the first such record of an opportunity counts as an error, so that
the run reaches its later checks. These steps add 150,386 cycles to the
runs (1,558,498 to 1,708,884), and the twelve runs took 21.4 s of simulation
in run bench-eco, against 18.5 s for release 1.3's bench in run bench-base.

``make eco-bench-fault`` builds a second copy with the test patch alone, on
release 1.3's RTL, and runs the sign-off's design and bench checks on it.
It passes only if all twelve runs fail, every failure is one of the new
checks or a record compare that fails with them, the ID check fails in every
run, ``test=extremes`` fails on the all-zero and quiet opportunities, and
``test=table_midway`` on M = H and on THRESHOLD 0. Its result is given
below.

::

   test=workload: BENCH FAIL (2 errors): 1 ID record, 1 ID revision
   test=config: BENCH FAIL (12 errors): 6 ID record, 6 ID revision
   test=table_midway: BENCH FAIL (8 errors): 2 ID record, 2 ID revision,
       1 M = H = 0, 1 M = H > 0, 2 summary count
   test=extremes: BENCH FAIL (10 errors): 3 ID record, 3 ID revision,
       1 M = H = 0, 1 all-zero opportunity, 2 summary count
   BENCH FAULT PASS: 12 runs on release 1.3's RTL, 0 misses

The other eight runs fail on the ID alone. The failures of the new cases
read as follows.

::

   ranging record 1000000047060000 for code 0 of an all-zero opportunity:
       with E = 0, H = 0 and every M = 0, no code may be detected (section 4.4)
   summary record 0 of the ranging and summary stream (expect line 4 of
       quiet): detected codes expected 0 got 100
   ranging record 10c9fef25a360009 for code 201 at M = H = 2342
       (E 22570352): revision 0x02 detects a code only when M > H (section 4.4)
   ID register reads revision 01 in bits 15:8, not 02 (section 8)

The count is printed in hexadecimal, so 0x100 is release 1.3's 256 codes of
magnitude 0 and angle 18,182. On a copy of the patched RTL whose product
starts at 2^25, which detects only ``M > H + 1``, ``test=table_midway``
fails on code 21 at M = H + 1 and every other run passes.

The bench, coverage and mutant checks of the sign-off command ran on the
patched copy with four cores (run bench-eco, ``--only
lock,design,bench,coverage,mutants``), with the figures below. Release
1.3's bench passed all twelve runs unchanged on its own RTL in run
bench-base (``--only lock,design,bench``).

==========================  ================================================
Figure                      Value
==========================  ================================================
bench runs passed           12 of 12, and 3 more of the sign-off
RTL lines covered           100% (1,336 of 1,336)
RTL branches covered        99.31% (576 of 580), the four branches of
                            release 1.2 not reached
mutants caught              29 of 30, 2 more proved equivalent
control mutants caught      15 of 20, 3 more proved equivalent
rtl_simulation_s            21.4
==========================  ================================================

The survivors are mutant 19 of the reset pipeline and the control mutants
93, 98, 103, 104 and 110 of section 2.5, and mutant 22 of section 2.5 was
proved equivalent this time. No mutant of this draw lies on the lines that
the RTL's patch changes, so the change itself is tested by the failing
demonstration above.

The full sign-offs of the changed layouts, runs r33 and r34, ran the
patched bench on the synthesized patched RTL and on each final netlist
from three random starts and from all ones (24 of 24 gate-level runs each),
and drew the same mutants, with 29 of 30 and 15 of 20 caught in both.
``make eco-fourstate`` runs the four-state runs of section 1 on the patched
copy, and its three runs pass, ``test=extremes`` with the quiet case among
them. The lane test was not repeated with the patched bench, since it
compares the RTL at two to six lanes with release 1.3's model.

2.7 Mutant 22 of release 1.3
----------------------------

Release 1.3's mutant 22 makes a test start load ``element`` into
``operation_element`` instead of 0, and survived the sign-off's mutants in
runs r27 and r28. ``make mbist-mutant-proof`` proves it changes no output:
a miter of the self-test controller and its four ports against a copy with
the mutant, all inputs free after a reset, is proved equal on every output
by k-induction in SymbiYosys, with invariants that are proved with it (the
memory self-test fault bench and mutant proof notes, section 6). The
controller alone is not enough, since a free mismatch at the compare of
operation 0 records element 15 in the mutant. ``make mbist-mutant-proof-fault`` runs the same proof on two
mutants that do change an output and passes only on a counterexample for
both. The proof takes about a minute and runs in CI. The sign-off's own
proof settled mutant 22 as equivalent in runs r33 and r34. The proof is on
the RTL and starts from reset, while the sign-off proves its mutants from a
start of zeros.

2.8 Release 1.5
---------------

Release 1.5 holds revision 0x02 in ``rtl/``, ``model/``, ``tests/cases``
and ``tests/model``, which take release 1.4's two patches, and the locked
testbench is release 1.4's patched bench. ``make cases-release`` writes
release 1.4's patched cases from commit 0953d4b and compares the
committed cases with them record by record: all 17 files are equal, and
``make cases-release-fault`` shows the comparison failing on a copy with
one record of ``threshold_edge`` changed. The detector's unit bench takes
the rule ``M > H`` (127 codes at the median threshold, 255 at H = 0, since
one code has M = 0), and its ``detect_strict`` fault is revision 0x01's
rule, a product that starts at 0, which the bench fails on the median
code's item. The RTL beyond the patch is unchanged.

The sign-off's function checks on the revision 0x02 RTL (runs r39 and r40,
and the same draw in CI's function step) give lines 100%, branches
99.31%, 29 of 30 drawn mutants and 15 of 20 control mutants caught, as in
release 1.4. The mutants are drawn anew with each RTL, and the survivor of
the first draw is again the reset pipeline's (``rst_n`` held at 1 in the
test-mode arm of the first stage, mutant 19). ``make reset-mutant-proof``
proves with SymbiYosys on z3 that the pipeline's two outputs stay equal to
the mutant's while ``test_mode`` is 0, which the interface document,
section 2, requires in function, and ``make reset-mutant-proof-fault``
shows the proof failing with a counterexample on two mutants that do change
an output and on mutant 19 with that assumption left out (the reset
pipeline proof notes). The unit bench ``rcu_reset_sync_tb`` catches the
mutant in test mode, where the bypass must follow ``rst_n`` in the same
cycle, as the fault ``reset_bypass_held`` of ``make units-fault`` shows.
The sign-off's bench keeps ``test_mode`` at 0, so its mutant check still
counts mutant 19 as a survivor.

The checks of release 1.4's patch (``eco-cases-diff``, ``eco-bench-fault``,
``eco-fourstate``, ``eco-masks`` and the others) are gone with the patch.
The four-state runs, the lane test and the self-test fault bench run on
the revision 0x02 sources in CI.

2.9 Release 1.6
---------------

Release 1.6 keeps release 1.5's RTL, model, cases and locked testbench, so
the function checks are release 1.5's. The compact derivative's full
sign-off (r45) ran the bench on the RTL and on its routed netlist (24 of 24
gate-level runs), coverage and mutants with the same figures: lines 100%,
branches 99.31%, 29 of 30 mutants and 15 of 20 control mutants, the
survivor again mutant 19 of the reset pipeline, which ``make
reset-mutant-proof`` covers. Its equivalence check proved the routed
netlist equal to the RTL with ``scan_en`` held at 0, the scan shift
simulation flushed its 16 chains and failed on the bad netlist, and the
self-test found 23 of 23 injected faults.

CI adds the compact's placement from the 133 MHz grade's netlist, its
floorplan check on the placed layout and the pin-order comparison with
release 1.5's on its placed DEF with its bad inputs (``make
pin-order-release-fault``). The pin-order comparison also runs on both
grades' placements. The views comparison's waivers and their two bad
inputs are gone, since the cause of the four waived arcs was found in the
comparison itself (the integration notes, section 9.2).

2.10 One-table derivative
-------------------------

The one-table derivative ``rcu_ct512`` (the interface document, section
11) has a design description of its own, ``designs/rcu_ct512.json``. Its
define ``RCU_CT512`` selects the derivative's RTL, and its bench define
``RCU_CT512_BENCH`` selects the testbench's derivative text. Every change
of the testbench stands behind that define, and without it the testbench
is release 1.6's, as section 2.11 shows. The bench takes the derivative's
self-test from the interface document, sections 11.2 to 11.4, as the table
below lists. The table's software view and every cycle count outside the
self-test are those of the released block, so the reference of the records
is unchanged.

=========================  ===================================  ===================================
Item                       Released block                       Derivative
=========================  ===================================  ===================================
T                          6,660 cycles                         11,780 cycles
addresses, elements 0-11   0 to 255                             0 to 511
addresses, elements 12-14  0 to 255                             0 to 255
operations                 6,656, numbered by section 10.3      11,776, numbered by section 11.3
``MBIST_FAIL_AT``          ``[14:12]`` memory, ``[11:8]``       ``[15:13]`` memory, ``[12:9]``
                           element, ``[7:0]`` address           element, ``[8:0]`` address
``MBIST_FAIL_OP``          ``[12:0]``                           ``[13:0]``
aimed read                 ``MBIST_INJECT`` in the layout of    ``MBIST_INJECT`` in the layout of
                           ``MBIST_FAIL_AT``, enable in its     ``MBIST_FAIL_AT``, enable in
                           ``[15]``                             ``MBIST_INJECT_BIT[15]``
memories                   0 to 6                               0 to 4 and 6, those of 256 words
                                                                not read from address 256 on
=========================  ===================================  ===================================

In the derivative the aimed inversion inverts nothing when memory 5 or 7
is named or when a memory of 256 words is named at an address of 256 or
more, besides the cases of section 10.6. The bench writes
``MBIST_INJECT_BIT`` with bits 31 to 16 at 1, bit 15 as the enable and bits
14 to 6 as its complement, so that the readback of a test without the
enable checks that bits 14 to 6 read 0, and an enable taken from one of
them shows in every test. Every
self-test step of section 2.4 runs on the derivative. The steps whose aim
differs, and those added, are listed below.

=======================  ================================  ===========================================  =============
Run                      Released block                    Derivative                                   Operation
=======================  ================================  ===========================================  =============
``test=backpressure``    memory 5 in element 8, word 99    memory 4 in element 8, word 355              7,366
``test=config``          fault-free, ``MBIST_INJECT``      fault-free, memory 3, element 5, address 42  none
                         0x352A                            set but not enabled
``test=cinr``            added                             memory 6 at word 300, which it does not      none
                                                           read
``test=pilots``          memory 4 in element 7, word 128   memory 4 in element 7, word 384              6,400
``test=broken``          memory 5 in element 4, word 0     memory 4 in element 4, word 256, then        4,094, none
                                                           memory 5, which names no memory
``test=table_midway``    added                             memory 0 at word 256, which it does not      none
                                                           read
``test=reset_phase``     added                             memory 4 in element 9 at word 255, the       8,192,
                                                           first operation that needs bit 13, and at    10,239
                                                           word 511 in element 11
=======================  ================================  ===========================================  =============

The other aims are those of section 2.4, at the operation numbers of
section 11.3. Eight aimed reads lie above operation 8,191: memory 6 in
element 9 (8,548), memory 2 in element 10 (9,720), memory 0 in element 11
(9,982), memory 0 in element 12 (10,329), memory 2 in element 13
(10,755), memory 3 at the last operation (11,775) and the two of
``test=reset_phase``. Memory 4 fails at four words of its upper half. The
reset one edge before the last read is checked comes at edge s + 11,779.

The sign-off command's bench, coverage and mutant checks ran on both
configurations on the same sources, with the results below. Run
b-rcu-function used ``signoff/rcu.toml``, and run b-ct512-function
``signoff/rcu_ct512.toml``, each with ``--only
lock,design,bench,coverage,mutants``.

==========================  ==================================  ==================================
Figure                      b-rcu-function (released block)     b-ct512-function (derivative)
==========================  ==================================  ==================================
bench runs passed           12 of 12                            12 of 12
self-tests started          19                                  24
cycles of the twelve runs   1,708,884                           1,860,176
``rtl_simulation_s``        11.9                                17.3
RTL lines covered           100% (1,336 of 1,336)               100% (1,336 of 1,336)
RTL branches covered        99.31% (576 of 580)                 99.31% (574 of 578)
mutants caught              29 of 30, 2 more proved             29 of 30, 2 more proved
                            equivalent                          equivalent
control mutants caught      15 of 20, 3 more proved             15 of 20, 3 more proved
                            equivalent                          equivalent, 1 set aside
==========================  ==================================  ==================================

Both runs leave out the four branches of release 1.2. The survivors of the
derivative's draw are the reset pipeline's mutant 20 (mutant 19 of release
1.5's draw) and the control mutants 93, 94, 104, 105 and 112, the same
changes as the released block's 93, 98, 103, 104 and 109 of run
b-rcu-function (sections 2.1, 2.2 and 2.8). The draw put four mutants
into the derivative's own lines. The bench caught two, the enable of the
512-word macro and the statistics memory's write select of the self-test.
The other two were proved equivalent: mutant 23, the self-test start's
element of release 1.3's mutant 22 (section 2.7), and control mutant 96,
which drops the sequencer's test for no element when it chooses the next
place. Control mutant 108 (the sign fetch's address gate held open) was
set aside.

The derivative's checks were seen to fail on faulty copies of its RTL,
each built in Verilator with the derivative bench and run twelve times
outside the make targets. With ``MBIST_FAIL_OP`` cut to 13 bits six runs
failed, in the readback of an operation above 8,191 (0x0a03 for 0x2a03).
With the aim compared on eight address bits five runs failed, the aim at
word 300 of memory 6 inverting word 44. With the inject enable taken from
bit 14 nine runs failed, all but the workload, ``test=pass_end`` and
``test=reset_ranging``, whose only test is stopped by a reset. On the
released RTL
every run with a self-test failed at edge s + 6,662, where ``mbist_done``
rose early.

The other checks of the derivative were run as listed below, each on the
same sources.

===========================================  ======================================================
Check                                        Result on the derivative
===========================================  ======================================================
self-test fault bench,                       28 of 28 faults found, in both halves of memory 4,
``make mbist-faults OUTLINE=ct512``          among them a decoder that ignores address bit 8 and a
                                             coupling first seen at operation 8,622; T measured at
                                             11,780 cycles in every case (the self-test fault bench
                                             notes, section 7)
its faulty copies,                           all seven copies fail, among them the sample and
``make mbist-faults-fault OUTLINE=ct512``    statistics memories taking the upper addresses and
                                             ``MBIST_FAIL_OP`` cut to 13 bits
unit benches,                                all nine benches pass; the sign fetch bench reads the
``make units OUTLINE=ct512``                 derivative's words ``256 m + w`` through the table and
                                             self-test ports, the register block bench its inject
                                             registers (the unit bench notes, section 7)
their faulty copies,                         47 of 47 copies fail with their named errors, three of
``make units-fault OUTLINE=ct512``           them the derivative's own
lane test,                                   15 of 15 runs pass at two to six lanes, with the cycle
``make lanes OUTLINE=ct512``                 counts of the released block (36,975 and 37,479 at
                                             six lanes, 110,703 and 111,207 at two), in 7.0 minutes
four-state runs,                             ``test=reset_phase``, ``test=config`` and
``make fourstate OUTLINE=ct512``             ``test=extremes`` pass, with their self-tests
===========================================  ======================================================

On the released block the same targets give their earlier results: the
self-test fault bench finds 23 of 23 faults with the records of section
2.4 and T measured at 6,660, its three faulty copies fail, the unit
benches pass and 44 faulty copies fail, and the four-state runs pass.

The sign-off's function and logic groups then ran on the derivative at
commit 1fe7b9f (run r51, ``--only function,logic -D
layout=5_global_route``), with the derivative's synthesized netlist
(34,839 cells) and, in place of the final layout that the derivative does
not have yet, the global route of trial r50f. All ten checks that ran
passed: the design description, size, structure, crossings, the bench (12
of 12 runs), equivalence of the netlists with ``scan_en`` held at 0, the
RTL check, coverage (lines 100%, branches 99.31%), mutants (29 of 30, 15
of 20 control) and the gate-level runs (24 of 24, on the synthesized
netlist and on the global route's). Its survivors are those of run
b-ct512-function. The surviving reset pipeline mutant lies in
``rcu_reset_sync``, which the derivative does not change, so ``make
reset-mutant-proof`` and the reset pipeline's unit bench cover it in the
derivative as in the grades. The self-test controller's mutant proof
(``make mbist-mutant-proof``) is built on the released controller only.

2.11 Testbench logs against release 1.6
---------------------------------------

``make bench-release-compare`` shows that without the derivative's define
the testbench is release 1.6's on the released RTL. It takes release 1.6's
testbench from commit fb30656 and builds both benches with the RTL of
``design.json`` and the kit's memory and cell models in Verilator, with
``--binary --timing`` as the sign-off's bench check builds a bench. It runs
the twelve runs of ``design.json`` from the project's root, with their
plusargs and ``+period_ns=7.5`` last, and compares the two logs of each run
line by line. Source line numbers and the simulator's closing lines of
wall time, speed and CPU time are taken out of both logs first. The target
also compares the benches' text as the preprocessor gives it without
defines, blank lines left out, so that every check of release 1.6's bench
is shown to stand in the revised one.

The run on the merged sources gave the results below, in 2 minutes 28 s
with both builds.

================================  ================================================
Comparison                        Result
================================  ================================================
``rcu_bench.sv`` text             2,285 lines equal to release 1.6's
``rcu_handshake_checks.sv`` text  63 lines equal
``rcu_tb.sv`` text                74 lines equal
run logs                          12 of 12 equal, 11 to 18 lines each, every run
                                  ending ``BENCH PASS``
================================  ================================================

``make bench-release-compare-fault`` runs the comparison on a copy of the
bench in which one printed line reads "memory self-tests run" in place of
"memory self-tests started". It passes only when ten runs differ in that
line, the two runs without a self-test (``test=workload`` and
``test=pass_end``) stay equal, and the text comparison finds the two
changed lines. It passed in 1 minute 26 s, with the verdict ``FAIL, 2 of 12
runs print the same lines, 1 bench files differ in their preprocessed
text``.

2.12 Revision 0x03
------------------

Revision 0x03 takes the power adjustment as ``RANGING_TARGET - L(M)`` and
the cinr as ``L(S) - L(R)`` (the interface document, sections 4.4 to 4.6).
The bench's reference follows both, and every ID readback must read 0x03 in
``ID[15:8]``. Two tests check the scale of both results against the
received power and the signal-to-noise ratio of the samples that the bench
sent, independently of the reference, and every record of both is also
compared with the reference. The sign-off allows a bench twelve runs, so
each test follows an existing run. A run named ``test=A,B`` runs A, resets
the block for two edges, waits for ``in_ready`` and then runs B. Each test
can also be run alone by its own name. The two tests are listed below.

=====================  ====================================================
Test                   Stimulus and expected result
=====================  ====================================================
``ranging_steps``,     512 table writes of 256 random codes, then three
after ``extremes``     opportunities of one code c at the reset THRESHOLD
                       and RANGING_TARGET, each sent once the summary
                       before it has been taken, with ``out_ready`` held
                       1. Each sample carries the chip of c as +1 or -1 at
                       amplitude 400, 800 and 1,600 on every antenna, with
                       a phase step of 1/256 turn between subcarriers and
                       no noise. Each opportunity must detect c alone, and
                       its adjustment must fall from the first opportunity
                       by 40 log10 of the rise of E, within one unit
                       (section 4.5). E rises 24.08 units per doubling.
``cinr_snr``,          400 pairs for each of users 11 to 14 in turn, then
after ``cinr``         a ``REPORT`` write, with ``out_ready`` held 1. Both
                       pilots of a pair carry one value of amplitude 600
                       at a random phase on each antenna, and each pilot
                       adds Gaussian noise of its own, at signal-to-noise
                       ratios near -3, 0, 7 and 17 dB. Each cinr must lie
                       within 4 units (1 dB) of 40 log10(C / N), with C
                       and N the signal and noise energies of the samples
                       sent after saturation (section 4.6).
=====================  ====================================================

In ``ranging_steps`` every code but c is drawn again while its sign bits
agree with those of c in fewer than 46 or more than 62 of the 108 pairs.
Its M then stays below 0.15 times that of c, while H is about 0.2 times, so
that c alone is detected. A draft of the test without the redraw detected 3
to 16 other codes an opportunity with seeds 1 to 6. On the RTL before the
mend each of their records would fail its compare, and the run could reach
the bench's limit of 12 errors before its own checks.

``make formulas-before`` runs both tests alone on the RTL of commit
d03a329, the last before the mend, with only its ID revision raised to
0x03, and on the checkout's RTL. Both builds take the checkout's testbench
and are made as in section 2.11. The target passes only when both tests
fail on the older RTL and every error there follows from revision 0x02's
formulas. Each fall must be within 2 units of twice the rise of E, each
cinr outside its window within 4 units of 40 log10(1 + C / N), and each
failed record compare must differ in the adjustment or the cinr alone. Both
tests must pass on the checkout's RTL. The run on commit 2c66fc9 gave the
results below, in 5 minutes with both builds.

========================  ===========================  ==================  ==================
Figure                    Expected                     RTL of d03a329      Revision 0x03
========================  ===========================  ==================  ==================
adjustment of code 39     falls of 24.08 and 48.16     -380, -428, -476    -190, -214, -238
cinr of users 11 to 14    -12.07, 0.29, 27.95, 67.81   6, 12, 31, 68       -14, 0, 28, 68
``ranging_steps``         pass                         BENCH FAIL (5)      BENCH PASS
``cinr_snr``              pass                         BENCH FAIL (5)      BENCH PASS
========================  ===========================  ==================  ==================

On the older RTL the adjustment fell by 48 and 96, and the cinr of users
11 and 12 failed the window. Those of users 13 and 14 lie within it,
because 40 log10(1 + C / N) is less than 4 units above 40 log10(C / N)
from about 6 dB on, so the test rests on users 11 and 12. The
other errors are the record compares of code 39 in all three opportunities
and of users 11 to 13. ``make formulas-before-fault`` gives the check the
checkout's RTL as the RTL before, where both tests pass and the check
fails, and the commit's RTL with its ID left at 0x02, where the ID errors
are not explained by the formulas and the check fails.

In 40 runs of ``test=cinr_snr`` alone, with seeds 1 to 40 on the
checkout's build of that run, the cinr of users 11 to 14 lay within 2.86,
1.77, 1.09 and 0.97 units of 40 log10(C / N). At -3 dB the products of the
two pilots' noise spread the estimate, so the window of 4 units leaves
little margin there. The runs of the make target drew code 39 and the same
noise in each repeat. ``test=ranging_steps`` with seeds 1 to 8 gave -190,
-214 and -238 in every run.

The sign-off's bench, coverage and mutant checks ran on commit c166af8 with
four cores (``--only lock,design,bench,coverage,mutants``). Their figures
are listed below.

==========================  ================================================
Figure                      Value
==========================  ================================================
bench runs passed           12 of 12, and 3 more of the sign-off
RTL lines covered           100% (1,337 of 1,337)
RTL branches covered        99.31% (578 of 582)
mutants caught              29 of 30, 2 more proved equivalent
control mutants caught      15 of 20, 3 more proved equivalent
rtl_simulation_s            24.4
==========================  ================================================

The survivors are mutant 19 of the reset pipeline and the control mutants
93, 98, 103, 104 and 109. No mutant of this draw lies in the result unit's
new signal path, so the change itself is tested by the failing runs above.
The positive saturation of the ranging adjustment is one of the four
branches not reached, since ``RANGING_TARGET - L(M)`` cannot exceed 32,767.
In that check's runs ``test=extremes,ranging_steps`` drew code 145 and gave
-190, -214 and -238, and ``test=cinr,cinr_snr`` gave -12, -1, 27 and 68
against -12.10, -0.19, 27.61 and 67.79. The bench check of the one-table
derivative passed its twelve runs on commit 2c66fc9, with code 153 and
cinr -11, 1, 28 and 68 against -12.05, 0.08, 28.04 and 67.72.

``make bench-release-compare`` (section 2.11) fails from revision 0x03 on.
Release 1.6's testbench expects revision 0x02 in every ID readback and has
no run of the two new tests, so none of the twelve runs printed the same
lines in its run on commit 2c66fc9.

3. The project's own checks
===========================

Each check of the project was seen to fail once on a bad input, as listed
below.

==========================  ====================================================
Check                       Bad input that failed it
==========================  ====================================================
floorplan and scan check    two west pins swapped and a memory turned over;
                            the placed layout with its die grown by 10.08 um
                            to the east; the release 1.0 placement, with 36
                            capture registers outside their rows
spare-cell report           the release 1.0 placement, which has no spare
                            cells; a copy with one spare input opened, its
                            gate and tie net freed of dont_touch and one flop
                            put under dont_touch (four misses)
slack comparison            a sign-off table cut to 60 setup rows, a missing
                            sign-off folder, a row whose slack is not a number
clock report                an ingress register clocked straight from the port
clock tree report           a copy of the final layout with one leaf buffer's
                            input cut, a power table without the root buffer
                            and a clock port that the layout lacks (``make
                            clock-tree-report-fault``)
scan shift simulation       two chains crossed and one cut, named exactly
LEF view check              a changed outline and a removed obstruction, a
                            TopMetal1 obstruction with one space between
                            straps left out
Liberty view check          the two corners' files swapped, an unreadable file
pin-order check             two west pins swapped, one pin removed, ``clk``
                            moved to Metal2, a position that is not a number
fanout-tree report          a netlist copy without the clear stage's flop
capture report              a missing database, an unknown parasitics source
ECO check                   the routed layout built without the hold repair
                            of the global route, which it failed at the fast
                            corner
area report                 a database without the file's cells
constraint match in CI      a warning of a port that is not found
generated cases in CI       one expected record edited by hand
model test                  24 wrong copies of the model, each caught, and
                            nine copies that restore revision 0x02's ID,
                            ``2 * L(M)`` or ``L(P) - L(R)``, wrap the signal
                            or take it as a signed 32-bit difference, put
                            ``L(S)`` in the power field or wrap an
                            adjustment, each failing exactly its listed
                            tests (``make model-test-fault``)
start window                a copy of the RTL that latches the registers one
                            edge after the start; bench copies that take the
                            last write used at S - 3 and the first flag write
                            at S - 2
counter saturation          copies of the RTL in which ``LONE_PILOTS`` wraps,
                            or saturates only from 65,535, or ``BROKEN`` wraps
readbacks and sign reads    copies of the RTL in which a sign read no longer
                            waits for a table access, or wins over a readback,
                            run without the case, which hung or returned
                            wrong readback data
register block unit bench   copies of the register block in which
                            ``OPPORTUNITIES`` saturates, wraps at 15 or 17
                            bits, or keeps its count at reset, and in which
                            ``BROKEN`` or ``LONE_PILOTS`` wraps
views comparison            a slow model with the arcs of ``in_data[7]`` and
                            ``out_valid`` shifted by 30 ps (four arcs named),
                            the slow model timed as the fast one (360 arcs),
                            arc files without their count line, with one
                            arc or one port missing, or with a value that
                            is not a number (``make views-compare-fault``)
select-tree report          a copy of a placement with the select flops
                            renamed, which has no select register
clock-level report          a placed database without a tree, and the clock
                            tree stage of run r10, whose dead memory chain
                            it names
slack classes               a table without setup rows, a row cut short and
                            a slack that is not a number
grade setting               ``GRADE=150``, which make refuses; the flow's
                            settings and the func constraints read without
                            ``FUNC_PERIOD``, which both stop with an error
power report                an activity file without the block's scope, one
                            with an unreadable line, one with the scope but
                            no net, a clock that never toggles, an instance
                            table without a cell of ``u_csr``, and a session
                            on the kit's memory views, in which the engine
                            keeps no activity on the memory outputs
                            (``make power-report-fault``)
power comparison            a sign-off report with a power 5% above the
                            report's, one of another layout, and a sign-off
                            instance table with an unreadable line (``make
                            power-compare-fault``)
clock-gating report         a table of free-running groups without the
                            release 1.2 select registers, and one with
                            patterns that match no group
spare-cell report, gates    copies of the final layout without spare cells,
                            with four misses, without ``spare_gate03``, with
                            a holding flop's clear opened and without a
                            gate's tie cell (``make spare-report-fault``)
density measurement         the filled GDS without Metal3, without the
                            Metal2 fill, and with TopMetal1 copied onto
                            TopMetal2 (``make views-density-fault``)
detector select trees       a stage copy with the detector's select flops
                            renamed (``make select-trees-fault``)
new unit benches            five faulty copies of the sample buffer, the
                            sequencer and the sign fetch, mutants 102 and
                            103 among them (``make units-fault``)
views against sign-off      the views of the release 1.2 layouts written
                            from the layout tool's extraction, ten arcs
                            beyond 20 ps at 133 MHz and one at 160 MHz
write select trees          a stage copy with the lanes' write-entry and
                            write-valid flops renamed (``make
                            select-trees-fault``)
gate checks of the unit     34 faulty copies, one held-open fault for each
benches                     gate, the selects kept outside READ, and a copy
                            whose idle state never occurs (``make
                            units-fault``)
memory self-test fault      copies of the sequencer without element 5,
bench                       without element 14 and ending one edge early
                            (``make mbist-faults-fault``)
four-state run              a testbench whose ``rcu`` instance was altered,
                            so that ``mbist_start`` could not be tied
cases against release 1.4   a copy of the committed cases with one record of
                            ``threshold_edge`` changed (``make
                            cases-release-fault``)
abstract against release    a copy of the abstract with its first pin shape
1.4                         moved (``make abstract-release-fault``)
pin order against release   the placed DEF and the abstract with
1.5                         ``in_data[3]`` and ``in_data[2]`` exchanged, a
                            table without ``out_data[0]`` and the full table
                            against it, an unreadable pin line and an empty
                            layout (``make pin-order-release-fault``, in CI
                            for the 133 MHz grade and the compact outline)
power report, absent units  a unit given as absent that holds cells (``make
                            power-report-fault``)
reset pipeline proof        two mutants that change an output and mutant 19
                            with ``test_mode`` left free, each ending in a
                            counterexample (``make
                            reset-mutant-proof-fault``)
reset pipeline unit bench   ten faulty copies, mutant 19 among them (``make
                            units-fault``)
mask comparison             a copy of a layout with a GatPoly and a Metal4
                            box added (``make masks-compare-fault``)
testbench logs against      a copy of the bench with one printed line
release 1.6                 changed, found in ten runs and in the
                            preprocessed text (``make
                            bench-release-compare-fault``)
derivative testbench        copies of the derivative's RTL with
                            ``MBIST_FAIL_OP`` cut to 13 bits, with the aim
                            compared on eight address bits and with the
                            inject enable taken from bit 14, and the
                            released RTL (section 2.10)
derivative self-test fault  seven faulty copies, among them the sample and
bench                       statistics memories taking the upper addresses
                            (``make mbist-faults-fault OUTLINE=ct512``)
scale tests before          the revised RTL given as the RTL before, and the
revision 0x03               RTL of commit d03a329 with its ID left at 0x02
                            (``make formulas-before-fault``)
derivative unit benches     the table or self-test address without bit 8
                            and the inject enable from bit 14 (``make
                            units-fault OUTLINE=ct512``)
==========================  ====================================================

4. Not covered
==============

These are not tested by the bench, and the reason is given with each.

- For the one-table derivative only the function checks of section 2.10
  were run. Its gate-level runs and the rest of its sign-off were not. The
  proof of the self-test's mutant (``make mbist-mutant-proof``) and the
  scan shift simulation are made on the released block alone.
- In the derivative, bits 14 to 6 of ``MBIST_INJECT_BIT`` are read back
  as 0 only after writes of 1 in the fault-free test of ``test=config``
  and in its writes of all ones, since every enabled aim writes them 0.
- The comparison with release 1.6's bench leaves out source line numbers
  and the simulator's timing lines, and is made on the released RTL alone.

- The count of correlation starts up to and past the wrap of
  ``OPPORTUNITIES`` at the block's ports: 65,536 starts of about 37,000
  cycles each take about 2.4 x 10^9 cycles or three to four hours of
  simulation, against 40 s for all runs together. The unit bench drives
  ``opp_start`` itself (section 1), so that the block raises it once for
  each correlation start is shown only by the testbench, which compares
  ``OPPORTUNITIES`` with its own count of complete opportunities at small
  counts.
- A correlation start delayed by a held transfer ahead of the last ranging
  transfer, or a summary record delayed by a readback record, in the start
  window: every trial has nothing held and no readback.
- The meetings of table readbacks with sign reads cannot be seen at the
  ports, and the bench does not count them. That they occur in
  ``test=table_midway`` was shown with copies of the RTL (section 3).
- Scan and the capture of test patterns are covered by the scan shift
  simulation alone, which checks every chain but has no fault model.
- The equivalence of the final netlist with the RTL holds ``scan_en`` at 0.
- The rule ``M > H`` of revisions 0x02 and 0x03 at M = H > 0 is tested with one code at one THRESHOLD
  and energy (code 201, H = 2,342), and at H = 0 with the quiet and
  THRESHOLD 0 opportunities. The bench names M and H only for a ranging
  record too many. A code at M > H that is not reported fails the record
  compare, which does not give its M and H.
- The scale tests of section 2.12 send one code over one table, and four
  users, in each run. The fall window of one unit is as wide as the
  rounding of L, so an adjustment one unit off in one opportunity is found
  by the record compare alone. ``test=cinr_snr`` has no user with
  ``P <= R``, where cinr is ``-L(R)``. Both arms of the signal select are
  reached in the sign-off's coverage, and those records are checked by the
  compare with the bench reference alone.
- The two scale tests were not run at the gate level, in the lane test or
  in the four-state runs, whose run lists are unchanged.
