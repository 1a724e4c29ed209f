.. ============================================================================
.. integration.rst                  Notes for the baseband top level
.. ============================================================================

==============================
Lubango-RCU integration notes
==============================

1. Hand-off
===========

The block is delivered as the views listed below, all made by ``make views``
from the routed database.

==================  =========================================================
View                Contents
==================  =========================================================
GDS                 the block with its cells and memories merged
abstract LEF        outline, pins, obstructions on Metal1 to Metal5
Liberty             one timing model each for the slow and the fast corner
netlist             the final Verilog netlist, with the scan chains
SPEF                the extracted parasitics, one file a corner
SDC                 the constraints of modes func and shift
pin order           every pin with its edge, layer and position
==================  =========================================================

The Liberty models are written one corner to a session and from constraints
without the driving cells, so the fast model carries the fast corner's own
clock-to-output. The models include the clock tree's insertion delay, so
they must be timed with a propagated clock. The flow platform's extraction
rules hold one nominal model. Each corner's SPEF file is that extraction with
its capacitance scaled as the sign-off scales it at the corner (1.12 slow,
0.88 fast, resistance nominal), and each corner's Liberty model is timed on
its own SPEF. Section 6 compares the models with the sign-off's timing.

2. Placement in the chip
========================

The block is a rectangle with its long edge west. Every stream pin, the clock
and the reset are on the west edge on Metal3, in the inner receiver's order,
and the test pins are on the east edge in the middle band. The baseband
carries three blocks, one per sector. Each needs its own sample and result
streams, and the blocks share nothing but the clock and the reset.

The supply pins are the vertical TopMetal1 straps, which run the full height
of the block. The chip grid on TopMetal2 drops onto them by vias. The block
has no shape on TopMetal2, so the kit's TopMetal2 spacing rule (5 um between
lines wider than 5 um that run side by side for over 50 um) applies to the
chip grid above the block alone, and the chip's own check covers it. The
static IR drop inside the block is given in the sign-off report, measured
with the supply fed at the top ends of the TopMetal1 straps. The chip's grid
adds its own drop to it, so the chip's share of the 3% budget is what the
block leaves.

3. Clock and reset
==================

``clk`` is the only clock. The block's tree starts at the pin, and its
insertion delay is given in the Liberty models and the run records. The
memories' clock pins are fed about 0.3 ns ahead of the flops.

``rst_n`` must come from a register clocked by ``clk``, with its edge at most
3.75 ns after the clock edge. It must be held low for at least two rising
edges. A reset acts two cycles after the pin, and the interface document
states what it discards.

4. Test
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
mode are timed only at the shift clock.

5. Memories
===========

The seven memories are the kit's single-port SRAMs. Their BIST ports are
tied inactive inside the wrappers and are not brought out, so memory test
runs through the functional ports. The code table and the sample memories
keep their contents through a reset, and the statistics memory is cleared
after each one.

6. Timing views
===============

The block has a Liberty model and a SPEF file for each of the sign-off's two
corners. Both corners come from one extraction of the routed block with the
kit's nominal rules and the kit's resistance on every cut layer. Each ground
and coupling capacitance is multiplied by 1.12 for the slow corner and by
0.88 for the fast one, and resistance is left nominal, which is how the
sign-off builds its maximum and minimum RC corners from the kit's single
rule set. Each model is written in a session of its own, with only its
corner's cell and memory libraries and its own SPEF loaded. The files are
listed below.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``rcu_slow_1p08V_125C.lib``    timing model, slow cells, maximum RC
``rcu_fast_1p32V_m40C.lib``    timing model, fast cells, minimum RC
``rcu_slow.spef``              parasitics, capacitance 1.12 times nominal
``rcu_fast.spef``              parasitics, capacitance 0.88 times nominal
=============================  ===============================================

6.1 Use at the top
------------------

