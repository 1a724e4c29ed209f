.. ============================================================================
.. r39_release_1_5.rst              Release 1.5, both grades laid out anew
.. ============================================================================

=========================================================
r39 to r44: release 1.5, revision 0x02 laid out anew
=========================================================

1. Change
=========

Release 1.5 holds revision 0x02 in the RTL, the model, the cases and the
testbench, and lays out both grades anew from it (the specification,
section 16). The RTL is release 1.4's patched RTL, and nothing else in it
changes. The layouts differ from release 1.3's flow in four points:

- the memory clock step keeps a memory's old clock chain while it tries
  the nets of least cost in turn, since on the new netlist it had removed
  a chain that a later try came back to and stopped on the destroyed net;
- placement, the clock tree stage and the global route's repairs give the
  slack beyond their targets back for area and power, and price power by
  the workload's activity, simulated from a trace of the block's ports in
  the RTL's workload at the grade's period (``make ports``);
- the views comparison takes per-arc waivers, with four arcs of the 133 MHz
  layout waived (section 6);
- the power report is computed in OpenROAD and agrees with the sign-off
  (section 2.1).

The figures of the new layouts come from runs r39 (133 MHz) and r40 (160
MHz), the full sign-offs with ``--record``, which wrote the rows of
``runs/signoff.csv`` (commit 3025f8c). r40 ran on the tree of commit
1517bc2 and r39 on that of commit 2de8379, whose layout scripts and
settings are those of commit 5e485eb and whose sign-off configurations are
those of commit d665b0f. The same flow in another worktree gave the same
final DEF files, byte for byte.

2. Trace of the 160 MHz power
=============================

Release 1.2 took 25.54 mW at 160 MHz (r20), trial r25b, release 1.2's RTL
on the flow of r25, 26.09 mW, and release 1.4 26.21 mW (r34). Release
1.2's layouts were rebuilt from commit 89e5f97 and r25b's from commit
029786e, each grade on 4 threads, and the sign-off's power check run alone
on them gave 21.599 and 25.541 mW (release 1.2) and 22.027 and 26.092 mW
(r25b), the recorded figures. Release 1.4's figures are those of release
1.3's layouts, which the metal change left at the same power (r33, r34).

2.1 Power report against the sign-off (L2)
------------------------------------------

The project's report read 12 % below the sign-off because the router's
power engine takes one rising and one falling clock-pin energy per cycle on
a flop, where the sign-off takes twice that. It now computes each
instance's power in OpenROAD from the stage's DEF at the typical corner's
extraction, with every pin set from the activity file, the memories'
outputs read with a combinational arc as the sign-off reads them and no
clock defined. The table below gives ``make power-report`` against the
sign-off's ``power_mw`` on the same layouts. Every instance was matched, and
the largest difference of one instance is 0.02 uW, on the ingress data
flops, whose random data the two simulations draw differently.

=========  ==========  ===========  =========  ==========
Layout     Grade       This report  Sign-off   Difference
=========  ==========  ===========  =========  ==========
1.2        133 MHz     21.5990      21.5992    -0.001 %
r25b       133 MHz     22.0267      22.0270    -0.001 %
1.4        133 MHz     21.7919      21.7922    -0.001 %
1.5        133 MHz     21.3084      21.3087    -0.001 %
1.2        160 MHz     25.5405      25.5408    -0.001 %
r25b       160 MHz     26.0919      26.0922    -0.001 %
1.4        160 MHz     26.2050      26.2053    -0.001 %
1.5        160 MHz     26.0331      26.0334    -0.001 %
=========  ==========  ===========  =========  ==========

The layouts are named by release: 1.2 (runs r19 and r20), 1.4 (those of
release 1.3, runs r27 and r28, which release 1.4 changed in its metal
layers alone) and 1.5 (runs r39 and r40). The layouts of release 1.2 and
r25b were reported with their own commit's testbench and with the self-test's units
given as absent (``POWER_ABSENT``).

2.2 Power by class
------------------

The classes below are the sign-off's power of each instance, summed as in
the record of runs r26 to r32: clock-tree buffers and gates by their names,
flops, buffers and inverters off the clock, other logic, and clock gates,
delay cells and memories as others (``flow/power_origin.py``), in mW.

===============  ======  ======  ======  ======  ======  ======  ======  ======
Class            1.2     r25b    1.4     1.5     1.2     r25b    1.4     1.5
                 133     133     133     133     160     160     160     160
