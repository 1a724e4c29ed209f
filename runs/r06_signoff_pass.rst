.. ============================================================================
.. r06_signoff_pass.rst             Full sign-off of the final layout
.. ============================================================================

=================================
r06: full sign-off passes
=================================

1. Change
=========

Synthesis keeps the accumulator file's border and writes the netlist flat,
so the file's cells carry its name (commit d24585f). The layout was built
again from synthesis to GDS at commit 9f59693 with the RTL of commit
183e35f, and the whole sign-off ran on it with ``--record``, which wrote
``runs/signoff.csv``. It took 18 minutes, most of it in DRC.

2. Result
=========

The run ended with ``SIGNOFF PASS``. Its closing lines are these.

::

    PASS  slack        42 of 42 items passed, 88 s
    PASS  lvs          11 of 11 items passed, 515 s
    PASS  drc          3 of 3 items passed, 1071 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rcu: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The main figures are listed below, against those of r05.

=====================================  ==============  ==============
Figure                                 r05             r06
=====================================  ==============  ==============
synthesized cells                      32,303          32,141
logic cells (no buffers or ties)       29,485          29,279
setup, func, slow corner (ns)          +0.607          +0.610
setup, func, fast corner (ns)          +2.696          +2.813
hold, func, fast corner (ns)           +0.064          +0.064
hold, func, slow corner (ns)           +0.224          +0.240
setup, shift, slow corner (ns)         +15.065         +14.857
clock latency, slow corner (ns)        1.525           1.441
clock skew (ns)                        0.202           0.187
port skew (ns)                         0.112           0.105
clock slew at typical (ps)             55.0            55.7
power on the workload (mW)             24.74           24.31
IR drop, worst rail                    0.97%           0.95%
router violations, DRC markers         0, 0            0, 0
utilization                            56.93%          56.90%
wire (m), vias                         2.50, 327,674   2.48, 331,167
=====================================  ==============  ==============

The project's own checks passed on the same layout: the final floorplan and
scan check (0 failed), the clock report (port registers within 0.093 ns of
the mean, memories 0.215 ns ahead of the flops at the slow corner), the
views with their checks, and the scan shift simulation of all sixteen chains
(282 or 283 flops each), whose bad-netlist check failed on exactly the
three damaged chains. The accumulator file's placed area is 113,774 um2 in
7,215 cells, all flops, clock gates and gates, with no latch (the sign-off's
structure check) and no memory.

``make signoff`` was then run in a fresh clone of commit 537f529, which
rebuilt everything from synthesis to GDS, ran the project's own checks and
the whole sign-off. It ended with ``SIGNOFF PASS rcu: 30 passed``, the run
record included, with the same setup (+0.6101 ns) and hold (+0.0639 ns)
slack, so the flow repeats exactly at its pinned thread count.

3. Accumulate path
==================

The accumulate is the worst path of the routed design at six lanes. It was
timed with OpenROAD on the sign-off's own database and slow-corner SPEF,
with the functional constraints and propagated clocks. The lane's registered
read select fans out through a short buffer tree to the AND-OR read of the
file, then runs through the 22-bit add and the entry's write select.

::

    Startpoint: g_lane[0].u_lane.read_select[7]
    Endpoint:   u_file.g_entry[1].value[43]
              1.549    1.549   clock network delay (propagated)
              0.428    1.977 v g_lane[0].u_lane.read_select[7]/Q
              0.433    4.250 v fanout_49_tree_0_0/X (sg13g2_buf_1)
              0.315    4.565 ^ u_file._12202_/Y (sg13g2_a22oi_1)
              0.229    7.684 v remap15241/Y (sg13g2_nand3_1)
                       8.295   data required time
                       0.610   slack (MET)

4. Not checked
==============

DRC ran without the kit's density rules, since the block carries no metal
fill of its own. The extraction rules of the flow platform are nominal, and
the sign-off takes the slow and fast corners as their capacitance times 1.12
and 0.88. The equivalence of the final netlist with the RTL rests on 20,000
random cycles for 298 of 15,326 compare points (CINR squarer stages) and on
proof for the rest. The comparison holds ``scan_en`` at 0, so scan is
covered by the scan simulation alone. The hold margin at the fast corner is
64 ps.
