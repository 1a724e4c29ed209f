.. ============================================================================
.. specification.rst                Lubango-RCU block specification
.. ============================================================================

=============================
Lubango-RCU specification
=============================

1. Design
=========

Lubango-RCU is the uplink ranging and CINR measurement unit of a WiMAX
base-station baseband. The baseband carries three, one per sector. The block
is delivered as one flat hard macro on IHP SG13G2 in two speed grades of one
RTL, outline and pin list, closed at 133 MHz (7.5 ns) and at 160 MHz
(6.25 ns) at the slow corner (1.08 V, 125 C) with 5% OCV, with hold also met
at the fast corner. The design level and its top module are both named ``rcu``.

Tagged subcarriers enter on the sample stream. Ranging subcarriers are
written into four sample memories, one per antenna. When an opportunity is
complete, the differential unit reads the memories and forms conjugate
products of adjacent subcarriers. The correlation lanes add or subtract each
product into the accumulator file, with the sign taken from the code table.
The detector drains finished accumulators through two CORDIC engines and a
threshold test. Pilot subcarriers go to the CINR unit, which accumulates
per-user statistics in its own memory. The result unit converts detected
power and CINR to 0.25 dB adjustments, and the egress sends 64-bit records on
the result stream. Everything that is visible at the ports, with every
number that verification needs, is defined in the Lubango-RCU interface
document. This document gives the implementation.

2. Units
========

The top module instantiates the units below, one module per file.

==============  ================  ==========================================
Instance        Module            Function
==============  ================  ==========================================
``u_reset``     rcu_reset_sync    two-stage reset pipeline, test bypass
``u_ingress``   rcu_ingress       input slice, tag decode, energy squarers
``u_csr``       rcu_csr           registers, readback, table accesses
``u_sample``    rcu_sample_buf    opportunity assembly, four sample memories
``u_diff``      rcu_diff          conjugate products, one complex multiplier
``u_sign``      rcu_sign_fetch    code-table memories and sign reads
``u_seq``       rcu_corr_seq      pass, product and entry schedule
``u_lane``      rcu_lane          one-cycle accumulate, one per lane
``u_file``      rcu_acc_file      16 entries of 22-bit I and Q
``u_det``       rcu_detector      drain, two CORDIC engines, threshold
``u_cinr``      rcu_cinr          pilot pairing, runs, statistics memory
``u_result``    rcu_result        leading-one log, adjustments, records
``u_egress``    rcu_egress        record arbitration, output slice
==============  ================  ==========================================

The SRAMs, the clock gates (``rcu_clock_gate`` on ``sg13g2_slgcp_1``) and the
reset pipeline stand behind wrappers. The lane count L is the parameter
``LANES`` of the top, with a range of 2 to 6. It is chosen after the first
synthesis, as the count that comes nearest to the planned 31,000 cells while
the accumulate still meets timing at placement. Each lane adds correlation
throughput in proportion. The chosen value and the cell counts behind it are
given in the run records.

3. Clocks, modes and reset
==========================

3.1 Clock and modes
-------------------

There is one clock port, ``clk``. The constraints define two modes, as the
table below shows.

======  ===============  ==================  ==============================
Mode    Clock on clk     Period              Case analysis
======  ===============  ==================  ==============================
func    ``core_clk``     7.5 ns or 6.25 ns   test_mode 0, scan_en 0
shift   ``scan_clk``     40 ns               test_mode 1, scan_en 1
======  ===============  ==================  ==============================

The func period is that of the speed grade, 7.5 ns at 133 MHz and 6.25 ns at
160 MHz. Both grades share one set of constraints, which reads the period
from the variable ``FUNC_PERIOD``. The sign-off configuration of each grade
sets it for mode func, and ``make GRADE=133`` or ``make GRADE=160`` sets it
for the flow, with a build folder of the grade's own. The port budgets stay
in ns at both periods, since they come from the distance to the neighbours.
Capture in test uses the functional clock and has the same paths as func.
Uncertainty is 0.225 ns for setup and 0.05 ns for hold in both modes, with 5%
derates, early and late, on cells and nets.

3.2 Reset
---------

``rst_n`` is driven by a register in the baseband and arrives 3.75 ns after
the clock edge. It is sampled as data by the two flops of ``rcu_reset_sync``.
The first stage (``rst_early_n``) is used synchronously. It forces
``in_ready`` and ``out_valid`` to 0 and stops every memory access from the
edge at which ``rst_n`` is first sampled 0. The second stage (``clear_n``)
drives the asynchronous clear of every other flop through a buffered tree,
timed as recovery and removal. The clear therefore lands one cycle after the
ports and the memory enables have already gone quiet, so a clear that
reaches a port flop late in the cycle changes nothing that the receiver or the
MAC samples, and no memory enable moves in the cycle of the clear.

In test mode the pipeline is bypassed, so the clear follows ``rst_n``
directly. The scan test protocol holds ``rst_n`` at 1 in capture cycles, so
capture at the func period has the paths of func, and faults on the clear
pins are exercised at the shift clock, where shift mode times them.

Every functional clock gate is held open while ``rst_early_n`` is 0, through its test
enable, so that each gated register also sees clock edges during reset. The
clear alone sets them in silicon, but a simulation that starts with the clear
already low has no clear edge to act on, and the gated registers would keep
their start values.

Table writes and table readbacks leave the input slice ahead of the energy
stages, unless a ranging transfer waits in those stages, so a table write is
registered by the CSR one edge after it leaves the slice and the code
memory's input registers are loaded one edge later. A register readback is
sampled one edge after the CSR takes it, which lies after the effect of
every earlier transfer and before that of any later one.
This fixes which table writes survive a reset, as the interface document's
section on reset states.

3.3 Clock gating of release 1.2
-------------------------------

Release 1.2 clocks the holding registers of the control and result units
through clock gates of their own, where release 1.1 clocked them on every
edge and held them by an enable. Each new gate is an ``rcu_clock_gate``
with ``scan_en`` on its test enable, held open during reset as section 3.2
describes. Its enable is the OR of every condition under which one of its
registers changes, so that a register with a synchronous clear or a reload
keeps its behaviour exactly. The 15 gates are listed below with the
registers that each one clocks and the share of the workload's 113,117
cycles in which its enable is set. The shares were counted in a simulation
of the RTL workload on commit 95e40fc, with a counter on the enable of every
gate.

============================  ==================================  =====  ==================================  =======
Instance                      Registers                           Flops  Enable                              Duty
============================  ==================================  =====  ==================================  =======
``u_cinr/u_stat_gate``        stat_busy, stat_phase,              44     stat_take or stat_busy              0.011%
                              stat_user_q, stat_half_q,
                              stat_resp_data
``u_cinr/u_report_gate``      report_state, report_running,       28     report_take or a state other than   0.89%
                              report_target_q, sweep_user                REPORT_IDLE
``u_cinr/u_clear_gate``       clear_busy, clear_user              9      clear_busy                          0.23%
``u_cinr/u_launch_gate``      ram_enable, ram_write,              11     op_valid, ram_enable or             1.20%
                              capture_enable, ram_address                capture_enable
``u_csr/u_code_gate``         code_valid, code_write,             11     table_valid or code_valid           0.46%
                              code_memory, code_word
``u_csr/u_count_gate``        lone_pilots, broken_count,          48     broken, opp_start or a non-zero     0.004%
                              opportunities                              lone_count
``u_csr/u_request_gate``      request_tag, wait_register,         16     a table readback, a register or     0.029%
                              wait_stat, wait_table, rb_valid            statistics readback taken,
                                                                         record_now or rb_valid
``u_sign/u_order_gate``       running, pass, pair                 13     opp_start or sign_issue             9.17%
``u_sign/u_stage_gate``       stage_valid, stage_table,           18     code_valid, sign_issue, or a stage  37.11%
                              stage_memory, stage_byte                   that is valid or holds a table
                                                                         access
``u_sign/u_queue_gate``       queue_count, queue_head,            18     push or sign_pop                    18.33%
                              queue_tail
``u_seq/u_fill_gate``         fill_active, fill_pair, fill_pass   13     start_now, or take at fill step 7   9.17%
``u_seq/u_pass_gate``         issue_pass, handover_pass,          14     start_now, pass_end, last_write,    0.34%
                              bank_done, bank_handed                     handover or bank_release
``u_sample/u_assembly_gate``  loading, full, started,             13     accept, opp_start, samples_done or  0.77%
                              expect_symbol, expect_index,               broken
                              broken
``u_diff/u_tile_gate``        prologue, tile, pass                12     opp_start, or advance at step 25    3.06%
``u_result/u_level_gate``     position_q, fraction_q, zero_q and  40     state NORMALIZE or LEVEL            0.11%
                              level of u_log_a and u_log_b, 60
                              with u_log_s of revision 0x03
============================  ==================================  =====  ==================================  =======

The 316 flops took 1.64 mW on the workload in the sign-off of run r13, 5.2
uW each, while their values changed in a few cycles only. A gate costs
about 3.7 uW, so a group is gated where its flops hold in far more than
that share of the cycles. The pipeline registers of the differential unit
and the sequencer's product window load in 70 to 79% of the cycles and
stay behind the gates of release 1.1 (``u_diff/u_pipe_gate``,
``u_seq/u_head_gate`` and ``u_seq/u_tail_gate``).

Trial layouts of commit 95e40fc (trial r18d), built through the ECO stage
of each grade, took 25.05 mW on the workload at 133 MHz and 30.15 mW at 160 MHz in the
sign-off's power check, against 26.69 mW in run r13 and 32.39 mW in run
r14. At 133 MHz the flops took 10.71 mW against 12.27 mW.

The CINR unit's ``front_user`` moves onto the gate of the first pair-sum
stage (``u_cinr/u_stage1_gate``), which opens at each ``pair_take``, the
register's only load, so it needs no gate of its own. The ready pulse of a
statistics readback (``stat_resp_valid``) stays on the free-running clock,
since it must fall on the edge after it rises.

Three groups of registers hold values that differ from release 1.1 in
cycles where nothing reads them, as listed below.

- ``code_word`` and ``code_memory`` load with a table access only, since
  the sign fetch reads them only with ``code_valid``.
- ``stage_memory`` and ``stage_byte`` of a sign-read stage that holds no
  read keep their last values, since they are read only in a valid stage.
- The level units of the result unit take their item in NORMALIZE and
  LEVEL only and hold their levels through PACK. The item holds on its
  inputs until it is taken, so the record is the same.

4. Memories
===========

Seven single-port SRAM macros of the kit are used, each behind a wrapper, as
listed below.

============================  ================================  ==========================
Instance                      Macro                             Contents
============================  ================================  ==========================
``u_sample/u_ram0`` .. ``3``  RM_IHPSG13_1P_256x48_c2_bm_bist   samples of one antenna
``u_sign/u_ram0``, ``1``      RM_IHPSG13_1P_256x64_c2_bm_bist   code table, codes 0-127
                                                                and 128-255
``u_cinr/u_ram``              RM_IHPSG13_1P_256x64_c2_bm_bist   per-user statistics
============================  ================================  ==========================

The 256x48 macro measures 596.5 x 118.8 um and the 256x64 macro 784.5 x
118.8 um, so the seven take 0.563 mm2. The wrappers tie the BIST inputs
inactive and ``A_DLY`` to 1.

Word k of a sample memory holds subcarrier k of its antenna, symbol 0 in bits
23:0 and symbol 1 in bits 47:24, I above Q. A ranging write sets one half by
the bit mask. The write data is registered once before it fans out to the
two halves, so that the hold fix of each data bit is made once.

The code table is stored pair-major, so one read gives the sign of one pair
for 64 codes. The code-table and statistics memories write whole words, and
their ``A_BM`` is tied to ones.

At the slow corner the macros' clock-to-output is 5.3 ns. Their input hold
requirement reaches 1.07 ns on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR`` at the slow corner, and 0.53 ns on ``A_MEN`` at the fast corner.
Every macro output is therefore captured by a register at its pins with no
logic in between, every macro input is launched straight from a register, and
each input is budgeted one hold delay cell in the macro's channel (about
14,000 um2 in all).

5. Correlation
==============

5.1 Schedule
------------

An opportunity gives 864 products, and the sign of a product depends only on
its code and its pair. The 256 codes are processed in 32 passes of eight
codes. The file is split into two banks of eight entries, and a pass
accumulates into bank ``n mod 2`` while the detector drains the other.

Within a pass the products are issued pair by pair, so that one sign read
serves eight products. Each product is applied to the eight entries of the
active bank. In cycle t lane l takes slot ``s = t L + l`` of the pass, which
is entry ``s mod 8`` of product ``s / 8``. No two lanes touch one entry in one
cycle for L up to 8, so no hazard logic is needed. The first product of a pass
writes plus or minus the product instead of adding.

Where L does not divide 8, the lanes of one cycle can straddle two products
and two pairs. The sequencer therefore holds the current and the next product
with their sign bytes, and each lane selects by its slot. A pass takes
``ceil(6912 / L)`` cycles, and lanes whose slot lies beyond the pass idle in
its last cycle, so a pass never straddles two banks.

5.2 Accumulate
--------------

The accumulate is one cycle by architecture, so the lane count can change
without hazard logic. Entry selects, products and signs arrive from
registers. The cycle holds the 16:1 read of a 44-bit entry, the 22-bit add or
subtract on I and Q, and the write select.

Each lane registers the entry that it writes as a 4-bit number and a valid
bit, and the file decodes them beside each entry. The decode enables the
entry's own clock gate and picks the lane's sum in an L:1 AND-OR, so the
write select has no hold path. The sums arrive late in the cycle, and the
decode starts from registers. Its paths bind setup in both grades of the
trial layouts, as the end of this section gives.

The file read is an AND-OR in which each gate takes two entries of one
column, so an entry's read select drives one gate input in each of the 44
columns, far above the cells' fanout limit of 8. In the layout of run r10
placement's repair strung a single select register into a tree of up to
seven buffers and inverters in series, 2.29 ns from the register to the
first read-mux gate. Each lane therefore registers its read select in four
copies, one for each half of I and of Q, as listed below. A copy is held
as two one-hot groups of four flops, one for entry bits 1:0 (low) and one
for bits 3:2 (high). Beside the copy's columns the file forms each entry's
select as the AND of one bit of each group, and each of these 16 gates
drives eleven read-gate inputs. A lane that reads nothing, in an idle slot
or on the first product of a pass, clears its low group, so every select
of the lane is 0 and the sum is the product alone.

