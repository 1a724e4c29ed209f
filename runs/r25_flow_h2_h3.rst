.. ============================================================================
.. r25_flow_h2_h3.rst               Global-route estimate, write-select trees
.. ============================================================================

===================================================
r25: global-route estimate and write-select trees
===================================================

1. Change
=========

The RTL, constraints and outline are those of release 1.2. Two flow
findings are answered. H3: at 133 MHz the global route read the 100 worst
func ends 0.247 ns better than the sign-off on average and 0.669 ns better
on the worst (run r19). H2: placement's repair strung the lanes' decoded
write selects into chains of ``sg13g2_buf_1``. Both grades were rebuilt from
synthesis on 4 threads with ``make eco`` (trials r25a and r25b). The
sign-off command ran its timing groups alone on each layout
(``signoff run signoff/rcu.toml --only timing --out build/so-timing-133-t2``
and the same with ``signoff/rcu_160.toml``).

2. Global route against the sign-off
=====================================

2.1 Cause
---------

One path was compared stage by stage on r19, the global route's estimate
against the sign-off's slow-corner parasitics read into the same session,
from ``g_lane[4].u_lane.write_valid`` to ``u_file.g_entry[1].value[13]``.
The clock arrivals differ by 0.02 ns net (launch 0.093 ns later at the
sign-off, capture 0.074 ns later), and cell arcs and derates agree. The data
path is 5.098 ns at global route and 5.748 ns at the sign-off, nearly all of
it in seven ``sg13g2_buf_1`` in series whose nets carry 15 to 25% more
capacitance at the sign-off. The lines below give the first nets of the
chain, global route first.

::

    5    0.069    0.889    0.836    3.245 ^ remap13815/Y (sg13g2_nor2_1)
    6    0.054    0.347    0.554    3.801 ^ fanout_88_tree_0_4/X (sg13g2_buf_1)
    6    0.074    0.471    0.535    4.773 ^ fanout_88_tree_0_5/X (sg13g2_buf_1)

    5    0.082    1.055    0.972    3.554 ^ remap13815/Y (sg13g2_nor2_1)
    6    0.060    0.389    0.608    4.172 ^ fanout_88_tree_0_4/X (sg13g2_buf_1)
    6    0.091    0.577    0.611    5.274 ^ fanout_88_tree_0_5/X (sg13g2_buf_1)

The sign-off extracts at nominal capacitance and reads the slow corner with
the capacitance scaled by 1.12. The global route's estimate follows the
same extraction rules at nominal capacitance, so every wire reads 12% light
at the slow corner. At nominal capacitance the routed wires of the chain
carry from 4% less to 25% more than their global routes, and the via
resistance of the extraction changed the estimate by 1 ps. Read at 1.12 times the rules'
capacitance on the same database, the 100 worst ends of r19 differ from the
sign-off by +0.052 ns on average, where they differed by +0.247 ns.

2.2 Fix
-------

The global route stage writes copies of the extraction rules with the
coupling and fringe capacitance scaled to the slow and the fast corner
(``corner_rules`` in ``flow/extraction.tcl``, scales in
``flow/settings.tcl``). Slew and setup are repaired and read on the slow
copy, hold on the fast copy. ``make compare-slack`` and the select-tree
report read the slow copy, and ``ESTIMATE=rules`` gives the nominal reading
of release 1.2. Placement and the clock tree stage still estimate at
nominal capacitance.

2.3 Result
----------

The table below gives the mean and worst of global route less sign-off on
the 100 worst func ends, from ``make compare-slack``. The nominal reading
is the one of release 1.2. Trial r25a holds the tree fix of section 3 and
repairs the global routes at nominal capacitance, and r25b is the final
state of this change. At 160 MHz the ECO stage changes cells between the
two readings, 96 in r20.

=======  ======  ==================  ==================  =================
Grade    Run     Nominal rules,      Slow corner's       Sign-off setup,
                 mean, worst (ns)    capacitance (ns)    hold (ns)
=======  ======  ==================  ==================  =================
133 MHz  r19     +0.247, +0.669      +0.052, +0.351      +0.575, +0.060
133 MHz  r25a    +0.179, +0.307      -0.018, -0.281      +0.635, +0.082
133 MHz  r25b    +0.194, +0.323      +0.009, -0.146      +0.617, +0.078
160 MHz  r20     +0.011, +0.138      -0.083, -0.265      +0.259, +0.067
160 MHz  r25a    +0.027, +0.174      -0.052, -0.262      +0.230, +0.064
160 MHz  r25b    +0.120, +0.516      +0.022, +0.200      +0.205, +0.078
=======  ======  ==================  ==================  =================

Both grades now agree within 0.1 ns on average. The worst single ends still
differ by 0.15 and 0.20 ns, on ``u_det.u_engine1.y[21]`` at 133 MHz, which
the sign-off reads better, and on ``u_sign.queue_head[7]`` at 160 MHz,
which it reads worse.

3. Write-select trees
=====================

3.1 Cause
---------

