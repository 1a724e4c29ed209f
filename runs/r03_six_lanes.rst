.. ============================================================================
.. r03_six_lanes.rst                Lane count from the first synthesis
.. ============================================================================

==========================
r03: six lanes
==========================

1. Choice
=========

The lane count is the one that comes nearest to the planned 31,000 cells
while the accumulate still meets timing at placement. The synthesized counts
at four and six lanes are given below, with buffers, ties and macros counted
apart. The per-unit counts at two, four and six lanes come from a synthesis
of the units kept apart, without scan.

=====================  =========  =========
Figure                 4 lanes    6 lanes
=====================  =========  =========
synthesized cells      28,736     31,914
buffers                2,128      2,287
tie cells              18         18
logic cells            26,583     29,602
flops                  4,401      4,517
=====================  =========  =========

The table below lists the logic cells of each unit, kept apart, without
buffers and ties.

================  ======  ======  ======
Unit              L = 2   L = 4   L = 6
================  ======  ======  ======
acc_file          3,646   5,434   7,113
lanes, all        575     1,150   1,690
ingress           4,081   4,105   3,986
diff              3,175   3,309   3,399
corr_seq          567     776     981
csr               687     681     689
sample_buf        628     636     637
sign_fetch        605     599     599
egress            379     377     379
detector          2,650   2,822   2,767
cinr              5,541   5,585   5,512
result            1,027   1,024   1,031
total             23,618  26,596  28,907
================  ======  ======  ======

Six lanes come nearest, and the accumulate is the worst path of the placed
design with 0.781 ns to spare, so ``LANES`` is 6. Each lane adds throughput
in proportion: a pass takes 1,152 cycles and an opportunity 36,864.

2. Placement
============

The outline at 52% of the scan-inserted netlist is given below.

=========================  ===================
Figure                     Value
=========================  ===================
die                        1164.96 x 1863.54 um
die area                   2,170,950 um2
core                       1144.80 x 1840.86 um
cells at the floorplan     533,337 um2
macros                     562,941 um2
utilization                52.02%
after placement            57.4% (detailed placer)
scan chains                16 of 282 or 283 flops
=========================  ===================

The worst setup paths of mode func are listed below, by the units at their
ends, with ideal clocks.

======================================  ==========
Path                                    Slack (ns)
======================================  ==========
lane 0 read select to file entry        +0.781
differential unit internal              +0.813
lane 3 read select to file entry        +0.822
detector internal                       +0.841
ingress internal                        +0.859
ingress to sample memory inputs         +0.897
CINR unit internal                      +0.991
======================================  ==========

Shift mode has 14.83 ns of setup slack. Hold is -0.538 ns before the clock
tree, at the memory inputs.

3. Not checked
==============

The picture ``images/r02_place.png`` shows this placement. The clock tree,
hold repair, routing and extraction were not run here. The fanout-tree stage
first stopped at six lanes on a net that an earlier tree's buffer removal
had merged away, and the stage now finds the root again from its driver.
