.. ============================================================================
.. integration.rst                  Notes for the baseband top level
.. ============================================================================

==============================
Lubango-RCU integration notes
==============================

1. Hand-off
===========

The block comes in two speed grades, 133 MHz and 160 MHz, with the same
function, outline, pins, memories and supply. Each grade has its own layout
and views, so the top level takes the views of the grade that it is built
for. The views are listed below. ``make views`` (or ``make signoff``) on a
clean checkout writes release 1.5's views of the 133 MHz grade into
``build/views/rcu``, and ``make GRADE=160 views`` the 160 MHz grade's into
``build/views/rcu_160``. Section 11 lists what differs between the grades,
and section 12 what differs between releases 1.4 and 1.5.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``rcu.gds``                    the block with its cells, memories and fill
``rcu.lef``                    outline, pins, obstructions on Metal1 to
                               Metal5 and between the TopMetal1 straps
``rcu_slow_1p08V_125C.lib``    timing model at the slow corner
``rcu_fast_1p32V_m40C.lib``    timing model at the fast corner
``rcu.v``                      the final netlist, with the scan chains
                               and the spare cells
``rcu_slow.spef``              parasitics of the slow corner
``rcu_fast.spef``              parasitics of the fast corner
``rcu_func.sdc``               constraints of mode func
``rcu_shift.sdc``              constraints of mode shift
``rcu_pin_order.txt``          every pin with its edge, layer and position
=============================  ===============================================

The Liberty models are written one corner to a session and from constraints
without the driving cells, so the fast model carries the fast corner's own
clock-to-output. The models include the clock tree's insertion delay, so
they must be timed with a propagated clock. The flow platform's extraction
rules hold one nominal model, and the views take OpenROAD's extraction of the
final DEF with them, as the sign-off does. Each corner's SPEF file is that
extraction with its capacitance scaled as the sign-off scales it at the corner (1.12 slow,
0.88 fast, resistance nominal), and each corner's Liberty model is timed on
its own SPEF. Section 9 compares the models with the sign-off's timing.

2. Outline and pins
===================

The block is a rectangle of 1164.96 um by 1863.54 um (2,170,950 um2) with
its long edge west, frozen at RTL freeze. The core is inset by 10.08 um east
and west and by 11.34 um north and south. The pins lie on the edges as
listed below, all on Metal3, and the pin-order file gives each position.

==========  ==========  =======================================================
Edge        Pins        Contents, from the north
==========  ==========  =======================================================
west        182         ``in_data[95:0]``, ``in_tag[15:0]``, ``in_valid``,
                        ``in_ready``, ``out_valid``, ``out_ready``, ``clk``,
                        ``rst_n``, ``out_data[63:0]``, at a pitch of 9.66 um
                        from y 1823.22 um down to y 74.76 um
east        37          ``test_mode``, ``scan_en``, the sixteen ``scan_in``
                        and ``scan_out`` pairs, then ``mbist_start``,
                        ``mbist_done`` and ``mbist_fail``, at a pitch of
                        10.08 um from y 1040.76 um down to y 677.88 um
==========  ==========  =======================================================

The west pins follow the inner receiver's order, so the sample stream and
the result stream run straight to their neighbours at the top. The baseband
carries three blocks, one per sector. Each needs its own sample and result
streams, and the blocks share nothing but the clock and the reset.

3. Supply and static drop
=========================

The supply pins are the vertical TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, which run the full height of the block. VDD and VSS alternate, 15
straps each. The chip grid on TopMetal2 must drop onto every strap. The
block has no shape on TopMetal2, so the kit's TopMetal2 spacing rule (5 um
between lines wider than 5 um that run side by side for over 50 um) applies
to the chip grid above the block alone, and the chip's own check covers it.

The specification allows 3% of static drop on each rail, shared by the block
and the chip, whose drops add. The block takes 1.5% and leaves 1.5% to the
chip grid and its bumps, as the table below gives. The block's figure
assumes that the chip feeds every strap at its north end, 1.1 um inside the
die edge, at the workload's activity, and the sign-off holds it to the
block's share.

==================================  =============  ============================
Share                               Limit          Measured (runs r55, r59)
==================================  =============  ============================
block, TopMetal1 strap to cell pin  1.5% (18 mV)   0.80% (9.6 mV) at 133 MHz,
                                                   0.99% (11.9 mV) at 160 MHz
chip, bump to TopMetal1 strap       1.5% (18 mV)   the chip's to measure
==================================  =============  ============================

A chip grid that feeds the straps at both ends, or along their length,
lowers the block's drop below this figure.

4. Clock
========

``clk`` is the only clock, at the grade's frequency (133 MHz or 160 MHz) in
mode func and at 25 MHz at most in mode shift. The block's tree starts at a
root buffer beside the pin, so the pin drives one buffer input (0.019 pF in
the slow model). The insertion delay and skew on the final layouts of
release 1.7 are listed below, from the flow's clock report on the layout
tool's extraction (runs r55 and r59). The memories' clock pins are fed
about 0.4 to 0.5 ns ahead of the flops at the slow corner, so that their
read data has more of the cycle.