The decoded write select of a lane and an entry drives 45 loads, so
placement rebuilds it as a cluster tree (``flow/fanout_trees.tcl``), six
``sg13g2_buf_4`` on the decode gate. Traced through each command of
placement, the trees stood as built up to the first setup repair on the
legal placement, which left 339 of the 969 leaf buffers of the data-path
trees driven by another leaf or by a new buffer, and 618 of them
``sg13g2_buf_1``. That repair sizes and buffers every net for area wherever
its path meets, not only the failing ones, and the layout tool says so in
its log. The write-select paths met on placement estimates, so the
smallest buffer in series was the cheapest buffering that met them. The
buffer list, dont_use, the Liberty fanout limit of 8 and the slew limit of
2.5 ns allow it. A setup margin of 0.3 ns at that repair left 358 chained
leaves, and a repair of failing paths alone left the block 1.04 ns short at
placement, so neither was kept.

3.2 Fix
-------

The nets of the data-path fanout trees are held from their build on, and
the repairs size their buffers only. The leaves still come out mostly as
``sg13g2_buf_1``, each driving its own cluster of eight.

3.3 Result
----------

The write-select trees are compared below at global route, on the slow
corner's capacitance, from ``make select-trees STAGE=5_global_route``. The
delay runs from a register's output to its latest write-mux or clock-gate
enable input, through the entry decode.

=======  ======  =======  ===========  ==============  =============================
Grade    Run     Buffers  Depth, max   Delay, max and  Worst path from the
                          and mean     mean (ns)       write selects
=======  ======  =======  ===========  ==============  =============================
133 MHz  r19     902      9, 8.20      5.402, 4.882    +0.784 ns, 8 buffers in series
133 MHz  r25b    677      3, 2.23      3.494, 3.396    +2.450 ns, 3 buffers in series
160 MHz  r20     1,027    7, 5.40      4.028, 3.657    +0.813 ns, 7 buffers in series
160 MHz  r25b    673      3, 2.07      3.308, 3.228    +1.507 ns, 2 buffers in series
=======  ======  =======  ===========  ==============  =============================

The worst write-select path now ends at an entry's clock-gate enable, after
four or five decode gates, and the write muxes have more slack than that.

The ECO stage's changes are listed below. The routed slack is that of the
ECO stage's own extraction before it repairs.

=======  ======  ============  ======================  ===================
Grade    Run     Routed setup  Ends under the ECO      ECO stage, setup
                 (ns)          margin of 0.3 ns        and hold
=======  ======  ============  ======================  ===================
133 MHz  r19     +0.524        none                    none, 2 added and
                                                       3 resized
133 MHz  r25b    +0.584        none                    none
160 MHz  r20     -0.003        158                     96 resized, 2 added
                                                       and 1 resized
160 MHz  r25a    -0.003        234                     136 resized, 1 added
160 MHz  r25b    +0.083        127                     33 resized, none
=======  ======  ============  ======================  ===================

The write selects were not among the routed ends under the margin in r20.
Those were the read selects' accumulate paths (95 from the low groups,
worst +0.026 ns, and 33 from the high groups), 12 sample-memory reads and
a few others. In r25b they are 56 read-select paths from the low groups
(worst +0.083 ns), 9 from the high groups and 48 reads of
``u_sample.u_ram1`` at +0.210 ns. Sizing does not move those reads, so the
ECO stage repairs at 160 MHz in every layout so far. The repairs at global
route on the slow corner's capacitance closed most of the read-select
paths before routing, which took the ECO's changes from 96 to 33.

4. Checks
=========

``make select-trees-fault`` now renames the lanes' write-entry and
write-valid flops in a second copy of the stage, and the report fails on
it as on the copy without detector selects.

::

    select trees fault: 30 write select flops renamed
    Error: report_select_trees.tcl, 48 report_select_trees: no lane write-select registers in build/rcu/select_trees_fault/write.odb
    select-trees-fault: PASS, the report failed on both renamed copies

5. Not run and open
===================

- Only the sign-off's timing groups ran on r25a and r25b. DRC, LVS,
  antennas, power, IR drop, equivalence, the scan simulation, the views and
  ``make ci`` were not run on these layouts.
- Setup at 160 MHz is 0.054 ns lower than in r20 (+0.205 against
  +0.259 ns), bound by the reads of ``u_sample.u_ram1``, whose capture
  paths the flow changes only through the clock tree. It is above the bar
  of +0.15 ns. Whether the held tree nets or the builder's spread between
  placements moved it was not found.
- The reports of clock levels, fanout trees, capture rows and power at
  global route still estimate at nominal capacitance.
- Held tree nets take no hold buffer on their own pins. No hold repair
  needed one in r25a or r25b.
- The sign-off's power check ran on r25b after this record was first
  written: 22.03 mW at 133 MHz and 26.09 mW at 160 MHz on the workload,
  0.43 and 0.55 mW above r19 and r20. On the 160 MHz layout the held data
  trees' buffers took 1.32 mW against 0.81 mW in r20, so the hold of the
  data trees was taken out again in release 1.3 (trial r26f in the record
  of r26 to r32), and H2 stays open there with its figures.
