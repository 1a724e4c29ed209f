.. ============================================================================
.. r45_release_1_6.rst              Release 1.6, the compact derivative
.. ============================================================================

=====================================================================
r45 to r49: release 1.6, the compact derivative and the ECO stage
=====================================================================

1. Change
=========

Release 1.6 adds ``rcu_compact``, the 133 MHz grade laid out in an outline
of its own, 1100.16 x 1761.48 um, sized at 62% (the specification, section
17). The RTL, model, cases and locked testbench are release 1.5's. The
flow changes in five points:

- ``make OUTLINE=compact`` builds the compact outline in ``build/rcu_compact``
  from the 133 MHz grade's netlist and port trace, with the settings of
  ``flow/outline_compact.tcl`` (the outline, a placement density of 0.70
  and stripe regions filled to 62%) and its own sign-off configuration;
- the spare groups are topped up to 73 at the points farthest from a group
  where a smaller core's lattice yields fewer;
- the compact outline's fill places its Metal2 boxes at the least fill
  spacing of 0.42 um, in 4.5, 2.5 and 1.5 um steps;
- the ECO stage restores its setup margin by sizing alone, and runs the
  full repair only under a floor of 0.05 ns, taken back where it adds more
  than 300 cells (section 4);
- the views comparison times the model from the model's own pin, which
  leaves no arc to waive (section 5).

``make PLACE_SEED=N`` draws another placement (the placer's
``-random_seed``) into a build folder of its own, for section 4. The two
grades' default layouts are unchanged: both grades, rebuilt from synthesis
to the ECO stage on the flow of commit da968d8 (the ECO change included),
gave final DEF files byte-equal to those of r39 and r40, and so did the
flow of commit d80a8eb before it (section 7).

2. Floorplans
=============

Each floorplan was judged at placement and at global route on the 133 MHz
grade's netlist, 8 threads, before any detailed route. The table below
gives the placer's least feasible density (cells over free area), the
global route's worst setup slack before and after its repair on the
corner's estimate, the gcell edges over the adjusted capacity after the
repair (all with free tracks), the tightest area of the first pass and the
lanes' write-select trees at the global route (``make select-trees
STAGE=5_global_route``).

=====  ==========================================  =========  ================  ===========  ===================  ================
Trial  Floorplan                                   Feasible   Setup before,     Edges over   Tightest area        Write selects:
                                                   density    after repair      (tracks)                          depth, delay
=====  ==========================================  =========  ================  ===========  ===================  ================
r39    standard outline (release 1.5, 133 MHz)     0.446      +0.098, +0.152    75 (79)      111% at (634, 1022)  8, 4.65 ns
r45a   compact, standard settings                  0.551      -0.373, +0.016    83 (89)      106% at (173, 432)   8, 4.70 ns
r45b   r45a, regions at 62%, 73 spare groups       0.534      +0.002, +0.183    24 (25)      107% at (144, 360)   9, 4.99 ns
r45c   r45b with channel C at 70 um                0.527      -0.030, -0.041    312 (527)    114% at (864, 677)   8, 4.31 ns
=====  ==========================================  =========  ================  ===========  ===================  ================

r45a took the standard settings into the new outline. Its stripe regions
reached past the core's west edge (the differential unit's to x -7.2 um, the
statistics port's to x -55.6 um), since at 50% they need more width than
the narrower core leaves, and the spare lattice gave 64 groups. Its worst
path after the repair read the self-test's record through the register
block, 2.17 mm of wire over 377 um of distance. r45b fills the regions to
62% and tops the spare groups up to 73; its first congestion map has 18
gcells short of one or two tracks at channel C's mouth and west of it, and
it was routed. r45c starts channel C at 70 um, as release 1.0 started its
channels: 183 gcells along C's pin edges and at its mouth lack tracks, 2.5%
of the die lies above 100%, and setup misses after the repair, so channel C
stays at 84 um. Channels A, B and D at 70 um show no congestion in any map.

