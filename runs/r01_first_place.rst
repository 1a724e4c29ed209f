.. ============================================================================
.. r01_first_place.rst              First placements at four lanes
.. ============================================================================

====================================
r01 and r02: first placement
====================================

1. Result
=========

The first placement of the full RTL at four lanes (28,736 synthesized cells,
4,401 flops, seven memories) missed 7.5 ns at the slow corner with ideal
clocks, 5% derates and 0.225 ns uncertainty. The worst path was the
differential unit's antenna and symbol select, which feeds the multiplier
from capture registers in channels A and B some 300 um apart, and the
accumulate followed it.

=====================================  ========  ========
Figure                                 r01       r02
=====================================  ========  ========
worst setup slack, func (ns)           -0.958    +0.797
accumulate path slack (ns)             -0.51     +1.11
total negative slack (ns)              -16.9     0.0
failing endpoints                      81        0
worst hold slack, ideal clocks (ns)    -0.505    -0.609
=====================================  ========  ========

2. Cause
========

Three faults of the flow, not of the RTL, were found in the paths.

- The flow platform's Liberty of both memories gives ``A_DOUT`` a
  ``max_capacitance`` of 6.4e-14 in a library whose unit is the picofarad,
  where the kit's own file gives 0.064. Repair chased 384 false capacitance
  violations on the capture nets and displaced the capture registers.
- Timing-driven placement and slew repair strung the clear net (about 4,400
  sinks) and ``scan_en`` through 40 to 50 single buffers, up to 6 ns deep, so
  recovery failed by up to 4.5 ns.
- The synthesized netlist carried 2,128 buffers sized for a wire-load guess.

3. Fix
======

The flow, synthesis, the equivalence job and the sign-off configuration read
the kit's memory views. Nets of more than 32 loads are held out of the
placement's repairs and rebuilt as trees of clusters of eight. The synthesis
buffers are removed at the floorplan. Each capture register is placed at its
memory pin before timing-driven placement, and channel C grew from 70 to
84 um, where the trial route had overflowed on 14 gcell edges along the pin
edges and the mouth. Run r02 then met setup with 0.797 ns to spare, its worst
path being the recovery of the clear into the statistics capture register.
Hold at the memory inputs is left to the clock-tree stage.

4. Not checked
==============

These runs used ideal clocks and placement parasitics. Hold, the clock tree,
routing and extraction were not run.