==================================  ==============  ==============  ==============  ==============
Figure                              133 MHz, slow   133 MHz, fast   160 MHz, slow   160 MHz, fast
==================================  ==============  ==============  ==============  ==============
insertion delay to the flops, mean  1.46 ns         0.66 ns         1.42 ns         0.63 ns
flops' latency range                1.33..1.56 ns   0.59..0.75 ns   1.29..1.70 ns   0.55..0.85 ns
skew between flops                  0.23 ns         0.16 ns         0.41 ns         0.30 ns
memories' clock pins                1.00..1.11 ns   0.45..0.52 ns   0.93..1.03 ns   0.43..0.45 ns
port registers' spread on the mean  0.08 ns         0.06 ns         0.27 ns         0.21 ns
==================================  ==============  ==============  ==============  ==============

The tree is built with a slew aim of 0.15 ns at the register clock pins,
and with a skew limit of 0.1 ns at 133 MHz and 0.2 ns at 160 MHz (the
specification, section 10), so the 160 MHz tree spreads its flops and
port registers about twice as wide as release 1.6's. The top must
balance its own registers that talk to the block's ports to the insertion
delay of the grade that it takes. The Liberty models carry it
in every arc.

5. Reset
========

``rst_n`` must come from a register clocked by ``clk``, with its edge at most
3.75 ns after the clock edge. It must be held low for at least two rising
edges of ``clk``, which is the minimum reset length. A reset acts one and two
edges after the pin (the interface document, section 7), and after its
release ``in_ready`` rises at most 300 cycles later, once the statistics
memory is cleared. The clear is distributed by a tree of six or seven buffer
levels to the clear pin of every functional flop. Its recovery slack at the
slow corner is +4.65 ns at 133 MHz and +3.62 ns at 160 MHz, and its removal
slack at the fast corner +0.61 ns and +0.55 ns, by the sign-off's
extraction of runs r39 and r40.

6. Test
=======

Every flop is a scan flop in one of sixteen chains, each running from
``scan_in[i]`` to ``scan_out[i]``. The clock gates take ``scan_en`` on their
test enable, so every register is clocked during shift.

``test_mode`` is held 1 in every test mode, which bypasses the reset
pipeline so that ``rst_n`` drives the clear directly. The test protocol has
these rules.

- Shift: ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1, clock at 25 MHz at
  most.
- Capture: ``test_mode`` 1, ``scan_en`` 0, ``rst_n`` held 1, one or more
  functional clock pulses. Capture then has exactly the paths of mode func.
- Faults on the clear pins are exercised by driving ``rst_n`` in shift
  cycles, which mode shift times at 25 MHz.

``rst_n`` must not move in a capture cycle, because the clear paths in test
mode are timed only at the shift clock. In mission mode ``test_mode`` and
``scan_en`` must be tied 0 at the top.

The 73 spare flops (the specification, section 8.4) are not on the chains.
They are clocked through eleven spare clock gates, each held shut by a flop
in clear, so their clock never switches, in mission mode or in test. Their
clear, data, scan input and scan enable are tied low, and the gates' test
enable is tied low too, so the spare flops and the eleven holding flops
need nothing from the test protocol. Their faults cannot be tested until a
change puts them to use. A change that uses one opens its gate in the metal
layers (the test enable is joined to a spare inverter whose input is tied
low) and, if it needs the flop tested, joins it to a chain as well.

6.1 Memory self-test
--------------------

The memory self-test tests all seven memories at the func clock, in mission
mode, with ``test_mode`` and ``scan_en`` at 0. The top level runs it as
follows.

1. Reset the block and wait for ``in_ready``, or let any traffic drain so
   that the block is idle (the interface document, section 10.2). After
   pilot traffic, write ``REPORT`` and wait until ``STATUS[2]`` reads 0.
2. Drive ``mbist_start`` from 0 to 1 for at least one clock edge and keep
   ``in_valid`` at 0.
3. Wait for ``mbist_done``, which rises 6,661 edges after the first edge at
   which ``mbist_start`` is sampled 1: 49.9 us at 133 MHz and 41.6 us at
   160 MHz.
4. Read ``mbist_fail``: 0 passes, 1 fails. For diagnosis, read the
   registers ``MBIST_STATUS`` to ``MBIST_WORD3`` by register readback, which
   name each failing memory and the first failing read.
5. Write the code table again before the next opportunity. The sample
   memories need nothing, and the statistics memory is cleared by the test.

