.. ============================================================================
.. r13_release_1_1.rst              Both speed grades, release 1.1
.. ============================================================================

===================================================
r13 to r16: the 133 MHz and 160 MHz grades, release
===================================================

1. Change
=========

Release 1.1 adds a 160 MHz grade (6.25 ns) of the same function, pins,
memories, lane count and outline, and fixes the findings E1 to E5 of the
reading of release 1.0 (the design review, section 4). One RTL and one flow
serve both grades. ``make GRADE=160`` picks the func period (the
constraints read ``FUNC_PERIOD``), the build folders and the sign-off
configuration ``rcu_160``. Both layouts are built by commit 456c34d from the
RTL of commit 145c8c8, on 8 threads.

- E2: each lane registers its read select in four copies of eleven file
  columns, and the detector takes its multiplier bit from a shift register.
  Two, four and six copies were laid out at 6.25 ns to global route (trial
  runs r13a to r13c below), and four were kept (the specification, section
  5.2).
- E3: the 73 spare flops are clocked through eleven clock gates held shut by
  a flop in clear (the specification, section 8.4). The choice rests on one
  trial on the placement of r10.
- E4: the ECO stage repairs hold to 0.065 ns, and the memories are clocked
  0.45 ns ahead of the flops' mean (was 0.22 ns), since their read data
  binds setup at 6.25 ns while their inputs keep over 2 ns.
- E5: the memory branch step removes a chain that a memory buffer leaves
  without a load, and ``make clock-levels`` reports the tree by sink class.
- E1: ``make views`` compares every stream-port arc of each corner's model
  with the routed block and fails beyond 10 ps.

The trials r13a to r13c took the 160 MHz grade to global route on 7
threads, r13c at commit ada8b91 (six copies) and r13a and r13b on copies of
it with ``SELECT_COPIES`` set to 2 and 4, which commit 145c8c8 then made
the RTL's. Their figures come from ``make select-trees`` and the global
route's log, as listed below.

=====  ======  ============  =======  ==========  ==============  ============
Run    Copies  Select flops  Buffers  Depth,      Delay, max and  Worst setup
                                      max, mean   mean (ns)       slack (ns)
=====  ======  ============  =======  ==========  ==============  ============
r13a   2       192           852      6, 3.53     1.46, 1.04      +0.500
r13b   4       384           692      3, 1.71     0.80, 0.50      +0.483
r13c   6       576           698      3, 1.19     0.59, 0.33      +0.391
=====  ======  ============  =======  ==========  ==============  ============

Runs r13 (``signoff run signoff/rcu.toml --record``) and r14 (the same with
``signoff/rcu_160.toml``) are the full sign-offs of the two layouts, which
wrote both grades' rows of ``runs/signoff.csv`` (commit 4e08b65). Runs r15
and r16 are their release runs (``--release``) on commit 4e08b65.

2. Result
=========

Runs r13 and r14 both ended with ``SIGNOFF PASS``, 29 checks passed. Their
closing lines are these.

::

    SIGNOFF PASS rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's own stage lines read as follows, 133 MHz first.

::

    global route: after repair, worst setup slack 0.861 ns, hold 0.100 ns
    eco: func: setup: worst slack 0.692 ns against a margin of 0.300 ns, no repair
    eco: func: hold: worst slack 0.072 ns against a margin of 0.065 ns, no repair

    global route: after repair, worst setup slack 0.483 ns, hold 0.100 ns
    eco: func: extracted, worst setup slack 0.159 ns, hold 0.056 ns
    eco: func: setup: 0 cells added, 0 removed, 5 resized
    eco: func: hold: 1 cells added, 0 removed, 1 resized
    eco check: func slow: worst setup slack 0.296 ns, hold 0.258 ns

At 133 MHz the ECO stage changes nothing. At 160 MHz it acts on two causes.
The worst extracted path, from ``u_cinr.capture[30]`` to
``u_cinr.ram_write``, ended in two ``sg13g2_and2_1`` gates driving 0.10 pF
and 0.07 pF of routed wire (1.27 ns between them), which the global route's
estimate had read at +0.48 ns. The stage resized five such cells, to +0.296
ns, a little short of its 0.3 ns aim. Two memory inputs had 56 ps of hold at
the fast corner, under the stage's 65 ps, and took one hold buffer and one
resized cell. The main figures of the sign-off are listed below, against
those of release 1.0 (r10).

