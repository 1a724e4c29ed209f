.. ============================================================================
.. README.rst                       Run table of the block
.. ============================================================================

=========
Runs
=========

1. Table
========

Each run that decided something is listed below, with the stage it reached
and its figures at the slow corner in mode func. Slack is in ns, area is the
standard-cell area in um2 without the macros, and overflow is that of the
trial global route at placement unless the stage is a routed one. Hold before
the clock tree is read with ideal clocks and is repaired at the tree.

=====  ==============================  =========  =======  ======  ========  ========  =====  =========  ==============
Run    Change                          Stage      WNS      TNS     Hold      Overflow  DRC    Area       Record
=====  ==============================  =========  =======  ======  ========  ========  =====  =========  ==============
r01    first placement, four lanes     placement  -0.958   -16.9   -0.505    0         n/a    n/a        r01_first_place
r02    flow fixes, four lanes          placement  +0.797   0.0     -0.609    0         n/a    n/a        r01_first_place
r03    six lanes                       placement  +0.781   0.0     -0.538    0         n/a    603,337    r03_six_lanes
r04    first clock tree and routing    sign-off   -0.115   -0.141  +0.053    0         0      n/a        r04_first_signoff
r05    capture rows, wire repair       sign-off   +0.607   0.0     +0.064    0         0      636,735    r05_signoff_record
r06    file border kept, final         sign-off   +0.610   0.0     +0.064    0         0      636,199    r06_signoff_pass
r07    ECO without hold repair         timing     +0.576   0.0     +0.019    0         n/a    n/a        r07_eco_stage
r08    closure, fill, frozen outline   sign-off   +0.390   0.0     +0.054    0         1      639,814    r08_closure
r09    release bars on r08             release    +0.390   0.0     +0.054    0         1      639,814    r09_release
r10    findings D1 to D6, no density   sign-off   +0.776   0.0     +0.031    0         0      665,707    r10_release_signoff
r11    release bars on r10             release    +0.776   0.0     +0.031    0         0      665,707    r10_release_signoff
r12    r10's layout timed at 6.25 ns   timing     -0.474   -56.8   +0.031    n/a       n/a    665,707    r12_trial_160
r13    release 1.1, 133 MHz            sign-off   +0.671   0.0     +0.070    0         0      687,834    r13_release_1_1
r14    release 1.1, 160 MHz            sign-off   +0.324   0.0     +0.073    0         0      686,801    r13_release_1_1
r15    release bars on r13             release    +0.671   0.0     +0.070    0         0      687,834    r13_release_1_1
r16    release bars on r14             release    +0.324   0.0     +0.073    0         0      686,801    r13_release_1_1
r17    power reports on r13 and r14    report     n/a      n/a     n/a       n/a       n/a    n/a        r17_release_1_2
r19    release 1.2, 133 MHz            sign-off   +0.575   0.0     +0.060    0         0      659,700    r17_release_1_2
r20    release 1.2, 160 MHz            sign-off   +0.259   0.0     +0.067    0         0      664,206    r17_release_1_2
r21    release bars on r19             release    +0.575   0.0     +0.060    0         0      659,700    r17_release_1_2
r22    release bars on r20             release    +0.259   0.0     +0.067    0         0      664,206    r17_release_1_2
r23    make signoff, fresh clone       sign-off   +0.575   0.0     +0.060    0         0      659,700    r17_release_1_2
r24    the same at 160 MHz             sign-off   +0.259   0.0     +0.067    0         0      664,206    r17_release_1_2
r25    global-route estimate, trees    timing     +0.617   0.0     +0.078    0         n/a    n/a        r25_flow_h2_h3
r27    release 1.3, 133 MHz            sign-off   +0.197   0.0     +0.074    0         0      731,272    r26_release_1_3
r28    release 1.3, 160 MHz            sign-off   +0.276   0.0     +0.073    0         0      735,458    r26_release_1_3
r29    release bars on r27             release    +0.197   0.0     +0.074    0         0      731,272    r26_release_1_3
r30    release bars on r28             release    +0.276   0.0     +0.073    0         0      735,458    r26_release_1_3
r31    make signoff, fresh clone       sign-off   +0.197   0.0     +0.074    0         0      731,272    r26_release_1_3
r32    the same at 160 MHz             sign-off   +0.276   0.0     +0.073    0         0      735,458    r26_release_1_3
r33    revision 0x02, 133 MHz          sign-off   +0.197   0.0     +0.074    0         0      731,272    r33_release_1_4
r34    revision 0x02, 160 MHz          sign-off   +0.276   0.0     +0.073    0         0      735,458    r33_release_1_4
r35    release bars on r33             release    +0.197   0.0     +0.074    0         0      731,272    r33_release_1_4
r36    release bars on r34             release    +0.276   0.0     +0.073    0         0      735,458    r33_release_1_4
r37    make signoff, fresh clone       sign-off   +0.197   0.0     +0.074    0         0      731,272    r33_release_1_4
r38    the same at 160 MHz             sign-off   +0.276   0.0     +0.073    0         0      735,458    r33_release_1_4
r39    release 1.5, 133 MHz            sign-off   +0.334   0.0     +0.095    0         0      729,233    r39_release_1_5
r40    release 1.5, 160 MHz            sign-off   +0.202   0.0     +0.076    0         0      733,087    r39_release_1_5
r41    release bars on r39             release    +0.334   0.0     +0.095    0         0      729,233    r39_release_1_5
r42    release bars on r40             release    +0.202   0.0     +0.076    0         0      733,087    r39_release_1_5
r43    make signoff, fresh clone       sign-off   +0.334   0.0     +0.095      0         0      729,233    r39_release_1_5
r44    the same at 160 MHz             sign-off   +0.202   0.0     +0.076      0         0      733,087    r39_release_1_5
r45    compact outline, record         sign-off   +0.356   0.0     +0.086    0         0      724,209    r45_release_1_6
r46    release bars on r45             release    +0.356   0.0     +0.086    0         0      724,209    r45_release_1_6
r47    release bars on r39, 1.6        release    +0.334   0.0     +0.095    0         0      729,233    r45_release_1_6
r48    release bars on r40, 1.6        release    +0.202   0.0     +0.076    0         0      733,087    r45_release_1_6
r49    compact, fresh clone            sign-off   +0.356   0.0     +0.086    0         0      724,209    r45_release_1_6
r50    one-table derivative, r50f      gl. route  +0.006   0.0     +0.100    0         n/a    718,069    r50_ct512_placement
r51    derivative function, logic      function   n/a      n/a     n/a       n/a       n/a    n/a        r50_ct512_placement
r52    release bars on r39, tip        release    +0.334   0.0     +0.095    0         0      729,233    r50_ct512_placement
r53    release bars on r40, tip        release    +0.202   0.0     +0.076    0         0      733,087    r50_ct512_placement
r54    release bars on r45, tip        release    +0.356   0.0     +0.086    0         0      724,209    r50_ct512_placement
r55    rev. 0x03, 133 MHz, record      sign-off   +0.253   0.0     +0.092    0         0      739,009    r55_release_1_7
r56    rev. 0x03, 160 MHz, skew 0.1    ECO check  +0.084   0.0     +0.068    0         0      750,135    r55_release_1_7
r57    rev. 0x03, compact, record      sign-off   +0.177   0.0     +0.091    0         0      732,517    r55_release_1_7
r58    rev. 0x03, ct512, record        sign-off   R58S     0.0     R58H      0         0      R58A       r55_release_1_7
r59    rev. 0x03, 160 MHz, skew 0.2    sign-off   +0.221   0.0     +0.074    0         0      747,861    r55_release_1_7
r60    release bars on r55             release    +0.253   0.0     +0.092    0         0      739,009    r55_release_1_7
r61    release bars on r59             release    +0.221   0.0     +0.074    0         0      747,861    r55_release_1_7
r62    release bars on r57             release    +0.177   0.0     +0.091    0         0      732,517    r55_release_1_7
r63    release bars on r58             release    R58S     0.0     R58H      0         0      R58A       r55_release_1_7
=====  ==============================  =========  =======  ======  ========  ========  =====  =========  ==============