A start while the block is busy is dropped, so a wafer-sort pattern starts
the test from reset. ``mbist_start``, ``mbist_done`` and ``mbist_fail`` are
timed at half the period in both modes, like the scan ports, and the views
carry their arcs. In the sign-off of runs r27 and r28 ``mbist_start`` keeps
+1.43 ns of setup at the slow corner in both grades and +0.19 ns (133 MHz)
and +0.24 ns (160 MHz) of hold at the fast corner against a zero input
delay, and ``mbist_done`` and ``mbist_fail`` keep +1.81 and +1.05 ns of
setup and +0.45 ns of hold at the fast corner. ``mbist_done`` and
``mbist_fail`` are each driven by one register of the controller, and
``mbist_start`` is sampled by two of its registers. A reset during the test
stops it, and the code table must then be written again. ``mbist_start``
must come from a register clocked by ``clk``, like ``rst_n``, and is tied 0
where no test is wanted. Driven from another clock, such as a test access
port's, the two registers can disagree, and the start is then lost or the
sequencer is loaded in part.

7. Memories and fill
====================

The seven memories are the kit's single-port SRAMs: four of 256 x 48 bits
for the samples, and three of 256 x 64 bits for the two code-table halves and
the CINR statistics. Their BIST ports are tied inactive inside the wrappers
and are not brought out. The memories are tested by the block's own memory
self-test (section 6.1), through their functional inputs and capture
registers. The code table and the sample memories keep their contents
through a reset, and the statistics memory is cleared after each one.

The GDS carries fill on every layer that the block owns, so the chip's fill
need not reach inside it. The kit's filler script fills Activ, GatPoly and
TopMetal1, run in place from the kit with its metal fill left out. The flow's
own step then fills Metal1 to Metal5 with boxes of 1 um to 4.5 um at the fill
spacing, and tops up Activ outside the cell rows, because the kit's metal
squares left those layers under their minimum density. Metal1 to Metal4 get
no fill over the memories. Nothing is drawn on TopMetal2.

``make views`` measures the density of every layer of the filled GDS against
the limits of the kit's density rule deck, whose values it reads from the
kit's rule files, and fails where a layer breaks a limit or is missing from
the GDS. A layer counts its drawn shapes and its fill, less its slits, as
the deck counts them. The global density is taken over the whole block,
1164.96 um by 1863.54 um. The window density is taken in the deck's windows
of 800 um by 800 um, stepped by 400 um from the block's lower left corner.
Where the steps fall short of the top or east edge, one more row or column
of windows is set to end on that edge, as the deck does at the edge of a
die. Every window thus lies wholly inside the block and every point of the
block lies in a window, eight windows in all, two across and four up.
``make views`` writes each grade's table into
``build/views/GRADE/density/density.rst``, with every window's figures
beside it. The table below gives the densities of the filled GDS of the
release 1.5 layouts, runs r39 (133 MHz) and r40 (160 MHz), as ``make views``
measured them, in percent, with the names of the kit's rules. GatPoly and the two top metals have global limits alone.

=========  ==========================  ===========================  ==========  ==============  ==========  ==============
Layer      Global limit (%)            Window limit (%)             r39 global  r39 windows     r40 global  r40 windows
=========  ==========================  ===========================  ==========  ==============  ==========  ==============
Activ      35 to 55 (AFil.g, AFil.g1)  25 to 65 (AFil.g2, AFil.g3)  36.28       36.06 to 37.48  36.31       35.59 to 37.56
GatPoly    15 or more (GFil.g)         none                         22.96       21.75 to 23.37  22.93       21.89 to 23.35
Metal1     35 to 60 (M1.j, M1.k)       25 to 75 (M1Fil.h, M1Fil.k)  35.65       31.04 to 37.31  36.04       31.67 to 38.46
Metal2     35 to 60 (M2.j, M2.k)       25 to 75 (M2Fil.h, M2Fil.k)  35.74       27.41 to 39.23  35.61       26.69 to 39.15
Metal3     35 to 60 (M3.j, M3.k)       25 to 75 (M3Fil.h, M3Fil.k)  37.01       29.62 to 39.93  37.21       29.78 to 40.23
Metal4     35 to 60 (M4.j, M4.k)       25 to 75 (M4Fil.h, M4Fil.k)  41.68       30.39 to 48.08  41.35       30.89 to 47.12
Metal5     35 to 60 (M5.j, M5.k)       25 to 75 (M5Fil.h, M5Fil.k)  38.88       34.64 to 40.28  37.71       33.02 to 41.14
TopMetal1  25 to 70 (TM1.c, TM1.d)     none                         32.29       31.99 to 33.32  32.29       31.99 to 33.32
TopMetal2  25 to 70 (TM2.c, TM2.d)     none                         0.00        0.00            0.00        0.00
=========  ==========================  ===========================  ==========  ==============  ==========  ==============

Every layer that the block owns meets the deck's limits in both grades, as
it did on the release 1.3 layouts (runs r27 and r28, Activ 36.25% and
36.30% global, Metal2 35.41% and 35.67%). Metal1 is now the leanest layer
at 133 MHz, 0.65 points over its global minimum, and Metal2 at 160 MHz,
0.61 points over, with the leanest window of either at 26.69% against 25%
(Metal2 at 160 MHz). The kit's own density deck, run alone on the two GDS
files of release 1.1, gave the same global densities and marked no rule but
TM2.c. It was not run on those of releases 1.2 to 1.5. The block's
sign-off runs the kit's main deck, which checks the widths and spaces of
the fill, without the density rules, since TopMetal2 belongs to the chip.