Each picture below shows the placement (left) and the gcells of the first
pass's congestion report (right; orange one track short, red two or more),
drawn by ``flow/picture.tcl`` and ``make congestion-picture``.

.. image:: images/r45a_place_congestion.png
   :width: 300

.. image:: images/r45b_place_congestion.png
   :width: 300

.. image:: images/r45c_place_congestion.png
   :width: 300

The pictures are r45a, r45b (kept) and r45c, from the top.

3. Routed layout and fill
=========================

r45b routed with no violation, and its ECO stage resized 3 cells and added
none. The flow's extracted check read setup +0.302 ns and hold +0.088 ns.
The first fill left Metal2 at 34.26% against its 35% minimum (Metal1
37.64%, Metal3 36.10%). The memories take 29% of the compact die, and
Metal1 to Metal4 get no fill over them. Trials of the Metal2 fill alone on
the same layout gave the global densities below.

==============================================================  =========
Metal2 fill                                                     Global
==============================================================  =========
4.5 um boxes then 2.0 and 1.0 um, 0.5 um apart (standard)       34.26%
the same, 0.42 um apart                                         34.92%
5.0 um boxes first, 0.42 um apart                               34.42%
5.0 um boxes first, 0.5 um apart                                33.82%
4.5, 3.0, 2.0, 1.5 and 1.0 um in 21 sizes, 0.42 um apart        33.60%
4.0 um boxes first, 0.42 um apart                               35.01%
3.0 um boxes first, 0.42 um apart                               35.12%
2.5 um boxes first, 0.42 um apart                               35.82%
2.0 um boxes first, 0.42 um apart                               35.42%
1.5 um boxes first, 0.42 um apart                               34.75%
2.5 um boxes first, 0.5 um apart                                34.89%
4.5 um, then 2.5 and 1.5 um steps, 0.42 um apart (kept)         36.02%
==============================================================  =========

The kept plan stands in ``flow/fill_gds.py`` as the compact plan. The
filled GDS of r45 measures (``make OUTLINE=compact views-density``):

==========  ======  ===============
Layer       Global  Windows
==========  ======  ===============
Activ       37.35%  36.93 to 38.51%
GatPoly     21.53%  20.75 to 21.53%
Metal1      37.64%  33.74 to 38.57%
Metal2      36.02%  28.55 to 38.87%
Metal3      36.10%  29.52 to 38.34%
Metal4      41.38%  32.22 to 46.67%
Metal5      38.05%  34.16 to 39.83%
TopMetal1   31.88%  31.86 to 32.45%
==========  ======  ===============

Every layer passes the kit's global and window limits; TopMetal2 holds no
shape.

4. ECO stage on other placements
================================

In release 1.5, placements drawn with other seeds made the ECO stage's
setup repair stall after its few-cell passes and buffer whole cones. Today's
flow was drawn again at 160 MHz with seeds 2 to 13 (about 90 s each to the
ECO stage). Four draws stalled: seeds 5, 8, 11 and 13, which took 1,258,
1,701, 1,688 and 2,240 buffers. Seeds 2 and 3 gave 26.384 and 26.476 mW,
the figures of r39m and r39n.

4.1 Cause
---------

The repair's log of seed 5 shows it (rows, cells resized, buffers,
worst slack, slack under the margin, ends under the margin)::

    0  |    0 |      | 0.146 | -3.1 | 60
    1c |   37 |      | 0.216 | -1.0 | 38
    2c |   58 |      | 0.238 | -0.6 | 25
    3c |   96 |      | 0.238 | -0.5 | 17
    4b |  569 | 1258 | 0.259 | -0.1 |  5
    5c |  ... | 1258 | 0.305 |  0.0 |  0