=====  =================  ============  ===================
Copy   Columns            Decode gates  Gate inputs of each
=====  =================  ============  ===================
0      Q bits 10:0        16            11
1      Q bits 21:11       16            11
2      I bits 10:0        16            11
3      I bits 21:11       16            11
=====  =================  ============  ===================

A lane thus holds 37 select flops, 32 for its read copies and 5 for its
write entry, where release 1.1 held 64 and 16. Synthesis keeps each flop
under its own name.

The number of copies was chosen on layouts of release 1.1 at 160 MHz, in
which each copy was a one-hot register of 16 flops. They were taken to
global route with two, four and six copies and otherwise alike (trial runs
r13a to r13c, in the record of runs r13 to r16). Their select trees are
compared below, from ``make select-trees``, with the delay from a copy's
output to its latest read-mux input at the slow corner and the block's
worst setup slack at global route.

======  ============  =======  ==========  ==============  ============
Copies  Select flops  Buffers  Depth,      Delay, max and  Worst setup
                               max, mean   mean (ns)       slack (ns)
======  ============  =======  ==========  ==============  ============
2       192           852      6, 3.53     1.46, 1.04      +0.500
4       384           692      3, 1.71     0.80, 0.50      +0.483
6       576           698      3, 1.19     0.59, 0.33      +0.391
======  ============  =======  ==========  ==============  ============

Two copies still leave trees six deep. Six copies, each within the fanout
limit, still get buffers for their wires and shorten the trees by less than
0.2 ns on average, which no path needs, while each copy costs about 6.9 uW
of clock and data power at 133 MHz on the workload, so 1.3 mW more than
four copies.

The split into two groups halves the read-select flops, which hold their
clock load in every cycle. Its trees are compared below with those of
release 1.1 at global route in both grades, from ``make select-trees``, on
the release layouts of runs r13 and r14 and on trial layouts of commit
9d01ea2 (trial r18e). The delay runs from a flop's output to its latest read-mux input
and so includes the decode gate, and the last two columns give the worst
setup path from the select flops and the block's worst setup slack. All
four layouts were timed afresh on their saved databases, which on the layout
of run r14 reads 0.05 ns below the +0.483 ns of its global route's own log.

=========  =======  ======  =======  ======  ==========  ==============  ==========  ===========
Layout     Grade    Select  Buffers  Decode  Depth,      Delay, max and  Select      Worst setup
                    flops            gates   max, mean   mean (ns)       path (ns)   slack (ns)
=========  =======  ======  =======  ======  ==========  ==============  ==========  ===========
r13        133 MHz  384     754      none    4, 1.89     0.98, 0.58      +0.887      +0.858
trial      133 MHz  192     643      402     3, 1.65     1.19, 0.70      +1.064      +1.064
r14        160 MHz  384     692      none    3, 1.71     0.80, 0.50      +0.433      +0.433
trial      160 MHz  192     479      469     3, 1.63     1.06, 0.77      +0.489      +0.489
=========  =======  ======  =======  ======  ==========  ==============  ==========  ===========

The decode gate takes the place of the first buffer level on the worst
select path. At 160 MHz that path passes two buffers in 0.50 ns in release
1.1 and one decode gate in 0.31 ns in the trial, and the trial's worst path
of the block is 0.06 ns better. Averaged over the flops the decode adds
0.13 ns at 133 MHz and 0.28 ns at 160 MHz. Repair copies some decode gates,
so each layout has more than the 384 of the netlist.

The trial layouts were then routed and taken through the ECO stage, and
the sign-off command's slack and power checks alone were run on them
(``--only power,slack``). Their figures are compared below with the
sign-off runs r13 and r14. Power is taken on the workload at the typical
corner, setup at the slow corner and hold at the fast one.

=====================================  =======  =========  =======  =========
Figure                                 r13      trial,     r14      trial,
                                                133 MHz             160 MHz
=====================================  =======  =========  =======  =========
setup, func, slow corner (ns)          +0.671   +0.841     +0.324   +0.338
hold, func, fast corner (ns)           +0.070   +0.065     +0.073   +0.079
power on the workload (mW)             26.69    24.25      32.39    29.66
clock tree power (mW)                  5.92     5.39       7.57     7.11
sequential power (mW)                  12.27    10.61      14.74    12.66
workload energy (uJ)                   22.64    20.57      22.90    20.97
cells that the ECO stage changed       none     none       7        57
=====================================  =======  =========  =======  =========

The sign-off's power of each instance is summed by group below, in mW. The
detector's registers are those outside its engines, with their clock gates
(section 6).

=================================  =======  =========  =======  =========
Group                              r13      trial,     r14      trial,
                                            133 MHz             160 MHz
=================================  =======  =========  =======  =========
lane read-select flops             2.639    1.738      3.173    2.048
lane write-select flops            0.654    0.241      0.797    0.285
detector's registers               0.451    0.062      0.541    0.072
clock tree buffers                 5.541    5.017      7.121    6.660
file's logic                       1.500    1.628      1.674    1.840
rest of the block                  15.906   15.559     19.080   18.756
total                              26.692   24.245     32.387   29.662
=================================  =======  =========  =======  =========

The change saves 2.45 mW at 133 MHz and 2.73 mW at 160 MHz, 9.2% and 8.4%.
The read select saves 0.90 and 1.13 mW, less than its halved flop count
suggests, since each flop of a low group changes in every issue cycle and
drives four decode gates, whose own power shows in the file's logic. The
clock tree takes 0.52 and 0.46 mW less for 194 fewer flops, with about as
many buffers as before (909 against 909 at 133 MHz, 952 against 960 at
160 MHz).

The write decode now binds setup in both grades. At 133 MHz the worst path
of the trial runs from a write-entry flop into an entry's clock gate
(+0.841 ns). At 160 MHz it runs from a write-entry flop through the decode
into an entry (+0.338 ns, 29 ends), ahead of the read select's high groups
(+0.370 ns) and low groups (+0.424 ns). On that path placement's repair
strung the decoded select, which drives about 45 loads, into seven
``sg13g2_buf_1`` in series (3.55 ns). The ECO stage of the 160 MHz trial
resized 51 cells and added 6 hold buffers, where that of r14 resized 6 and
added 1.

5.3 Sign fetch
--------------

For pass n and pair j the sign word is word ``108 h + j`` of memory
``n / 16``, with ``h = (n mod 16) / 8``, and the pass uses byte ``n mod 8``.
A table write or table readback from the CSR takes the memory first, and the
sign read is repeated in the next cycle.

5.4 Start and stall
-------------------

A correlation starts when the sample memories hold a complete opportunity
and the detector has finished the previous one. THRESHOLD, RANGING_TARGET and
the energy E are latched at the start. A pass does not start in a bank that
the detector has not yet released, so a full result path stalls the lanes at
the next bank switch and no result is lost.

6. Detection, CINR and results
==============================

After pass n ends, the detector reads its bank two entries a cycle through
its own read ports and runs two iterative 16-step CORDIC engines in vectoring
mode. Each engine takes one code at a time, so a pass drains in 84 cycles and 3
more for each detected code (section 7.2), far inside the next pass. The
threshold product ``H`` is formed serially after the start of a correlation,
long before the first pass ends.
THRESHOLD is loaded into a 16-bit shift register at the start, and each of
the 16 steps adds E when the register's lowest bit is set and then shifts it
right. The adder's select thus comes from a flop rather than through a 16:1
mux on the step count, at the same cycle count.

Port 0 reads the even entries and port 1 the odd entries, so each port
chooses among eight entries by bank and pair. The detector registers each
port's select one-hot over these eight, in four copies for the column groups
of section 5.2, so every select bit drives eleven gate inputs of the file's
AND-OR. The 64 flops are set at the edge that enters state READ with the new
bank and pair and cleared at the edge that leaves it, and a clock gate opens
for them at those two edges alone. The engines load only in READ, and at all
other times both ports read 0, so their gates stay quiet while the lanes
write. Release 1.1 decoded the entry number from the pair register into a
16:1 mux, whose select reached 171 loads through chains of
``sg13g2_buf_1`` (three in series and 1.47 ns on the worst path of run r13)
and whose lower levels switched with the lanes' writes. At global route the
trial layouts of commit 9d01ea2 take these selects through two buffers at
most, 0.76 ns at most from a flop to its latest gate input at 133 MHz and
0.71 ns at 160 MHz, and the worst path from the pair register gains 2.7 ns
at 133 MHz (+3.940 against +1.263 ns) and 1.8 ns at 160 MHz (+2.517 against
+0.751 ns). In the sign-off's timing of the routed trials (section 5.2) no
setup end of the detector lies below +1.0 ns at 133 MHz, and at 160 MHz
none below +0.44 ns, where the CORDIC step and the threshold product bind.

The detector's registers that hold through most of a correlation are
clocked through gates of their own, listed below. The state register and
the bank-release flop take the free clock.

=====================  ==============================================  =====  ==========================================
Clock gate             Registers                                       Flops  Open
=====================  ==============================================  =====  ==========================================
``u_product_gate``     threshold product, multiplier, its step count   55     at the start and for the 16 product steps
``u_context_gate``     pass bank, index, last flag and flag, pair      10     when a pass is taken and when a pair's
                                                                              second item is done
``u_step_gate``        CORDIC step count, the two compare results      6      in NEGATE, STEP and COMPARE
``u_count_gate``       detected count, idle flag                       10     at the start and when an item is taken
``u_select_gate``      port selects                                    64     at the edges into and out of READ
``u_engine0.u_gate``   x, y and z of the even engine                   64     in READ, NEGATE and STEP
``u_engine1.u_gate``   x, y and z of the odd engine                    64     in READ, NEGATE and STEP
=====================  ==============================================  =====  ==========================================

Each gate is an ``rcu_clock_gate``, open while the reset pipeline holds the
design (section 3.2). The enables are formed from the detector's state and
its handshakes with the sequencer and the result unit, and at global route
the trial layouts give them at least 3.0 ns of setup slack at 133 MHz and
2.2 ns at 160 MHz.

The CINR unit pairs pilots, forms the residual with eight 13-bit squarers of
its own, and accumulates each run of pairs of one user in a register. It
reads the user's word when a run starts and writes it back when the run
ends, so a single-port memory serves a user change at every pair. A pair
that starts a run of another user waits until no earlier pair is still in
the sum stages, at most two cycles, so the old run is final when the new
word is read and no read can meet a pending write-back. A statistics
readback of the user of the open run is answered from the run register. A
report first writes back the open run, then sweeps all users.

The result unit computes ``L(v)`` in three level units, each from the leading
one and a 32-entry table: ``u_log_a`` takes M or P, ``u_log_b`` takes R, and
``u_log_s`` takes the signal ``S = P - R``, which a 33-bit subtraction holds
at 0 when ``P <= R``. The power adjustment is the target less ``L(M)``, and
cinr is ``L(S) - L(R)`` (revision 0x03, section 19). The unit packs the
record, and serves the detector first and the CINR unit second. The egress sends a
readback record before a result record.

7. Throughput
=============

7.1 Correlation time
--------------------

A pass takes ``ceil(6912 / L)`` issue cycles, so at the chosen six lanes an
opportunity is correlated in 32 x 1,152 = 36,864 cycles (221,184
lane-cycles, 277 us at 133 MHz and 230 us at 160 MHz), well inside the 5 ms
frame. The interface
document's section 9 counts an opportunity from its last ranging transfer to
its summary record with ``out_ready`` held 1, and bounds N x L by 225,000,
which leaves 3,816 lane-cycles (636 cycles at six lanes) above the
correlation. The testbench takes N from the edge at which position 287 is
taken at the port to the edge at which the summary record is taken. It prints
the largest N of the workload run as ``FIGURE opportunity_cycles``, with
``FIGURE lanes``.

7.2 Cycle budget
----------------

Every cycle of N falls in one of the steps below. They are given for the
slowest opportunity of the workload run (opportunity 2) and for opportunity A
of the table_midway run, which 512 table writes and a table readback follow
on the stream. The steps were derived from the RTL and confirmed cycle by
cycle in simulation of both runs.

================================================  ============  ========  ============
Step                                              Unit          workload  table_midway
================================================  ============  ========  ============
input slice, energy stages 1 and 2, memory write  ingress       3         3
pilot ahead of position 287 starting a new run    ingress       1         0
opportunity complete, correlation start           sequencer     1         1
start step of the differential unit               differential  1         1
prologue, reads of subcarriers 0 and 1            differential  5         5
operand, product, sum and rounding registers      differential  4         4
head of the product window                        sequencer     1         1
sign reads repeated behind table accesses         sign fetch    0         505
issue, 32 passes of 1,152 cycles                  lanes         36,864    36,864
last accumulate and bank hand-over                sequencer     2         2
drain of pass 31, four pairs of 21 cycles         detector      84        84
detected codes of pass 31, 3 cycles each          detector      3         3
summary conversion                                result        4         4
egress slice and port transfer                    egress        2         2
N                                                               36,975    37,479
N x 6                                                           221,850   224,874
margin to 225,000 in lane-cycles                                3,150     126
================================================  ============  ========  ============

In the workload run a pilot that starts a run of another user waited one cycle
in the second energy stage, so position 287 reached stage 1 one cycle late.
Opportunity 0 has the same wait and no detected code in pass 31 (36,972
cycles), and opportunity 1 has no wait and one detected code (36,974 cycles).

The differential unit starts at step 21 of a tile before tile 0. Its five
prologue steps read and capture subcarriers 0 and 1, and the first product
then passes four registers before the window takes it. The first sign byte
lands six cycles after the start, five cycles ahead of the first product, so
the sign fetch is normally not on the path. In the table_midway run the 513
accesses are served one a cycle from the third edge after position 287.
Three are served before the sign fetch runs, and the other 510 each hold back
the first sign read by a cycle, of which the five-cycle lead hides five.

All 36,864 issue cycles follow each other without a gap, since the product
window and the sign queue stay ahead of the lanes and the detector releases
each bank long before the next switch. The lanes write the last slots one
edge after their issue, and the detector takes the bank at the next edge.
Each pair of pass 31 then takes a load cycle, the negate step, 16 CORDIC
steps, the compare and one emit cycle for each of its two codes. A detected
code holds its emit cycle for 3 more cycles while the result unit converts the
record, and the summary then takes the four cycles of the result unit. The
workload's opportunity 2 detects code 248 and table_midway's opportunity A
code 250 in pass 31.

