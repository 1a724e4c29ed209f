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
rules hold one nominal model, so the two SPEF files are the same nominal
extraction, and the corners differ only in the cells. The sign-off command
extracts its own parasitics at each corner.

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