===============  ======  ======  ======  ======  ======  ======  ======  ======
clock tree       4.187   4.187   4.011   3.939   4.452   4.411   4.691   4.703
flops            8.955   8.966   9.073   9.093   10.732  10.793  10.894  11.019
buffers and      3.614   4.012   3.798   3.445   4.408   4.938   4.576   4.231
inverters
logic            4.052   4.050   4.056   3.989   4.999   5.007   5.026   5.107
others           0.791   0.813   0.853   0.843   0.950   0.942   1.017   0.972
total            21.599  22.027  21.792  21.309  25.541  26.092  26.205  26.033
===============  ======  ======  ======  ======  ======  ======  ======  ======

The project's report splits the same totals by its own classes as below,
in mW.

===================  ======  ======  ======  ======  ======  ======  ======  ======
Class                1.2     r25b    1.4     1.5     1.2     r25b    1.4     1.5
                     133     133     133     133     160     160     160     160
===================  ======  ======  ======  ======  ======  ======  ======  ======
clock tree           4.498   4.489   4.334   4.265   4.816   4.780   5.076   5.090
register clock pins  4.383   4.387   4.389   4.392   5.254   5.251   5.268   5.270
register data        4.568   4.575   4.680   4.697   5.475   5.539   5.622   5.746
logic                7.699   8.124   7.936   7.502   9.456   9.983   9.699   9.387
memories             0.441   0.441   0.441   0.441   0.530   0.530   0.530   0.530
leakage              0.010   0.010   0.011   0.011   0.010   0.010   0.011   0.011
===================  ======  ======  ======  ======  ======  ======  ======  ======

2.3 Power by unit
-----------------

The units with more than 0.1 mW in any layout are listed below from the
project's report, in mW. The self-test's controller and ports take 0.12 mW
(133 MHz) and 0.14 to 0.15 mW (160 MHz) where they exist.

===========  ======  ======  ======  ======  ======  ======  ======  ======
Unit         1.2     r25b    1.4     1.5     1.2     r25b    1.4     1.5
             133     133     133     133     160     160     160     160
===========  ======  ======  ======  ======  ======  ======  ======  ======
u_file       7.072   7.421   7.204   6.880   8.704   9.114   8.827   8.645
u_diff       3.462   3.493   3.462   3.401   4.181   4.243   4.160   4.132
six lanes    4.073   4.117   4.103   4.069   4.858   4.960   4.874   4.943
u_sample     0.773   0.772   0.780   0.783   0.925   0.923   0.929   0.936
u_seq        0.577   0.583   0.611   0.611   0.715   0.717   0.746   0.736
u_ingress    0.471   0.477   0.516   0.496   0.554   0.567   0.618   0.591
u_sign       0.253   0.253   0.271   0.271   0.297   0.299   0.331   0.328
u_det        0.200   0.201   0.173   0.180   0.226   0.227   0.230   0.213
u_cinr       0.123   0.121   0.109   0.120   0.147   0.147   0.145   0.137
self-test    0       0       0.151   0.156   0       0       0.177   0.190
clock tree   4.476   4.468   4.313   4.243   4.790   4.754   5.050   5.064
===========  ======  ======  ======  ======  ======  ======  ======  ======

2.4 The flow's own cost
-----------------------

Each buffer and inverter off the clock is given the first saved stage whose
database holds it (``flow/stage_lists.sh``, ``flow/power_origin.py``). The
table gives their power by stage of origin at 160 MHz, in mW, with the
count of cells.

===========================  ============  ============  ============  ============
Stage of origin              1.2           r25b          1.4           1.5
===========================  ============  ============  ============  ============
synthesis                    0.580 (1996)  0.845 (1965)  0.399 (2028)  0.387 (2032)
timing-driven placement      1.630 (2417)  1.777 (2493)  1.750 (2895)  1.884 (3287)
placement's repair           1.065 (3404)  1.468 (3374)  1.435 (3959)  1.318 (3782)
clock tree stage's repair    0.741 (1270)  0.503 (820)   0.627 (1238)  0.486 (1006)
shift-mode hold repair       0.000 (1)     0.015 (72)    0.014 (65)    0.011 (51)
global route's repair        0.392 (856)   0.331 (885)   0.352 (1029)  0.144 (888)
total                        4.408         4.938         4.576         4.231
===========================  ============  ============  ============  ============