The start never waits for the detector. From the last sample read to the
summary the workload run and the stream of section 7.3 with all codes
detected take 108 to 132 cycles, while the next opportunity needs at least
288 cycles to load.

7.3 Worst case
--------------

The terms of the budget that the interface document allows to vary are listed
below with their bound per opportunity at six lanes. The remaining steps add
up to 36,971 cycles.

=================================================  =========  ==============================
Term                                               Bound      Source of the bound
=================================================  =========  ==============================
pilot ahead of position 287 starting a new run     2          interface document, 6.1
detected codes of pass 31                          24         8 codes of 3 cycles
CINR conversion ahead of a detector item           27         9 items of 3 cycles
readback record sent ahead of a result record      9          9 items of 1 cycle
table accesses meeting a sign read                 unbounded  one cycle for each
transfers held ahead of position 287               unbounded  length of the hold
=================================================  =========  ==============================

With the bounded terms at their bounds, N is at most 37,033 cycles (222,198
lane-cycles), 467 cycles inside the limit. A stream with threshold 0, in which
all eight codes of pass 31 are detected, measured 36,995 cycles. The CINR and
readback bounds are derived from the result unit and the egress and were not
simulated.

A table access delays the correlation by at most one cycle for each sign read
that it meets, and a short run of accesses costs nothing, since the sign bytes
lead the products. The streams below were written from the reference model
for this budget and simulated with the testbench, and are not among its test
cases. Each follows one opportunity with one code detected in pass 31.

===============================================  ========  =====  ======  ========
Table accesses after position 287                Meeting   Added  N       N x 6
===============================================  ========  =====  ======  ========
512 writes and a readback (table_midway)         510       505    37,479  224,874
530 writes at once                               527       522    37,496  224,976
600 writes at once                               597       592    37,566  225,396
13 writes after 10,000 idle transfers            8         0      36,974  221,844
20 writes after 10,000 idle transfers            15        7      36,981  221,886
runs of 5 writes and 1 idle, 40,000 transfers    8,066     0      36,974  221,844
runs of 10 writes and 1 idle, 40,000 transfers   28,801    1,154  38,128  228,768
===============================================  ========  =====  ======  ========

The first sign read of a correlation has a lead of five cycles, and the sign
read met within a pass had a lead of eight, so a single run of accesses costs
its length less that lead. Table writes during a correlation are allowed
by the interface, which bounds only the cycles that they add (the interface
document, section 9). For this opportunity a run of more than 534 writes
directly behind position 287 exceeds the limit, and so do runs of ten writes
between single idle transfers.

Transfers held ahead of position 287 count in N as well. With a pilot between
a ``REPORT`` write over 256 users and position 287, position 287 waited 2,050
cycles in the input slice, and N was 39,024 (234,144 lane-cycles). The limit
therefore holds only where the table accesses that meet a correlation and the
waits of earlier transfers add up to no more than 467 cycles at six lanes.
The interface document's section 9 states this condition for the stream.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of 1.6:1 with the long edge west, sized so that
standard-cell area plus macro area over core area is 52% on the scan-inserted
netlist at the floorplan. It is set at RTL freeze and never grown. The first
estimate was 31,000 cells of about 15 um2 (0.47 mm2) with 0.563 mm2 of macros,
a core of about 1.99 mm2 (1,115 um by 1,785 um).

The outline was derived from the scan-inserted netlist of the RTL freeze,
with each flop counted at the area of its scan twin. At six lanes the cells
took 533,337 um2 and the macros 562,941 um2, so the core had to hold
2,108,227 um2 at 52%. With margins of 10.08 um and 11.34 um between core and
die (whole sites and rows), a core width of w keeps the die at 1.6:1 when
w (1.6 (w + 20.16) - 22.68) equals that area. Rounded to whole sites of 0.48
um and whole rows of 3.78 um, this gives a core of 1,144.80 um by 1,840.86 um
and the outline below.

The floorplan's settings hold these figures as fixed values, so a later
netlist change moves neither the die nor the rows, straps, pins and supply
sources that follow from it. The floorplan reports the utilization that the
netlist reaches in the frozen core, and the floorplan check fails on any
other die or core. The outline's figures are listed below. The compact
derivative of release 1.6 has an outline of its own, sized alike at 62%
(section 17.2); this outline stays the one of both grades.

==============================  ==========================
Figure                          Value
==============================  ==========================
die                             1164.96 x 1863.54 um
die area                        2,170,950 um2
core                            1144.80 x 1840.86 um
utilization at the floorplan    52.01% (release 1.0),
                                53.14% and 53.24% (release
                                1.1, 133 and 160 MHz),
                                52.56% and 52.64% (release
                                1.2), 55.29% and 55.31%
                                (release 1.3)
==============================  ==========================

8.2 Bands
---------

The macros leave the west side to the pins and the logic. All seven are
horizontal strips flush with the east core edge, in facing pairs so that
every pin edge opens onto a channel whose mouth faces west. The core is split
into three bands, as the table below shows.

======  ==================================================================
Band    Contents, from the north
======  ==================================================================
north   S0 (pins south), channel A, S1 (pins north), S2 (pins south),
        channel B, S3 (pins north); ingress and differential unit west
middle  lanes and accumulator file at the centre, detector east of the file,
        sequencer and sign registers beside the lanes, result unit and
        egress south-west
south   C0 (pins south), channel C, C1 (pins north), channel D, T0 (pins
        north); CINR unit in channel D and west of it
======  ==================================================================

S0 to S3 are the sample memories, C0 and C1 the code-table memories and T0
the statistics memory. The kit's memories have all their signal pins on one
long edge, south in orientation R0, so a strip with its pins north is placed
mirrored (MX). S1 and S2 stand back to back, 10 um apart. The channels
started at 70 um and were sized from the first congestion map, as listed
below.

=======  ========  =========  =======================================
Channel  Width     Length     Pins that open onto it
=======  ========  =========  =======================================
A        70 um     596.5 um   S0 and S1
B        70 um     596.5 um   S2 and S3
C        84 um     784.5 um   C0 and C1
D        70 um     784.5 um   T0
=======  ========  =========  =======================================

Channel C carries two 64-bit memories' pins, and at 70 um its trial route
overflowed on 14 gcell edges along the pin edges and at the mouth, so it is
84 um wide. The bands are 625.1 um (north), 705.4 um (middle) and 510.3 um
(south). No rows lie within 5 um of a memory. The three rows next to each
pin edge hold the capture registers, which the flow places at their pins,
and a hard blockage over the rest of each channel keeps other logic out so
that the routes keep room along it and at its mouth. The capture rows are
counted from the first whole row beyond the halo, and the blockage starts on
the far edge of the third row, so that every capture register stands legal
in its rows from placement on. The clock-tree stage takes the blockages out
again, so that the hold delay cells of the memory inputs find room in the
channels. Metal5 over the macros is shared by their power straps and
east-west signal routes.

Two groups of cells are held in row stripes west of the macros, each stripe
three rows high with a free row between for their buffers. The differential
unit stands west of S0 to S3, across the mouths of channels A and B. The
registers that drive the inputs of C0 and C1 stand west of channel C, in its
rows. Placed by their logic in the middle band, these registers and their
buffers stood north of C0, and each input net went round the west end of C0,
up to 2 mm for 0.3 mm of half-perimeter. A tree buffer whose cluster centre
falls on a memory is moved to the memory's west end, from where it reaches
loads on both sides without a detour.

8.3 Pins
--------

The west edge carries 182 pins on Metal3 in the inner receiver's order, from
the north end: ``in_data[95]`` down to ``in_data[0]``, ``in_tag[15:0]`` MSB
first, ``in_valid``, ``in_ready``, ``out_valid``, ``out_ready``, ``clk``,
``rst_n`` and ``out_data[63:0]`` MSB first. The east edge carries the 37 test
pins within the middle band, where no macro touches it: ``test_mode``,
``scan_en``, each ``scan_in`` next to its ``scan_out``, and below them
``mbist_start``, ``mbist_done`` and ``mbist_fail``, which release 1.3 adds
without moving the others.

8.4 Spare cells
---------------

Spare cells allow a change after tape-out in the metal layers alone. They
stand in 73 groups, each fixed in two adjacent rows over 23.5 um, with the
cells listed below. The groups hold 730 gates and flops and 219 tie cells,
12,583 um2 in all, 1.8% of the other standard cells of the final layout.

==================  =====  ===============================================
Cell                Count  Use
==================  =====  ===============================================
sg13g2_sdfrbpq_1    1      scan flop with clear, as the design's flops
sg13g2_mux2_1       1      two-input multiplexer
sg13g2_xor2_1       1      exclusive-or
sg13g2_a22oi_1      1      AND-OR-invert, two and two inputs
sg13g2_a21oi_1      1      AND-OR-invert, two and one inputs
sg13g2_nand2_1      1      two-input NAND
sg13g2_nor2_1       1      two-input NOR
sg13g2_inv_1        2      inverter
sg13g2_buf_2        1      buffer
sg13g2_tielo        3      tie cells for the inputs, eight loads at most
==================  =====  ===============================================

Every input is tied low, the outputs are open, and the layout repairs leave
the gates, the tie cells and their nets as built. The flops have their
clear, data, scan input and scan enable tied low, so they sit in clear. They
take ``clk`` through spare clock gates that stay shut, as described below,
and a change needs their data and clear wires and the gate's enable. They
stay off the scan chains (section 10).

The groups are made after the first global placement, on a checkerboard
lattice of 140 um, each at the nearest free spot, and groups are added where
a row lies farther than 150 um from a group. The distance is Manhattan
distance, the sum of the horizontal and vertical offsets, from a point on a
row's centre line to a group's centre, the measure that suits the router's
horizontal and vertical wires. The capture registers fill the capture rows
but for one gap at each memory's control pins, which takes a group. Each
channel also holds groups along its middle, at most 250 um apart, each in a
notch cut out of the channel's blockage. The spare report finds the distance
exactly for every free row. In the final layouts of runs r10, r13 and r14
the farthest point outside the channels lies 145.7 um from a group, and the
farthest point of a channel's rows 134.1 um.

The clock tree stage puts the 73 spare flops behind eleven clock gates
(``sg13g2_slgcp_1``). The flops are split into patches by halving them
across the wider side of their spread until no patch holds more than seven.
Each patch gets a gate, a flop of the spare kind held in clear whose output
drives the gate's enable, and a tie cell for their other inputs. These cells
start at the centre of the patch and are legalized before the tree is
built. The gates stay shut, so the spare branches of the tree never switch.
The timer does not know the value of the enable flop, so it times the spare
flops as clocked, and the sign-off's setup, hold and clock-pin slew checks
hold for them as for any register. A change that uses a spare flop cuts its
gate's test enable (``SCE``) from the tie net and joins it to the output of
a spare inverter nearby, whose input is tied low.

Tying the clocks off more simply fails the sign-off. A flop whose clock pin
is tied low has no clock, and a gate whose enable is tied low passes the
constant to its output. In either case ``check_setup`` reports the 73 clock
pins as unclocked, as it did on the final layout of run r10 with the pins
tied in place, and the sign-off requires a clean ``check_setup``. Left on
the tree, as in run r10, the spare flops are clocked on every cycle. On the
placement of run r10 the tree holds 27 buffers that serve spare flops alone,
and a tree built there without the spare flops has 847 buffers and 168.8 mm
of wire against 872 and 181.4 mm. Their cost is therefore mostly the wire
and the flops' own clock pins rather than buffers.

The choice was made on one trial. The trial layout repeats the placement of
run r10 exactly, with the spare gates as the only change, and was routed,
repaired and signed off for timing and power. Its figures are compared with
those of run r10 below. Power is taken on the workload at the typical corner,
latency and skew at the slow corner, and clock slew at the typical corner.
The tree figures come from ``make clock-levels`` at the clock tree stage.

=====================================  ===========  ===========
Figure                                 run r10      trial
=====================================  ===========  ===========
power on the workload (mW)             25.23        24.43
clock tree power (mW)                  5.99         5.60
sequential power (mW)                  10.65        10.24
tree buffers                           872          923
buffers serving spare flops alone      27           59
clock latency (ns)                     1.572        1.569
clock skew (ns)                        0.212        0.146
clock slew at typical (ps)             63.2         52.6
setup, func, slow corner (ns)          +0.776       +0.686
hold, func, fast corner (ns)           +0.031       +0.032
=====================================  ===========  ===========

The spare gates are kept. They save 0.80 mW on the workload, 3.2% of the
block's power, and every timing check of the sign-off passes. The tree grows
by 51 buffers, which stand on branches that do not switch. The setup slack
of the trial is 0.09 ns lower on a read-select path into the accumulator
file, which is within the spread that the tree builder gives between
layouts (section 10).

9. Power grid
=============

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The TopMetal1 straps run the full height of the block and are its
power pins, so the chip grid on TopMetal2 can drop onto them. Metal5 straps
cross every macro to join its Metal4 supply pins. No block shape is on
TopMetal2, so the kit's TopMetal2 spacing rule has nothing to judge inside
the block. Static IR drop must stay within 3% on each rail with the
workload's activity.

10. Clock tree and scan
=======================

The tree is rooted at a buffer beside the ``clk`` pin and built within the
Liberty fanout limit of 8, in clusters of eight with the skew bounded at
0.1 ns (0.2 ns at 6.25 ns) and the slew at the register clock pins aimed at
0.15 ns at the slow corner. The builder keeps about 0.12 ns of its skew
limit in reserve for routing, so at 0.1 ns it padded the free-running
levels above the clock gates. On revision 0x03's 160 MHz placement the
limit of 0.2 ns took the tree from nine levels and 5.17 mW in its buffers
to eight and 4.55 mW on the workload (runs r56 and r59). The skew between
the flops is then 0.41 ns at the slow corner, against 0.22 ns in release
1.6's 160 MHz layout. The seven macro clock pins hang on an early branch, about 0.5 ns
ahead of the flops' mean at the slow corner (0.45 ns aimed on placement
estimates), which helps both the memories' read path and their input hold.
At 6.25 ns the read data into the capture registers binds setup, while the
memory inputs keep over 2 ns of setup, so the lead was raised from the
0.22 ns of release 1.0. Each memory clock pin has its own buffer beside the
driver of an earlier net of the tree, so the upper nets carry no memory
wire. The net is
chosen with its wire measured round the west end of any memory in the way,
so that no memory clock wire runs round a memory. The buffers that fed the
pin before are removed, and so is any chain that a memory buffer leaves
without a load when it moves to a better net. One such chain stayed in the
tree of run r10 (``clkbuf_leaf_24_clk``), driving no sink. Registers on port
paths are kept within the port-skew window, which is 3% of the period or
0.5 ns, with macros. The routed trees of release 1.2 measure 1.47 ns of
latency and 0.26 ns of skew at 133 MHz (run r19) and 1.37 ns and 0.27 ns at
160 MHz (run r20) at the slow corner in the sign-off, with 94 and 92 ps of
slew at the register clock pins at the typical corner, where the sign-off
allows 150 ps.

