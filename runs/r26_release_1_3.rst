.. ============================================================================
.. r26_release_1_3.rst              Memory self-test, release 1.3
.. ============================================================================

=========================================================
r26 to r32: memory self-test in both grades, release 1.3
=========================================================

1. Change
=========

Release 1.3 adds the memory self-test of the interface document's section
10 to both grades, in the frozen outline, with the function, cycle counts
and pins of release 1.2 kept. It carries the flow changes of run r25 (the
global route's estimate at each corner's capacitance, finding H3), the
unit benches' gate checks (finding H4) and the fixes found on the trials
below. All layouts were built on 8 threads.

- r26a to r26i are trial layouts. Each was taken to global route, and from
  r26d on through the ECO stage and the sign-off's timing and power checks
  (``signoff run ... --only timing,power``). r26j and r26k are the full
  sign-offs of the first release layouts (section 4).
- r27 (``signoff run signoff/rcu.toml --record``) and r28 (the same with
  ``signoff/rcu_160.toml``) are the full sign-offs of release 1.3. r29 and
  r30 are their release runs (``--release``), and r31 and r32 are ``make
  signoff`` and ``make GRADE=160 signoff`` in fresh clones.

2. The self-test's design figures
=================================

The controller and its four test ports were synthesized with their modules
kept whole, beside the release 1.2 RTL synthesized the same way, at
133 MHz. The table below compares them with the estimate of the
specification, section 15.3, in which each flop is counted at its scan
twin's area.

==============================  ========  ===========================
Figure                          Estimate  Synthesized
==============================  ========  ===========================
flops of the self-test          446       467 (445 in the controller
                                          and ports, 22 in the
                                          inversion registers)
other cells                     1,600     3,394
area with scan twins            41,600    62,334 um2 (56,330 in the
                                          controller and ports)
whole block, cells              n/a       32,299 to 36,160
utilization at the floorplan    54.6%     55.29% (133 MHz), 55.31%
                                          (160 MHz)
==============================  ========  ===========================

The compares took more cells than estimated: each bit's exclusive-or, the
or-trees and the word registers' selects. The test takes 6,660 cycles,
49.9 us at 133 MHz and 41.6 us at 160 MHz (the interface document, section
10.2). On the release layouts the self-test's controller and ports take
0.12 mW (133 MHz) and 0.14 mW (160 MHz) of the workload in ``make power-report``, while the test is
idle. Their worst setup paths are the readback of the failing word at
+0.197 and +0.276 ns, the worst of each grade, the test ports' word gate
enables at +0.325 and +0.299 ns and the controller's at +1.431 and
+1.080 ns (runs r27 and r28).

3. Trials
=========

The trials are listed below, each with the global route's setup slack after
its repairs on the slow corner's estimate and, from r26d on, the sign-off's
setup and hold slack and its power on the workload. r25b is release 1.2's
RTL on the flow of r25.

=====  ======================================  ===================  ========================  ========================
Trial  Change                                  Global route, 133 /  133 MHz: setup, hold,     160 MHz: setup, hold,
                                               160 MHz (ns)         power                     power
=====  ======================================  ===================  ========================  ========================
r25b   release 1.2 RTL, flow of r25            n/a                  +0.617, +0.078, 22.03     +0.205, +0.078, 26.09
r26a   self-test RTL, ports placed by their    -2.235 / +0.157      not routed                not routed
       wires, whole words read back
r26b   16-bit readback slices, ports held in   +0.574 / -0.125      not routed                not routed
       stripes at their channels' mouths
r26c   port C held beside ``u_sign.u_ram0``    +0.845 / +0.311      not routed                not routed
r26d   memory clock buffers by measured pin    +0.783 / +0.365      +0.896, +0.064, 22.40     +0.308, +0.065, 26.79
       latency
r26e   power recovery at the global route      not read             +0.228, +0.063, 22.11     +0.309, +0.065, 26.79
r26f   data-path fanout trees no longer held   not read             +0.250, +0.064, 21.87     +0.175, +0.081, 26.21
r26g   trees held, setup repair on failing     n/a / not read       not built                 +0.304, +0.065, 26.66
       paths alone at the global route