Against r20, r25b's buffers and inverters took 0.53 mW more. Of this,
0.40 mW was placed by placement's repair, around the data-path fanout trees
that r25 held as built (the fix of H2), and 0.27 mW are cells of the
netlist that the global route's setup repair sized up on the slow corner's
estimate, when it sized every cell together (1,369 up at 160 MHz). Release
1.3 took out both: the trees are no longer held (r26f, 0.58 mW) and the
global route's setup repair changes the cells of failing paths alone
(``-few_cells``, r26h). Release r14is then 0.17 mW over release r12in
this class, mostly from placement's repair (+0.37 mW). Release 1.5's
pricing takes it to 0.18 mW under release 1.2: the global route's repair
places 0.21 mW less and the clock tree stage's 0.14 mW less than release
1.4. The sign-off's timing needs what is left, since the 160 MHz layout
meets setup by +0.202 ns with the ECO stage resizing 100 cells.

2.5 Clock tree
--------------

``make clock-tree-report`` traces each tree from the clock port, with
buffers, inverters and clock gates counted as levels. The table below gives
each tree's cells by master, its sinks, depth, wire and the power of its
cells (with the nets they drive) from the sign-off's instance table.

======  =====  ======  =====  =====  =====  =====  =====  ======  ========  ====================
Layout  Grade  buf_16  buf_8  buf_4  buf_2  Gates  Sinks  Levels  Wire, mm  Power, free part, mW
======  =====  ======  =====  =====  =====  =====  =====  ======  ========  ====================
1.2     133    97      169    220    487    87     4715   9       202.5     4.498, 2.327
r25b    133    97      313    150    345    87     4715   9       204.0     4.489, 2.194
1.4     133    106     186    254    431    99     5182   7       219.9     4.335, 2.202
1.5     133    107     227    218    488    99     5182   9       219.3     4.265, 2.027
1.2     160    99      151    240    435    87     4715   8       201.1     4.817, 2.377
r25b    160    99      183    256    350    87     4715   8       198.9     4.780, 2.337
1.4     160    105     244    221    423    99     5182   9       205.1     5.077, 2.769
1.5     160    104     227    192    419    99     5182   9       200.1     5.090, 2.573
======  =====  ======  =====  =====  =====  =====  =====  ======  ========  ====================

The free-running part is the tree from the port to the clock gates and to
the ungated flops. The 160 MHz trees by level are listed below: cells of
each level, clock gates and flops that the level drives, and the level's
power in mW.

=====  =========================  =========================  =========================
Level  1.2 (cells, gates, flops,  1.4                        1.5
       mW)
=====  =========================  =========================  =========================
1      1, 0, 0, 0.060             1, 0, 0, 0.091             1, 0, 0, 0.064
2      2, 4, 0, 0.162             4, 0, 0, 0.166             2, 0, 0, 0.103
3      12, 25, 0, 0.416           11, 7, 0, 0.292            6, 9, 0, 0.299
4      47, 45, 0, 0.640           23, 25, 0, 0.459           22, 50, 0, 0.572
5      100, 13, 0, 0.554          60, 51, 0, 0.663           80, 34, 0, 0.692
6      188, 0, 188, 1.167         124, 16, 41, 0.469         137, 5, 178, 0.830
7      654, 0, 4456, 1.817        218, 0, 523, 1.046         374, 1, 1939, 1.545
8      8, 0, 64, 0.001            597, 0, 4205, 1.879        396, 0, 2886, 0.965
9      -                          54, 0, 406, 0.011          23, 0, 172, 0.021
=====  =========================  =========================  =========================

In release 1.2 the four largest gates (392, 200, 192 and 192 flops) hang
off one ``sg13g2_buf_16`` at level 2, and the leaves of most flops are at
level 7. In release 1.4 the root drives four buffers and those gates sit at
level 4, 65 of the 87 common gates one level lower and 13 two levels lower,
the leaf level moves to 8, and 54 new leaf buffers at level 9 drive 406
flops behind six gates that moved from level 4 to 6. The free-running part
has 34 more buffers (+0.37 mW), and the gated branches lose 0.13 mW in
spite of 467 more sinks, since the self-test's branches do not switch on
the workload.

The tree's settings are the same in both releases (cluster size 8, slew aim
0.15 ns, skew limit 0.1 ns), and so is the builder. Run on each 160 MHz
placement alone, the tree stage rebuilt the recorded trees exactly, and
changes of one input on release 1.4's placement gave the builder's own
count of levels as below.