Every stalled draw met setup before the ECO stage: the repair works towards
the 0.3 ns margin, on 60 ends of which 48 are the accumulator file's
entries, on paths from a lane's read-select register through the file's
read multiplexer, the add and the write multiplexer. Sizing stalls because
3.94 of the 5.24 ns of cell delay on the worst path lie in cells already at
their largest size, 1.63 ns of them in cells that the kit has in one size
only (``a22oi_1``, ``nand4_1``, ``nand3_1``, ``xnor2_1``); seed 8 is alike.
The buffering row then works on the ends' fan-in cones, not on the path:
the cone of one end holds 3,279 nets, that of the 15 ends left after
sizing 6,592, and 838 nets got buffers for 0.021 ns. On seed 8 about 490
of the 1,702 buffers stood in the read- and write-select trees and the rest
on the data cone. At a margin of 0.2 ns the same databases took no buffer.
Repairing one end only, the options for reach, cell moves, phases and
order, and freeing the capture registers all left the count within 4 of
the same. The write-select trees (8 to 9 deep, 4.0 to 4.6 ns to their last
multiplexer) kept +0.35 ns after the fix and were not the worst paths.

4.2 Fix
-------

The ECO stage restores its margin with the repair's few-cell steps, which
size cells along the late paths and do not buffer (``size_setup_in_place``
in the tool layer). The full repair, with buffering, runs only where setup
stays under ``eco_setup_floor`` (0.05 ns) and aims at it, inside a trial
that is taken back where it adds more than ``eco_cell_limit`` (300) cells.
On both grades' default draws the few-cell steps repeat the same repair
rows, and the final DEF files stay equal to r39's and r40's.

4.3 Draws
---------

Cells added and resized by the func mode's ECO (the shift mode changed
none after the fix), the flow's extracted slack at its slow and fast
corners, and power on the workload by ``make power-report``, with its
clock-tree and logic classes. "Before" is the flow of release 1.5.

=============  ======  ============  =======  =======  =======  =======  =======
Draw           Flow    Added,        Setup    Hold     Power    Clock    Logic
                       resized       slow     fast     (mW)     (mW)     (mW)
=============  ======  ============  =======  =======  =======  =======  =======
160 default    both    0, 100        +0.200   +0.084   26.033   5.090    9.387
160 seed 5     before  1,258, 947    +0.300   +0.074   26.858   5.276    10.179
160 seed 5     after   0, 92         +0.266   +0.074   26.234   5.262    9.548
160 seed 8     before  1,702, 1,730  +0.299   +0.070   27.698   5.182    11.071
160 seed 8     after   1, 19         +0.220   +0.073   26.346   5.151    9.722
160 seed 11    before  1,690, 1,718  +0.236   +0.067   27.109   4.952    10.694
160 seed 11    after   2, 25         +0.221   +0.067   25.780   4.932    9.373
160 seed 13    before  2,240, 1,778  +0.331   +0.075   27.072   5.287    10.399
160 seed 13    after   0, 162        +0.293   +0.065   25.946   5.252    9.267
compact        both    0, 3          +0.302   +0.088   21.136   4.421    7.185
default
compact        after   3, 83         +0.297   +0.066   21.352   4.389    7.400
seed 2
compact        after   1, 28         +0.323   +0.069   21.236   4.187    7.522
seed 3
=============  ======  ============  =======  =======  =======  =======  =======

No compact draw (seeds 2 to 6) stalled in either flow, and the default
draw's final DEF is the same in both. The largest ECO after the fix on any
draw took 1 cell and 257 resizes (160 MHz, seed 6). A sign-off timing run
on seed 8 after the fix (``--only parasitics,slack``) read setup +0.244 ns
and hold +0.066 ns. The other 160 MHz draws after the fix took 0 to 16
cells and 17 to 257 resizes, with setup from +0.153 ns (seed 12) to +0.296
ns.