TopMetal2 carries the chip's grid and fill over the block, and the block has
no shape on it, so rules TM2.c and TM2.d are the chip's to meet. The chip's
density run must take the block with its fill. Its windows that straddle
the block's edge hold part of the block and part of the chip around it, and
only the chip's run measures them. Metal1 is only 0.65 points over its
global minimum in the block (35.65% at 133 MHz), Metal2 0.61 points
(35.61% at 160 MHz) and Activ 1.28 points (36.28%), and the leanest Metal2
window holds 26.69% against a minimum of 25%, so the chip's fill around the
block must not rely on the block to raise the density of its windows on
those layers.

The abstract blocks TopMetal1 between the straps, so the chip routes no
TopMetal1 over the block's fill. The sign-off's timing extracts the layout
without the fill, so the coupling of the fill to the signal wires is not in
the timing figures.

8. Area and power
=================

The figures below come from the final layouts and the sign-offs of runs r55
(133 MHz) and r59 (160 MHz) of release 1.7. Power is that of the sustained
workload of the testbench at the typical corner, with the clock at the
grade's period and activity from a simulation without cell delays, so
glitch power is left out.

==================================  ===========================  ===========================
Figure                              133 MHz                      160 MHz
==================================  ===========================  ===========================
standard cells placed               45,259 cells, 739,009 um2    46,460 cells, 747,861 um2
spare and tie cells                 949 cells, 12,583 um2        949 cells, 12,583 um2
spare clock gates, holding flops    33 cells, 1,118 um2          33 cells, 1,118 um2
and ties
memories                            7, 562,941 um2               7, 562,941 um2
utilization of the core             61.8% (cells and memories,   62.2%
                                    fill excluded)
accumulator file, placed            7,739 cells, 117,403 um2     7,720 cells, 117,555 um2
power on the workload               21.7 mW (21.3 mW in          25.8 mW (26.0 mW in
                                    release 1.6)                 release 1.6)
clock tree power                    4.4 mW (4.3 mW)              4.9 mW (5.1 mW)
memory power                        0.44 mW                      0.53 mW
energy of the workload              18.4 uJ                      18.3 uJ
==================================  ===========================  ===========================

Release 1.7's layouts are new placements of both grades. At 133 MHz the
workload takes 0.42 mW more than release 1.6's layout, 0.09 mW of it in the
clock tree and the rest in the registers and logic. At 160 MHz it takes 0.20
mW less, since the tree's skew limit of 0.2 ns takes one level out of the
tree. The result unit takes 0.041 mW at 160 MHz with its third level unit,
as much as release 1.6's. The top sees the change as another current on the
straps (section 3) and as the new insertion delays of section 4. ``make
power-report`` gives the power of a layout by unit and by class, and ``make
gating-report`` the registers behind each clock gate (the specification,
section 14).

9. Timing views
===============

The block has a Liberty model and a SPEF file for each of the sign-off's two
corners. Both corners come from one extraction of the routed block, made by
OpenROAD from the final DEF with the flow platform's nominal rules and the
technology LEF's resistance on every cut layer, which is the sign-off's own
extraction. Each ground and coupling capacitance is multiplied by 1.12 for the
slow corner and by 0.88 for the fast one, and resistance is left nominal,
which is how the sign-off builds its maximum and minimum RC corners from the
kit's single rule set. Each model is written in a session of its own, with
only its corner's cell and memory libraries and its own SPEF loaded. The
files are listed below.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``rcu_slow_1p08V_125C.lib``    timing model, slow cells, maximum RC
``rcu_fast_1p32V_m40C.lib``    timing model, fast cells, minimum RC
``rcu_slow.spef``              parasitics, capacitance 1.12 times nominal
``rcu_fast.spef``              parasitics, capacitance 0.88 times nominal
=============================  ===============================================

9.1 Use at the top
------------------

The models hold the clock tree's insertion delay in their arcs, so ``clk``
must be a propagated clock at the top. Setup and hold times are given at the
``clk`` pin and already hold the block's 5% on-chip variation derates. The
clock-to-output arcs carry no derate, so the top's 5% derates on cell and net
delays apply to them. A derate on cell checks would count the block's
derates twice in its setup and hold times. Clock uncertainty is left out of
every arc.

9.2 Comparison with the routed block
------------------------------------

``make views`` compares each model with the routed block that it was written
from, on whatever layout it writes the views from, and fails when the
comparison fails. At each corner the routed block is timed flat, in a
session of its own, with the functional constraints as the sign-off reads
them at the grade's period, a propagated clock, the corner's cell and memory
libraries and the corner's SPEF file of the views. The model is timed in a
top of its own with the block's drivers (``sg13g2_buf_4``), loads
(0.025 pF, and 0.050 pF on ``out_data`` and ``out_valid``), derates and a
propagated clock. Both leave out clock uncertainty, and input times count
from the arrival at the pin, so that the driver's own delay drops out.