The tree is deeper than its sinks need (4,594 in run r10, 4,909 in release
1.1 and 4,715 in release 1.2), because the builder balances the registers
behind the functional clock gates (3,889 behind 56 gates in release 1.1,
4,350 behind 76 in release 1.2) against the sinks without a gate. The widest
gates, such as the capture gate of the sample
memories with 192 registers, take up to 0.87 ns from their clock input to
their registers, and the earliest gate is reached 0.76 ns after the port, so
the other sinks must wait about 1.6 ns as well. The builder makes that wait
out of depth. It builds a second tree for the sinks without a gate and hangs
it below leaf buffers of the gates' tree, which is why a leaf buffer drives
buffers of an upper level (``clkbuf_leaf_0_clk`` drives
``clkbuf_4_1__f_clk`` in run r10). This is the builder's balancing and not
a fault of the tree's construction. On the placement of run r10, a tree
built without the gates' insertion delay gives the registers without a gate
five levels and 0.87 to 0.96 ns, but those behind the gates 1.27 to 1.88 ns,
a skew of 1.0 ns.

The clock levels report (``make clock-levels``) traces the tree from the
port and gives, for each class of sink, the buffers between the port and
the pin and the latency at the slow corner. Clock gates are not counted as
buffers. The report fails where the tree can't be traced, a class has no
sinks or a buffer drives no sink. The table below gives the routed layouts
of run r10, of release 1.1 (runs r13 and r14) and of release 1.2 (runs r19
and r20), with extracted wires. From release 1.1 on, the spare flops
include the eleven flops that hold the spare gates shut, and the plain
registers include the lanes' read selects.

================  =======  =====  ==================  ==========  ==========
Class             Layout   Sinks  Buffers (min,       Latency     Latency
                                  mean, max)          mean (ns)   max (ns)
================  =======  =====  ==================  ==========  ==========
plain registers   r10      625    8, 8.98, 9          1.552       1.673
gated registers   r10      3,889  7, 7.70, 8          1.580       1.650
memories          r10      7      7, 7.71, 8          1.353       1.468
spare flops       r10      73     8, 8.90, 9          1.543       1.633
plain registers   r13      929    7, 7.97, 8          1.462       1.584
gated registers   r13      3,889  6, 6.64, 7          1.464       1.591
memories          r13      7      4, 5.00, 6          0.938       1.072
spare flops       r13      84     6, 6.90, 8          1.469       1.545
plain registers   r14      929    10, 10.26, 11       1.706       1.727
gated registers   r14      3,889  8, 8.89, 10         1.706       1.758
memories          r14      7      6, 7.29, 9          1.191       1.290
spare flops       r14      84     8, 9.11, 10         1.693       1.748
plain registers   r19      274    7, 7.76, 8          1.442       1.473
gated registers   r19      4,350  6, 6.43, 7          1.477       1.611
memories          r19      7      5, 5.29, 6          1.027       1.090
spare flops       r19      84     6, 6.38, 8          1.463       1.541
plain registers   r20      274    7, 7.00, 7          1.370       1.474
gated registers   r20      4,350  5, 5.97, 7          1.377       1.492
memories          r20      7      4, 4.57, 6          0.886       1.137
spare flops       r20      84     6, 6.00, 6          1.378       1.414
================  =======  =====  ==================  ==========  ==========

The registers' skew in this report is 0.213 ns in run r10, 0.263 ns in
r13, 0.249 ns in r14, 0.249 ns in r19 and 0.267 ns in r20, and the trees
hold 872, 916, 967, 973 and 925 buffers. The memories lead the registers'
mean by 0.53 and 0.52 ns in r13 and r14 and by 0.45 and 0.49 ns in r19 and
r20, for the aim of 0.45 ns on placement estimates. The spare-gate trial on
the placement of run r10 measured 1.569 ns of latency and 0.146 ns of skew
at the sign-off.

In release 1.1 the builder, at the libraries' own slew aim of 84 ps, made
the 160 MHz tree two to three levels deeper than the 133 MHz one on the
same settings, with 0.24 ns more latency, and the two trees took 7.57 and
5.92 mW on the workload in the sign-off. Its depth moves with the period
alone. On the placement of run r14, with nothing else changed, it built 7
to 9 levels at 6.6 to 7.5 ns, 9 to 11 at 6.2 to 6.4 ns and 8 to 10 at
6.0 ns, and its skew and timing options did not change the tree at
6.25 ns. A slew aim of 0.15 ns lets each leaf buffer drive its eight pins
with a smaller cell and fewer levels. Aims of 0.12, 0.15 and 0.20 ns were
laid out through the ECO stage on the release 1.1 RTL in both grades
(trials r18a to r18c, in the record of runs r17 to r24), and 0.15 ns took
the least power at 160 MHz and within 0.05 mW of the least at 133 MHz, as
listed below with the sign-off's power check.

=========  ==========  =============  ==========  =============
Slew aim   133 MHz     133 MHz clock  160 MHz     160 MHz clock
           total (mW)  tree (mW)      total (mW)  tree (mW)
=========  ==========  =============  ==========  =============
84 ps      26.69       5.92           32.39       7.57
0.12 ns    26.23       5.45           31.41       6.61
0.15 ns    26.01       5.19           30.58       5.91
0.20 ns    25.96       5.15           30.99       6.26
=========  ==========  =============  ==========  =============

The builder's result moves with small changes. Taking the 73 spare flops off
the tree on the placement of run r10 moved the registers' mean latency at the
clock tree stage from 1.60 to 1.47 ns. Four of the builder's settings were
tried on that placement: a skew limit of 0.15 ns, a slew aim of 0.15 ns,
``sg13g2_buf_16`` for the inner buffers and a buffer spacing of 500 um. They
moved the mean latency between 1.44 and 1.60 ns and the skew between 0.11
and 0.23 ns. With the spare flops off the tree, the skew limit and the slew
aim moved the latency the other way, and ``sg13g2_buf_16`` lowered it both
times but raised the skew by 0.07 to 0.09 ns both times. None was kept for
release 1.1, and the slew aim was taken up for release 1.2 by its power,
as above.

Every flop is a scan flop. Sixteen chains of about equal length are stitched
by location after the first global placement. The 73 spare flops (section
8.4) are made after the stitching. They and the flops that hold the spare
gates shut are on the clock tree, behind those gates, but stay off the
chains, with scan enable and scan input tied low. ``scan_en`` and the
clear get their own buffer trees of six to eight levels, which later
repairs keep as built. Their leaf clusters hold eight loads and their inner
buffers drive four. No cluster takes loads from two memory channels, and the
last buffer of a channel's part stands at its mouth, because a net with pins
in two channels runs round the memory between them. Tree nets that span more
than 400 um are routed at double spacing, and a top branch that reaches
farther than 800 um from the driver gets a repeater halfway, to keep the
crosstalk on the clears low. Clock gates take ``scan_en`` on their test
enable.

Release 1.5's trees were built with the same settings on the new
placements. At 160 MHz the tree still has nine levels of buffers and gates,
one more than release 1.2's, and its cells take 5.09 mW against 4.82 mW.
The builder keeps back about 120 ps of the 0.1 ns skew limit for later
changes, so it balances with no room and pads the free-running part of the
tree, and its depth steps with small changes of the sinks, such as the
self-test's twelve gates. The probes and trials are in the record of runs
r39 to r44.

11. Timing budget
=================

The paths that set the architecture are estimated below at the slow corner,
against 7.5 ns less 0.225 ns uncertainty and the 5% derate. At 6.25 ns each
has 1.25 ns less. The placed timing in the run records replaces them.

================================================  ==========  =================
Path                                              Estimate    Note
================================================  ==========  =================
accumulate: file, 16:1 read, add, write select    5.5 ns      one cycle
macro read: clock-to-output, capture register     5.9 ns      capture at pins
input port to first register                      4.3 ns      3.0 ns outside
last register to output port                      3.9 ns      3.4 ns outside
CORDIC step: shift, two adds, angle add           4.5 ns      iterative
================================================  ==========  =================

12. Verification
================

The reference model follows the interface document bit for bit and writes
the test inputs and expected records. The self-checking testbench is written
from the interface document, independently of the RTL. Its runs cover the
sustained workload, back-pressure on both streams, configuration and
readback, the CINR cases, broken opportunities, the reset in mid-traffic and
at its minimum length, and a table rewrite during correlation. A separate
test runs the RTL against the model at every lane count from 2 to 6. The
design review table names the test that covers each finding.

13. Sign-off
============

There is one level, ``rcu``, signed off once for each speed grade. The
configurations ``rcu`` (133 MHz) and ``rcu_160`` (160 MHz) each include the
locked limits file of their name, which differ only in the func period, and
a common part with the memories' views, the scan insertion and the supply
feed points. Each names the modes func and shift, the clock port ``clk``, the
port prefixes of the interface document, its grade's layout and a workload
at its grade's period. The sign-off record holds the figures of both.
Each configuration adds release 1.5's goals: setup of 0.15 ns at the slow
corner, hold of 0.05 ns at the fast corner and the power on the workload
(21.90 mW at 133 MHz, 26.05 mW at 160 MHz). Release 1.4 signed off its
metal change with the configurations ``rcu_eco`` and ``rcu_160_eco`` of
commit 0953d4b (section 16.2), which release 1.5 no longer holds.