After the fix the seven 160 MHz draws with power span 25.78 to 26.48 mW,
and their clock trees 4.93 to 5.71 mW, most of the spread. The tree's power
follows its upper levels' wide buffers and wire, not its depth: seeds 2 and
3 have 4 and 5 buffers off the root (the default 2), 75 and 93 more
``buf_8`` and ``buf_16`` and 10 to 16 mm more wire, +0.60 mW; the default
tree is the deepest (9 levels) and among the cheapest. Before the fix the
ECO's buffering cost 0.62 to 1.35 mW on the stalled draws, all of it in
logic, more than the whole clock-tree spread. The compact's three draws
span 21.14 to 21.35 mW.

5. Views and pins
=================

The four 133 MHz arcs that release 1.5 waived (``in_data[94]`` and
``in_data[95]``, up to 13.4 ps) came from the comparison: the model's top,
timed in OpenSTA, carried the port's driving cell delay on its net to the
model's pin, and the arc was measured from the port, while the flat block's
timer puts that delay on the port itself. It grows with the pin's load, 12.3
and 11.3 fF on these two bits against a median of 3.2 fF. Measured from the
model's pin, these arcs come within 1.7 ps; the views' files are unchanged.
The compact's views compare within 3.6 ps at both corners on its own
extraction and on r45's (720 arcs, no waiver).

The compact's abstract keeps release 1.5's pin order on every edge (``make
OUTLINE=compact pin-order-release``: west 182, east 37). The comparison
fails on ``in_data[3]`` and ``in_data[2]`` exchanged in the placed DEF and
in the abstract. The positions are in ``r45_pin_positions.tsv``.

6. Results
==========

r45 is the full sign-off of the compact with ``--record``, on the tree of
commit b7f0f77 (layout scripts and settings as in commit d80a8eb), which
wrote the ``rcu_compact`` rows of ``signoff.csv`` (commit 0b700ba). It ended with ``SIGNOFF PASS``, 29 checks passed and the
goals met. Its figures are given against r39, release 1.5's 133 MHz grade.

====================================  ================  ================
Figure                                r39 (standard)    r45 (compact)
====================================  ================  ================
die                                   1164.96 x         1100.16 x
                                      1863.54 um        1761.48 um
die area                              2,170,950 um2     1,937,910 um2
utilization at the floorplan          55.22%            61.97%
utilization at the end (cells and     61.32%            68.54%
macros over the core)
cells over the rows outside the       53.1%             63.3%
channel blockages, at the end
standard-cell area                    729,233 um2       724,209 um2
placed cells                          44,433            43,938
setup, func, slow corner              +0.334 ns         +0.356 ns
hold, func, fast corner               +0.095 ns         +0.086 ns
setup, shift, slow corner             +14.902 ns        +15.212 ns
power on the workload                 21.309 mW         21.136 mW
clock tree power                      4.265 mW          4.421 mW
logic power                           7.508 mW          7.190 mW
clock latency, skew (slow)            1.532, 0.275 ns   1.377, 0.265 ns
static IR drop                        0.78% (9.4 mV)    0.81% (9.7 mV)
wire length                           2.99 m            2.78 m
wire capacitance, slow corner         547.6 pF          521.7 pF
vias                                  358,287           364,390
DRC, LVS, router, antennas            pass, pass, 0, 0  pass, pass, 0, 0
====================================  ================  ================

The worst func paths at the slow corner are the lanes' read selects into
the accumulator file's entries, as in r39 (+0.356 ns from
``g_lane[4].u_lane.read_select_low[1]`` to ``u_file.g_entry[10].value[18]``).
The compact's clock tree (``make clock-tree-report``, r45's power table) has
1,086 cells in 8 levels and 193.3 mm of wire, against 1,139 cells in 9
levels and 219.3 mm in r39; its free-running part takes 2.23 mW against
2.03 mW (35 more buffers in the upper levels), so the tree takes 0.16 mW
more although it is one level shallower. Logic takes 0.32 mW less, on 7%
less wire.

.. image:: images/r45_final.png
   :width: 400

.. image:: images/r45_clock_tree_levels.png
   :width: 500

The pictures show r45's final layout and its clock tree by level.

7. Release runs and rebuilds
============================

