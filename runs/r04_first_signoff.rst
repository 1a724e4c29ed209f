.. ============================================================================
.. r04_first_signoff.rst            First routed layout and full sign-off
.. ============================================================================

======================================
r04: first routed layout and sign-off
======================================

1. Result
=========

The first pass from the placed layout of r03 through the clock tree, routing,
fill and GDS took about 90 s of layout time. The full sign-off on it failed
on setup, capacitance, power and IR drop, and on the bench, which was then
still failing on the RTL of that time.

The layout tool's own extraction gave +0.452 ns of setup at the slow corner,
and the sign-off read the lines below.

::

    FAIL slack  setup/func/slow_1p08V_125C -0.115 ns,
                u_diff.step[1]/Q to u_diff.i2[10]/D, 2 of 9697 endpoints
    FAIL electrical capacitance u_sign.u_ram0 A_DOUT[44] 258.7 fF
                (limit 64 fF), A_DOUT[36] 255.2, u_sample.u_ram2 A_DOUT[30] 105.9

2. Cause
========

- The setup miss was one weak gate (``a22oi_1``) of the differential unit
  placed in the capture rows of channel A. It drove 757 um of wire round the
  sample memories S1 and S2 to a gate in channel B, where the placement
  estimate had 325 um, and its slew reached 2.0 ns.
- The capacitance misses were capture registers that the legalizer had moved
  to the far side of their memory (1,787 um of wire from a pin at y 402.9 um
  to a register at y 529.2 um) or into the next channel. The memory output
  nets are held under dont_touch, so no repair could buffer them.
- Power and IR drop could not run, because the configuration named the
  workload by its short name.

3. Fix
======

The clock-tree stage removes the channel blockages, puts all 384 capture
registers back on legal rows at their pins and holds them through
legalization and repair, so the memory output wires are 15 to 22 um. The
tree stage and the global-route stage repair wires over 500 um and keep 60%
of the slew limit in hand, with a setup margin of 0.3 ns, because nets across
a channel detour round the memories. The memory clock pins get one buffer
each, beside the driver of an earlier free net of the tree, which keeps them
about 0.28 ns ahead of the flops at the slow corner without loading the upper
nets.

=====================================  =========  =========
Figure (layout tool's extraction)      before     after
=====================================  =========  =========
setup, func, slow corner (ns)          +0.452     +0.675
hold, func, fast corner (ns)           +0.053     +0.069
memory lead on the flops' mean (ns)    0.255      0.282
flops' skew, slow corner (ns)          0.259      0.169
=====================================  =========  =========

The sign-off's own timing of the fixed layout (``--only
slack,electrical,clocks``) passed all three checks with +0.349 ns of setup
and +0.062 ns of hold.