2. Records
==========

The records give the cause and the fix of each run. They are

- ``r01_first_place.rst``: the first placements at four lanes, and the flow
  faults behind their setup misses;
- ``r03_six_lanes.rst``: the choice of six lanes from the synthesized cell
  counts and the placed accumulate;
- ``r04_first_signoff.rst``: the first routed layout, whose sign-off found a
  long detour and displaced capture registers;
- ``r05_signoff_record.rst``: the sign-off after the RTL fixes, which failed
  only on the missing run record;
- ``r06_signoff_pass.rst``: the first layout that passes the sign-off;
- ``r07_eco_stage.rst``: the ECO stage, shown on a layout routed without the
  global route's hold repair, whose hold miss it mends;
- ``r08_closure.rst``: the layout with the fixes of the implementation
  findings, the frozen outline and fill, whose sign-off leaves only the
  chip's TopMetal2 density open;
- ``r09_release.rst``: the release run on the layout of r08, which fails on
  that rule alone;
- ``r10_release_signoff.rst``: the layout with the fixes of the findings D1
  to D6 of the closure layout, its sign-off with ``--record`` (r10), its
  release run (r11) and ``make signoff`` in a fresh clone;
- ``r12_trial_160.rst``: the layout of r10 timed at 6.25 ns, with its setup
  ends grouped by class;