r26h   setup repair on failing paths alone     +0.268 / +0.018      +0.276, +0.066, 21.80     +0.300, +0.066, 26.21
r26i   recovery down to 0.2 ns of slack        not read             +0.318, +0.078, 21.79     +0.284, +0.070, 26.22
=====  ======================================  ===================  ========================  ========================

In r26a the test ports' word registers and compares stood in the middle
band, 200 to 800 um from the capture registers that they read, drawn
there by the 224 wires of their words' readback to the register block. The
compare of port A ran from ``u_sample.read_data[43]`` through a
``sg13g2_buf_1`` on 0.31 pF (1.51 ns) and missed by 1.12 ns, and the global
route's repair of these paths left 1,975 gcell edges over capacity and the
133 MHz layout 2.24 ns short. In r26b each port reads its word back one
16-bit slice at a time, chosen by the readback's address, and each port is
held in row stripes west of its channel's mouth, A and B with the
differential unit, which reads the same capture registers. Port C shared
the stripes of channel C's rows with the sign memories' input registers and
its region reached 184 um past the core's west edge, and the memory clock
step hung the statistics memory's buffer on a leaf net 0.69 ns late. r26c
holds port C in the rows beside ``u_sign.u_ram0`` instead. Its global route
met +0.845 and +0.311 ns, but the memory clock step now left
``u_sign.u_ram1`` 0.57 ns late at 133 MHz: the step's cost weighs 2 um of
wire as 1 ps, and the nets it chose lay 700 to 900 um from the pins. From
r26d on each memory's buffer is tried on the twelve nets of least cost and
kept on the one whose measured pin latency comes nearest the aim, and the
memories' pins came out at 1.081 to 1.349 ns (aim 1.168) and 1.004 to
1.254 ns (aim 1.084).

r26d met timing in both grades, but its power was 0.37 mW over the target
at 133 MHz and 0.74 mW over at 160 MHz. Against r25b the self-test took
0.37 and 0.70 mW, and r25b itself lay 0.43 and 0.55 mW above release 1.2.
The power classes of the sign-off's instance table are listed below in mW.

===============  ======  ======  ======  =======  ======
Class            r19     r26i    r20     r25b     r26i
                 133     133     160     160      160
===============  ======  ======  ======  =======  ======
clock tree       4.187   4.010   4.452   4.411    4.685
flops            8.955   9.077   10.732  10.793   10.908
buffers and      3.614   3.776   4.408   4.938    4.578
inverters
logic            4.052   4.078   4.999   5.007    5.029
others           0.791   0.853   0.950   0.942    1.018
total            21.599  21.793  25.541  26.092   26.217
===============  ======  ======  ======  =======  ======

The classes are the sign-off's power of each instance, summed by cell kind
and name: clock-tree buffers and gates by their names, flops, buffers and
inverters off the clock, other logic, and the clock gates, delay cells and
memories as others.

The trials answered the causes in turn. r26e gives the slack beyond the
setup margin back as smaller cells at the global route, which took 0.28 mW
at 133 MHz (1,934 cells sized down) and nothing at 160 MHz, where the
recovery took back every move. In r26f the data-path fanout trees are no
longer held as built (the fix of H2 in r25): their buffers took 1.32 mW
against 0.81 mW in r20 at 160 MHz, and without the hold the 160 MHz layout
lost 0.58 mW and 0.13 ns of setup. In r26h the global route's setup repair
changes the cells of the failing paths alone: left to size every cell
together it had resized 3,810 cells (2,698 up) at 160 MHz for eight ends
under the margin, and with ``-few_cells`` it resized 25, with the same power
within 0.01 mW. r26g held the trees again with that repair and took
26.66 mW. r26i lets the recovery keep 0.2 ns instead of the setup margin, to
clear the allowance that the recovery adds for the wires to come, which
changed nothing at 160 MHz.

4. Closure
==========

Trial r26i's settings were release 1.3's first. Its commit (0aaefe3)
changed a comment in the flow's settings, so both grades were built again
from synthesis, with the same ECO check figures as the trial, and their
full sign-offs with ``--record`` and their release runs all ended with
``SIGNOFF PASS`` (r26j at 133 MHz: setup +0.318, hold +0.078 ns,
21.79 mW; r26k at 160 MHz: +0.284, +0.070 ns, 26.22 mW). ``make GRADE=160
signoff`` in a fresh clone then stopped at the project's final floorplan
check::

    FAIL  capture: 384 capture registers, 2 outside the rows of their memory, 0 over a channel blockage

