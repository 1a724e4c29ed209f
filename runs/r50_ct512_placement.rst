.. ============================================================================
.. r50_ct512_placement.rst          One-table derivative to its first global route
.. ============================================================================

=====================================================================
r50 to r54: the one-table derivative and release 1.6 at the tip
=====================================================================

1. Change
=========

``rcu_ct512`` holds the code table in one RM_IHPSG13_1P_512x64_c2_bm_bist
(the specification, section 18, and the interface document, section 11).
One RTL serves all four configurations: the define ``RCU_CT512``, named in
``designs/rcu_ct512.json``, selects the derivative's branches in the sign
fetch, the self-test controller, the register block and the top, and the
new wrapper ``rtl/rcu_sram_512x64.sv``. The testbench's derivative text
stands behind the bench define ``RCU_CT512_BENCH``. Synthesis, the
equivalence check, the port trace, the workload activity, the fault bench,
the unit benches, the lane test and the four-state runs take the
description's files, defines and memories. ``make OUTLINE=ct512`` builds
the derivative into ``build/rcu_ct512`` from its own netlist, with the
settings of ``flow/outline_ct512.tcl`` and ``signoff/rcu_ct512.toml``. The
flow changes in these points:

- the floorplan finds the memories by unit and master, and its south band
  holds either two code-table memories and channels C and D or one
  code-table memory and channel C;
- the sign memory's input registers are held in the rows of the channel
  that its pins open onto, and self-test port D beside the statistics
  memory where that channel is the statistics memory's too;
- a memory master can take a clock lead of its own (``macro_clock_leads``);
- the floorplan check counts each unit's memories by master and holds the
  derivative to its frozen die and core, and ``make check-floorplan-fault``
  shows it failing on a die one site wider, on a second code-table memory
  and on the code table renamed out of the sign fetch;
- ``make capture-report`` gives each memory's read, input setup and hold
  at both corners and its clock lead, on a global route at each corner's
  own wire estimate;
- another draw of the derivative (``PLACE_SEED``) takes its netlist from
  the derivative's own build, where it ran the standard synthesis into the
  derivative's folder before;
- ``make OUTLINE=ct512 signoff`` compares the abstract's pin order with
  release 1.5's, and the integration run places the derivative and runs its
  floorplan check and pin-order comparison with their bad inputs;
- synthesis keeps the border of the reset pipeline in the derivative alone
  (section 6);
- ``make global-route-def`` writes the global route's layout as DEF, which
  the derivative's sign-off configuration takes for its logic checks until
  it is routed (``-D layout=5_global_route``).

Rebuilt from release 1.6's 133 MHz netlist on the flow of commit 8f3e7c6,
the compact outline gave floorplan, placement and clock-tree DEF files and
global-route guides byte-equal to release 1.6's (the global route's slack
+0.002 and +0.183 ns as before), and on the flow of commit 0dd5e3a all
three released configurations give final DEF files byte-equal to release
1.6's (section 2).

Run r50 is the derivative's placement and global route, with the trials
r50a to r50f; r51 its function sign-off; r52 to r54 the release runs of
the three released configurations at the tip.

2. Released configurations
==========================

The released configurations' synthesized netlists were compared with
release 1.6's, whose SHA-256 sums ``tests/release/netlists_1_6.sha256``
holds (the netlists under r39's and r40's layouts; the compact takes the
133 MHz grade's). ``make netlists-release`` synthesizes both grades and
compares them, and ``make netlists-release-fault`` shows it failing on a
copy of the 133 MHz netlist with one bit changed. The comparison passed on
the derivative's sign fetch (commit 7dae03f), before any layout of the
derivative, on its self-test (commit cc95c66), and in clean clones of
commits 6a9c6b9 and 8467139, the latter with the reset pipeline's border
kept for the derivative alone:

======================  ================================================================
Netlist                 SHA-256, release 1.6 and every comparison
======================  ================================================================
133 MHz grade, compact  efdd2ddd84b9b6542d3fec89687c008f70cfbeb6a397666e809663837e586eb1
160 MHz grade           cfae9128e6b0b7ad890c041a8543a376982bfb49418bb4991ae60dc12141f4f9
======================  ================================================================

``make bench-release-compare`` built release 1.6's testbench (commit
fb30656) and the revised one with the released RTL in Verilator as the
sign-off's bench check builds a bench, ran the twelve runs of
``design.json`` with each and compared the logs line by line, source line
numbers and the closing time lines left out: 12 of 12 equal, every run
ending ``BENCH PASS``. The benches' preprocessed text without defines is
equal too (2,285, 63 and 74 lines), so every check of release 1.6's bench
stands in the revised one. ``make bench-release-compare-fault`` fails on a
copy whose one printed line differs (the verification notes, section
2.11).