The setup and hold time of every bit of the stream inputs and the latest and
earliest clock-to-output of every bit of the stream outputs are compared.
The comparison fails where an arc of the model differs from that of the
routed block by more than 10 ps, where a port or an arc is missing on either
side, and where a line of either timing can't be read. The model and the
block read the same SPEF file, so only the model's abstraction sets them
apart. The tolerance of 10 ps leaves room for that on another layout, and
still finds a model of the wrong corner or a table that is off by a gate
delay. ``make views-compare-fault`` shows the comparison failing, with the
arcs named, on a slow model whose arcs of ``in_data[7]`` and ``out_valid``
were shifted by 30 ps and on the slow model timed as the fast one.

The table below gives the largest difference, model minus routed block, for
each kind of arc and corner, in ps, on the layout of release 1.0 (run r10),
on the two layouts of release 1.1 (runs r13 at 133 MHz and r14 at 160 MHz),
on those of release 1.2 (runs r19 and r20) and on those of release 1.3
(runs r31 and r32, the fresh clones' views of the layouts of r27 and r28)
and on those of release 1.5 (runs r39 and r40), as ``make views`` printed
them. ``make views`` writes the full
table of each grade, with the worst bit of every bus, into
``build/views/GRADE/arcs/compare.rst``.

=================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Arc                                Corner  r10     r13     r14     r19     r20     r31     r32     r39     r40
=================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
setup of the stream inputs         slow    +3.2    +4.5    +2.9    +3.2    +3.4    +2.9    +4.0    +13.4   +8.3
hold of the stream inputs          slow    -3.2    -3.8    -2.9    -2.5    -3.3    -2.4    -4.0    -11.8   -7.3
clock to output, latest            slow    +3.7    +3.6    +3.8    +3.8    +3.8    +3.6    +3.7    +3.7    +3.6
clock to output, earliest          slow    +1.4    +1.4    +1.3    +1.4    +1.4    +1.4    +1.3    +1.4    +1.4
setup of the stream inputs         fast    +1.2    +1.5    +1.1    +1.3    +1.2    +1.1    +1.4    +4.4    +2.8
hold of the stream inputs          fast    -1.0    -1.2    -1.0    -1.0    -0.9    -0.8    -1.1    -3.8    -2.5
clock to output, latest            fast    +1.1    +2.0    +2.0    +2.1    +1.1    +2.0    +1.9    +2.0    +1.9
clock to output, earliest          fast    +0.6    +0.7    +0.7    +0.7    +0.7    +0.7    +0.7    +0.7    +0.7
=================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Every bit lies within 4.5 ps of the routed block on the seven layouts up to
release 1.3 and within 8.3 ps on release 1.5's 160 MHz layout. On release
1.5's 133 MHz layout four arcs at the slow corner lay beyond the tolerance
of 10 ps: the setup and hold of ``in_data[94]`` (+13.4 and -11.8 ps) and of
``in_data[95]`` (+12.3 and -10.8 ps). Release 1.5 waived them. Release 1.6
found the cause in the comparison, not in the models: the model's top, timed
in OpenSTA, put the port's driving cell delay on its net to the model's pin
and the comparison started there, while the flat block's timer puts that
delay on the port itself. The delay grows with the pin's load, and these
two port nets of about 12 fF are the block's heaviest. The comparison now
times the model from the model's own pin, and an output's arc on the
routed block is its latest or earliest arrival over the registers that
launch to it, which a model holds, rather than the arrival of its path of
least slack, which can be earlier where the removed common-path pessimism
differs (17 ps on ``in_ready`` of the compact outline's first layout of
release 1.7). Every arc of the four configurations of release 1.7 lies
within 3.8 ps with no waiver, as the table below gives, model minus routed
block, in ps.

=================================  ======  ======  ======  =========  =========
Arc                                Corner  r55     r59     r57        r58
                                                           (compact)  (ct512)
=================================  ======  ======  ======  =========  =========
setup of the stream inputs         slow    -1.5    -1.5    -1.6       -1.5
hold of the stream inputs          slow    +1.7    +1.7    +1.7       +1.7
clock to output, latest            slow    +3.8    +3.7    +3.7       +3.6
clock to output, earliest          slow    +1.4    +1.4    +1.4       +1.4
setup of the stream inputs         fast    -0.9    -0.9    -0.9       -0.9
hold of the stream inputs          fast    +0.9    +0.9    +1.0       +1.0
clock to output, latest            fast    +1.9    +1.2    +1.9       +1.9
clock to output, earliest          fast    +0.7    +0.7    +0.7       +0.7
=================================  ======  ======  ======  =========  =========

The models are pessimistic on setup and clock-to-output and
optimistic on hold, at the slow corner, where the hold times exceed 0.8 ns.
The comparison on the layout of run r08 was made by hand against the
sign-off's timing session and is replaced by this one.

``make views-compare-signoff`` compares the models in the same way with the
routed block on the sign-off's own extraction, taken from the folder of a
sign-off run of the same layout (``SIGNOFF_DIR``), and fails where an arc
differs by more than 20 ps. ``make signoff`` runs it after its sign-off run,
on that run's extraction, and fails when it fails. The sign-off's verdict
line stands as the sign-off command prints it. Up to release 1.1 the views
took the layout tool's own extraction, which gave more wire capacitance
than the sign-off's, 1.9% on the layout of run r10, 1.6% on that of r13
(486.5 pF against 478.9 pF at the slow corner) and 1.8% on that of r14
(456.8 pF against 448.8 pF), and the arcs of r13 and r14 came within 19.6
and 18.7 ps of the sign-off's timing. On the layouts of release 1.2 that
extraction moved up to ten arcs beyond 20 ps (24.9 ps on the latest
clock-to-output of ``out_valid`` at 133 MHz, 24.4 ps on the setup of
``in_data[91]`` at 160 MHz), and ``make views`` now extracts with OpenROAD
from the final DEF, which gives the sign-off's total wire capacitance
(390.0 pF nominal on the 133 MHz layout, where the layout tool gave
397.7 pF). The table below gives the largest difference for each kind of
arc and corner, model minus routed block, in ps, with the parasitics of the
sign-off runs of each layout, release 1.5's from the fresh clones' runs r43
and r44.

=================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Arc                                Corner  r13     r14     r19     r20     r31     r32     r43     r44
=================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
setup of the stream inputs         slow    +13.0   +18.7   +3.2    +3.4    +2.9    +4.0    +13.4   +8.3
hold of the stream inputs          slow    -9.9    +9.9    -2.5    -3.3    -2.4    -4.0    -11.8   -7.3
clock to output, latest            slow    +19.6   +18.1   +3.8    +3.8    +3.6    +3.7    +3.7    +3.6
clock to output, earliest          slow    +16.3   +13.8   +1.4    +1.4    +1.4    +1.3    +1.4    +1.4
setup of the stream inputs         fast    +3.9    +5.4    +1.3    +1.2    +1.1    +1.4    +4.4    +2.8
hold of the stream inputs          fast    -3.0    +3.3    -1.0    -0.9    -0.8    -1.1    -3.8    -2.5
clock to output, latest            fast    +6.3    +5.7    +2.1    +1.1    +2.0    +1.9    +2.0    +1.9
clock to output, earliest          fast    +5.0    +4.3    +0.7    +0.7    +0.7    +0.7    +0.7    +0.7
=================================  ======  ======  ======  ======  ======  ======  ======  ======  ======

On the release 1.2 and 1.3 layouts the figures equal those of ``make
views``, since the views and the sign-off read the same extraction, and
every bit lies within 4.0 ps of the sign-off's timing. On release 1.7's
grades, with the parasitics of the sign-off runs r55 and r59, every arc
lies within 3.8 ps, the same figures as those of ``make views``. The release 1.1 figures are those
of the views of release 1.1 with the layout tool's extraction.

10. Not checked or estimated
============================

The list below names what the hand-off does not cover or what rests on
estimates.

- The extraction rules of the flow platform and of the sign-off are nominal.
  The corners scale capacitance by 1.12 and 0.88 and leave resistance
  nominal, so the corner parasitics are estimates, not extracted corners.
- Crosstalk is not analysed by the sign-off. The layout tool's noise
  estimate flagged no net at any stage of run r10, where in run r08 it put
  up to 0.73 of the supply on nets of the clear tree. Its counts were not
  taken again on the layouts of release 1.1 to 1.3. The estimate's threshold is
  not documented, so the margin below it is not known.
- Power comes from a simulation without cell delays, so glitch power is not
  included. Dynamic drop is not analysed.
- The static drop assumes feeds at the north ends of the straps. The chip's
  own grid and bumps are not modelled.
- Hold at the fast corner has 0.095 ns of slack at 133 MHz and 0.076 ns at
  160 MHz (runs r39 and r40), and the block's hold within
  a chip may be a few ps worse than alone.
- The memory self-test's faults were injected into the kit's behavioural
  memory models' storage only. Retention, read-disturb and decoder-delay
  faults are outside what its algorithm detects.
- The memories' timing comes from the kit's Liberty views at three corners.
  Their BIST and delay pins are not timed.
- Antennas are checked by the layout tool and the sign-off on the block
  alone. Nets that the top routes over the block's edge are the chip's to
  check.
- No change has yet been made with the spare cells, so the metal-only change
  flow with them, and the opening of a spare clock gate, are untried on this
  block.
- The block's densities are measured in windows that lie inside the block.
  The chip's windows across the block's edge are not measured here.

11. Speed grades
================

The two grades share the RTL, the outline, the pins and their order, the
memories, the supply grid and feed points, the port budgets in ns, the test
protocol and the spare cells. They differ in the layout, which each grade
builds and closes at its own period, and so in the views. The differences
that the top level sees are listed below, at the slow corner unless named,
from runs r55 and r59 and the grades' models of release 1.7.

=========================================  ==============  ==============
Figure                                     133 MHz         160 MHz
=========================================  ==============  ==============
func period                                7.5 ns          6.25 ns
insertion delay to the flops, mean         1.46 ns         1.42 ns
``out_valid`` clock to output, latest      3.61 ns         2.92 ns
``in_ready`` clock to output, latest       3.55 ns         2.95 ns
``in_tag`` setup, worst bit                -0.09 ns        -0.02 ns
``in_data`` hold, worst bit                0.95 ns         0.87 ns
power on the workload (typical corner)     21.7 mW         25.8 mW
static IR drop, worst rail                 0.80%           0.99%
=========================================  ==============  ==============

A top built for one grade must take that grade's Liberty models and SPEF
files, and its own registers at the block's ports must follow that grade's
insertion delay. The LEF, the pin-order file and the GDS outline are the
same for both grades, but the GDS and the netlist differ in their cells and
wires. A 160 MHz block also meets timing in a 133 MHz top, since its
constraints at 6.25 ns are tighter in mode func and the same in mode shift,
but the top must then take the 160 MHz views, and the block's power is that
of its own cells at the lower rate.

12. Revision 0x02 and release 1.5
=================================

Releases 1.4 and 1.5 are revision 0x02 of both grades. Its function differs
from release 1.3's in two points, given in the table below (the interface
document, sections 4.4 and 8).