===================================================  =====  ======
Change on release 1.4's 160 MHz placement            Sinks  Levels
===================================================  =====  ======
none                                                 5182   9
period 7.5 ns                                        5182   9
slew aim 0.14 ns                                     5182   9
slew aim 0.16 ns                                     5182   8
sink cluster diameter 150 um                         5182   8
buffer distance 400 um                               5182   11
two inject gates cut (22 flops)                      5160   8
two self-test controller gates cut                   5046   8
eight self-test port gates cut                       4875   7
all twelve new gates cut                             4717   7
===================================================  =====  ======

The builder keeps back about 120 ps of the 100 ps skew limit for what
cells, legalizing and routing may add (CTS-0911 in every layout's log), so
it balances with no room and pads the free-running part with buffers of
fanout 1. Its depth is then a step that small changes of the sinks flip
either way: cutting the two inject gates alone gives the pattern of release
1.3, and at 133 MHz the same change made the tree shallower. The cause is
the twelve gates of the self-test and the inject registers, which the
balance against the deepest gated branches takes in. Three trials at the
tree's settings were built through sign-off power at 160 MHz (section 3):
a cluster diameter of 150 um (r39f, +0.77 mW), a slew aim of 0.16 ns (r39g,
+0.40 mW) and a skew limit of 0.18 ns (r39k, r39l), which let the tree's
skew grow from about 0.2 ns to 0.27 ns, and none was kept. Release 1.5's
pricing lines registers up for their clock: its tree at 160 MHz has 51
fewer cells and 5 mm less wire than release 1.4's, with the same depth and
power. The extra level stays open.

2.6 Global route's power recovery
---------------------------------

In release 1.4's 160 MHz global route the setup repair left a worst slack
of 0.335 ns, and the recovery's sizing, buffering and rebuilding passes
were taken back (rows ``1sx``, ``2bx``, ``3rx``), each on the accumulator
file's entries, the differential unit's products or a CINR gate, whose
paths share the lanes' write-select trees. Its finishing pass then sized
852 cells down, which the ECO stage answered with 172 resizes, so the
sign-off's power did not move (r26e). In release 1.5 the repairs give the
slack back themselves, and the recovery changes no cell in either grade: at
133 MHz its four passes are taken back at 0.360 ns, and at 160 MHz the
setup repair stops at 0.166 ns, under the recovery's margin. A trial
without the recovery (r39q) gave another global route database and a
160 MHz ECO check of 0.113 ns where the flow with it gives 0.200 ns, so the
recovery stays, with its reason in the tool notes.

2.7 ECO stage (H2)
------------------

The ECO stage resizes 11 cells at 133 MHz and 100 at 160 MHz in release 1.5
and adds none (release 1.4: 19 and 172, release 1.2: 96 at 160 MHz). On
placements drawn with other seeds, at the same settings, its setup repair
at 160 MHz stalled after its few-cell passes and buffered whole cones of
the write-select trees: 1,332 to 2,052 buffers and over 1.5 mW (r39l, r39o,
r39p, r39r). A repair that buffers only under a floor of 0.21 ns (r39p)
did not prevent it. The release's own placement does not meet it.

3. Trials
=========

Each trial was built from synthesis on 8 threads and judged by the
sign-off's power check at 160 MHz, and the kept ones by the sign-off's
timing too. Seeds other than the default 1 were drawn to measure how far a
setting moves with the placement.

=====  =================================================  ========  ======  ===============
Trial  Change                                             Power     ECO     Timing
                                                          (mW)      resize
=====  =================================================  ========  ======  ===============
r39a   new RTL on release 1.3's flow                      26.468    76
r39b   timing-driven placement keeps no repair            26.372    71
r39c   slack beyond the targets given back                26.159    8       +0.308, +0.071
r39d   clock tree stage's setup margin 0.1 ns             26.355    121
r39e   r39b, r39c and r39d together                       26.502    278
r39f   r39e and a sink cluster diameter of 150 um         27.272    67
r39g   r39c and a slew aim of 0.16 ns                     26.556    42
r39h   r39c and power priced by the port trace            26.041    19      +0.280, +0.071
r39i   r39h and registers priced by their clock           26.033    100     +0.202, +0.076
r39j   r39h, seed 2                                       26.539    106
r39k   r39h and a skew limit of 0.18 ns                   26.258    12
r39l   r39k, seed 2                                       27.401    2,877
r39m   r39i, seed 2                                       26.384    17
r39n   r39i, seed 3                                       26.476    35
r39o   r39h, seed 3                                       27.995    3,248
r39p   r39o, buffering only under 0.21 ns                 27.622    3,327
r39q   r39i without the global route's recovery           not run   33
r39r   r39i with each port net held to its buffer         26.850    2,815
=====  =================================================  ========  ======  ===============

Timing is the sign-off's setup and hold slack in ns, where it was run. The
ECO column counts the cells that the func mode's ECO repairs added or
resized. At 133 MHz
r39a took 21.726 mW, r39h 21.615 mW and r39i 21.309 mW. r39i's settings are
release 1.5's. Across seeds 1 to 3 it took 26.03 to 26.48 mW and r39h 26.04
to 28.00 mW, so the pricing of the clock pins is the steadier of the two.
Most of the spread at one setting lies in the clock tree (4.82 and 5.30 mW
for seeds 1 and 2 of r39h) and in the ECO stage's buffering (section 2.7).

4. Results
==========

The full sign-offs of the new layouts ended with ``SIGNOFF PASS``, 28
checks passed in each, the goals of release 1.5 (6 of 6) among them.

====================================  ================  ================  ================  ================
Figure                                133 MHz, r33      133 MHz, r39      160 MHz, r34      160 MHz, r40
                                      (release 1.4)     (release 1.5)     (release 1.4)     (release 1.5)
====================================  ================  ================  ================  ================
setup, func, slow corner              +0.197 ns         +0.334 ns         +0.276 ns         +0.202 ns
hold, fast corner                     +0.074 ns         +0.095 ns         +0.073 ns         +0.076 ns
setup, shift, slow corner             +14.307 ns        +14.902 ns        +15.233 ns        +14.840 ns
power on the workload                 21.792 mW         21.309 mW         26.205 mW         26.033 mW
goal                                  21.90 mW          21.90 mW          26.34 mW          26.05 mW
clock tree power                      4.335 mW          4.265 mW          5.077 mW          5.090 mW
static IR drop                        0.81 %            0.78 % (9.4 mV)   0.96 %            1.01 % (12.1 mV)
synthesized cells                     35,372            35,372            35,798            35,798
cell area                             731,272 um2       729,233 um2       735,458 um2       733,087 um2
wire length                           2.949 m           2.992 m           2.889 m           2.983 m
clock skew, latency (sign-off)        0.217, 1.391 ns   0.275, 1.532 ns   0.247, 1.555 ns   0.218, 1.444 ns
ECO stage                             19 resized        11 resized        172 resized       100 resized
DRC, LVS, antennas, router            pass              pass              pass              pass
gate-level runs, equivalence          24 of 24, pass    24 of 24, pass    24 of 24, pass    24 of 24, pass
====================================  ================  ================  ================  ================

Release 1.4's synthesized cells are those of its patched RTL, which release
1.5's RTL is, and its cell area that of release 1.3's layouts. The
function checks of both runs give lines 100%, branches 99.31%, 29 of
30 drawn mutants and 15 of 20 control mutants caught, with the reset
pipeline's mutant 19 the survivor of the first draw (section 5). The
project's own checks passed on both layouts before the sign-offs: the
final floorplan check, the clock report, the views with their densities
and comparisons, the abstract against release 1.4's (221 pins and 36
obstruction shapes equal), the scan shift simulation and its bad netlist,
the areas and the self-test's fault bench (23 of 23 faults). The sign-off's
skew at 133 MHz rose from 0.217 to 0.275 ns, within its limits, and hold
there improved. The 160 MHz grade meets its power goal by 0.017 mW.