The release runs at the tip ran on commit 1fe7b9f's RTL, testbench and
configurations, with the layouts of r39, r40 and r45 (unchanged; later
commits change documents, CI, the lane test's script, the self-test mutant
proof's copy script and the tools' notes, none of which the sign-off
reads). Their function figures stand beside release 1.6's below.

======================  ======================  ======================  ======================
Figure                  r52, 133 MHz            r53, 160 MHz            r54, compact
======================  ======================  ======================  ======================
verdict                 PASS, 30 passed         PASS, 30 passed         PASS, 30 passed
release 1.6             r47: PASS, 30           r48: PASS, 30           r46: PASS, 30
bench, gate-level       12 of 12, 24 of 24      12 of 12, 24 of 24      12 of 12, 24 of 24
lines, branches         100%, 99.31%            100%, 99.31%            100%, 99.31%
mutants, control        29 of 30, 15 of 20      29 of 30, 15 of 20      29 of 30, 15 of 20
release 1.6's           100%, 99.31%, 29 of     the same                the same
                        30, 15 of 20
setup, hold (ns)        +0.334, +0.095          +0.202, +0.076          +0.356, +0.086
power (mW)              21.309                  26.033                  21.136
======================  ======================  ======================  ======================

.. code-block:: text

   r52  PASS  lock 2 of 2, gatesim 24 of 24, mutants 2 of 2, goals 6 of 6, record 17 of 17
        SIGNOFF PASS rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   r53  PASS  lock 2 of 2, gatesim 24 of 24, mutants 2 of 2, goals 6 of 6, record 17 of 17
        SIGNOFF PASS rcu_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   r54  PASS  lock 2 of 2, gatesim 24 of 24, mutants 2 of 2, goals 6 of 6, record 17 of 17
        SIGNOFF PASS rcu_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layouts were also rebuilt from synthesis to the ECO stage in a clean
clone of commit 0dd5e3a, on 8 threads for the grades and 4 for the
compact: all three final DEF files are byte-equal to r39's, r40's and
r45's, so the flow's changes for the derivative move no released layout.

The survivors are release 1.6's: the reset pipeline's mutant (19) and the
control mutants of the diff unit's prologue, the sign fetch's stage gate,
the sample buffer's start, the sequencer's fill and the detector's step
enable.

3. Function sign-off of the derivative (r51)
============================================

``signoff run signoff/rcu_ct512.toml --only function,logic -D
layout=5_global_route`` ran on commit 1fe7b9f with the derivative's
synthesized netlist and r50f's global route, and ended ``SIGNOFF
PARTIAL``, 10 checks passed and none failed (report excerpt below). The
gate-level runs ran on the synthesized netlist and on the global route's
netlist, since no final netlist exists yet; the closure repeats them on the
routed one.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  crossings    2 of 2 items passed, 37 s
   PASS  bench        15 of 15 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  rtl          7 of 7 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 536 s
   figures: bench_opportunity_cycles=36975 bench_lanes=6 synth_cells=34839

Its figures are those of release 1.6 or better: lines 100%, branches
99.31% (574 of 578), 29 of 30 mutants and 15 of 20 control mutants. The
survivors are the reset pipeline's mutant 20 (release 1.6's mutant 19, the
same line of ``rcu_reset_sync``, which the derivative does not change, so
``make reset-mutant-proof`` and the unit bench of the reset pipeline cover
it as before) and the control mutants 93, 94, 104, 105 and 112, the same
changes as the released block's. Of the four mutants drawn in the
derivative's own lines, the bench caught two and two were proved
equivalent; control mutant 108 was set aside by the sign-off's rule (the
verification notes, section 2.10).