Release 1.6 adds the level ``rcu_compact``, the compact derivative of the
133 MHz grade (section 17). Its configuration includes its own locked
limits file, the 133 MHz grade's limits with the die area at most
1,940,000 um2, and the common part without the supply feed points, which
it names for its own outline. Its goals are setup of 0.15 ns at the slow
corner, hold of 0.05 ns at the fast corner and the power on the workload
at most 21.52 mW (release 1.5's 21.31 mW plus 1%). The standard outline's
feed points stand in a file that both grades include.

14. Power
=========

14.1 Measurement
----------------

The block's power is measured on the workload run of the testbench
(``test=workload``), three back-to-back opportunities in 113,117 cycles,
with the clock at the grade's func period. ``make power-report`` takes the
netlist of a saved layout stage and runs the workload on it at gate level
from reset, with the cells' functions from their Liberty views, and writes
the activity of every cell pin. The stage's DEF is then read with the cells'
and memories' views at the typical corner (1.20 V, 25 C). A routed layout is
extracted with the platform's rules at the typical corner's capacitance, as
the sign-off extracts it, and an earlier stage takes the placement
estimate. Every pin is set to its own activity from the simulation, or to
its net's where the simulation writes none, as on the memory pins, and
every instance's power is computed from those activities. The power runs
in OpenROAD, whose engine gives the sign-off's figures (section 14.7).

The power engine keeps a set activity only where its own propagation
reaches, which starts from the inputs and never crosses a clock-to-output
arc. The memories' A_DOUT arc is therefore read as combinational, since
the memory outputs and the registers that capture them would otherwise
keep an activity of 0. No clock is defined in the power session, because
the engine gives the clock's own rate to any pin of a clock network that it
does not reach, and the ports take their drive and load from the func
constraints.

Each report fails where no pin is annotated or fewer than 99% are, where
the engine holds another activity than the simulation's on an annotated
pin, where the clock does not toggle, or where a unit of section 2 has no
cell. ``make power-report-fault`` shows each of these failures on a bad
input, and the activity table failing on a file without the block's scope
and on a line it cannot read.

A layout of an older commit is run with the testbench and cases of its own
commit, from a checkout named by ``BENCH_DIR``. The locked bench of
revision 0x02 fails release 1.3's netlist on the ID register, and its
activity file is then not taken, although it equals the one from release
1.3's own bench byte for byte.

On the final layouts of release 1.3, with two reports running at once, the
workload's run took 8.0 to 9.9 minutes on four threads with 1.6 GB of
memory, and the extraction and power session 60 to 69 s with 1.1 GB.
Glitches are not simulated, since the cells have no delay in the
simulation, as in the sign-off.

14.2 Attribution and classes
----------------------------

Each cell counts in one line of the unit table by the rules below, applied
in this order.

- The spare cells, their clock gates and the flops that hold those gates
  shut, whose names begin with ``spare_g``, make the spare line.
- The other buffers, inverters and clock gates reached from ``clk`` make
  the clock tree line, each with the net that it drives.
- A cell whose name begins with a unit's instance, such as
  ``u_file.g_entry[3].value[5]`` or ``u_file._12345_``, belongs to that unit.
  The lanes are ``g_lane[0]`` to ``g_lane[5]``.
- Any other cell takes the unit most common among the cells that it
  drives, where an unnamed load counts with the unit that it took in turn
  and a stream output port with the unit that drives it (``out_*`` the
  egress, ``in_ready`` the ingress).
- A cell that still has no unit, such as a buffer ahead of a scan output,
  takes the unit most common among its drivers, traced back alike. The
  stream inputs count with the ingress and the egress, and ``rst_n`` and
  ``test_mode`` with ``u_reset``.

Ties go to the earlier line of the unit table. Each cell's power is also
split into the classes below, which add up to the total.

====================  ========================================================
Class                 Contents
====================  ========================================================
clock tree            internal and switching power of the clock buffers and
                      clock gates, the switching power including the clock
                      pins that their nets load
register clock pins   the flops' internal power computed again with every
                      pin but the clock pin held still at its own duty
register data         the rest of the flops' internal power, and the
                      switching power of the nets that they drive
logic                 internal and switching power of all other cells
memories              internal and switching power of the seven memories
leakage               leakage of every cell
====================  ========================================================

14.3 Power by unit
------------------

The table below gives the power of each line on the final layouts of runs
r13 (133 MHz) and r14 (160 MHz), with the part in the flops' clock pins.

=============  =====  ========  ==============  ========  ==============
Line           Flops  r13 (mW)  r13 clock pins  r14 (mW)  r14 clock pins
=============  =====  ========  ==============  ========  ==============
``u_reset``    2      0.006     0.006           0.007     0.007
``u_ingress``  759    0.343     0.038           0.401     0.046
``u_csr``      251    0.257     0.214           0.305     0.257
``u_sample``   347    0.719     0.116           0.867     0.140
``u_diff``     410    2.971     0.571           3.597     0.689
``u_sign``     254    0.300     0.175           0.363     0.210
``u_seq``      174    0.500     0.256           0.588     0.307
lane 0         106    0.641     0.300           0.778     0.361
lane 1         106    0.646     0.300           0.787     0.361
lane 2         106    0.628     0.300           0.775     0.361
lane 3         106    0.627     0.300           0.756     0.361
lane 4         106    0.625     0.300           0.756     0.361
lane 5         106    0.616     0.300           0.740     0.361
``u_file``     704    6.792     0.741           7.980     0.890
``u_det``      213    0.356     0.265           0.426     0.318
``u_cinr``     830    0.373     0.315           0.459     0.378
``u_result``   108    0.138     0.126           0.166     0.151
``u_egress``   130    0.006     0.006           0.007     0.007
clock tree     0      5.956     0.000           7.616     0.000
spare cells    84     0.022     0.000           0.027     0.000
total          4,902  22.522    4.630           27.400    5.566
=============  =====  ========  ==============  ========  ==============

The accumulator file takes the largest share, most of it in its logic
(5.32 mW at 133 MHz), which holds the lanes' 16:1 reads and the write
selects. The clock tree comes second. Nearly half of each lane's power lies
in its flops' clock pins, most of that in the free-running read-select
copies.

14.4 Power by class
-------------------

The classes are listed below in mW for the final layouts and for the
global route stages of the same runs. The global route's estimate comes
within 0.3% of the final layout's total in both grades.

===================  =========  ================  =========  ================
Class                r13 final  r13 global route  r14 final  r14 global route
===================  =========  ================  =========  ================
clock tree           5.977      6.113             7.642      7.802
register clock pins  4.630      4.630             5.566      5.566
register data        3.394      3.372             4.070      4.042
logic                8.067      7.960             9.580      9.383
memories             0.443      0.443             0.532      0.531
leakage              0.010      0.010             0.010      0.010
total                22.522     22.529            27.400     27.335
===================  =========  ================  =========  ================

14.5 Register groups
--------------------

A register group is a register's name with its indices taken out, so that
one group holds the same register of every lane or entry. The groups with
the highest power on the final layouts are listed below.

====================================  =====  =====  ===================  ==============  ==============
Group                                 Flops  Clock  r13 clock pins (mW)  r13 total (mW)  r14 total (mW)
====================================  =====  =====  ===================  ==============  ==============
``g_lane[*].u_lane.read_select[*]``   384    free   1.090                1.565           1.884
``u_file.g_entry[*].value[*]``        704    gated  0.741                1.472           1.746
``g_lane[*].u_lane.operand_i[*]``     78     gated  0.219                0.568           0.680
``g_lane[*].u_lane.operand_q[*]``     78     gated  0.220                0.556           0.690
``g_lane[*].u_lane.write_select[*]``  96     free   0.273                0.386           0.475
``u_sample.read_data[*]``             192    gated  0.068                0.202           0.246
``u_diff.previous[*]``                192    gated  0.067                0.171           0.197
``u_diff.part_ii[*]``                 24     gated  0.054                0.124           0.149
``u_diff.part_iq[*]``                 24     gated  0.054                0.122           0.152
``u_diff.part_qq[*]``                 24     gated  0.054                0.122           0.144
====================================  =====  =====  ===================  ==============  ==============

14.6 Clock gating
-----------------

``make gating-report`` traces the clock from ``clk`` and gives each
register the clock gate nearest above it. Of the 4,902 flops, 3,889 stand
behind the 56 functional gates, 84 behind the 11 spare gates and 929 on the
free-running clock, in both grades. Their split by unit is given below.

=============  =============  ============
Line           Behind a gate  Free-running
=============  =============  ============
``u_reset``    0              2
``u_ingress``  754            5
``u_csr``      176            75
``u_sample``   332            15
``u_diff``     392            18
``u_sign``     200            54
``u_seq``      134            40
lane 0         26             80
lane 1         26             80
lane 2         26             80
lane 3         26             80
lane 4         26             80
lane 5         26             80
``u_file``     704            0
``u_det``      128            85
``u_cinr``     721            109
``u_result``   64             44
``u_egress``   128            2
spare cells    84             0
total          3,973          929
=============  =============  ============

Every group of free-running registers matches a pattern of the table
``flow/power_free_running.tsv``, which gives its reason and the most flops
that the pattern may hold, and the report fails on a group that matches
none or holds more. The largest groups are listed below with their clock
pins' power on the final layout of run r13.

====================================  =====  ===============  =========================================================================
Group                                 Flops  Clock pins (mW)  Reason
====================================  =====  ===============  =========================================================================
``g_lane[*].u_lane.read_select[*]``   384    1.090            read select of the accumulate, loads in every cycle of a correlation
``g_lane[*].u_lane.write_select[*]``  96     0.273            write select of the accumulate, loads in every cycle of a correlation
``u_det.product[*]``                  34     0.097            serial threshold product, held through a multiplexer outside its 16 steps
``u_cinr.stat_resp_data[*]``          32     0.091            statistics readback data, held through a multiplexer on its enable
``u_cinr.report_target_q[*]``         16     0.045            report target, held through a multiplexer on its enable
``u_csr.broken_count[*]``             16     0.045            event counter, held through a multiplexer on its enable
``u_csr.lone_pilots[*]``              16     0.045            event counter, held through a multiplexer on its enable
``u_csr.opportunities[*]``            16     0.045            event counter, held through a multiplexer on its enable
``u_det.multiplier[*]``               16     0.045            serial threshold product, held through a multiplexer outside its 16 steps
``u_csr.request_tag[*]``              12     0.034            control of register and table accesses and readback requests
====================================  =====  ===============  =========================================================================

The share of the workload's cycles in which a gate is enabled is the
toggle rate of its output against that of the clock. The shares below are
the same on both final layouts. The lanes' gates are open in nearly every
cycle of the workload, so their registers gain little from them, while
the file's entries are clocked in about a third of the cycles.

=========================================  =====  ==============  ============
Gates                                      Count  Registers each  Enabled (%)
=========================================  =====  ==============  ============
``g_lane[0..5].u_lane.u_gate``             6      26              97.77
``u_diff.u_pipe_gate``                     1      200             78.61
``u_seq.u_head_gate``                      1      34              73.33
``u_seq.u_tail_gate``                      1      34              70.27
``u_file.g_entry[0..15].u_gate``           16     44              36.66
``u_sample.u_address_gate``                1      8               12.99
``u_sample.u_capture_gate``                1      192             12.22
``u_diff.u_previous_gate``                 1      192             12.22
``u_sign.u_address_gate``                  1      8               9.62
``u_det.u_engine0.u_gate``, ``u_engine1``  2      64              6.11
``u_sign.g_capture[0..1].u_gate``          2      64              4.58, 4.59
``u_ingress.u_head_gate``                  1      112             1.65
``u_ingress.u_stage1_gate``, ``stage2``    2      392, 138        1.19
``u_sample.u_data_gate``, ``energy``       2      98, 34          0.77
``u_csr.u_data_gate``, ``u_sign``          2      64              0.45
the seven gates of ``u_cinr``              7      47 to 220       0.21 to 0.35
the other eight functional gates           8      16 to 112       0.07 at most
``spare_gate00`` to ``spare_gate10``       11     7 or 8          0.00
=========================================  =====  ==============  ============

14.7 Comparison with the sign-off
---------------------------------

Given the sign-off's report of the same layout (``SIGNOFF_REPORT``), the
power report checks by SHA-256 that the report was made from the layout's
DEF, prints both totals and their difference, and fails where they differ
by more than 2%. Where the sign-off's table of instances lies beside its
report, ``flow/power_compare.py`` joins it to this report's table instance
by instance and prints the differences by class, by cell and by instance.
``make power-compare-fault`` shows the report failing on a sign-off report
whose power lies 5% above this report's, on one made from another layout,
and on an instance table with a line it cannot read.

The totals of ``make power-report`` are compared below with the sign-off
runs r35 (133 MHz) and r36 (160 MHz). The layouts of release 1.3 ran the
bench of commit 9886f03 (``BENCH_DIR``) and the layouts with revision
0x02's metal change ran the locked bench. Runs r35 and r36 signed off the
changed layouts, and their inputs hold release 1.3's DEF beside the changed
one. Their power equals that of runs r27 and r28, the sign-offs of release
1.3, to four decimals.

==============================  ================  =============  ==========
Layout                          This report (mW)  Sign-off (mW)  Difference
==============================  ================  =============  ==========
``rcu``, release 1.3            21.7919           21.7922 (r35)  -0.001 %
``rcu_eco``, 0x02 change        21.7919           21.7922 (r35)  -0.001 %
``rcu_160``, release 1.3        26.2050           26.2053 (r36)  -0.001 %
``rcu_160_eco``, 0x02 change    26.2050           26.2053 (r36)  -0.001 %
==============================  ================  =============  ==========

On release 1.5's layouts the report gives 21.3084 mW against the
sign-off's 21.3087 mW (r39) and 26.0331 mW against 26.0334 mW (r40), and
on release 1.2's and trial r25b's the same -0.001% (the record of runs r39
to r44).

Every instance of each layout is found in the sign-off's table, and no
class differs by more than 0.0005 mW. The largest differences of single
instances lie on the ingress data flops, up to 0.02 uW each, since the
bench drives random data between transfers and the two simulations draw it
differently. ``in_data[14]``, for example, toggles 2.336e7 times a second
here and 2.294e7 times in the sign-off's count.

Before this change the power was computed by the router's power engine,
which gave 19.225 mW at 133 MHz and 23.137 mW at 160 MHz on the same
layouts and activity, 11.8% and 11.7% below the sign-off. The table below
splits the 133 MHz difference between that report and this one by kind of
cell and part of the power.

=================================  =================
Kind and part                      This less earlier
                                   report (mW)
=================================  =================
flops, internal at the clock pins  +1.595
flops, internal at the other pins  +1.035
logic, switching                   -0.052
clock buffers, switching           -0.043
logic, internal                    +0.030
clock gates, internal              +0.012
all others                         -0.010
total                              +2.567
=================================  =================

Nearly all of the difference lies in the flops' internal power, on the same
instances and activity. On the median free-running flop this report takes
1.64 times the earlier clock-pin power. The switching power of the logic
and of the clock buffers is lower here, since OpenROAD's extraction gives
about 2% less wire capacitance than the router's with the same rules.

Two further causes were found on the new engine and fixed before these
runs. A session on the 133 MHz layout with the memories' own Liberty gave
21.706 mW (-0.40%), since the memory outputs and their 384 capture
registers kept an activity of 0. With the func clock defined, the same pins
took the clock's rate once the memories' arc was read as combinational.
On the global route stage of the 133 MHz layout of release 1.3, whose DEF
the router writes for the report, the placement estimates give 22.096 mW,
1.4% above the final layout. The report was not run on a layout older than
release 1.3.

The figures of sections 14.3 to 14.6 and 14.8 were made with the router's
engine and lie 12 to 16% below the sign-off's power. They are compared
with each other only. The global route's estimate of section 14.4 is no
longer made, since a global route stage is now computed on placement
estimates.

14.8 Release 1.2
----------------

Release 1.2 takes its changes from the reports of runs r13 and r14 above.
Each change is listed below with the figure of r13 that it answers and the
same figure on the final layout of run r19, both from this report. The
clock tree line also gives r14 and r20.

==================================  ======================================  ======================  ======================
Change                              Figure of the report                    Release 1.1             Release 1.2
==================================  ======================================  ======================  ======================
lanes' read select predecoded, two  read-select flops, total power (14.5)   384 flops, 1.565 mW     192 flops, 1.177 mW
groups of four a copy (5.2)
lanes' write select as an entry     write-select flops, total power (14.5)  96 flops, 0.386 mW      30 flops, 0.169 mW
number (5.2)
detector's holding registers and    free-running flops of ``u_det`` (14.6)  85 flops, 0.244 mW;     4 flops, 0.012 mW;
port selects gated (6)              and the unit's power (14.3)             unit 0.356 mW           unit 0.167 mW
holding registers of the control    free-running flops of ``u_csr``,        337 flops, 1.014 mW     33 flops, 0.126 mW
and result units gated (3.3)        ``u_cinr``, ``u_sign``, ``u_seq``,
                                    ``u_sample`` and ``u_result`` (14.6)
clock tree slew aim of 150 ps (10)  clock tree class (14.4)                 5.977 mW (r13), 7.642   4.531 mW (r19), 4.858
                                                                            mW (r14)                mW (r20)
==================================  ======================================  ======================  ======================

The powers of flops in this table are their total power, clock pins and
data. The detector's new port selects (64 flops behind their own gate) take
0.042 mW in r19.

The classes of the release 1.2 layouts are listed below in mW, beside those
of release 1.1.

===================  =====  =====  =====  =====
Class                r13    r19    r14    r20
===================  =====  =====  =====  =====
clock tree           5.977  4.531  7.642  4.858
register clock pins  4.630  2.791  5.566  3.346
register data        3.394  3.561  4.070  4.267
logic                8.067  7.731  9.580  9.492
memories             0.443  0.443  0.532  0.532
leakage              0.010  0.010  0.010  0.010
total                22.52  19.07  27.40  22.51
===================  =====  =====  =====  =====

Of the 4,708 flops of release 1.2, 4,434 stand behind the 76 functional
gates and the 11 spare gates, and 274 run free, in both grades: the
lanes' predecoded read selects and write entries (222) and single-bit
state, handshake and schedule flops of the other units. The new gates are
enabled in under 10% of the workload's cycles, except those of the sign
fetch's read stages (37%) and queue (18%). The sign-off's power of the same
layouts is 21.60 mW (r19) and 25.54 mW (r20), 11.7% and 11.9% above this
report, and 103% of each difference again lies in the flops' internal
power.

14.9 Release 1.5
----------------

Release 1.5 prices power in the layout steps. Placement, the clock tree
stage and the global route's repairs give the slack beyond their targets
back for area and power, and weigh power by the workload's activity, which
they simulate through the netlist from a trace of the block's ports in the
RTL's workload run at the grade's period (``make ports``). The same pricing
counts the registers' clock pins by their clock, so that placement lines
registers up for it. The report's classes of release 1.4's layouts (those
of release 1.3) and release 1.5's are listed below in mW (runs r27, r28,
r39 and r40).