=====================  ====================================  ============================
Point                  Revision 0x01 (releases 1.0 to 1.3)   Revision 0x02 (1.4 and 1.5)
=====================  ====================================  ============================
detection of code c    ``M >= H``                            ``M > H``
``ID[15:8]``           0x01                                  0x02
=====================  ====================================  ============================

Software reads ``ID`` to learn which rule a part applies. An opportunity of
zero samples, or any with H = 0 and magnitudes of 0, reports 256 codes on
revision 0x01 and none on revision 0x02. Every other record of release
1.3's test cases is unchanged, since none of their codes lies at M = H.

Release 1.4 made the change in the metal layers alone on release 1.3's
layouts (the specification, section 16.2). Release 1.5 lays both grades out
anew from the revision 0x02 RTL, so every mask of the block changes, while
its function, revision, pins and outline are release 1.4's. The abstract
(``rcu.lef``) holds release 1.4's pins shape for shape in both grades and
the same obstructions (``make abstract-release``), and the pin-order file
is unchanged. The antenna figures of the pins follow the new wiring. The
timing models, the SPEF files and the power are new, with the figures of
sections 8, 9 and 11.

A top that holds release 1.4 takes release 1.5 as follows.

1. Replace the block's GDS, netlist, SPEF files and timing models with
   those of the grade from ``build/views/rcu`` or ``build/views/rcu_160``,
   and the LEF, whose pins and obstructions are unchanged but whose antenna
   figures are new. The pin order and the supply feed points stay.