The other function checks of the derivative (the verification notes,
section 2.10): the self-test fault bench found 28 of 28 faults with T
measured at 11,780 cycles in every case, among them faults in both halves
of the 512-word memory, a decoder that ignores address bit 8 (words w and
w + 256 alias, found at word 256, operation 1,024) and a coupling first
seen at operation 8,622, and its seven faulty copies fail; the nine unit
benches pass and their 47 faulty copies fail; the lane test passes 15 of
15 runs with the released cycle counts; the three four-state runs pass.

4. Synthesis and outline
========================

The derivative's netlist at the tip has 34,839 cells (the sign-off's size
check), against 35,372 for the 133 MHz grade and the compact: the sign
fetch loses its second capture register, the select between the two and
the memory bit of its read stages, and the self-test gains ten registers.
Synthesis and the port trace take about 10 s on 8 threads.

The outline was sized as the specification, section 17.2, sizes the
compact's, at 62%, on the derivative's first netlist (the sign fetch's
change): 591,683 um2 of scan-inserted cells at the floorplan and 526,683
um2 of macros need a core of 1,803,816 um2. With the margins of 10.08 um
and 11.34 um, a core width w keeps the die at 1.6:1 when
w (1.6 (w + 20.16) - 22.68) equals that area, so w = 1,058.80 um and the
core height 1,703.65 um, rounded to 2,206 sites and 451 rows: a core of
1058.88 x 1704.78 um and a die of 1079.04 x 1727.46 um (1,863,998 um2,
1.6009:1, 3.8% under the compact and under the locked 1,890,000 um2). The
final netlist's 591,384 um2 fills 61.94% of that core (r50f), which rounds
to the same sites and rows. The outline's figures are fixed in
``flow/outline_ct512.tcl``, and the floorplan check fails on any other die
or core and on any other count of memories per unit (``make OUTLINE=ct512
check-floorplan-fault``: a die one site wider, a second 512x64 in the sign
fetch, the 512x64 renamed out of it).

5. Floorplans
=============

Each trial was judged at placement and on the global route, 8 threads,
before any detailed route. The table below gives the placer's least
feasible density, the worst func setup at placement with ideal clocks, the
global route's worst setup before and after its repair on the slow
corner's wire estimate, the gcell edges over the adjusted capacity after
the repair (all with free tracks), the tightest area of the first pass and
the code table's read on the global route with its clock lead.

=====  ========================  ========  =========  ================  =========  ===================  ==============
Trial  Floorplan                 Feasible  Setup at   Setup before,     Edges      Tightest area        Read, lead
                                 density   placement  after repair      over       (first pass)
                                                                        (tracks)
=====  ========================  ========  =========  ================  =========  ===================  ==============
r50a   C at 84 um, lead 0.45     0.518     -0.465     -1.029, -1.057    358 (695)  111% at (604, 878)   +0.561, 0.41
r50b   C at 112 um, aim 0.9      0.529     -0.40      -0.743, -0.696    39 (42)    110% at (633, 907)   +0.928, 0.71
r50c   r50b, second netlist      0.531     +0.187     -0.180, +0.177    18 (20)    105% at (216, 288)   +0.817, 0.73
r50d   C0 MX over channel D      0.516     +0.186     +0.005, +0.275    12 (12)    110% at (993, 576)   +0.894, 0.72
       (70 um), aim 0.9
r50e   r50c, aim 0.6 (kept)      0.531     +0.187     -0.538, +0.092    15 (16)    105% at (662, 835)   +0.837, 0.69
r50f   r50e, reset border kept   n/a       +0.187     -0.330, +0.006    18 (18)    115% at (893, 950)   +0.776, 0.66
=====  ========================  ========  =========  ================  =========  ===================  ==============

The reads of r50a and r50b were taken at the nominal wire estimate, the
others at the slow corner's (r50c gave +0.820 ns at the nominal one). The placement
slack of r50a and r50b is that of ``rst_n`` to ``out_valid`` (section 6);
that of the later trials is the code table's read with ideal clocks.

