.. ============================================================================
.. r17_release_1_2.rst              Power recovery, release 1.2
.. ============================================================================

======================================================
r17 to r24: power recovery in both grades, release 1.2
======================================================

1. Change
=========

Release 1.2 lowers the workload's power of both grades in the frozen
outline, with the function, pins, lane count, cycle counts and port
latencies of release 1.1, and fixes the findings G1 to G5 of the reading of
release 1.1 (the design review, section 4). Its layouts are built by commit
89e5f97, on 7 threads. Later commits change the views' extraction (commit
829fbc7), documents, run records, CI and the clock-gating report's table of
free-running groups, which leave the final DEF files as they are.

- r17 is the power analysis of release 1.1: ``make power-report`` and
  ``make gating-report`` on the final and global-route stages of runs r13
  and r14 (the specification, sections 14.1 to 14.7).
- r18a to r18f are trial layouts, each taken through the ECO stage of both
  grades and measured with the sign-off's power check
  (``signoff run ... --only power``) and the flow's ECO check, and at global
  route with ``make power-report``.
- r19 (``signoff run signoff/rcu.toml --record``) and r20 (the same with
  ``signoff/rcu_160.toml``) are the full sign-offs of release 1.2, which
  wrote both grades' rows of ``runs/signoff.csv`` (commit 359a9c5). r21 and
  r22 are their release runs (``--release``), and r23 and r24 are
  ``make signoff`` and ``make GRADE=160 signoff`` in fresh clones.

The changes, each with the figure of r17 that it answers, are these.

- The lanes register each read-select copy as two one-hot groups of four
  and the write select as an entry number with a valid bit, decoded in the
  file (the specification, section 5.2). The 384 free-running read-select
  flops took 1.565 mW and the 96 write-select flops 0.386 mW in r13.
- The detector registers its two ports' selects one-hot in four copies,
  zero outside its read state, behind a clock gate, and gates its holding
  registers (section 6, finding G2). Its 85 free-running flops took
  0.244 mW in r13.
- Fifteen clock gates clock the holding registers of the control and
  result units (section 3.3). Their 337 free-running flops took 1.014 mW in
  r13.
- The clock tree's leaves are aimed at a slew of 0.15 ns (section 10,
  finding G1). The clock tree took 5.98 mW in r13 and 7.64 mW in r14, the
  largest class after the logic.
- ``make views`` extracts the views' parasitics with OpenROAD from the
  final DEF, and ``make signoff`` compares the views with the block on the
  sign-off's extraction (G3). The spare report counts the spare clock gates
  (G4), and ``make views`` measures the filled GDS's densities (G5).

2. Trials
=========

The trials are listed below with the sign-off's power on the workload and
the flow's ECO check (func setup at the slow corner, hold at the fast one),
and the power of ``make power-report`` at global route. Release 1.1 is the
first row. Trial r18e's slack is the sign-off's own, from
``--only power,slack``.

=====  ===============================  ============  ============  ============  ============  ==============
Run    Change                           133 MHz (mW)  160 MHz (mW)  133 MHz       160 MHz       Global route
                                                                    setup, hold   setup, hold   report (mW)
=====  ===============================  ============  ============  ============  ============  ==============
r13    release 1.1 (r13, r14)           26.69         32.39         +0.692,       +0.296,       22.53, 27.34
                                                                    +0.072        +0.077
r18a   slew aim 0.12 ns                 26.23         31.41         +0.549,       +0.299,       n/a
                                                                    +0.068        +0.080
r18b   slew aim 0.15 ns                 26.01         30.58         +0.493,       +0.303,       21.81, 25.54
                                                                    +0.067        +0.081
r18c   slew aim 0.20 ns                 25.96         30.99         +0.466,       +0.307,       n/a
                                                                    +0.073        +0.077
r18d   clock gates, commit 95e40fc      25.05         30.15         +0.467,       +0.292,       21.49, 25.67
                                                                    +0.067        +0.074