===================  =======  =======  =======  =======
Class                1.4,     1.5,     1.4,     1.5,
                     133 MHz  133 MHz  160 MHz  160 MHz
===================  =======  =======  =======  =======
clock tree           4.334    4.265    5.076    5.090
register clock pins  4.389    4.392    5.268    5.270
register data        4.680    4.697    5.622    5.746
logic                7.936    7.502    9.699    9.387
memories             0.441    0.441    0.530    0.530
leakage              0.011    0.011    0.011    0.011
total                21.792   21.308   26.205   26.033
===================  =======  =======  =======  =======

The logic class, which holds the buffers and inverters off the clock,
gains the most. Of the buffers and inverters off the clock at 160 MHz,
those that the global route's repair placed take 0.144 mW (0.352 mW in
release 1.4) and those of the clock tree stage's repair 0.486 mW (0.627
mW). The clock tree keeps its depth at 160 MHz (section 10). The trace
of the difference to release 1.2 and the trials are in the record of runs
r39 to r44.

15. Memory self-test
====================

15.1 Structure
--------------

The memory self-test of release 1.3 tests the seven memories at the func
clock through their functional inputs and capture registers, as the
interface document's section on the memory self-test defines it at the
ports. The kit's memories have a port group of their own for a self-test,
but the kit's Liberty times ``A_DOUT`` from ``A_CLK`` alone and has no check
on ``A_BIST_EN``, so a test clocked through that group could not be timed.
It would also add about 860 nets at the memories' pin edges, where both
macro bands are already full. The wrappers therefore keep that group tied
off, and the test uses the paths that the func mode already times.

The self-test consists of one controller (``u_mbist``, rcu_mbist) and one
test port for each memory group at its channel, as the table below shows.

==========  ===========  ==========================  =========================
Port        Channel      Memories                    Capture registers read
==========  ===========  ==========================  =========================
A           A            S0, S1 (memories 0, 1)      ``u_sample.read_data``
B           B            S2, S3 (memories 2, 3)      ``u_sample.read_data``
C           C            C0, C1 (memories 4, 5)      ``u_sign`` capture words
D           D            T0 (memory 6)               ``u_cinr.capture``
==========  ===========  ==========================  =========================

The controller steps through the operations, one a cycle, and presents each
one to the launch registers of every memory input through a select ahead of
their D inputs. Nothing is added between a launch register and a macro pin,
or between a macro pin and its capture register, so the memory input and
read-data paths of release 1.2 stay as they are. Each test port carries the
expected word of each read along a three-stage pipeline of its own, compares
its capture registers with it, registers one mismatch bit per memory and
keeps the word of its first failing read. The controller gathers the
mismatch bits into the verdict and the diagnosis registers.

Each port reads its word back one 16-bit slice at a time, chosen by the
readback's address, so that 16 wires leave its channel. The ports are held
in row stripes west of their channels' mouths: A and B with the
differential unit, which reads the same capture registers, C in the rows
beside ``u_sign.u_ram0`` just north of channel C's mouth, and D in channel
D's rows west of its mouth.

In function the test's flops are behind clock gates that open only while a
test runs: two for the controller (its sequencer with 84 registers and its
record with 52), one for each test port (20 or 21 registers) and one for
each port's word register (48 or 64), which opens only to load it. The
test's flops join the scan chains.

15.2 Algorithm
--------------

The test runs March C- with two data backgrounds and adds three elements for
the write mask of the sample memories, 26 operations a word and 6,656 in
all. What each part detects is listed below.

============================  ===========================================
Elements                      Faults detected
============================  ===========================================
0 to 5, solid background      stuck-at faults and transition faults of every
                              cell in both directions, address-decoder
                              faults (an address reaching no word, several
                              words or another word), by the rising and
                              falling address orders, and inversion, idempotent
                              and state coupling faults between words
6 to 11, checkerboard         the same faults again with adjacent bits of a
background                    word holding opposite values, which adds
                              state and transition coupling faults between
                              adjacent bits of a word and shorts between
                              adjacent bit lines
12 to 14, write mask          a masked half that is written anyway and an
                              unmasked half that is not written, for each
                              half of the sample memories
============================  ===========================================

Each read is checked against the expected word in all bits, in the cycle
after its capture, so a fault is also caught when it shows only at the
func clock. The code-table and statistics memories have no write mask, so
the wrappers tie it open and elements 12 to 14 leave them out.

The test takes T = 6,660 cycles from its start to ``mbist_done``, the 6,656
operations and the pipeline of four stages, which is 49.9 us at 133 MHz and
41.6 us at 160 MHz. The statistics memory is cleared by the CINR unit's own
clear sweep during elements 12 to 14, in 256 of their 1,536 cycles, so the
clear adds nothing to the test time.

15.3 Size estimate
------------------

The controller's size was estimated before its RTL was written, as the
table below shows. Each flop is counted at the area of its scan twin.

==============================  =====  ===========  ============
Part                            Flops  Other cells  Area (um2)
==============================  =====  ===========  ============
sequencer, start, verdict       120    300          10,100
read-tag pipeline and record
test ports' pipelines and       80     630          10,100
compares (4)
word registers (48, 48, 64,     224    220          16,000
64 bits)
aimed-inversion registers       22     40           1,700
selects at the launch           0      260          2,300
registers
readback of the test registers  0      150          1,400
total                           446    1,600        about 41,600
==============================  =====  ===========  ============

The estimate is 6.3% of release 1.2's 659,700 um2 of standard cells, which
would raise the utilization at the floorplan from 52.6% to about 54.6%.
The counts after synthesis are given in section 15.4.

15.4 Size after synthesis
-------------------------

The RTL of release 1.3 was synthesized at 133 MHz with the self-test's
modules kept whole, beside the RTL of release 1.2 synthesized the same way.
The table below gives the counts, with each flop at its scan twin's area.

==============================  =====  ===========  ============
Part                            Flops  Other cells  Area (um2)
==============================  =====  ===========  ============
controller (``u_mbist``)        138    436          12,715
test port A                     69     579          10,527
test port B                     69     620          10,784
test port C                     85     742          13,303
test port D                     84     340          9,000
selects, inversion registers,   22     677          6,005
readback and idle rule
total                           467    3,394        62,334
==============================  =====  ===========  ============

The block grows from 32,299 to 36,160 cells. The self-test takes 21 flops,
1,794 other cells and 20,700 um2 more than the estimate, most of it in the
test ports' compares and word selects. The utilization at the floorplan is
55.29% at 133 MHz and 55.31% at 160 MHz, against 52.56% and 52.64% in
release 1.2, in the frozen outline.

15.5 Timing
-----------

The self-test's select lies ahead of the launch registers, so the paths
from the launch registers to the memory pins and from the memory pins to
the capture registers have no new logic. The table below gives the
sign-off's setup slack of each group of paths at the slow corner in runs
r19 and r20 (release 1.2) and r27 and r28 (release 1.3).

==================================  =======  =======  =======  =======
Paths into                          r19      r27      r20      r28
==================================  =======  =======  =======  =======
memory pins                         +3.271   +2.786   +1.958   +0.980
capture registers (read data)       +1.678   +1.676   +0.259   +0.534
launch registers (the select)       +1.665   +0.439   +1.123   +0.672
self-test controller                n/a      +1.431   n/a      +1.080
self-test ports                     n/a      +0.325   n/a      +0.299
register readback                   +1.600   +0.197   +1.107   +0.276
==================================  =======  =======  =======  =======

The launch registers lose 0.42 ns (133 MHz) and 0.65 ns (160 MHz) to the
select on trial r26d, before any slack was given back for power. On the
release layouts the global route's power recovery (the record of runs r26
to r32, section 3) takes them nearer the setup margin, at 133 MHz to
+0.439 ns. The worst path of
both grades is now the register readback of the self-test's failing word,
whose slice select runs from the register block to each test port and back
(+0.197 and +0.276 ns), and then a test port's word gate enable, from a
capture register through the compare to the gate (+0.325 and +0.299 ns).
The memory pins' paths have no new logic. At 160 MHz their slack fell from
+1.958 to +0.980 ns, on the write mask of ``u_sample.u_ram1``, which was
not traced further. The capture report names no
cell of the self-test in the capture rows at the global route of r27, and
the foreign cells there are 278 (release 1.2: 370).

16. Revision 0x02
=================

16.1 Change
-----------

Revision 0x02 detects a code when ``M > H`` and reads 0x02 in ``ID[15:8]``
(the interface document, sections 4.4 and 8). From release 1.5 on it is the
RTL, the model, the cases and the testbench of the repository. Parts built
from release 1.3 or earlier read 0x01 and keep the rule ``M >= H``.

The RTL change is two lines. The threshold product starts at 2^24 instead of
0 at ``opp_start``. Its sixteen halvings take the start to exactly 2^8, so
the product ends at ``(THRESHOLD x E) >> 16`` plus 2^8, and its bits 33:8,
which the compare reads, hold H + 1. The existing compare ``M >= H + 1`` is
then ``M > H``. The product cannot overflow, since ``E < 2^33.2`` and the
product stays below 2^34. Register 0x00 returns the revision 0x02 in bits
15:8. The committed cases equal, record by record, those that release
1.4's patch wrote (``make cases-release``), and the cycle count of an
opportunity, the lane count and every latency at a port stay as in release
1.3.

16.2 Release 1.4's metal change
-------------------------------

Release 1.4 made the same change on release 1.3's final layouts of both
grades as a change of the metal layers alone. An exclusive OR and a
multiplexer of the spare groups and one spare tie net were wired into each
grade's netlist by edits that named release 1.3's cells and nets, and nine
nets were routed on Metal2 and Metal3, which changed the masks Metal1 (via
enclosures), Via1, Metal2, Via2 and Metal3. Its sign-offs are runs r33 to
r38, and commit 0953d4b rebuilds it with ``make signoff``. The edits fit no
database but release 1.3's, so release 1.5 leaves them out. The comparison
of two layouts' masks, layer by layer, stays as ``make masks-compare`` for
a later change of the metal layers.

16.3 Release 1.5's layouts
--------------------------

Release 1.5 lays both grades out anew from the revision 0x02 RTL, so every
mask changes. The outline, the pins with their order and positions, the
layers, the power grid, the 16 scan chains, the 73 spare groups and the 11
spare clock gates are those of release 1.3. The abstract's pins equal
release 1.4's shape for shape in both grades (``make abstract-release``),
and its obstructions are unchanged. The power pricing of the layout steps
and its figures are given in section 14.9.

17. Compact derivative
======================

17.1 Purpose
------------

Three blocks sit in each baseband, so a smaller outline gives area back to
the top level three times over. The compact derivative ``rcu_compact`` is
the 133 MHz grade laid out in an outline of its own: the same RTL,
function, revision, pins and pin order, clocks, modes, port budgets,
workload, layers, IR share, 16 scan chains, memory self-test, 73 spare
groups and 11 spare clock gates. The requirements' outline of section 8.1
(1.6:1 at 52%, frozen) stays the outline of both grades of release 1.5,
which remain the product; the compact outline is the derivative's own.
``make OUTLINE=compact`` builds it into ``build/rcu_compact`` from the 133
MHz grade's netlist and port trace, which are the same RTL at the same
period, and ``signoff/rcu_compact.toml`` signs it off.

17.2 Outline
------------

The compact outline is sized as section 8.1 sizes release 1.0's, at 62%
instead of 52%: release 1.5's scan-inserted cells (600,820 um2 at its
floorplan) and macros (562,941 um2) need a core of 1,877,034 um2. With the
same core margins of 10.08 um and 11.34 um, a core width of w keeps the die
at 1.6:1 when w (1.6 (w + 20.16) - 22.68) equals that area, which gives w =
1,080.13 um. Rounded to the nearest whole site (2,250 of 0.48 um) and the
nearest whole row (460 of 3.78 um), as release 1.0's figures were, this
gives the outline below. The settings hold these figures as fixed values,
and the floorplan check fails on any other die or core.

==============================  ==========================
Figure                          Value
==============================  ==========================
die                             1100.16 x 1761.48 um
die area                        1,937,910 um2 (locked goal:
                                1,940,000 um2 at most)
aspect                          1.6011, long edge west
core                            1080.00 x 1738.80 um, from
                                (10.08, 11.34) um
utilization at the floorplan    61.97%
rows                            1,258,771 um2, of which
                                114,718 um2 under the
                                channels' blockages
==============================  ==========================

17.3 Floorplan
--------------

The data flow sets the floorplan as it sets the standard one (section 8.2).
The streams enter on the west edge; the ingress writes the four sample
memories, whose words the differential unit joins across their two
channels; the lanes and the accumulator file take the products and the
code signs, the detector drains the file, and the result unit and egress
return to the lower west edge. The code-table memories feed the lanes and
the statistics memory serves the CINR unit. The sample memories therefore
stay in the north band with the differential unit west of them, the lanes
and the file in the middle band, and the code-table and statistics
memories in the south band, each strip flush with the east core edge so
that every channel's mouth faces west, towards the logic and the pins.

The seven memories stay horizontal strips, R0 or MX, since their Metal4
supply pins run upright and are crossed by the Metal5 straps of the macro
grid, and their signal pins lie on one long edge. Rotated, their Metal4
stripes would run parallel to the Metal5 straps. The strips with their
channels keep their 1,135.5 um of the height (north band 625.1 um, south
band 510.3 um), so the 102 um that the core loses fall on the middle band
of lanes and file, 603.3 um against 705.4 um. The core is 64.8 um
narrower: the sample memories (596.48 um wide) leave 483.5 um of the
core's width beside them (548.3 um in the standard outline), and the
code-table and statistics memories (784.48 um) leave 295.5 um (360.3 um).

The channels keep release 1.0's widths: A, B and D 70 um and C 84 um. The
first congestion map of the compact outline with channel C at 70 um, as
release 1.0 started (trial r45c), had 183 gcells over capacity along C's
pin edges and at its mouth, 312 gcell edges over the adjusted capacity and
a global-route setup slack of -0.041 ns after repair. At 84 um (the kept
floorplan, r45b) 18 gcells at C's mouth and west of it lack one or two
tracks, 24 edges are over the adjusted capacity with free tracks left, and
the detailed route ends with no violation.

The regions of section 8.2 keep their places west of the memories. At the
standard 50% the differential unit's region would have reached 7 um past
the core's west edge and the statistics port's 56 um (trial r45a), so both
regions, and the two self-test ports' and sign registers' regions, are
filled to 62%: the differential unit stands from x 88.8 um to 488.6 um
(57.6 um to 553.4 um in the standard outline), the statistics port from
13.1 um to 300.6 um. Release 1.5's final cells fill 63.7% of the rows
outside the channels' blockages in this outline, against 53% in the
standard one, above the standard placement density of 0.60, so the
compact placement aims at 0.70.