r50a took the compact's channel C width of 84 um for the shared channel.
Its first congestion map had 298 gcell edges over the adjusted capacity by
698 tracks. The column of gcells at the mouth lacked 72 tracks (246 across
the channel's twelve gcells, usage 318), the gcells further in 3 to 13%,
and 39 nets, capture outputs and write data of both memories from the
channel's east part, went round the code table's east end through the 10 um
die margin, where 27 fit (324 tracks over along it). The worst paths after
repair were the CINR unit's (-1.057 ns, from ``u_cinr.stage3_new_run`` to
``u_cinr.run_residual[27]``), the register block's readback (-0.74 ns) and
the self-test ports' word gates (-0.53 to -0.73 ns). The CINR path had nets
round the code table's west end and wire-length buffers added by the
global route's repair. It went back and forth between channel C and the
bottom of the middle band, where the CINR unit's run registers stood,
since the sign inputs, self-test port C and self-test port D held the rows
west of the south band's strips. r50b widened channel C by the 28 um that the
mouth's shortfall and the east-end nets need at 2.85 tracks per um, and
aimed the code table's clock lead at 0.9 ns, since its inputs kept 5.2 ns
of setup. The east-end congestion went, 34 edges were over before the
repair, and the worst ends after repair, besides ``out_valid`` and
``in_ready`` from ``rst_n``, were the CINR unit's write data (-0.10 ns,
also from ``rst_n``), the readback (-0.05 ns) and the CINR unit's
``run_power`` (-0.02 ns).

r50c is r50b's floorplan on the second netlist. Its placement met setup,
the global route ended at +0.177 ns after repair, and its map shows a few
gcells short of one to three tracks at the mouth and beside the code
table's west end, where self-test port C stands. Its code-table clock pin
hung on a net in the middle band, on the far side of the memory. The
global route gave that clock wire 1.56 mm round the west end, and the pin's
slew was 0.314 ns at the slow corner and 0.219 ns at the typical one (a
session of its own with the typical libraries on the nominal wire
estimate), against the 0.15 ns that sign-off allows. r50e aims the lead at
0.6 ns. The buffer then hangs on ``clknet_leaf_4_clk``, 38 um from the pin,
with 0.038 ns of slew at the slow corner and 0.024 ns at the typical one,
and the pin leads the flops' mean by 0.69 ns on the global route, so the
read keeps +0.837 ns. An aim of 0.7 ns, tried on the same placement, hung
the buffer 522 um away with 0.149 ns at the slow corner.

r50d is the other way to hold one code-table memory: the code table in MX
above a channel D of 70 um, its pins facing the middle band, and the
statistics memory with channel D to itself as in the compact. It was built
in a scratch copy of the flow at commit 037d216, with those two changes to
the strips and no region for the sign inputs, whose nets reach the pins
without going round a memory. Its middle band is 699.5 um high, its first
pass had 12 edges over and its global route met setup by +0.275 ns after
repair. It was not kept: 71 nets ran between the middle band and channel D
round the code table (53.8 mm of route, against 4 nets and 2.4 mm in
r50e), the code table's capture rows in the middle band took 288 foreign
cells (227 in r50e), and self-test port D's region in channel D's rows
reached x -6.1 um, past the core's west edge, at 62%. The crossing count
treats the whole middle band above the code table as that memory's
channel, so it is not comparable with the compact's.

The capture report on each global route gives the figures below: foreign
cells in the capture rows, nets of up to nine pins whose route is at least
twice their half-perimeter and 200 um longer, with the route over their
half-perimeters, and nets with pins in two channels. The compact's r45b,
read by the same report on a copy of its global route, is given for
comparison.

=====  ===============  ================  ===================
Trial  Foreign cells    Detours           Crossing nets
=====  ===============  ================  ===================
r45b   247              36, 19.4 mm       15, 14.3 mm
r50a   262              98, 56.6 mm       5, 5.0 mm
r50b   231              58, 25.8 mm       10, 7.6 mm
r50c   228              44, 20.0 mm       4, 2.3 mm
r50d   288              25, 14.1 mm       71, 53.8 mm
r50e   227              46, 22.5 mm       4, 2.4 mm
=====  ===============  ================  ===================

