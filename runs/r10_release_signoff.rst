.. ============================================================================
.. r10_release_signoff.rst          Closure-layout findings and release sign-off
.. ============================================================================

==============================================
r10 and r11: closure-layout findings, sign-off
==============================================

1. Change
=========

The layout of r08 was built again with the fixes of the findings D1 to D6
of the closure layout (the design review, section 4). The RTL is that of
commit 183e35f, and the layout is built by commit b4e6c4a on 8 threads. Run
r10 is the whole sign-off of that layout with ``--record``, which wrote
``runs/signoff.csv`` (commit f70d605). Run r11 is the release run
(``--release``) on the same layout, and ``make signoff`` in a fresh clone of
commit f70d605.

- The kit's density rules are global rules over a whole die and need
  TopMetal2, which is the chip's, so the block's DRC runs without them and
  ``signoff/pending`` is empty. The fill stays, and the main deck checks its
  widths and spaces.
- D1: 73 groups of spare gates and a spare scan flop are fixed over the rows
  after the first global placement, 14 of them in notches of the channel
  blockages. The flops are clocked, held in clear and off the chains.
- D2: the clear and ``scan_en`` trees are cut by memory channel, their inner
  buffers drive four, nets over 400 um are routed at double spacing, and a
  top branch over 800 um gets a repeater. The detours that were left came
  mostly from the code-table memories' write data: its registers stood in
  the middle band and their repair buffers north of ``u_sign.u_ram0``, so
  every net ran round the memory's west end. Those 75 registers are now held
  in row stripes at channel C's mouth, tree buffers whose cluster centre
  falls on a memory are moved to its west end, and each memory clock buffer
  takes its tap by routed length round the memories.
- D3: each channel blockage starts on a row edge after the third whole
  capture row, and placement puts the capture registers on free sites of
  their rows before the trees are cut.
- D4: global route estimates the wires by the extraction rules. Holding the
  read-select trees as built, holding only their leaves, and barring buffer
  removal in the repairs were each tried on this layout and each ended with
  less setup slack at the ECO check (+0.33 to +0.43 ns, against +0.64 ns
  without), so the trees stay with the repairs.