=====================================  ==============  ==============  ==============
Figure                                 r10             r13, 133 MHz    r14, 160 MHz
=====================================  ==============  ==============  ==============
func period (ns)                       7.5             7.5             6.25
synthesized cells                      32,141          32,659          32,880
setup, func, slow corner (ns)          +0.776          +0.671          +0.324
setup, func, fast corner (ns)          +2.788          +2.785          +1.562
hold, func, fast corner (ns)           +0.031          +0.070          +0.073
hold, func, slow corner (ns)           +0.208          +0.231          +0.245
setup, shift, slow corner (ns)         +15.232         +15.046         +15.142
clock latency, slow corner (ns)        1.572           1.459           1.701
clock skew (ns)                        0.212           0.259           0.252
port skew (ns)                         0.114           0.135           0.196
clock slew at typical (ps)             63.2            60.9            61.0
power on the workload (mW)             25.23           26.69           32.39
clock tree power (mW)                  5.99            5.92            7.57
sequential power (mW)                  10.65           12.27           14.74
workload energy (uJ)                   21.40           22.64           22.90
IR drop, worst rail                    0.99%           1.07%           1.29%
router violations, DRC markers         0, 0            0, 0            0, 0
cells placed                           40,785          41,640          41,334
cell area (um2)                        665,707         687,834         686,801
utilization                            58.30%          59.35%          59.30%
wire (m), vias                         2.55, 334,782   2.65, 341,238   2.53, 332,863
flops in the scan chains               4,514           4,818           4,818
=====================================  ==============  ==============  ==============

The 133 MHz grade lost 0.105 ns of setup against r10. Its worst path now
runs from the detector's ``pair`` register into the CORDIC engine, not
through the accumulator file. Power rose by 1.46 mW at 133 MHz. Sequential
power rose by 1.62 mW, since the 384 select copies take 2.64 mW against
0.67 mW in the 96 select flops of r10 and the other flops 0.35 mW less.
Clock-tree power fell by 0.06 mW and the logic's by 0.10 mW. At 160 MHz the
workload takes 17% less time (707 against 848 us) for about the same
energy.

The picture below shows the final layout of r14 (160 MHz), drawn from its
DEF by ``flow/picture.tcl``. The 133 MHz layout of r13 is drawn in
``images/r13_final.png``.

.. image:: images/r14_final.png
   :width: 420

The setup ends of r14 below +0.4 ns are grouped below by class
(``flow/slack_classes.py``). None fails.

====================================  ==================================  ======  ====
Start                                 End                                 Worst   Ends
====================================  ==================================  ======  ====
``g_lane[*].u_lane.read_select[*]``   ``u_file.g_entry[*].value[*]``      +0.324  23
``u_cinr.capture[*]``                 ``u_result.u_log_a.fraction_q[*]``  +0.332  5
``u_cinr.capture[*]``                 ``u_cinr.ram_write``                +0.335  1
``u_sign.stage_memory[*]``            ``u_sign.queue_tail[*]``            +0.341  1
``u_file.g_entry[*].value[*]``        ``u_file.g_entry[*].value[*]``      +0.351  7
``u_sign.stage_memory[*]``            ``u_sign.queue_head[*]``            +0.369  1
====================================  ==================================  ======  ====