Each picture shows the placement (left) and the gcells of the first pass's
congestion report (right; orange one track short, red two or more), drawn
by ``flow/picture.tcl`` and ``make congestion-picture``:
``r50a_place_congestion.png``, ``r50b_place_congestion.png``,
``r50c_place_congestion.png``, ``r50d_place_congestion.png`` and
``r50e_place_congestion.png`` (kept).

r50f is r50e's floorplan and settings on the netlist with the reset
pipeline's border kept (section 6), built in the project's build folder by
``make OUTLINE=ct512 global-route`` on commit 8467139 in 42 s, on 8
threads. Its first pass had 14 gcell edges over the adjusted capacity, 2.0%
of the die above 100%, and a wire length of 3.739 m. Its picture is
``r50f_place_congestion.png``. In the integration run's clean clone of
commit 3464d9c, ``make OUTLINE=ct512 global-route global-route-def`` gave
placement and global-route DEF files byte-equal to r50f's.

6. Paths from rst_n
===================

In the derivative's netlists synthesis merged the reset bypass of
``rcu_reset_sync`` into the loads of ``rst_early_n``, for example
``nand2(rst_n, u_reset.stage_early)`` feeding an ``a21oi`` whose other
input carries ``test_mode``, so that the case analysis on ``test_mode`` no
longer cuts ``rst_n`` from them. Functionally ``rst_n`` reaches none of
these ends in func mode, but the timer times the arcs with the port's
3.75 ns budget. On the first netlist ``rst_n`` to ``out_valid`` read
-0.465 ns at placement and -0.70 ns on r50b's global route, and ``in_ready``
-0.23 and -0.36 ns. On the second netlist 38 ends lie within 0.5 ns of
``rst_n`` on r50e's global route (worst +0.350 ns, ``u_sign.memory_write``)
and 10 on seed 2 (worst +0.075 ns). The compact's worst path from ``rst_n``
reads +2.74 ns. A synthesis in a scratch copy with the hierarchy of
``rcu_reset_sync`` kept, like that of ``rcu_acc_file``, gave no end within
0.5 ns of ``rst_n`` at placement (worst +2.84 ns). Synthesis now keeps that border
in the derivative alone (``KEEP_MODULES`` of ``flow/grades.mk``), so that
the released grades' netlists stay byte-equal. On r50f's global route the
worst path from ``rst_n`` is +2.70 ns, to the pipeline's own first stage
(the compact's r45b +2.73 ns), and no other end from ``rst_n`` lies within
1.3 ns.

7. Placement draws
==================

Two more draws of each of r50c, r50d and r50e (``PLACE_SEED=2`` and ``3``)
were taken to the global route. The table gives the worst setup after the
global route's repair and the gcell edges over the adjusted capacity after
it.

=====  ================  ================  ================
Trial  Default draw      Seed 2            Seed 3
=====  ================  ================  ================
r50c   +0.177 ns, 18     +0.213 ns, 47     +0.191 ns, 44
r50d   +0.275 ns, 12     +0.282 ns, 21     +0.074 ns, 9
r50e   +0.092 ns, 15     +0.075 ns, 44     +0.021 ns, 36
=====  ================  ================  ================

r50e's three draws end 0.09 to 0.17 ns under r50c's, which differ from
them only in the code table's clock buffer. Their worst ends are the
self-test port A's words (+0.09 ns, default draw), ``u_sign.memory_write``
from ``rst_n`` (+0.075 ns, seed 2) and the CINR unit's data gate from
``u_cinr.capture[60]`` through self-test port D and the self-test
controller (+0.021 ns, seed 3). The cause of the difference was not traced
further than that.

8. Code-table read and inputs
=============================

``make OUTLINE=ct512 capture-report`` read the kept trial r50e as below.
Setup and hold of the inputs are the worst over the memory's inputs.

===========================  ==============  ==============
Figure                       Placement       Global route
                             (ideal clocks)
===========================  ==============  ==============
read, slow corner            +0.187 ns       +0.837 ns
read hold, fast corner       +2.251 ns       +1.885 ns
inputs setup, slow corner    +5.720 ns       +4.534 ns
inputs setup, fast corner    +6.596 ns       +6.262 ns
inputs hold, slow corner     -0.544 ns       +0.391 ns
inputs hold, fast corner     -0.227 ns       +0.122 ns
clock lead, slow corner      none            0.690 ns
===========================  ==============  ==============

The hold delay cells on the code table's input nets on the global route
were 31 in r50a (lead 0.41 ns), 2 in r50b, 30 in r50c and 10 in r50e (all
on ``A_DIN``, none on ``A_ADDR``, ``A_MEN``, ``A_WEN`` or ``A_REN``), at
most one on any input, within the budget of one for each of the 76 inputs.
The count moves with the draw of the repairs more than with the lead.

On r50f the capture report gives the read +0.187 ns at placement and
+0.776 ns on the global route, with the pin leading the flops' mean by
0.661 ns (0.683 ns at the pin against 1.345 ns), the inputs' setup +4.838
ns (slow) and +6.323 ns (fast) and their hold +0.357 ns (slow) and +0.126
ns (fast), and the read's hold +1.952 ns at the fast corner. After the
clock tree stage its memory clock report gave the code table's pin 0.776
ns against the flops' mean of 1.404 ns (a lead of 0.628 ns), the other
memories 0.945 to 1.057 ns.

9. Kept floorplan
=================

r50e is kept: channel C at 112 um between the statistics memory (MX, at the
core's south edge) and the code table (R0), channels A and B at 70 um, the
code table's clock lead aimed at 0.6 ns. Its figures are given below.

=====================================  =====================
Figure                                 r50e
=====================================  =====================
die, die area                          1079.04 x 1727.46 um,
                                       1,863,998 um2
utilization at the floorplan           61.95%
utilization placed, at the global      66.37% (+0.70 points
route (cells and macros over the       of spare cells),
core)                                  67.95%
cells over the placeable rows          52.17%, 60.3%, 62.9%
(floorplan, placed, global route)      (compact: 63.3% at
                                       the end of r45)
placed cells, global-route cells       40,943, 43,027
wire length, global route              3.633 m
clock tree stage, worst setup, hold    +0.40 ns, +0.10 ns
(placement estimate)
write-select trees, global route       depth 10, 872
                                       buffers, 5.568 ns
                                       latest, worst +0.408
                                       ns
read-select trees, global route        648 buffers, depth 5,
                                       worst +0.337 ns
spare groups                           73 (40 lattice, 3
                                       capture rows, 10
                                       channels, 20 gaps),
                                       reach 142.4 and
                                       145.4 um
floorplan check, its bad inputs        pass, pass
pin order against release 1.5,         pass (219 pins), pass
its bad inputs
early sign-off on the placement        PARTIAL, 4 passed
                                       (lock, exceptions,
                                       constrained, sdc)
=====================================  =====================

The write-select trees of r50a and r50c read 4.98 and 4.60 ns latest
with worst +0.94 and +1.32 ns, so r50e's 5.57 ns is the draw's, and none
of them is a worst path. The early sign-off ran on r50c's placement, which
is r50e's. The worst func paths after the global route's repair are
self-test port A's words and word gate and the register block's readback
(+0.09 to +0.19 ns), then the CINR unit's ``run_power`` (+0.24 ns).

r50f, the same floorplan and settings on the final netlist with the reset
pipeline's border, is the derivative's layout at the end of this work. Its
global route's repair ended at +0.006 ns by its own reading (the slow
corner's wire estimate, with wires taken a little worse), and the timing
report on the global route's parasitics reads +0.209 ns at the slow
corner, the register block's readback (``u_csr.rb_data[11]``) first, and
+0.063 ns of hold at the fast corner. Its write-select trees give 5.134 ns
latest and +0.797 ns worst, its read-select trees 745 buffers and
inverters, depth 5, worst +0.203 ns. The early sign-off on its placement
(``make OUTLINE=ct512 early``) ended ``SIGNOFF PARTIAL`` with 4 checks
passed and none failed. Its floorplan check passes on the placement, with
55.61% of the rows' area in cells (63.3% of the rows outside the channel
blockages at the global route).

10. Integration
===============

CI adds the released netlists' comparison with its fault, the testbench's
log comparison with release 1.6's and its fault, the derivative's function
group (``signoff run signoff/rcu_ct512.toml --only
lock,design,bench,coverage,mutants``), its four-state runs, unit benches
and fault bench with their faulty copies, its placement (synthesis
included), equivalence at placement, floorplan check with its bad inputs
and pin-order comparison with its bad inputs. The lane test now builds and
runs its five lane counts side by side; the derivative's lane test runs
outside CI (``make OUTLINE=ct512 lanes``), since the lanes are the grades'
modules.

The integration run in a clean clone of commit 27217a5 (empty home, idle
machine) passed 37 of 39 steps in 13.5 minutes: the self-test
controller's mutant proof and its bad inputs had stopped with no proof,
since the mutated copy's anchored lines stood twice in the controller once
the derivative's branches were added (finding Y8). With the copy written
from the released text (commit 78eb5f4), the run in a clean clone of
commit 3464d9c passed 39 of 39 steps in 14.7 minutes (885 s): the
function step 125 s, the lane test 78 s (439 s one count after another in
release 1.6), the log comparison 143 s and its fault 80 s, the
derivative's function group 140 s, its placement 18 s. Later commits
change only documents and the run record.

11. Not measured and weaknesses
===============================

- No detailed route, extraction, ECO, GDS, fill or sign-off beyond the
  early run was made. The supply sources of ``signoff/rcu_ct512.toml``
  passed ``signoff validate`` and no IR check.
- The kept floorplan's global-route setup after repair is +0.021 to
  +0.092 ns on three draws of r50e and +0.006 ns on r50f, under the compact's +0.183 ns and under the
  sign-off goal of +0.15 ns. The ECO stage and the extracted corners were
  not reached.
- r50c's draws ended 0.09 to 0.17 ns better than r50e's with only the code
  table's clock buffer different; the cause was not found.
- The choice against r50d rests on one default draw and two seeds each at
  the global route. r50d had less overflow (9 to 21 edges after repair,
  against 15 to 44) and 64 mm less wire; its region for self-test port D
  would need a higher fill to stay in the core.
- The reset pipeline's border is kept in the derivative's synthesis alone
  (section 6). The grades' worst path from ``rst_n`` keeps +2.73 ns (the
  compact's r45b), so their synthesis is left as it is and their netlists
  stay byte-equal to release 1.6's; whether their netlists merge any part
  of the bypass was not examined.
- r50f's global route meets setup by +0.006 ns after repair on one draw;
  no other draw was taken on the final netlist with the border kept.
- The typical-corner clock slews were read in a session of their own on
  the nominal wire estimate of the global route, not by sign-off.
- r50b's and r50d's select trees, r50b's placement read path, r50d's
  hold cells and typical slews were not measured. r50a's and r50b's
  memory figures were read at the nominal wire estimate.
- The standard outline was rebuilt only through placement, and neither
  released configuration was routed in detail on the changed flow.
- Hold at placement is not repaired by design; the code table's inputs
  read -0.544 ns there.
- The derivative's logic checks (r51) ran on the global route's layout;
  the gate-level runs, equivalence, structure and crossings are to be run
  again on its routed layout. Its power was not measured and its power goal
  is not set.
- The self-test controller's mutant proof covers the released controller
  only; the derivative's controller has none of its own.
- The log comparison with release 1.6's bench leaves out source line
  numbers and the simulator's time lines, and runs on the released RTL
  only. The derivative bench's check that bits 14 to 6 of
  ``MBIST_INJECT_BIT`` read 0 rests on the writes of ``test=config``.
- The derivative's lane test is run by hand (15 of 15), not in CI.
- Survivor numbers move between sign-off runs of the same sources (110
  and 109 in the released draws); the records quote each run's own.
