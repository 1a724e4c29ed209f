.. ============================================================================
.. r05_signoff_record.rst           Full sign-off after the RTL fixes
.. ============================================================================

======================================
r05: full sign-off after the RTL fixes
======================================

1. Result
=========

The full sign-off on the layout of the RTL fix (commit 183e35f, 32,303
synthesized cells, 4,514 flops) passed 29 checks. The only one to fail was
``record``, because ``runs/signoff.csv`` had no row yet for the block. The
figures are listed below.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
setup, func, slow corner               +0.607 ns
hold, func, fast corner                +0.064 ns
setup and hold, shift                  +15.07 ns, +0.064 ns
clock latency and skew                 1.525 ns, 0.202 ns
port skew, clock slew                  0.112 ns, 55 ps
power on the workload                  24.74 mW
IR drop, worst rail                    0.97% (11.6 mV)
router violations, DRC, LVS            0, pass, pass
wire                                   2.50 m, 327,674 vias
utilization                            56.93%
opportunity lane-cycles                221,850 (36,975 x 6)
=====================================  ====================================

The supply was fed at the north ends of the fifteen TopMetal1 straps of each
rail, where the chip grid drops onto them. DRC ran the kit's main and extra
rules in 1,219 s, without the density rules, since the block has no metal
fill of its own.

2. Follow-up
============

The run record is written by a whole run with ``--record``, which is done in
r06 on the final layout.