The worst path of r14 runs from ``g_lane[4].u_lane.read_select[38]``
through one buffer (0.28 ns from the copy's output to the read gate), the
read, the 22-bit add and the write select into the file. Against the r12
classes, the read-select class moved from -0.474 ns to +0.324 ns and the
threshold product from -0.169 ns to over +0.4 ns. Every class that r12 put
within 0.2 ns of failing is above +0.33 ns.

3. Findings E1 to E5
====================

The figures below come from ``make views``, ``make select-trees``,
``make clock-levels``, ``make compare-slack`` and the sign-off, on the
layout of r10 and on the two of release 1.1. The r10 views comparison was
made by ``make views`` on a copy of the r10 build.

=========================================  ================  ================  ================
Figure                                     r10               r13, 133 MHz      r14, 160 MHz
=========================================  ================  ================  ================
E1: views against the routed block, worst  3.7, 1.2 (by      4.5, 2.0          3.8, 2.0
arc difference slow and fast (ps)          ``make views``)
E2: select flops, buffers on their nets    96, 953           384, 754          384, 692
E2: select tree depth, max and mean        13, 6.58          4, 1.89           3, 1.71
E2: register to latest read gate, max and  2.856, 2.210      1.048, 0.617      0.880, 0.541
mean, slow corner (ns)
E2: worst path's buffers in series, delay  7, 2.291 ns       0, 0.003 ns       1, 0.280 ns
E3: power on the workload (mW)             25.23             26.69             32.39
E3: clock tree power (mW)                  5.99              5.92              7.57
E4: hold at the fast corner (ns)           +0.031            +0.070            +0.073
E4: memories ahead of the flops' mean,     0.22              0.53              0.52
slow corner (ns)
E5: buffers above plain registers, min,    8, 8.98, 9        7, 7.97, 8        10, 10.26, 11
mean, max
E5: registers' latency mean and skew,      1.575, 0.213      1.464, 0.263      1.706, 0.249
slow corner (ns)
global route less sign-off on the 100      +0.307, +0.435    +0.122, +0.667    +0.210, +0.385
worst func ends, mean and worst (ns)
cells that the ECO stage changed           none              none              5 resized, 1 hold
                                                                               buffer, 1 resized
=========================================  ================  ================  ================

- E1: the comparison runs in every ``make views``, and
  ``make views-compare-fault`` shows it failing on a slow model with two
  ports' arcs shifted by 30 ps (four arcs named) and on the slow model timed
  as the fast one (all 360 arcs).
- E2: the r10 column is the released layout. The layout of the release RTL
  at 6.25 ns with the memories 0.45 ns ahead (the record of r12, section 4)
  had 1,213 buffers, depth 12 and eight buffers in series on its worst
  select path (2.02 ns).
- E3: the spare gates saved 0.80 mW on the trial of the specification's
  section 8.4. The release figures also carry the 288 added select copies,
  which cost more than that.
- E4: on r10 that endpoint lost its margin between global route and
  routing because the global route's estimate, which follows the extraction
  rules, read its data net at 0.118 pF against 0.077 pF once routed, so the
  register's clock-to-output was 71 ps slower there and the hold repair saw
  +0.125 ns where the routed layout has +0.035 ns. The ECO stage now repairs
  hold to 0.065 ns on the extracted layout, which also leaves the sign-off
  over 50 ps. The one endpoint of r10 at 31 ps (``u_sign.u_ram0/A_DIN[38]``)
  is at +0.208 ns at 133 MHz. The worst hold ends are now the data inputs
  of the statistics memory at 133 MHz (``u_cinr.u_ram/A_DIN[15]``, 70 ps)
  and of a sample memory at 160 MHz (``u_sample.u_ram2/A_DIN[21]``,
  73 ps).
- E5: the tree is not deeper through a fault of its construction (the
  specification, section 10). At 160 MHz the builder made the plain
  registers' branch ten to eleven buffers deep, against seven to eight at
  133 MHz, on the same settings, and its latency is 0.24 ns longer.
- The global route's estimate reads the 100 worst ends 0.12 ns (133 MHz)
  and 0.21 ns (160 MHz) better than the sign-off on average, against
  0.31 ns on r10. The largest single difference at 133 MHz, 0.67 ns on the
  worst path from ``u_det.pair[1]`` to ``u_det.u_engine0.x[7]``, is spread
  over the path: the launch clock arrives 0.12 ns later once extracted, a
  repeater on a long net and the gate after it take 0.27 ns more, and each
  of the other 14 stages a little more. That path reads the file through the
  detector's port, whose decoded entry select fans out to 171 loads through
  a chain of three ``sg13g2_buf_1`` (1.47 ns), the cause of E2 on a port
  that still has 0.67 ns of slack.

4. Release and fresh clone
==========================

Runs r15 (``signoff run signoff/rcu.toml --release``) and r16 (the same
with ``signoff/rcu_160.toml``) on commit 4e08b65 both ended with ``SIGNOFF
PASS``, 30 checks passed, the run record among them. A release leaves out
the kit's extra DRC rules for a design of over 10,000 cells; runs r13 and
r14 ran them on the same GDS files.

::

    PASS  drc          3 of 3 items passed, 783 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 757 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` and ``make GRADE=160 signoff`` ran in two fresh clones of
commit 4e08b65, each with ``build`` linked to an empty folder under
``/var/cache`` and an empty home folder, side by side on 8 threads each.
Each rebuilt everything from synthesis to the filled GDS, ran the project's
own checks and the full sign-off, in 40 minutes. Both final DEF files equal
those of r13 and r14. Every own check passed (floorplan, clocks, views with
their comparison, scan shift, the scan simulation's bad netlist, areas), and
the sign-offs ended as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1212 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The continuous integration (``.ci/run`` in a clean clone of commit
bc9cbf5, with an empty home folder) passed its 13 steps in 7 minutes,
among them the placement and early sign-off of the 160 MHz grade.

5. Not checked or open
======================

- Power rose by 1.46 mW at 133 MHz against release 1.0. The select copies
  take 1.97 mW more than the single select registers.
- The detector's read port of the file still takes its entry select through
  a fanout tree that the repairs string into ``sg13g2_buf_1`` chains (three
  in series on the worst path of r13). It meets timing in both grades
  (+0.671 ns at 133 MHz, over +0.4 ns at 160 MHz) and is left as it is.
- The clock tree at 160 MHz is deeper than at 133 MHz (latency 1.70 ns
  against 1.46 ns), on the same builder settings. The builder's settings
  were tried on the placement of r10 at 133 MHz only (the specification,
  section 10), and none at 160 MHz.
- The ECO stage's setup repair ended at +0.296 ns at 160 MHz, 4 ps short
  of its aim, and the sign-off measured +0.324 ns.
- The views comparison against the sign-off's own extraction
  (``make views-compare-signoff``) was run on r10 only.
- The spare report does not count the eleven spare gates, their holding
  flops and tie cells among its groups.
- Equivalence holds ``scan_en`` at 0, and the rtl check rests on random
  cycles for 297 (r13) and 299 (r14) compare points of the CINR squarer.
- The sign-off's DRC ran without the density rules, so the densities of
  the release 1.1 GDS files were not measured. The integration notes give
  those of r08. The memories are black boxes in DRC and LVS, the router's
  checker leaves out some of the LEF's enclosure rules, the nets with a
  double-spacing rule are held to the LEF's spacing only, and the
  crossings check does not search mode shift, as the sign-off's notes say.