``u_cinr.capture[28]`` and ``u_cinr.capture[48]``, sized up to
``sg13g2_sdfrbpq_2``, stood one row above the statistics memory's capture
rows: the global route's setup repair had moved the first with its own
cell moves, and the ECO stage's legalization the second. Commit 9886f03
holds the capture registers in place through the global route's repairs
and at their size in the ECO stage. Holding them at the detailed placement
alone left the first where the repair had put it. Both grades were rebuilt
from the global route, and r27 and r28 are the full sign-offs of these
layouts on the tree of commit 9886f03. The 133 MHz sign-off first died when
the machine ran out of memory with four sign-offs side by side, and was run
again alone. The sign-off's lines and figures are below.

::

    PASS  mutants      2 of 2 items passed
            note: survivor 22 (all): rtl/rcu_mbist.sv:248: u_mbist.test_start stuck at 0 as the condition of 'if (test_start) begin', in the logic of u_mbist.operation_element
    figures: ... power_mw=21.792 period_ns=7.5 setup_slack_ns=0.1967 hold_slack_ns=0.0736 ...
    SIGNOFF PASS rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=26.205 period_ns=6.25 setup_slack_ns=0.27584 hold_slack_ns=0.073472 ...
    SIGNOFF PASS rcu_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

r27 and r28 wrote both grades' rows of ``runs/signoff.csv`` (commit
2de6387). The release runs r29 and r30 ended with ``SIGNOFF PASS``, 30
checks passed, the record among them. ``make signoff`` and ``make GRADE=160 signoff`` in
fresh clones of commit 9886f03 (r31, r32), with ``build/`` under
``/var/cache`` and an empty home, rebuilt both grades from synthesis in 74
minutes each, side by side with the other runs, gave the same final DEF
files, passed the project's own checks and ended with ``SIGNOFF PASS``,
30 checks passed. Their views came within 4.0 ps of the routed block on
every arc and of the sign-off's timing (``views-compare-signoff``).

The worst setup path of both grades is now the register readback of the
self-test's failing word, from ``u_csr.request_tag`` through a test port's
slice select and the controller's memory select to ``u_csr.rb_data``, at
+0.197 ns (133 MHz) and +0.276 ns (160 MHz). The test ports' word gate
enables follow at +0.325 and +0.299 ns. The worst hold ends are memory
data inputs at the fast corner, ``u_sample.u_ram0`` at +0.074 ns and
``u_sample.u_ram2`` at +0.073 ns. Before the ECO stage the routed 133 MHz
layout missed setup by 9 ps and the 160 MHz one met it by 0.049 ns; the
ECO stage resized 19 cells and added 2 hold cells at 133 MHz and resized
172 cells at 160 MHz.

The before-and-after figures of the release's targets are listed below.

===================================  ===============  ===============  ===============  ===============
Figure                               r19 (1.2, 133)   r27 (1.3, 133)   r20 (1.2, 160)   r28 (1.3, 160)
===================================  ===============  ===============  ===============  ===============
setup at the slow corner             +0.575 ns        +0.197 ns        +0.259 ns        +0.276 ns
hold at the fast corner              +0.060 ns        +0.074 ns        +0.067 ns        +0.073 ns
power on the workload                21.60 mW         21.79 mW         25.54 mW         26.21 mW
clock tree power (sign-off)          4.50 mW          4.33 mW          4.82 mW          5.08 mW
synthesized cells                    32,299           35,587           32,361           35,787
standard-cell area                   659,700 um2      731,272 um2      664,206 um2      735,458 um2
utilization, floorplan and final     52.56%, 58.02%   55.29%, 61.41%   52.64%, 58.23%   55.31%, 61.61%
scan flops, chains                   4,624, 16        5,091, 16        4,624, 16        5,091, 16
static IR drop                       0.82%            0.81%            1.00%            0.96%
opportunity cycles x lanes           221,850          221,850          221,850          221,850
mutants, control mutants             29/30, 15/20     28/30, 15/20     29/30, 15/20     28/30, 15/20
lines, branches covered              100%, 99.2%      100%, 99.3%      100%, 99.2%      100%, 99.3%
===================================  ===============  ===============  ===============  ===============