The 182 west pins keep their order and Metal3, 40 um clear of each end,
at a pitch of 9.24 um (9.66 um in the standard outline). The 37 test pins
stand on the east edge at a pitch of 10.08 um, centred on the middle band
(from y 989.52 um down). The lattice of spare groups (section 8.4) yields
64 groups in the smaller core, so groups are added at the points farthest
from a group until there are 73, as in the standard outline: 39 on the
lattice, 5 in capture rows, 14 in channels and 15 in gaps, the farthest
sampled point outside the capture rows 143.6 um from a group. The clock
tree stage puts the 73 spare flops behind 11 spare clock gates.

17.4 Power grid and fill
------------------------

The grid is that of section 9 in the new outline: 14 VDD and 15 VSS
TopMetal1 straps at the standard pitch and offset, from x 23.68 um (VSS)
and 61.48 um (VDD), and the Metal5 straps over each memory. The chip grid
feeds each strap at its north end, 1.1 um inside the die edge (y 1760.38
um), and ``signoff/rcu_compact.toml`` names these sources, since the
standard outline's lie outside this die.

The memories take 29% of the die against 26%, and Metal1 to Metal4 carry
no fill over them. The standard fill left the compact's Metal2 at 34.26%
against its 35% minimum on the first routed layout. The compact's fill
plan therefore places its Metal2 boxes at the kit's least fill spacing of
0.42 um, and after the 4.5 um boxes goes on in steps of 2.5 and 1.5 um,
which fit the gaps between the vertical routes: Metal2 then reaches
36.02%. Larger boxes of 5 um or more intermediate sizes gave less (33.2%
to 34.4%). The other layers keep the standard plan.

17.5 ECO stage
--------------

The ECO stage of every configuration restores its setup margin of 0.3 ns
with the repair's few-cell steps, which size cells along the late paths and
add no buffer. The full repair, which also buffers, runs only where setup
stays under a floor of 0.05 ns after sizing, aims at that floor, and is
taken back where it adds more than 300 cells. On placements drawn with
other seeds, the full repair had worked towards the margin on layouts that
already met setup, stalled on cells at their largest size (the accumulator
file's multiplexers, which the kit has in one size only) and buffered the
endpoints' whole fan-in cones, 1,258 to 2,240 buffers and up to 1.35 mW at
160 MHz. After the change no draw's ECO stage adds more than 16 cells, and
the default layouts of both grades and of the compact derivative are
unchanged, byte for byte. The draws are given in the record of runs r45 to
r49, section 4.

17.6 Targets and results
------------------------

The compact's targets are those of the 133 MHz grade of release 1.5, with
its own outline and power bar. The figures below come from release 1.6's
full sign-off with ``--record`` (run r45, ``SIGNOFF PASS``); release 1.7's
layout of revision 0x03 has those of section 19.3 (run r57).

=====================================  ======================  ====================
Target                                 Bar                     r45
=====================================  ======================  ====================
die area                               1,940,000 um2 at most   1,937,910 um2
                                       (locked), 1.6:1
utilization                            62% at the floorplan    61.97% at the
                                                               floorplan, 68.54% at
                                                               the end (63.3% of
                                                               the rows outside the
                                                               channel blockages)
setup, func, slow corner with OCV      +0.15 ns                +0.356 ns
hold, fast corner                      +0.05 ns                +0.086 ns
scan shift at 25 MHz                   met                     +15.212 ns
power on the workload                  21.52 mW at most        21.136 mW, clock
                                       (release 1.5's 21.31    tree 4.421 mW
                                       mW plus 1%)
static IR drop                         1.5%, the block's       0.81% (9.7 mV)
                                       share
DRC, LVS, antennas, router             clean                   pass, pass, 0, 0
fill and densities                     every layer within the  pass, Metal2 36.02%
                                       kit's limits
memory self-test                       23 of 23 injected       23 of 23
                                       faults
=====================================  ======================  ====================


18. One-table derivative
========================

18.1 Structure
--------------

The compact's memories take 29% of its die, and its two code-table
memories fill two of the seven strips, although each pass reads only one of
them and 216 of the 256 words of each are used. The one-table derivative
``rcu_ct512`` holds the code table in one RM_IHPSG13_1P_512x64_c2_bm_bist
(784.48 x 191.34 um) instead of two RM_IHPSG13_1P_256x64_c2_bm_bist, in an
outline of its own sized as the compact's was. It is the 133 MHz grade in
function, revision 0x02, with six memories. Its function is signed off and
its layout is taken through placement and global route. Its closure and
release 1.7 follow as work of their own. Design level ``rcu_ct512`` has the
locked limits of the compact but for a die of 1,890,000 um2 at most.

The derivative's RTL is that of the grades, with branches under the define ``RCU_CT512`` where the table or the
self-test differs, and it has a design description of its own that names the
define and the 512x64 macro. No parameter selects it, and no module is
duplicated. The released grades are built from the same files without the
define, and their synthesized netlists stay byte-equal to release 1.6's.

The table below lists what the define changes in each module.

==========================  ==================================================
Module                      Change under ``RCU_CT512``
==========================  ==================================================
``rcu_sram_512x64`` (new)   wrapper of the 512x64 macro, as the 256x64 one,
                            with a 9-bit address
``rcu_sign_fetch``          one memory ``u_sign/u_ram``, one enable, a 9-bit
                            address register, one capture register, no
                            memory stage in the read tracking, a 9-bit test
                            address and one 64-bit capture word to the test
                            port
``rcu_mbist``               9-bit address, 14-bit count and operation
                            number, sample and statistics selects gated
                            above address 255, statistics select of its own,
                            new register layouts
``rcu_csr``                 aim enable in ``MBIST_INJECT_BIT[15]``
``rcu``                     wiring of the above, test port C with one memory
``rcu_mbist_port``          none (port C is built with one memory, first
                            number 4)
==========================  ==================================================

The memories are listed below.

============================  ================================  ==========================
Instance                      Macro                             Contents
============================  ================================  ==========================
``u_sample/u_ram0`` .. ``3``  RM_IHPSG13_1P_256x48_c2_bm_bist   samples of one antenna
``u_sign/u_ram``              RM_IHPSG13_1P_512x64_c2_bm_bist   code table, codes 0-255
``u_cinr/u_ram``              RM_IHPSG13_1P_256x64_c2_bm_bist   per-user statistics
============================  ================================  ==========================

The memory rules of section 4 hold unchanged. The macro's read data is
captured by a register at its pins with no logic in between, every input is
launched from a register, ``A_BM`` is tied to ones and the BIST inputs are
tied inactive.

18.2 Code table and sign fetch
------------------------------

Table memory m of a table access (``tag[8]``) is address bit 8 of the
macro, so word w of table memory m is macro word ``256 m + w``. The address
register takes ``{m, w}`` for a table write or readback and
``{n / 16, 108 h + j}`` for the sign read of pass n and pair j, with
``h = (n mod 16) / 8``. Bit 8 comes from the same select as the enable of
the two memories did in the grades, and is registered with the word, so the
macro's address is launched from one register as before.

Both table memories are now one macro, so every read returns one word. One
capture register takes it at the read edge, opened by the read tracking's
stage 1 or by the self-test's capture strobe. The grades' select between two
capture registers, by the memory bit carried along the read tracking, has
nothing left to choose, so it and the memory bit's three registers are
removed. The sign byte and the table readback are taken from the one
register. The table's software view, the one-cycle stall of a sign read by
a table access and every cycle count are the grades'.

At the slow corner the 512x64 macro's clock-to-output is 6.42 to 6.73 ns,
against 5.15 to 5.46 ns for the 256x64 macro. After synthesis at 7.5 ns,
with ideal clocks and before the memory clock's lead of section 10, the
read into the capture register keeps 0.309 ns of setup slack. The
derivative is therefore built for the 133 MHz period alone.

18.3 Memory self-test
---------------------

The self-test runs the elements of section 15.2 over a 9-bit address a.
Elements 0 to 11 take the addresses 0 to 511 (up) or 511 to 0 (down), and
elements 12 to 14 take 0 to 255. The test has 11,776 operations and takes
T = 11,780 cycles from its start to ``mbist_done`` (88.4 us at 133 MHz), the
operations and the pipeline of four stages. The sequencer's count and the
recorded operation number are 14 bits wide.

Memory 4, the code table, is accessed at every address of elements 0 to 11,
so it is marched over all 512 words as one memory, with test address a
equal to its word ``256 m + w``. The sample memories (0 to 3) and the
statistics memory (6) are accessed only while a is below 256, at word
``a[7:0]``. Each of them therefore sees the March C- of section 15.2 with an
idle cycle for each operation at the upper addresses. The gating is made in
the sequencer's operation registers (the sample and statistics operation
flags are loaded with ``~a[8]``), so the selects ahead of the launch
registers gain no logic and every memory input stays launched from a
register. The statistics memory takes its own select, write and read from
these flags, and no longer shares the code table's. Memories 4 and 6 are
not accessed in elements 12 to 14, and the statistics words are cleared by
the CINR unit's clear sweep during those elements, as in the grades.

Test port C compares the one capture word of memory 4. Memory number 5
names no memory, and its mismatch bit is tied to 0, so ``MBIST_STATUS[13]``
reads 0. The other ports are the grades', with port D read by the
statistics read.

The register fields that differ from section 8 are listed below.

=======  ======================  =============================================
Address  Name                    Fields in the derivative
=======  ======================  =============================================
0x12     ``MBIST_FAIL_AT``       ``[8:0]`` address, ``[12:9]`` element,
                                 ``[15:13]`` memory
0x13     ``MBIST_FAIL_OP``       ``[13:0]`` operation number
0x18     ``MBIST_INJECT``        ``[8:0]`` address, ``[12:9]`` element,
                                 ``[15:13]`` memory
0x19     ``MBIST_INJECT_BIT``    ``[5:0]`` bit, ``[15]`` enable, ``[14:6]``
                                 read 0
=======  ======================  =============================================

An aimed read of a 256-word memory at an address of 256 or more is not
made, so nothing is inverted. This needs no logic of its own, since a test
port compares only the reads that its memories make.

18.4 Synthesis and size
-----------------------

The derivative was synthesized at 133 MHz from its design description, on
the RTL of commit 1c41991, with the 133 MHz grade
of release 1.6 synthesized the same way, before the reset pipeline's border
described below was kept. The table below gives the counts.
Standard cells exclude the memory macros.

==============================  ==============  ==============  ==========
Figure                          133 MHz grade   Derivative      Change
==============================  ==============  ==============  ==========
standard cells                  35,372          34,835          -537
registers                       5,091           5,034           -57
standard-cell area (um2)        545,469.0       537,805.8       -7,663.2
memory macros                   7               6               -1
memory area (um2)               562,941.2       526,682.5       -36,258.7
total area (um2)                1,108,410.1     1,064,488.3     -43,921.8
==============================  ==============  ==============  ==========

The sign fetch loses 67 registers (the second 64-bit capture register, the
memory bit of its three read stages and one enable, less the address
bit 8) and one clock gate. The self-test controller gains 10 registers (one
address bit in the sequencer, the operation register and each of the four
read tags, one in the recorded address and in the recorded operation
number, one count bit and the statistics operation flag), the register
block gains the aim enable, and test port C loses one mismatch register.
The other 479 cells fewer are logic cells, among them the 64-bit select
between the two capture registers. The flat netlist does not name logic
cells by unit, so they are not split further. The synthesized netlist was
proved equal to the RTL with the define.

Synthesis keeps the border of the reset pipeline ``rcu_reset_sync`` in the
derivative, as it keeps the accumulator file's, and the grades' synthesis
is unchanged. Without it the derivative's netlist merged the test-mode
bypass of the pipeline into the loads of ``rst_early_n`` (a NAND of
``rst_n`` and the first stage feeding gates whose other input carries
``test_mode``), so that the case analysis on ``test_mode`` no longer cut
``rst_n`` from them. The timer then timed ``rst_n`` into ``out_valid``,
``in_ready`` and the memory launch registers at the port's 3.75 ns budget:
-0.70 ns at ``out_valid`` on the global route of trial r50b, and 38 ends
within 0.5 ns of ``rst_n`` in trial r50e. With the border kept (trial
r50f), the worst path from ``rst_n`` on the global route is +2.70 ns, to
the pipeline's own first stage, as in the compact (+2.73 ns). The netlist
then has 34,845 cells with the macros, and the released grades' netlists
stay byte-equal to release 1.6's (``make netlists-release``).

18.5 Outline
------------

The outline of ``rcu_ct512`` is sized as section 17.2 sizes the compact's,
at 62%. The derivative's scan-inserted cells at its floorplan (591,683 um2,
on the netlist of the sign fetch's change, section 18.2) and its six macros
(526,683 um2) need a core of 1,803,816 um2. With the same core margins of
10.08 um and 11.34 um, a core width of w keeps the die at 1.6:1 when
w (1.6 (w + 20.16) - 22.68) equals that area, which gives w = 1,058.80 um
and a core height of 1,703.65 um. Rounded to the nearest whole site (2,206
of 0.48 um) and the nearest whole row (451 of 3.78 um), as the compact's
figures were, this gives the outline below. The self-test's change of
section 18.3 leaves the cells at 591,565 um2, and the reset pipeline's
border of section 18.4 at 591,384 um2. Both round to the same sites and
rows, so the outline holds for the final netlist as well. The
settings hold these figures as fixed values, and the floorplan check fails
on any other die or core and on any memory plan other than four sample
memories in ``u_sample``, exactly one RM_IHPSG13_1P_512x64_c2_bm_bist in
``u_sign`` and one statistics memory in ``u_cinr``.

The outline's figures are listed below.

==============================  ==========================
Figure                          Value
==============================  ==========================
die                             1079.04 x 1727.46 um
die area                        1,863,998 um2 (locked goal:
                                1,890,000 um2 at most),
                                3.8% under the compact's
aspect                          1.6009, long edge west
core                            1058.88 x 1704.78 um, from
                                (10.08, 11.34) um, 2,206
                                sites by 451 rows
macros                          526,683 um2 in six strips
utilization at the floorplan    61.95% (r50e)
rows                            1,233,779 um2, of which
                                99,891 um2 under the
                                channels' blockages