- D5 and D6 change no layout (the testbench's ``test=reset_phase`` and the
  tool layer's make include).

2. Result
=========

Run r10 ended with ``SIGNOFF PASS``, 29 checks passed. It took 20 minutes,
most of it in DRC. Its closing lines are these.

::

    PASS  lvs          11 of 11 items passed, 570 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's own stage lines on the same layout read as follows.

::

    global route: after repair, worst setup slack 1.097 ns, hold 0.100 ns
    eco: func: setup: worst slack 0.755 ns against a margin of 0.300 ns, no repair
    eco: func: hold: worst slack 0.035 ns against a margin of 0.020 ns, no repair
    eco: shift: no change
    check_floorplan: build/rcu/6_final.odb, 0 failed
    scan: PASS, 16 chains

The main figures are listed below, against those of r08.

=====================================  ==============  ==============
Figure                                 r08             r10
=====================================  ==============  ==============
synthesized cells                      32,141          32,141
setup, func, slow corner (ns)          +0.390          +0.776
setup, func, fast corner (ns)          +2.777          +2.788
hold, func, fast corner (ns)           +0.054          +0.031
hold, func, slow corner (ns)           +0.129          +0.208
setup, shift, slow corner (ns)         +15.008         +15.232
clock latency, slow corner (ns)        1.495           1.572
clock skew (ns)                        0.243           0.212
port skew (ns)                         0.139           0.114
clock slew at typical (ps)             61.7            63.2
power on the workload (mW)             23.53           25.23
clock tree power (mW)                  5.1             6.0
IR drop, worst rail                    0.90%           0.99%
router violations, DRC markers         0, 1 (TM2.c)    0, 0
cells placed                           39,568          40,785
cell area (um2)                        639,814         665,707
utilization                            57.07%          58.30%
wire (m), vias                         2.51, 325,591   2.55, 334,782
accumulator file, placed (um2)         115,138         114,795
=====================================  ==============  ==============

Setup gained 0.39 ns, and the worst path is again a read-select path into
the accumulator file. Power rose by
1.7 mW, 0.9 mW of it in the clock tree, which now also clocks the 73 spare
flops. Hold at the fast corner fell to 31 ps, at the write-data inputs of
``u_sign.u_ram0``, whose registers now stand at channel C's mouth.

3. Findings D1 to D4
====================

The figures below come from ``make spare-report``, ``make capture-report``,
``make fanout-trees``, ``make compare-slack`` and the stage logs, on the
layout of r08 and on this one. The noise count is the number of nets that
the layout tool's noise estimate names in the warnings of placement, the
clock tree, global route and the ECO stage.

=========================================  ================  ================
Figure                                     r08               r10
=========================================  ================  ================
spare groups, gates and flops, tie cells   0, 0, 0           73, 730, 219
spare cell area (um2)                      0                 12,583
farthest row point from a group, outside   none              145.7, 134.1
and inside the channels (um)
noise estimate, nets named by stage        11, 7, 4, 2       0, 0, 0, 0
worst noise figure (share of the supply)   0.73              none
detours at global route (r06: 28)          60                14
nets with pins in two channels             57                36
clear tree buffers, depth max and mean     647, 5, 5.00      762, 7, 6.41
clear arrival spread, func slow (ns)       0.496             0.317
clear recovery slow, removal fast (ns)     +4.807, +0.512    +4.805, +0.605
capture registers off their rows at        36                0
placement
setup at global route, extracted before    +0.704, +0.163,   +1.097, +0.755,
the ECO, sign-off (ns)                     +0.390            +0.776
global route less sign-off on the 100      +0.432, +0.633    +0.307, +0.435
worst func ends, mean and worst (ns)
cells that the ECO stage changed           26 resized        none
buffers on the worst path's select tree    8, 2.45 ns        7, 2.29 ns
=========================================  ================  ================

The r08 comparison of global route and sign-off uses the platform's plain
wire values, as the r08 flow did. With the extraction rules on the r08
global routes it read +0.235 and +0.586 ns.

4. Release and fresh clone
==========================

Run r11, ``signoff run signoff/rcu.toml --release`` on the same layout and
commit f70d605, ended with ``SIGNOFF PASS``, 30 checks passed, the run
record among them, in 11 minutes. A release leaves out the kit's extra DRC
rules for a design of over 10,000 cells; run r10 ran them on the same GDS.

::

    PASS  drc          3 of 3 items passed, 648 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` in a fresh clone of commit f70d605, with ``build`` linked
to an empty folder under ``/var/cache``, rebuilt everything from synthesis
to the filled GDS and ran the project's own checks and the sign-off in 39
minutes on 8 threads. The final DEF equals that of r10. Every own check
passed (floorplan, clocks, views, scan shift, the scan simulation's bad
netlist, areas), and the sign-off ended as follows. Its lock check had no
reference to compare with in that folder.

::

    PASS  drc          3 of 3 items passed, 1322 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The continuous integration (``.ci/run`` in a clean clone of commit 41d77b8,
with an empty home folder) passed its 11 steps in 9 minutes.

5. Not checked or open
======================

- The worst path still runs through a read-select tree that placement's
  repair restrings into seven buffers and inverters (2.29 ns), and the
  global route still reads the worst ends 0.31 ns better than the sign-off
  on average. D4 is closed only in that the ECO stage changes nothing.
- Hold at the fast corner has 31 ps of slack.
- Of the 14 detours left, eight are clock-tree nets that the tree builder
  clusters across a memory, two are CINR write-data nets, three are short
  nets at channel C's mouth and one is a clear-tree net in the accumulator
  file.
- The noise estimate's threshold is not documented, and the sign-off does
  not analyse crosstalk. The sign-off's routing check holds the 40 tree nets
  with the double-spacing rule to the LEF's spacing only, so their spacing
  is not checked.
- No metal-only change has been made with the spare cells.
- The views comparison of the integration notes (section 9.2) was made on
  the layout of r08 and not repeated.
- Mutant 17 survives the sign-off's mutant check, as the verification notes
  (section 2) explain.