r46 (``signoff run signoff/rcu_compact.toml --release``, started on the
tree of commit 0051ef7) ended with ``SIGNOFF PASS``, 30 checks passed, the run
record among them.

r47 and r48 (``signoff run signoff/rcu.toml --release`` and
``signoff/rcu_160.toml``, on the tree of commit da968d8, on release 1.5's
layouts) ended with ``SIGNOFF PASS``, 30 checks passed each, the lock (3 of
3) and the run record (17 of 17) among them.

Both grades were rebuilt from their synthesized netlists through the ECO
stage on the tree of commit 1455ed1 (the flow of da968d8), on 8 threads in
a worktree of its own, and ``cmp`` found their final DEF files byte-equal
to r39's and r40's (SHA-256 c9742547... and 134af407...); the same held on
the flow of commit d80a8eb, before the ECO change, and on the ECO change's
own branch. Their ECO stages now print the floor's line and change nothing
more: "setup floor: worst slack 0.305 ns (133 MHz) and 0.163 ns (160 MHz)
against a floor of 0.050 ns, no repair". Neither grade's layout moved, so
neither was signed off again from a fresh clone; release 1.5's r43 and r44
stand for them.

r49 is ``make OUTLINE=compact signoff`` in a fresh clone of commit
da968d8, with ``build/`` linked to a folder under ``/var/cache`` and an
empty home, on 8 threads beside the release runs r47 and r48. It rebuilt
the 133 MHz grade's netlist and port trace and the compact layout from
synthesis in 49 minutes, with a final DEF file byte-equal to r45's, passed
the project's own checks (the final floorplan check, the clock report, the
views with their densities and comparisons, the pin order against release
1.5's, the scan shift simulation with its bad netlist, the areas and the
self-test's fault bench) and ended with ``SIGNOFF PASS``, 29 checks passed,
the run record among them, and the views' comparison with the sign-off's
extraction within 3.6 ps. The lock check found no lock beside the clone and
was not applicable there.

The integration run (``.ci/run``) in a clean clone of commit 611b784,
with an empty home, on an idle machine, passed 26 of 26 steps in 13.8
minutes (828 s): the function step 151 s, the lane test 439 s, the compact's
placement 14 s, its floorplan check 1 s and its pin-order comparison with
the bad inputs 2 s. Later commits change only documents.

8. Weaknesses
=============

- The ECO stage's repair under the floor, with its trial, has not acted on
  a real draw: no draw's sizing ended under 0.05 ns. It was tried in a
  scratch copy with a raised floor: at 0.2 ns the trial was taken back
  (1,962 cells), leaving the same cells and timing as no trial but 14 of
  162,423 nets routed otherwise; at 0.16 ns it was kept (1 resize).
- The floor lies under the 0.15 ns goal. Stalled draws now end 0.01 to 0.08
  ns lower than with the buffering; 160 MHz seed 12 (+0.153 ns) and compact
  seed 6 (+0.098 ns, a weak draw in both flows) are near or under the goal.
- When the repair enters its buffering row is the router's own choice; a
  new version could change what the few-cell steps do.
- Power was measured on 7 of the 12 160 MHz draws and 3 of the 6 compact
  draws, sign-off timing on seed 8 alone.
- The accumulator file's one-cycle read, add and write through one-size
  multiplexer cells limits sizing to 0.15 to 0.24 ns on the stalled draws;
  the architecture fixes the accumulate at one cycle, so the RTL is kept.
- The compact's Metal2 fill stands 1.02 points over its minimum; Metal3
  1.10 points. Fill is not part of the extraction.
- The compact's clock tree takes 0.16 mW more than r39's, in its upper
  levels' free-running buffers; not traced further.
- The write-select trees' wire was not measured at the global route; the
  report gives their depth, buffers and delay.
- ``make select-trees`` stops on the 160 MHz final layout ("the worst path
  from the detector select registers reaches no gate"); not mended.
- Extraction corners are nominal x1.12 and x0.88, and crosstalk was not
  analysed.