r18e   select paths, commit 9d01ea2     24.25         29.66         +0.841,       +0.338,       21.01, 25.73
                                                                    +0.065        +0.079
r18f   r18b and r18d, commit 052b91a    23.64         28.52         +0.618,       +0.307,       n/a
                                                                    +0.073        +0.081
r19    release 1.2 (r19, r20)           21.60         25.54         +0.524,       +0.266,       18.97, 22.41
                                                                    +0.066        +0.066
=====  ===============================  ============  ============  ============  ============  ==============

Every change lowers the sign-off's power in both grades, and together they
add up to about their sum. The slew aims of r18a to r18c were laid out on
the RTL of release 1.1 and differ in the clock tree alone. The aim of
0.15 ns was kept (the specification, section 10): it took the least power
at 160 MHz and came within 0.05 mW of 0.20 ns at 133 MHz, where 0.20 ns
gave the tree 1.81 ns of latency. Its 133 MHz tree cost 0.20 ns of setup on the
flow's check, on the file's accumulate path between entries whose gated
branches drifted apart, and none at 160 MHz. The clock gates of r18d cost
0.23 ns at 133 MHz, on ``u_sign.stage_memory`` to ``queue_tail``, which
launches 0.22 ns later behind its new gate, and 4 ps at 160 MHz. The select
paths of r18e gained 0.17 ns at 133 MHz, where the detector's port paths
left the worst set, and 0.01 ns at 160 MHz on the sign-off's slack.

The report at global route reads about 16% below the sign-off, as r17
found on the release 1.1 layouts, and weighs the flops' clock pins at
about half the sign-off's weight. It reads the savings of r18d and r18e as
1.04 and 1.52 mW at 133 MHz, where the sign-off finds 1.64 and 2.44 mW,
and ranks the changes in the same order. Each change was judged on its
sign-off power.

3. Result
=========

Runs r19 and r20 both ended with ``SIGNOFF PASS``, 29 checks passed. Their
closing lines are these.

::

    SIGNOFF PASS rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release runs r21 and r22 (``--release``, commit 359a9c5) ended as
below, with the run record's 17 figures of each grade within their bars.
The release skips the kit's extra DRC rules for a design of over 10,000
cells, which r19 and r20 ran.

::

    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rcu_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Runs r23 and r24 are ``make signoff`` and ``make GRADE=160 signoff`` in
fresh clones of commit 33b0daa, each with its build folder linked under
``/var/cache`` and an empty home, on 4 threads side by side. Each rebuilt
its grade from synthesis in about 40 minutes, with a final DEF file equal
to that of r19 or r20, passed the project's own checks and the views'
comparison with its sign-off run's extraction (3.8 ps at most), and ended
with ``SIGNOFF PASS``, 30 checks passed, with the figures of r19 and r20.
A first attempt stopped in the scan simulation's build when the machine's
disk filled, and was repeated.

The flow's own stage lines read as follows, 133 MHz first.

::

    global route: after repair, worst setup slack 0.759 ns, hold 0.100 ns
    eco: func: setup: worst slack 0.524 ns against a margin of 0.300 ns, no repair
    eco: func: hold: 2 cells added, 0 removed, 3 resized

    global route: after repair, worst setup slack 0.261 ns, hold 0.100 ns
    eco: func: extracted, slow corner, worst setup slack -0.003 ns, hold 0.237 ns
    eco: func: setup: 0 cells added, 0 removed, 96 resized
    eco: func: hold: 2 cells added, 0 removed, 1 resized
    eco check: func slow: worst setup slack 0.266 ns, hold 0.237 ns

At 160 MHz the routed layout missed setup by 3 ps before the ECO stage,
which resized 96 cells to +0.266 ns on its check and +0.259 ns at the
sign-off. The global route had already read +0.261 ns. The lanes' decoded
write selects each drive about 45 loads, and placement's repair strings
their trees into chains of ``sg13g2_buf_1``, seven in series on the worst
path of the trial r18e. The main figures of the sign-off are listed below,
against those of release 1.1.