2. Redo the top's GDS merge and fill over the block, its DRC, LVS and
   antenna checks, and its timing with the new models and SPEF files,
   since the insertion delays and the port arcs have changed (section 11).
   The top's floorplan and its routing to the block's pins need no change.
3. Redo the top's equivalence and gate-level runs with the new netlist and
   its power budget with the new figures. The ranging tests of release 1.4
   stand, since the rule and the revision are unchanged.

13. Compact derivative (release 1.6)
====================================

Release 1.6 adds ``rcu_compact``, the 133 MHz grade in an outline of 1100.16
um by 1761.48 um (1,937,910 um2, 10.7% less than the standard 2,170,950
um2), built by ``make OUTLINE=compact signoff`` with its views in
``build/views/rcu_compact`` (the specification, section 17). The two
grades of release 1.5 stay in the standard outline and remain the product;
a top takes either the standard 133 MHz grade or the compact one, which
share the RTL, the netlist of synthesis and the port trace.

What stays is listed below.

- The function, the revision 0x02 and ``ID``, the registers and the
  streams' protocols (the interface document).
- The pins, their names, directions, layer (Metal3) and their order on
  each edge: ``make pin-order-release`` compares the abstract with release
  1.5's order pin by pin and fails on an exchanged pair.
- The test protocols: 16 scan chains of 318 or 319 flops with the same
  ports, the shift mode at 25 MHz and the memory self-test of section 6.1.
- The clock, reset and port budgets of the 133 MHz grade (sections 4, 5 and
  11), and the block's share of the static drop (1.5%).

What is new is listed below.

==================  ==========================================================
Item                Compact outline
==================  ==========================================================
outline             1100.16 x 1761.48 um, core inset by 10.08 um east and
                    west and 11.34 um north and south
west pins           182, at a pitch of 9.24 um from y 1721.16 um
                    (``in_data[95]``) down to y 48.72 um (``out_data[0]``);
                    ``clk`` at y 649.32 um and ``rst_n`` at y 640.08 um
east pins           37, at a pitch of 10.08 um from y 989.52 um
                    (``test_mode``) down to y 626.64 um (``mbist_fail``)