.. image:: images/r39_final.png
   :width: 280

.. image:: images/r40_final.png
   :width: 280

The pictures show the final layouts of r39 (133 MHz) and r40 (160 MHz).
The clock trees by level follow, each with its panels of one level apart,
and release 1.2's 160 MHz tree (r20) beside them.

.. image:: images/r39_clock_tree.png
   :width: 400

.. image:: images/r39_clock_tree_levels.png
   :width: 400

.. image:: images/r40_clock_tree.png
   :width: 400

.. image:: images/r40_clock_tree_levels.png
   :width: 400

.. image:: images/r20_clock_tree.png
   :width: 400

5. Release runs and rebuilds
============================

The release runs on the rows of r39 and r40, r41 (133 MHz) and r42 (160
MHz), ran ``signoff run ... --release`` on the tree of commit 3025f8c and
each ended with ``SIGNOFF PASS``, 29 checks passed, the run record (17 of
17 figures within 2%) among them. ``make signoff`` and ``make GRADE=160
signoff`` ran in fresh clones of commit 39b88d4 (r43, r44), with ``build/``
under ``/var/cache`` and an empty home, side by side on 8 threads each.
Each rebuilt its layout from synthesis with the same final DEF file as r39
or r40, byte for byte, passed the project's own checks and ended with
``SIGNOFF PASS``, 29 checks passed, the run record among them, in 67
minutes. The views' comparison with the sign-off's extraction that follows
it passed, with the same largest differences as on the views' own
extraction (13.4 ps at 133 MHz, 8.3 ps at 160 MHz, against 20 ps). The
lock check had no lock beside these checkouts and was not applicable in
them, and ``signoff lock`` passes in the project's own checkout.