==============================  ==========================

18.6 Floorplan
--------------

The data flow sets the floorplan as in sections 8.2 and 17.3. The streams
enter on the west edge, the ingress writes the four sample memories, the
differential unit joins their words across channels A and B, and the lanes
and the accumulator file take the products and the code signs in the middle
band. The code table feeds the lanes through the sign fetch, and the
statistics memory serves the CINR unit. The sample memories therefore keep
the north band as in the compact, and the code table and the statistics
memory form the south band. Both are horizontal strips flush with the east
core edge, since their Metal4 supply pins run upright under the Metal5
straps of the macro grid, and they face each other across one channel whose
mouth faces west, towards the logic and the pins. The statistics memory T0
stands at the core's south edge in MX with its pins north, and the code
table C0 above it in R0 with its pins south.

The bands are listed below, with their heights in trial r50e.

======  ========  =========================================================
Band    Height    Contents, from the north
======  ========  =========================================================
north   625.1 um  S0 (pins south), channel A, S1 (pins north), S2 (pins
                  south), channel B, S3 (pins north); ingress and
                  differential unit west
middle  657.5 um  lanes and accumulator file at the centre, detector east of
                  the file, sequencer and sign registers beside the lanes,
                  result unit and egress south-west
south   422.1 um  C0 (pins south), channel C, T0 (pins north); the sign
                  memory's input registers, self-test ports C and D and the
                  CINR unit west of the strips
======  ========  =========================================================

The channels and the nets on the pins that open onto them are listed below.
The nets are counted on the memories' signal pins, tie and clock nets aside.
The capture registers' outputs leave each channel through its mouth as well,
128 of them from channel C.

=======  ========  =========  ===================  ========
Channel  Width     Length     Pins that open onto  Pin nets
                              it
=======  ========  =========  ===================  ========
A        70 um     596.5 um   S0 and S1            157
B        70 um     596.5 um   S2 and S3            157
C        112 um    784.5 um   C0 and T0            279
=======  ========  =========  ===================  ========

Channel C carries the code table's 140 pin nets and the statistics memory's
139, where the compact's channel C carried 205 and its channel D 139. It
started at 84 um, the width of the compact's channel C (trial r50a). Its
first global route lacked 72 tracks in the gcells at the mouth, which hold
246 tracks across the channel, or 2.85 tracks per um of channel, and 39 nets
from the channel's east part went round the code table's east end through
the 10 um die margin, where 27 fit. 298 gcell edges were then over the
adjusted capacity and setup missed by 1.06 ns after the global route's
repair. The mouth's shortfall and the nets at the east end need about 28 um
more, so channel C is 112 um wide. The first global routes of trials
r50b, r50c and r50e have 20 to 36 gcell edges over the adjusted capacity,
all with free tracks and none at the east end, and their tightest areas
stand at 105% to 110% of what the detailed router can fill. The middle band gains 54.2 um over the compact's
603.3 um, less than the 116 um that one strip and one channel fewer would
free, since channel C is 28 um wider than the compact's. Channels A and B
show no congestion at 70 um in any map.

The regions of section 8.2 are filled to 62%, as in the compact. The
differential unit stands from x 68.1 um to 467.5 um. The registers that
drive the code table's inputs stand in channel C's rows west of its mouth
(x 186.8 um to 279.5 um), self-test port C in the rows beside the code table
just north of the mouth, and self-test port D in the rows beside the
statistics memory just south of it, since the sign inputs take the
channel's rows that hold port D in the compact. The CINR unit's logic stands
west and north of these regions.

A floorplan with the code table in MX, its pins facing the middle band, and
the statistics memory keeping a channel D of 70 um of its own (trial r50d)
gave a middle band of 699.5 um and 9 to 21 gcell edges over the adjusted
capacity after repair, against 15 to 47 here. It is not kept. 71 nets then
ran between the middle band and channel D round the code table's west end
(53.8 mm of route, against 4 nets and 2.4 mm here), the code table's capture
rows took 288 foreign cells in the middle band, and self-test port D's
region in channel D's rows reached 16 um past the core's west edge at 62%.
Its global-route setup after repair spread over +0.07 to +0.28 ns on three
placement draws.

The derivative's cells fill 52.17% of the 1,133,888 um2 of rows outside the
channels' blockages at the floorplan, 60.3% once placed and 62.9% at the
global route (713,640 um2 with the spare cells, trial r50e), against 63.3%
for the compact at the end of run r45. On the final netlist (trial r50f)
they fill 52.16%, 60.5% and 63.3% (718,069 um2). The compact's cells grew by a factor
of 1.205 from its floorplan to its end and by less than 0.01% from its
global route to its end, so the derivative's budget is about 713,000 um2,
62.9% of the placeable rows, which the global route already reaches. The
placement therefore aims at the compact's density of 0.70.

The 182 west pins keep release 1.5's order and Metal3, 40 um clear of each
end, at a pitch of 8.82 um. The 37 test pins stand on the east edge at a
pitch of 10.08 um, centred on the middle band, from y 928.62 um down. The
spare lattice of section 8.4 yields 40 groups in this core, and groups are
added at the points farthest from a group until there are 73: 40 on the
lattice, 3 in capture rows, 10 in channels and 20 in gaps. They hold
12,583 um2, 1.83% of the other cells, and the farthest point of a row lies
142.4 um from a group outside the channels and 145.4 um inside them. The
clock tree stage puts the 73 spare flops behind 11 spare clock gates.

18.7 Power grid and supply
--------------------------

The grid is that of section 9 in this outline: 14 VDD and 14 VSS TopMetal1
straps at the standard pitch of 75.6 um and offset, from x 23.68 um (VSS)
and 61.48 um (VDD) to 1044.28 um, and the Metal5 straps over each memory.
The compact's fifteenth VSS strap at x 1082.08 um lies outside this core.
The chip grid feeds each strap at its north end, 1.1 um inside the die edge
(y 1726.36 um), and ``signoff/rcu_ct512.toml`` names these 28 sources. The
fill follows the compact's plan (section 17.4).

18.8 Code-table read and clock
------------------------------

The 512x64 macro's clock-to-output is 6.31 to 6.73 ns at the slow corner,
against 5.04 to 5.46 ns for the 256x64, so the code table's read into its
capture registers is the derivative's tightest memory path. With ideal
clocks it leaves +0.187 ns at placement (trial r50e), which the 0.3 ns
setup margin of the repairs does not cover. The memories' clock pins hang
on the early branch of section 10, which leads the flops' mean latency by
0.45 ns on placement estimates. The code table's inputs keep 5.72 ns of
setup at placement and 4.53 ns on the global route, so its lead is raised
for this macro alone, with a setting of its own (``macro_clock_leads``), to
an aim of 0.6 ns. The clock buffer then hangs on a net 38 um from the pin,
and on the global route the pin leads the flops' mean by 0.69 ns at the
slow corner and 0.28 ns at the fast one. The aim of 0.9 ns of trials r50b
and r50c was met only by a net on the far side of the memory. In trial r50c
that clock wire ran 1.56 mm round the memory's west end, with 0.22 ns of
slew at the typical corner, where sign-off allows 0.15 ns, and the read
gained nothing by it (+0.817 ns). The capture registers stand in the three rows along the
memory's pin edge, each at its pin (section 8.2).

The read's budget on the global route of trial r50e, at the slow corner on
the slow corner's wire estimate, is given below.

==================================  ==========
Item                                Time (ns)
==================================  ==========
period                              7.500
memory clock pin latency            0.769
clock-to-output, with 5% derate     6.764
capture register clock latency      1.396
uncertainty                         0.225
clock reconvergence pessimism       +0.017
capture register setup              0.318
slack                               +0.837
==================================  ==========

The lead also serves the code table's input hold. Each input is budgeted
one hold delay cell at most, as section 4 gives, 76 in all. The hold
requirements of the macro's Liberty and the cells that the repairs added
on the global route of trial r50e are listed below.

==============  =====  ====================  ====================  ===========
Pins            Count  Hold, slow corner     Hold, fast corner     Delay cells
                       (ns, at the layout's  (ns, at the layout's
                       slews in brackets)    slews in brackets)
==============  =====  ====================  ====================  ===========
A_ADDR          9      0.17 to 1.38 (0.77)   -0.01 to 0.64 (0.31)  0
A_DIN           64     0.41 to 1.22 (0.98)   0.07 to 0.48 (0.38)   10
A_MEN, A_WEN,   3      up to 0.94 (0.39)     up to 0.49 (0.16)     0
A_REN
==============  =====  ====================  ====================  ===========

After the repairs the inputs keep +0.391 ns of hold at the slow corner and
+0.122 ns at the fast one, and the read keeps +1.885 ns of hold at the fast
corner. ``make OUTLINE=ct512 capture-report CAPTURE_STAGE=STAGE`` gives
each memory's read, its input setup and hold at both corners and its clock
lead at any saved stage.

The figures of the kept floorplan (trial r50e) at placement and on the
global route are given below. Setup is read at the slow corner, hold at the
fast one, the global route on each corner's wire estimate.

=====================================  ============  ============
Figure                                 Placement     Global route
=====================================  ============  ============
worst setup, func                      +0.187 ns     +0.092 ns
                                                     after repair
worst hold, func                       -0.629 ns,    +0.099 ns
                                       not repaired
code-table read                        +0.187 ns     +0.837 ns
code-table inputs, setup slow, fast    +5.720,       +4.534,
                                       +6.596 ns     +6.262 ns
code-table inputs, hold slow, fast     -0.544,       +0.391,
                                       -0.227 ns     +0.122 ns
gcell edges over adjusted capacity     none          15 (16 tracks)
cells over the placeable rows          60.3%         62.9%
=====================================  ============  ============

Trial r50f is r50e's floorplan and settings on the final netlist, with the
reset pipeline's border kept. Its figures, read by the same reports, are
given below.

=====================================  ============  ============
Figure                                 Placement     Global route
=====================================  ============  ============
worst setup, func                      +0.187 ns     -0.330 ns,
                                                     +0.006 ns
                                                     after repair
worst hold, func                       -0.652 ns,    +0.100 ns
                                       not repaired
code-table read                        +0.187 ns     +0.776 ns
code-table clock lead                  none          0.661 ns
code-table inputs, setup slow, fast    +4.754 ns     +4.838,
                                       (all memory   +6.323 ns
                                       inputs)
code-table inputs, hold slow, fast     -0.652 ns     +0.357,
                                       (all memory   +0.126 ns
                                       inputs)
gcell edges over adjusted capacity     none          14 (first
                                                     pass), 18
                                                     after repair
worst path from ``rst_n``              n/a           +2.70 ns
=====================================  ============  ============

The global route's setup after repair is under the 0.15 ns goal on every
draw of r50e and in r50f. On revision 0x03's netlist the same floorplan
reads +0.079 ns after the repair, and the routed layout is signed off with
the figures of section 19.3 (run r58).

19. Revision 0x03
=================

19.1 Change
-----------

Revision 0x03 takes the power adjustment of a detected code as
``sat_16(RANGING_TARGET - L(M))`` and the CINR as ``L(S) - L(R)``, with the
signal ``S = P - R`` held at 0 when ``P <= R``, and reads 0x03 in
``ID[15:8]`` (the interface document, sections 4.4 to 4.6 and 8). M is the
magnitude of a sum of products of two samples, so L(M) is already the level
of the received power, and a pair of pilots adds about twice the carrier
and noise energy to P and twice the noise energy to R. Parts built from
releases 1.0 to 1.6 keep ``RANGING_TARGET - 2 * L(M)`` and ``L(P) - L(R)``.

The result unit's third level unit ``u_log_s`` takes S from a 33-bit
subtraction of the CINR item's fields, whose borrow selects 0. It is
clocked by the level gate with the other two, in NORMALIZE and LEVEL, so
the conversion keeps its four cycles, and the CINR record keeps ``L(P)`` in
its low field. The subtraction and the leading-one search lie between the
CINR unit's capture register and the level unit's first stage, a path that
keeps +0.23 ns at 160 MHz on the ECO stage's check of run r59. The change
adds 20 flops and 761 cells after synthesis at 133 MHz (36,133 against
35,372).

19.2 Layouts
------------

Release 1.7 lays every configuration out anew from the revision 0x03 RTL,
so every mask changes. Outlines, pins and their order and positions, the
power grid, the 16 scan chains, the spare groups and the memories' places
are those of release 1.6 in each configuration; the abstract's pins equal
release 1.4's shape for shape in both grades, and the compact outline and
the one-table derivative keep release 1.5's pin order. The tree builder's
skew limit is 0.2 ns at 6.25 ns (section 10): within 0.1 ns it padded the
free-running levels above the clock gates to keep its routing reserve, and
the 160 MHz grade's tree took nine levels and 5.17 mW in its buffers,
against eight and 4.55 mW. The one-table derivative reaches its first
routed layout, with the floorplan of trial r50f.

19.3 Results
------------

Each configuration is signed off on its new layout with ``--record``
(``SIGNOFF PASS``, 29 checks each) and with ``--release`` (runs r60 to
r63). The figures of the record runs are given below. The power bars are
21.90 mW at 133 MHz, 26.05 mW at 160 MHz and 21.52 mW for the compact
outline; the one-table derivative has none yet.

==============================  =============  =============  =============  =============
Figure                          r55            r59            r57            r58
                                133 MHz        160 MHz        compact        ct512
==============================  =============  =============  =============  =============
setup, func, slow               +0.253 ns      +0.221 ns      +0.177 ns      +0.302 ns
hold, func, fast                +0.092 ns      +0.074 ns      +0.091 ns      +0.079 ns
setup, shift, slow              +14.311 ns     +14.602 ns     +14.524 ns     +14.681 ns
power on the workload           21.727 mW      25.833 mW      21.092 mW      21.339 mW
clock tree and gates            4.355 mW       4.942 mW       4.122 mW       4.392 mW
static IR drop                  0.80%          0.99%          0.81%          0.85%
clock skew                      0.236 ns       0.408 ns       0.275 ns       0.240 ns
utilization at the end          61.78%         62.20%         68.98%         69.21%
cell area                       739,009 um2    747,861 um2    732,517 um2    722,654 um2
mutants, control                29/30, 15/20   29/30, 15/20   29/30, 15/20   29/30, 15/20
lines, branches                 100%, 99.31%   100%, 99.31%   100%, 99.31%   100%, 99.31%
DRC, router                     0, 0           0, 0           0, 0           0, 0
==============================  =============  =============  =============  =============