supply straps       TopMetal1, 2.2 um at a pitch of 75.6 um, the full
                    height: 15 VSS from x 23.68 um to 1082.08 um and 14 VDD
                    from x 61.48 um to 1044.28 um; fed at their north ends,
                    1.1 um inside the die edge, for the block's drop figure
memories            flush with the east core edge at x 1090.08 um; the sample
                    memories from x 493.60 um, y 1125.02 to 1750.14 um; the
                    code-table and statistics memories from x 305.60 um, y
                    11.34 to 521.68 um
==================  ==========================================================

Each position is listed in ``build/views/rcu_compact/rcu_pin_order.txt``,
and the table ``runs/r45_pin_positions.tsv`` holds the abstract's pins of
run r45 as ``make OUTLINE=compact pin-order-release`` wrote them.

A top that changes from the standard 133 MHz grade to the compact one must
redo every mask of the block, the abstract and its place in the top's
floorplan (the outline, the pin positions and the supply straps move), the
routing to the block's pins and the chip grid's drops onto the straps, its
timing with the compact's models and SPEF files, and its power budget. The
compact's figures of release 1.6 come from run r45 (release 1.7's are given in section
14): setup +0.356 ns and hold +0.086 ns at
the sign-off's corners, 21.14 mW on the workload with 4.42 mW in the clock
tree, and a static drop of 0.81% (9.7 mV). Its timing views compare with
the routed block within 3.6 ps at each corner (``make OUTLINE=compact
views-compare``), with no arc waived. The ranging tests, the software and
the test programs need no change.

14. Revision 0x03 and release 1.7
=================================

Release 1.7 is revision 0x03 of every configuration. Its function differs
from release 1.6's in the points of the table below (the interface
document, sections 4.4 to 4.6 and 8).

=====================  ==============================  ============================
Point                  Revision 0x02 (1.4 to 1.6)      Revision 0x03 (1.7)
=====================  ==============================  ============================
power adjustment       ``RANGING_TARGET - 2 * L(M)``   ``RANGING_TARGET - L(M)``
cinr                   ``L(P) - L(R)``                 ``L(S) - L(R)``, with
                                                       ``S = P - R``, 0 when
                                                       ``P <= R``
``ID[15:8]``           0x02                            0x03
=====================  ==============================  ============================

Software reads ``ID`` to learn which formulas a part applies. On revision
0x03 a subscriber received x units of 0.25 dB too strong is told to lower
its power by x units, where revision 0x02 told it 2x, so a power loop
written for revision 0x02 that halved the adjustment must apply it as it
stands. The cinr reads below 0 dB where the carrier lies below the noise,
and ``-L(R)`` where the pairs' P does not exceed R. The detection rule,
the records' layouts, the registers, the cycle counts and the streams'
protocols are release 1.6's.

Every configuration is laid out anew from the revision 0x03 RTL, so every
mask changes, while the outlines, the pins, their order and positions, the
supply straps and feed points, the memories' places and the test protocols
are those of release 1.6. The grades' abstracts hold release 1.4's pins
shape for shape (``make abstract-release``), and the compact outline's and
the one-table derivative's keep release 1.5's pin order (``make
OUTLINE=compact pin-order-release``, ``make OUTLINE=ct512
pin-order-release``). The timing models, the SPEF files and the power are
new, with the figures below, from the sign-offs of each configuration.

======================  ============  ============  ============  ============
Figure                  133 MHz       160 MHz       compact       ct512
======================  ============  ============  ============  ============
run                     r55           r59           r57           r58
setup, slow corner      +0.253 ns     +0.221 ns     +0.177 ns     +0.302 ns
hold, fast corner       +0.092 ns     +0.074 ns     +0.091 ns     +0.079 ns
power on the workload   21.73 mW      25.83 mW      21.09 mW      21.34 mW
clock tree and gates    4.35 mW       4.94 mW       4.12 mW       4.39 mW
static IR drop          0.80%         0.99%         0.81%         0.85%
flops' skew, slow       0.23 ns       0.41 ns       0.28 ns       0.24 ns
views against block     3.8 ps        3.7 ps        3.7 ps        3.6 ps
======================  ============  ============  ============  ============

A top that holds release 1.6 takes release 1.7 as follows.

1. Replace the block's GDS, netlist, SPEF files, timing models and LEF
   with those of the configuration from ``build/views/NAME``. The pins and
   obstructions are unchanged, and the antenna figures are new.
2. Redo the top's GDS merge and fill over the block, its DRC, LVS and
   antenna checks, and its timing with the new models and SPEF files, since
   the insertion delays and the port arcs have changed (sections 4 and 11).
   The 160 MHz grade's port registers spread up to 0.27 ns from the mean
   insertion delay at the slow corner, against 0.13 ns in release 1.6.
3. Redo the top's equivalence and gate-level runs with the new netlist, its
   power budget with the new figures, and the ranging and CINR tests of the
   software with the formulas of revision 0x03.

The one-table derivative ``rcu_ct512`` is signed off on its first routed
layout (run r58) with the outline, pins and memories of the specification,
section 18; it has no power bar yet.