- ``r13_release_1_1.rst``: the layouts of both grades with the fixes of the
  findings E1 to E5, their sign-offs with ``--record`` (r13 at 133 MHz, r14
  at 160 MHz), their release runs (r15, r16) and ``make signoff`` in fresh
  clones;
- ``r17_release_1_2.rst``: the power and clock-gating reports of release
  1.1 (r17), the trial layouts r18a to r18f, the layouts of both grades with
  the power changes and the fixes of the findings G1 to G5, their sign-offs
  with ``--record`` (r19 at 133 MHz, r20 at 160 MHz), their release runs
  (r21, r22) and ``make signoff`` in fresh clones (r23, r24);
- ``r25_flow_h2_h3.rst``: the global route's estimate at each corner's
  capacitance and the held write-select trees, on release 1.2's RTL (r25,
  133 MHz in the table);
- ``r26_release_1_3.rst``: the memory self-test, the trial layouts r26a to
  r26k, the sign-offs of release 1.3 with ``--record`` (r27 at 133 MHz, r28
  at 160 MHz), their release runs (r29, r30) and ``make signoff`` in fresh
  clones (r31, r32);
- ``r33_release_1_4.rst``: revision 0x02 as a metal change on release 1.3's
  layouts, the spare cells and windows, the masks, the trials on fewer
  layers, the sign-offs of the changed layouts with ``--record`` (r33 at 133
  MHz, r34 at 160 MHz), their release runs (r35, r36) and ``make signoff``
  in fresh clones (r37, r38);
- ``r39_release_1_5.rst``: revision 0x02 in the RTL and both grades laid
  out anew, the trace of the 160 MHz power against release 1.2, trial r25b
  and release 1.4, the trials r39a to r39r, the sign-offs with
  ``--record`` (r39 at 133 MHz, r40 at 160 MHz), their release runs (r41,
  r42) and ``make signoff`` in fresh clones (r43, r44).
- ``r45_release_1_6.rst``: the compact derivative, its floorplans r45a to
  r45c, the fill plan, the ECO stage's cause, fix and draws, the traced
  view arcs, the sign-off with ``--record`` (r45), its release run (r46),
  the grades' release runs (r47, r48) and ``make OUTLINE=compact signoff``
  in a fresh clone (r49).

From r04 on, the slack is the sign-off's own, hold is at the fast corner,
and overflow is that of the router's global route over the real tracks.
The slack of r12 and later of the 160 MHz grade is against 6.25 ns.
``signoff.csv`` is written by the sign-off command's ``--record`` option
in runs r55 (rows ``rcu``), r59 (rows ``rcu_160``), r57 (rows
``rcu_compact``) and r58 (rows ``rcu_ct512``), and holds the figures that
later runs are compared with. Runs r27, r28, r33, r34, r39, r40 and r45
wrote its earlier rows, which its history keeps. The area of r33 to r38 is that of release 1.3's cells, which
the change leaves as they are, and their pictures are drawn from the filled
GDS by ``flow/eco_picture.py``. The trials r13a to r13c, r18a
to r18f and r26a to r26k are listed in their records only. The slack and
hold of r25 are the sign-off's timing groups alone on its 133 MHz layout.
The pictures of r27, r28, r39 and r40 are drawn from their DEF files and
scaled down with ImageMagick, and the clock trees of r39, r40 and r20 by
``make clock-tree-picture``. The trials r39a to r39r, r45a to r45c, r50a to r50f, r56a to r56c and
the draws r59a and r59b, and the placement draws of release 1.6, are listed
in their records only. Run r56 reached the ECO stage's check alone, whose
slack and hold are the router's extraction at the slow and fast corners,
and its area is that of its final layout. The final pictures of r55 and
later are drawn by ``make final-picture`` and reduced to 800 pixels and 128
colours with ImageMagick. The pictures of r50a to r50f put the placement drawn by
``flow/picture.tcl`` beside the congestion map of ``make
congestion-picture``, scaled down with ImageMagick. The
pictures of r45 are drawn from its DEF file, its clock tree by ``make
clock-tree-picture`` and the congestion maps by ``make congestion-picture``. The
hold of r07 is the sign-off's after the ECO, and its DRC column is empty
because only the timing, routing and antenna checks ran on it. The DRC
marker of r08 and r09 is the TopMetal2 density rule, which the block's
sign-off no longer runs from r10 on. The
pictures in ``images/`` are drawn from the runs' DEF files by
``flow/picture.tcl``, and the fill detail from the GDS by
``flow/picture_gds.py``.