The power target of release 1.3 (2% over release 1.2) is met at 133 MHz
and missed by 0.16 mW at 160 MHz. The self-test's own lines in ``make
power-report`` take 0.12 mW (133 MHz) and 0.14 mW (160 MHz). The clock-tree levels before routing (``make
clock-levels`` at the clock tree stage) are 7 above the plain registers and
5.73 on average above the gated ones at 133 MHz (release 1.2: 7.76 and
6.43), and 7.80 and 6.98 at 160 MHz (release 1.2: 7.00 and 5.97), with
latencies of 1.436 and 1.531 ns on average (1.524 and 1.407 ns). The
160 MHz tree is one level deeper than in release 1.2 and takes 0.26 mW
more.

5. Findings H1 to H4
====================

The findings of the reading of release 1.2 are listed below with their
figures before and after.

=====  ===========================================  ===========================================
No.    Before                                       After
=====  ===========================================  ===========================================
H1     no production test of the memories'          the self-test reaches every bit of the
       bits but the code table's, by readback       seven memories in 6,660 cycles; 23 of 23
                                                    injected faults found, the fault-free
                                                    test passes
H2     160 MHz layout 3 ps short before the ECO     the hold of the trees that fixed the
       stage, 96 cells resized; write selects at    cause (r25: depth 3, delay 3.31 ns) took
       global route: depth 9 and 7 (max), delay     0.58 mW at 160 MHz and was taken out;
       5.40 and 4.03 ns (133, 160 MHz)              write selects at global route now depth
                                                    10 and 9, delay 4.82 and 4.12 ns; the
                                                    160 MHz layout meets setup before the
                                                    ECO stage (+0.049 ns), which resizes
                                                    172 cells, and the 133 MHz one misses by
                                                    9 ps (19 cells); open in part
H3     global route minus sign-off on the 100       +0.072 and +0.646 ns at 133 MHz, -0.058
       worst ends: mean +0.247, worst +0.669 ns     and -0.234 ns at 160 MHz (``make
       at 133 MHz                                   compare-slack`` on r31, whose DEF is
                                                    r27's, and on r28); closed
H4     gates held open seen by no committed test    the unit benches catch control mutants 94
                                                    and 109/110 (``make units-fault``);
                                                    closed
=====  ===========================================  ===========================================

The ECO stage's count at 133 MHz rose from 3 in release 1.2 to 19 because
the global route's power recovery leaves paths at 0.2 ns, which the ECO
stage takes back to its 0.3 ns margin. At 160 MHz the capture registers,
held in place through the global route's repairs, leave the repair less to
work with, and the ECO stage resizes 172 cells where trial r26i's resized
4.

6. Not run and open
===================

- Power at 160 MHz: 26.21 mW against 26.05 mW, after four trials of the
  flow. The 160 MHz clock tree's extra level was not traced to its cause.
  At 160 MHz the global route's power recovery took back every move in
  r26e and r26i, which was not explained.
- Mutants: 28 of 30 against release 1.2's 29. Survivor 22 changes the
  element that the operation registers hold for operation 0, a write, and
  only a failing read's element is ever recorded, so the mutant changes no
  output (argued, not proved: the sign-off's proof did not decide it).
  Survivor 19 is release 1.2's mutant 17, and the control survivors are
  release 1.2's 93, 94, 102, 103 and 109 (here 93, 98, 103, 104, 110).
- H2 stays open in part, as section 5 gives.
- The worst paths of both grades are the readback of the self-test's
  failing word (+0.197 ns at 133 MHz), whose select comes from the
  register block's request and runs across the block to each test port,
  and then the test ports' word gate enables from the aimed-inversion
  registers, which hold still during a test. No exception is taken on
  them.
- The fault bench models faults in the memory models' storage only, and
  the self-test does not detect retention, read-disturb, decoder-delay or
  equal-parity coupling faults (the verification notes, section 2.4).
- Noise was not analysed beyond the layout tool's estimate, the extraction
  corners stay nominal x1.12 and x0.88, and equivalence holds ``scan_en``
  at 0, as in release 1.2.