=====================================  ==============  ==============  ==============  ==============
Figure                                 r13, 133 MHz    r19, 133 MHz    r14, 160 MHz    r20, 160 MHz
=====================================  ==============  ==============  ==============  ==============
synthesized cells                      32,659          32,299          32,880          32,361
setup, func, slow corner (ns)          +0.671          +0.575          +0.324          +0.259
setup, func, fast corner (ns)          +2.785          +2.675          +1.562          +1.833
hold, func, fast corner (ns)           +0.070          +0.060          +0.073          +0.067
hold, func, slow corner (ns)           +0.231          +0.248          +0.245          +0.220
setup, shift, slow corner (ns)         +15.046         +14.868         +15.142         +14.851
clock latency, slow corner (ns)        1.459           1.468           1.701           1.370
clock skew (ns)                        0.259           0.258           0.252           0.266
port skew (ns)                         0.135           0.141           0.196           0.148
clock slew at typical (ps)             60.9            93.7            61.0            92.0
power on the workload (mW)             26.69           21.60           32.39           25.54
clock tree power (mW)                  5.92            4.50            7.57            4.82
sequential power (mW)                  12.27           8.95            14.74           10.73
workload energy (uJ)                   22.64           18.32           22.90           18.06
IR drop, worst rail                    1.07%           0.82%           1.29%           1.00%
router violations, DRC markers         0, 0            0, 0            0, 0            0, 0
cells placed                           41,640          40,116          41,334          40,853
cell area (um2)                        687,834         659,700         686,801         664,206
utilization                            59.35%          58.02%          59.30%          58.23%
wire (m), vias                         2.65, 341,238   2.48, 330,283   2.53, 332,863   2.45, 327,263
flops in the scan chains               4,818           4,624           4,818           4,624
=====================================  ==============  ==============  ==============  ==============

Power fell by 5.09 mW (19.1%) at 133 MHz and by 6.85 mW (21.1%) at
160 MHz, within the targets of 25.0 and 30.0 mW. Setup fell by 0.096 ns at
133 MHz and by 0.065 ns at 160 MHz, and hold at the fast corner by 10 ps
and 6 ps, all above the bars of +0.15 ns and 50 ps. The worst setup ends
of both layouts are grouped below by class (``flow/slack_classes.py``).

=============================================  ==================================  =======  ======  ====
Start                                          End                                 Grade    Worst   Ends
=============================================  ==================================  =======  ======  ====
``u_file.g_entry[*].value[*]``                 ``u_file.g_entry[*].value[*]``      133 MHz  +0.575  5
``g_lane[*].u_lane.write_valid``               ``u_file.g_entry[*].value[*]``      133 MHz  +0.577  6
``g_lane[*].u_lane.read_select_low[*]``        ``u_file.g_entry[*].value[*]``      133 MHz  +0.599  19
``g_lane[*].u_lane.read_select_high[*]``       ``u_file.g_entry[*].value[*]``      133 MHz  +0.653  9
``u_sample.u_ram1.u_macro``                    ``u_sample.read_data[*]``           160 MHz  +0.259  48
``g_lane[*].u_lane.read_select_low[*]``        ``u_file.g_entry[*].value[*]``      160 MHz  +0.324  29
``g_lane[*].u_lane.read_select_high[*]``       ``u_file.g_entry[*].value[*]``      160 MHz  +0.357  3
``u_det.step_index[*]``                        ``u_det.u_engine1.x[*]``            160 MHz  +0.362  1
=============================================  ==================================  =======  ======  ====