The models hold the clock tree's insertion delay in their arcs, so ``clk``
must be a propagated clock at the top. Setup and hold times are given at the
``clk`` pin and already hold the block's 5% on-chip variation derates. The
clock-to-output arcs carry no derate, so the top's 5% derates on cell and net
delays apply to them. A derate on cell checks would count the block's
derates twice in its setup and hold times. Clock uncertainty is left out of
every arc.

6.2 Comparison with the sign-off
--------------------------------

The models were timed in a top of their own with the block's drivers
(``sg13g2_buf_4``), loads (0.025 pF, and 0.050 pF on ``out_data`` and
``out_valid``), derates and a propagated clock, by ``make views-arcs``. The
sign-off's values come from its own timing session of the routed block, of
the run ``signoff run signoff/rcu.toml --only timing``, repeated with the
report of ``flow/port_arcs.tcl`` added at its end. Both leave out clock
uncertainty, and input times count from the arrival at the pin, so that the
driver's own delay drops out. The figures were made at commit 37a9134 on the
layout built from the sources of commit 4fb97a3, on which every check of the
sign-off's timing group passed.

The table below gives the worst bit of each bus in ns, and the difference is
the model's value less the sign-off's. A model value below the sign-off's is
optimistic for setup, hold and the latest clock-to-output, and one above it
is optimistic for the earliest clock-to-output.

=======================================  ======  =======  ========  ==========
Arc                                      Corner  Liberty  Sign-off  Difference
=======================================  ======  =======  ========  ==========
``in_data`` setup                        slow     -0.376    -0.368      -0.008
``in_tag`` setup                         slow     -0.532    -0.530      -0.002
``in_valid`` setup                       slow      0.644     0.660      -0.016
``out_ready`` setup                      slow      0.399     0.402      -0.003
``in_data`` hold                         slow      1.013     1.008      +0.005
``in_tag`` hold                          slow      1.011     1.002      +0.009
``in_valid`` hold                        slow      0.777     0.772      +0.005
``out_ready`` hold                       slow      0.889     0.889       0.000
``out_data`` clock to output, latest     slow      2.534     2.530      +0.004
``out_valid`` clock to output, latest    slow      3.026     3.006      +0.020
``in_ready`` clock to output, latest     slow      2.922     2.903      +0.019
``out_data`` clock to output, earliest   slow      1.953     1.945      +0.008
``out_valid`` clock to output, earliest  slow      2.152     2.143      +0.009
``in_ready`` clock to output, earliest   slow      2.050     2.037      +0.013
``in_data`` setup                        fast     -0.190    -0.187      -0.003
``in_tag`` setup                         fast     -0.267    -0.265      -0.002
``in_valid`` setup                       fast      0.157     0.163      -0.006
``out_ready`` setup                      fast      0.061     0.062      -0.001
``in_data`` hold                         fast      0.456     0.453      +0.003
``in_tag`` hold                          fast      0.437     0.433      +0.004
``in_valid`` hold                        fast      0.353     0.352      +0.001
``out_ready`` hold                       fast      0.398     0.398       0.000
``out_data`` clock to output, latest     fast      1.049     1.048      +0.001
``out_valid`` clock to output, latest    fast      1.226     1.220      +0.006
``in_ready`` clock to output, latest     fast      1.183     1.177      +0.006
``out_data`` clock to output, earliest   fast      0.833     0.830      +0.003
``out_valid`` clock to output, earliest  fast      0.898     0.896      +0.002
``in_ready`` clock to output, earliest   fast      0.858     0.855      +0.003
=======================================  ======  =======  ========  ==========

Every bit of the models lies within 21 ps of the sign-off. The most
optimistic bits are the setup of ``in_data[90]`` at the slow corner, 17 ps
below the sign-off, and the earliest clock-to-output of ``out_data[53]`` at
the slow corner, 13 ps above it. The remaining spread comes from the
extraction, which gives 1.8% more capacitance over all nets than the
sign-off's own extraction of the same layout.
