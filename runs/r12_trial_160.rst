.. ============================================================================
.. r12_trial_160.rst                Release layout timed at 6.25 ns
.. ============================================================================

=====================================
r12: the release layout at 6.25 ns
=====================================

1. Change
=========

The 160 MHz grade keeps the function, pins, memories, lane count and outline
of release 1.0 and shortens the func period from 7.5 ns to 6.25 ns. Before
any layout at the new period, the released layout (run r10, built by commit
b4e6c4a) was timed at 6.25 ns by the sign-off's timing group alone, with the
grade's configuration pointed at the released build (commit 9814517)::

    signoff run signoff/rcu_160.toml --only timing -D build=build/rcu --out build/signoff-trial160

The setup ends were then grouped by ``flow/slack_classes.py``, which names a
class by its start and end registers with every index replaced by ``*``::

    python3 flow/slack_classes.py build/signoff-trial160/timing/func/slow_1p08V_125C/sta.tsv 6.25 0.2

2. Result
=========

The timing group failed on setup at the slow corner alone. Hold, the shift
mode, the clocks and the electrical limits pass as on r10, since none of
them depends on the func period.

::

    FAIL  slack        41 of 42 items passed, 92 s
            fail setup/func/slow_1p08V_125C: -0.47364 ns (at least 0), g_lane[5].u_lane.read_select[9]$_DFF_PP0_/Q
            to u_file.g_entry[12].value[21]$_DFF_PN0_/D; 279 of 9747 endpoints miss, by 56.84 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.47364 hold_slack_ns=0.030807 timed_endpoints=28626

Of 9,829 setup ends (9,747 register ends and 82 output ports), 490 have
less than 0.2 ns of slack at 6.25 ns. Their classes are listed below, worst
first. No output port is among them, since the port budgets are fixed in ns
and not in parts of the period.

=========================================  ==================================  ======  =====  =======
Start                                      End                                 Worst   Ends   Failing
=========================================  ==================================  ======  =====  =======
``g_lane[*].u_lane.read_select[*]``        ``u_file.g_entry[*].value[*]``      -0.474  320    275
``u_det.product_bit[*]``                   ``u_det.product[*]``                -0.169  4      4
``u_cinr.stage3_new_run``                  ``u_cinr.run_residual[*]``          +0.009  27     0
``u_det.step_index[*]``                    ``u_det.u_engine1.z[*]``            +0.010  2      0
``u_det.step_index[*]``                    ``u_det.u_engine0.x[*]``            +0.023  3      0
``u_result.u_log_a.level[*]``              ``u_result.res_data[*]``            +0.030  16     0
``u_det.step_index[*]``                    ``u_det.u_engine0.y[*]``            +0.033  2      0
``u_cinr.capture[*]``                      ``u_cinr.run_power[*]``             +0.036  6      0
``u_ingress.stream_energy[*]``             ``u_sample.opp_energy[*]``          +0.066  4      0
``u_sign.stage_memory[*]``                 ``u_sign.queue_tail[*]``            +0.067  5      0
``u_sign.stage_memory[*]``                 ``u_sign.queue_head[*]``            +0.070  4      0
``u_cinr.capture[*]``                      ``u_result.u_log_a.fraction_q[*]``  +0.078  5      0
``u_ingress.stage1_low[*]``                ``u_ingress.stream_energy[*]``      +0.088  2      0
``u_ingress.stream_energy[*]``             ``u_cinr.stage1_power[*]``          +0.089  2      0
``u_diff.i1[*]``                           ``u_diff.part_ii[*]``               +0.101  4      0
``u_det.step_index[*]``                    ``u_det.u_engine0.z[*]``            +0.106  1      0
``u_sample.u_ram1.u_macro`` (``A_DOUT``)   ``u_sample.read_data[*]``           +0.122  48     0
``u_cinr.capture[*]``                      ``u_cinr.u_data_gate.u_cell``       +0.135  1      0
``u_det.step_index[*]``                    ``u_det.u_engine1.y[*]``            +0.136  1      0
``u_det.u_engine0.x[*]``                   ``u_det.hit0``                      +0.136  1      0
``u_diff.i1[*]``                           ``u_diff.part_qi[*]``               +0.140  3      0
``u_diff.q1[*]``                           ``u_diff.part_qq[*]``               +0.152  1      0
``u_det.step_index[*]``                    ``u_det.u_engine1.x[*]``            +0.154  1      0
``u_cinr.stage2_square[*]``                ``u_cinr.stage3_residual[*]``       +0.176  1      0
``u_cinr.stage1_difference[*]``            ``u_cinr.stage2_square[*]``         +0.176  2      0
``u_sample.u_ram2.u_macro`` (``A_DOUT``)   ``u_sample.read_data[*]``           +0.190  12     0
``u_sample.u_ram3.u_macro`` (``A_DOUT``)   ``u_sample.read_data[*]``           +0.193  11     0
``u_diff.q1[*]``                           ``u_diff.part_iq[*]``               +0.195  1      0
=========================================  ==================================  ======  =====  =======

3. Reading
==========

Two classes fail. The accumulate reads the file through a one-hot select,
and each lane's select bit drives the AND-OR read gates of every column of
one entry. Placement's repair built that fanout of 211 into a tree, and the
worst path spends 2.29 ns between the select register's output (2.04 ns)
and the first read gate (4.33 ns), in seven buffers and inverters in series.
The detector's threshold product picks the multiplier bit of the threshold
through a 16-to-1 multiplexer ahead of a 34-bit add. Both causes lie in the
RTL's structure, and the closure of the 160 MHz grade fixes them there
(runs r13 and r14).

The near-failing classes were laid out at 6.25 ns before any RTL change was
judged for them, since the repairs of r10 aimed at 0.3 ns of margin at
7.5 ns and had not acted on ends with more than 0.3 ns at 7.5 ns.

4. The release RTL laid out at 6.25 ns
======================================

The RTL of release 1.0 was then laid out at 6.25 ns with ``make GRADE=160``
(commit 9814517) and timed by the sign-off's timing group. The repairs
closed every class, the read-select class included, but the ECO stage had
to resize 247 cells, and hold stayed at 37 ps. A second layout with the
memories clocked 0.45 ns ahead of the flops (was 0.22 ns) and the ECO's
hold repair raised to 0.065 ns gained on both. The table below gives the
figures of both, at the slow corner for setup and the fast one for hold.

=========================================  ================  ================
Figure                                     memories 0.22 ns  memories 0.45 ns
                                           ahead             ahead, ECO hold
                                                             0.065 ns
=========================================  ================  ================
setup at global route after repair (ns)    +0.240            +0.470
cells that the ECO stage changed           247 resized       179 resized,
                                                             1 hold buffer
sign-off setup, func, slow corner (ns)     +0.227            +0.291
sign-off hold, func, fast corner (ns)      +0.037            +0.069
worst class                                sample memory     write select
                                           reads, +0.227     into a file
                                                             clock gate, +0.291
read-select class (ns)                     +0.258            +0.333
select trees: buffers, depth, worst path   not taken         1,213, 12, eight
                                                             in series, 2.02 ns
=========================================  ================  ================

So the release RTL meets 6.25 ns once laid out for it, through a
select tree that the repairs still string eight buffers deep, and an ECO
that resizes some two hundred cells. The RTL fixes of E2 (runs r13 and r14) remove
that tree at its cause.

