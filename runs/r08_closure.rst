.. ============================================================================
.. r08_closure.rst                  Closure inside the frozen outline
.. ============================================================================

======================================
r08: closure inside the frozen outline
======================================

1. Change
=========

The layout of r06 was built again with the fixes of the implementation
findings C1 and C2 (the design review, section 4), with the outline fixed
at RTL freeze, the ECO stage, fill and the density rules. The RTL is that of
commit 183e35f. The routed layout was built at commit c4bf978 and its GDS
filled at commit 2faabfd, where the whole sign-off ran on it with
``--record``, which wrote ``runs/signoff.csv``. It took 17 minutes, most of it in DRC with the density
rules.

- The floorplan takes the die and core as fixed figures, and the floorplan
  check fails on any other outline (it failed on the placed layout with its
  die grown by 10.08 um).
- C1: placement's setup repair had restrung the clear and ``scan_en`` trees
  into chains, and its reset-noise repair added 399 buffers to the clear.
  Trees into clears and scan enables are now cut into full clusters of
  eight, with a top buffer at the driver, and held as built.
- C2: the differential unit's antenna-select gates join words of channels A
  and B, and the placer put them over the memories' straight line, in the
  capture rows. The unit's registers and the gates that serve only it are
  held to a striped region west of the sample memories.
- The tree builder had put the clock root buffer 550 um from the clock pin,
  so the port drove 66 fF of wire. It is now moved beside the pin, which cut
  the insertion delay at the slow corner from 1.62 ns to 1.50 ns.
- On this layout the accumulate path lost 0.54 ns between the global routes
  (+0.70 ns) and the extracted layout (+0.16 ns), through a chain of weak
  buffers on long wires. The ECO stage now holds the 0.3 ns setup margin of
  the earlier repairs. It resized 26 cells and rerouted 51 nets, with no
  router or antenna violation::

      eco: func: setup: 0 cells added, 0 removed, 26 resized
      eco: func: route: 0 cells added, 0 removed, 26 resized, 0 moved, 51 nets rerouted, 0 routing and 0 antenna violations
      eco check: func slow: worst setup slack 0.343 ns, hold 0.139 ns, 0 slew, 0 capacitance, 0 fanout violations
      eco check: func fast: worst setup slack 2.738 ns, hold 0.059 ns, 0 slew, 0 capacitance, 0 fanout violations

- The GDS is filled (integration notes, section 7), and the sign-off runs
  the kit's density rules.

2. Result
=========

The run ended with ``SIGNOFF OPEN``. Every check passed but DRC, whose
only marker is the global density of TopMetal2, which the block leaves to
the chip. It stands in ``signoff/pending`` with a reason that starts with
'tool:'. Its closing lines are these.

::

    PASS  lvs          11 of 11 items passed, 460 s
    OPEN  drc          3 of 4 items passed, 1008 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (582.48, 931.77) in rcu [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN rcu (not signed off): 28 passed; open: drc; not applicable:
    frozen, rebuilt, levels, faults, record

The main figures are listed below, against those of r06.

=====================================  ==============  ==============
Figure                                 r06             r08
=====================================  ==============  ==============
synthesized cells                      32,141          32,141
setup, func, slow corner (ns)          +0.610          +0.390
setup, func, fast corner (ns)          +2.813          +2.777
hold, func, fast corner (ns)           +0.064          +0.054
hold, func, slow corner (ns)           +0.240          +0.129
setup, shift, slow corner (ns)         +14.857         +15.008
clock latency, slow corner (ns)        1.441           1.495
clock skew (ns)                        0.187           0.243
port skew (ns)                         0.105           0.139
clock slew at typical (ps)             55.7            61.7
power on the workload (mW)             24.31           23.53
IR drop, worst rail                    0.95%           0.90%
router violations, DRC markers         0, 0            0, 1 (TM2.c)
cells placed                           40,636          39,568
cell area (um2)                        636,199         639,814
utilization                            56.90%          57.07%
wire (m), vias                         2.48, 331,167   2.51, 325,591
accumulator file, placed (um2)         113,774         115,138
=====================================  ==============  ==============

The lower setup slack is that of the same accumulate path as in r06, now
through the chain of buffers that the ECO stage resized. Clock skew rose
with the clear and ``scan_en`` trees held as built, which leaves the
placement less room next to the clock buffers, and stays within the
sign-off's limits.

3. Findings C1 and C2
=====================

The figures below come from ``make fanout-trees`` and ``make
capture-report`` on the r06 layout, rebuilt at the same commit, and on this
one. The trees are read on the final layout with the layout tool's
extraction, the capture rows at global route.

=====================================  ==============  ==============
Figure                                 r06             r08
=====================================  ==============  ==============
clear tree depth, max and mean         25, 10.06       5, 5.00
clear tree buffers                     889             647
clear arrival at the flops, slow (ns)  2.830..6.037    2.984..3.480
clear recovery, func slow (ns)         +2.252          +4.807
clear removal, func fast (ns)          +0.511          +0.512
``scan_en`` tree depth, max and mean   18, 9.81        5, 5.00
``scan_en`` arrival spread, shift      4.288           0.650
(ns)
``scan_en`` hold, shift fast (ns)      +0.187          +0.376
differential-unit cells in the         157 (62 gates   83 (all
capture rows                           and registers)  buffers)
other cells in the capture rows        303             262
capture registers off their rows       0               0
detours, nets and um over the          28, 11,844      60, 45,751
half-perimeter
nets with pins in two channels         35              57
worst setup to a memory input, slow    +3.126          +3.251
(ns)
worst hold to a memory input, fast     +0.105          +0.100
(ns)
=====================================  ==============  ==============

No gate or register of the differential unit is left in the capture rows.
The 83 that remain are repair buffers that carry captured words from the
capture registers to the unit's region. The detours rose because the held
clear and ``scan_en`` trees cannot be rebuffered. Their clusters are cut at
the median without regard to the memories, so a cluster of the upper levels
spans channels C and D, and five of the ten longest detours are nets of these
two trees (up to 3,224 um of route for 1,076 um of half-perimeter). They
carry no timed path near its limit, and the router left no violation.

4. Not checked
==============

The TopMetal2 density rule stays open, as section 2 says. The fill is not in
the timing, since the sign-off extracts the database without it. The
extraction rules are nominal, and the corners scale capacitance by 1.12 and
0.88. The layout tool flags two nets of the held clear tree at global route
as able to move by up to 0.69 of the supply through crosstalk, which no
check here analyses. The hold margin at the fast corner is 54 ps, on the
statistics memory's data inputs.