At 160 MHz the sample memories' read data binds, since the shallower tree
clocks the memories 0.49 ns ahead of the flops' mean where release 1.1 had
0.52 ns. The picture below shows the final layout of r20 (160 MHz), drawn
from its DEF by ``flow/picture.tcl``. The 133 MHz layout of r19 is drawn
in ``images/r19_final.png``.

.. image:: images/r20_final.png
   :width: 420

4. Findings G1 to G5
====================

The figures below come from ``make clock-levels``, ``make select-trees``,
``make compare-slack``, ``make views``, ``make spare-report`` and the
sign-off, on the layouts of release 1.1 and 1.2.

=========================================  ==============  ==============  ==============  ==============
Figure                                     r13             r19             r14             r20
=========================================  ==============  ==============  ==============  ==============
G1: buffers above plain registers, min,    7, 7.97, 8      7, 7.76, 8      10, 10.26, 11   7, 7.00, 7
mean, max
G1: registers' latency mean and skew,      1.464, 0.263    1.475, 0.249    1.706, 0.249    1.376, 0.267
slow corner (ns)
G1: clock tree buffers                     916             973             967             925
G1: clock tree power, sign-off (mW)        5.92            4.50            7.57            4.82
G2: detector select flops, buffers, depth  none            64, 94, 2       none            64, 108, 3
G2: detector select to latest read gate,   n/a             0.635           n/a             0.810
slow corner, max (ns)
G2: worst path through a detector port     +0.671          +3.517          over +0.4       +2.369
(ns)
G2: global route less sign-off on the      +0.122, +0.667  +0.247, +0.669  +0.210, +0.385  +0.011, +0.138
100 worst func ends, mean and worst (ns)
G3: views less block on the sign-off's     19.6            3.8             18.7            3.8
extraction, worst arc (ps)
G4: spare clock gates counted, with        not counted     33, 1,118       not counted     33, 1,118
holding flops and ties (cells, um2)
G5: leanest global density, layer (%)      not measured    Activ 35.84     not measured    Activ 35.86
=========================================  ==============  ==============  ==============  ==============

- G1: at the libraries' own slew aim the builder's depth moved with the
  period alone on the placement of r14 (the specification, section 10).
  At 0.15 ns the 160 MHz tree holds 925 buffers, 7 above each plain
  register, and its latency is 0.33 ns shorter than in r14. The 133 MHz
  tree is as deep as before and takes 1.42 mW less, 0.73 mW of it from the
  slew aim alone (r18b).
- G2: the detector's port paths left the worst ends. The 133 MHz global
  route still reads its 100 worst ends 0.25 ns better than the sign-off on
  average, now on the file's entry-to-entry paths (worst
  ``u_file.g_entry[1].value[13]``, +1.462 ns at global route against
  +0.792 ns). At 160 MHz the two agree within 0.14 ns.
- G3: the layout tool's extraction gave 2.0% more wire capacitance than
  the sign-off's (397.7 against 390.0 pF on r19), and the views written
  from it differed by up to 24.9 ps from the block on the sign-off's
  extraction, over the limit of 20 ps. OpenROAD's extraction gives the
  sign-off's total, and the views now take it.
- G4 and G5: the tables are in the integration notes, sections 7 and 8.

5. Unchecked and open
=====================

- The report of ``make power-report`` reads 11.7% (r19) and 11.9% (r20)
  below the sign-off, all of it in the flops' internal power, which the
  two power engines weigh differently (the specification, section 14.7).
- The lanes' write-select trees at 160 MHz are strung into weak buffer
  chains by placement's repair, and the ECO stage resized 96 cells to close
  setup there. Copies of the write entry, as for the read select, were not
  tried.
- Four control mutants change no output of their units and survive, and
  two more are caught by unit benches only (the verification notes,
  section 2.3). The control bar is met with one mutant to spare.
- Hold at the fast corner is 60 ps at 133 MHz, 10 ps above its bar.
- The noise estimate was not taken on the layouts of release 1.2, and
  crosstalk is not analysed.