====  =========================  ===========  ============  =========  ===========
Run   What                       Grade        Verdict       Checks     Time
====  =========================  ===========  ============  =========  ===========
r39   ``--record``               133 MHz      SIGNOFF PASS  28         35 min
r40   ``--record``               160 MHz      SIGNOFF PASS  28         38 min
r41   ``--release``              133 MHz      SIGNOFF PASS  29         23 min
r42   ``--release``              160 MHz      SIGNOFF PASS  29         24 min
r43   ``make signoff``, fresh    133 MHz      SIGNOFF PASS  29         67 min
r44   the same                   160 MHz      SIGNOFF PASS  29         67 min
====  =========================  ===========  ============  =========  ===========

The times were taken with other runs beside them. The run record is not
applicable in the ``--record`` runs, which write it.

6. Views
========

The views of both grades were compared with the block on their own
extraction. At 160 MHz all 720 arcs lie within 10 ps. At 133 MHz four
slow-corner input arcs lie beyond it: the setup and hold of ``in_data[94]``
(13.4 and 11.8 ps) and of ``in_data[95]`` (12.3 and 10.8 ps), where the
model reads the inputs' chains of weak buffers, a hold buffer and a delay
cell slower than the flat block. The same comparison of release 1.4 gave
3.7 ps at most. A trial that held each port net to its own buffer (r39r)
still gave 15.9 ps on ``in_data[95]``, so the hold buffer on the port net
is not the cause, which was not found further. The four arcs are waived in
``flow/views_arc_waivers.tsv`` with bounds of 12 to 15 ps, and the waiver
fails once an arc comes back within 10 ps or goes past its bound. The
integration notes, section 9, name them for the top level.

The four arcs were later traced to the comparison and not to the model.
The model's top is timed in OpenSTA, which puts the delay of the ports'
driving cell on the net from the top's port to the model's pin, and the
flat block's timer puts it on the port itself, so the model's input arcs
held that delay and the block's did not. The delay grows with the pin's
load. The port nets of ``in_data[94]`` and ``in_data[95]`` run about 75 um
from the pin to their first cell, and their pins load the driver with 12.3
and 11.3 fF against a median of 3.2 fF, which gave 14.3 and 13.2 ps at the
slow corner. From commit 8533f56 on, the model is timed from its own pin and
the waivers are gone. The largest difference is then 3.7 ps at 133 MHz and
3.6 ps at 160 MHz, on the views' own extraction and on that of r39 and r40,
with the views unchanged byte for byte.

7. Not run or not checked
=========================

- The ECO stage's buffering of whole cones at 160 MHz on other draws
  (section 2.7) is not mended. The release's own placement does not meet
  it, so the release is not affected, but a change of the netlist or the
  flow may.
- The 160 MHz power goal is met by 0.017 mW, and other draws of the
  placement at the same settings took up to 0.44 mW more.
- The extra level of the 160 MHz clock tree stays (section 2.5).
- The cause of the four views arcs beyond 10 ps at 133 MHz was not found.
- r39q's power was not measured, since its timing failed the flow's own
  ECO check margin.
- Crosstalk was not analysed, and the extraction corners are nominal
  scaled by 1.12 and 0.88.
- CI ran in a clean clone of commit bf75e13 with an empty home beside two
  sign-offs and two power runs (a load of about 30 on 15 cores): 21 passed,
  0 failed, 31.7 minutes, of which the lane test took 18.7 and the bench
  7.6. On an idle machine, in a clean clone of commit d7599ec with an empty
  home, it passed 21 of 21 steps in 18.0 minutes (lane test 9.8, bench
  3.1), against 20.8 minutes for release 1.4.
