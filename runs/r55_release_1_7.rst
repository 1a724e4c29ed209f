.. ============================================================================
.. r55_release_1_7.rst              Revision 0x03 laid out anew, release 1.7
.. ============================================================================

=====================================================================
r55 to r63: revision 0x03 in every configuration, release 1.7
=====================================================================

1. Change
=========

Revision 0x03 mends the two results that the block exists for (the
interface document, sections 4.4 to 4.6). The power adjustment of a
detected code is ``sat_16(RANGING_TARGET - L(M))``: M is a sum of products
of two samples and follows the received power, so the ``2 * L(M)`` of
revisions 0x01 and 0x02 moved the adjustment twice as far as the power.
The CINR is ``L(S) - L(R)`` with the signal ``S = P - R``, held at 0 when
``P <= R``: ``L(P) - L(R)`` measured 1 + C/N and never read below 0 dB.
``ID[15:8]`` reads 0x03, and the interface document's table in section 4.4
gives each revision's three rules. The result unit gains a third level
unit, ``u_log_s``, behind a 33-bit subtraction of the CINR item's two
fields. The record's low field stays ``L(P)``, and every cycle figure of
the documents stays as it was.

The reference model, the case generator and its cases, the testbench's own
reference, the model tests (nine faulty copies of the model, ``make
model-test-fault``) and the result unit's bench (six faulty copies among
``make units-fault``) follow the document. Two tests of the testbench check
the scale end to end (the verification notes, section 2.12):
``ranging_steps`` sends one code at amplitudes 400, 800 and 1,600 and
expects the adjustment to fall by 24 and 48 units, and ``cinr_snr`` sends
pilots at about -3, 0, 7 and 17 dB of C/N and expects each cinr within 4
units of 40 log10(C/N). ``make formulas-before`` shows both failing on the
RTL of commit d03a329 with only its revision raised (adjustments -380,
-428, -476; cinr 6, 12, 31, 68) and passing on the mended RTL (-190, -214,
-238; cinr -14, 0, 28, 68).

Every configuration is laid out anew from synthesis on the flow of its
commit: the 133 MHz grade ``rcu`` (r55), the 160 MHz grade ``rcu_160``
(r59, after the first draw r56), the compact outline ``rcu_compact`` (r57)
and the one-table derivative ``rcu_ct512`` (r58), which reaches its first
routed layout. The flow changes in three points, each with its finding in
the design review, section 10:

- the tree builder's skew limit is 0.2 ns at 6.25 ns, 0.1 ns at 7.5 ns as
  before (Z4, section 3);
- the views comparison takes an output's arc as its latest or earliest
  arrival over the launching registers (Z5, section 4);
- the scan shift simulation takes its memory models from the design
  description (Z6).

The comparisons with releases 1.4 and 1.6 (``make cases-release``,
``netlists-release`` and ``bench-release-compare``, with their faults) ran
at commit d03a329, the last of revision 0x02, and fail by design on
revision 0x03, so the integration run leaves them out.

2. Layouts
==========

Each configuration was built from synthesis in a fresh clone with
``build/`` under ``/var/cache``, on 8 threads, by its make command through
the project's own checks. The figures of the flow's own stages are listed
below: the global route's setup before and after its repair, the ECO
stage's changes and its check on the router's extraction at the slow
corner. The final pictures are ``images/r55_final.png``,
``images/r59_final.png``, ``images/r57_final.png`` and
``images/r58_final.png``.

====================  ===========  ===========  ===========  ===========
Figure                r55          r59          r57          r58
                      (133 MHz)    (160 MHz)    (compact)    (ct512)
====================  ===========  ===========  ===========  ===========
synthesized cells     36,133       36,982       36,133       35,451
global route setup    -0.075 ns    -0.116 ns    -0.114 ns    +0.004 ns
after its repair      +0.254 ns    +0.170 ns    +0.140 ns    +0.079 ns
ECO stage             27 resized   69 resized,  86 resized   41 resized
                                   10 hold
                                   cells
ECO check, setup      +0.300 ns    +0.171 ns    +0.295 ns    +0.311 ns
ECO check, hold fast  +0.068 ns    +0.075 ns    +0.096 ns    +0.083 ns
cells placed at end   45,259       46,460       44,927       43,918
====================  ===========  ===========  ===========  ===========

The one-table derivative's global route after repair reads +0.079 ns, on
the floorplan of trial r50f, where r50f's netlist had read +0.006 ns
(finding Y4); its ECO stage then sizes 41 cells to +0.311 ns. Its scan
shift simulation stopped on its first routed netlist, since the script
named the two 256-word memories' models alone, and now takes the models
from the design description (finding Z6).

3. The 160 MHz grade
====================

The first draw of revision 0x03 at 6.25 ns (r56, the tree builder's skew
limit at 0.1 ns as in release 1.6) missed two goals on the router's own
reading. Its ECO check read setup +0.084 ns, on the detector's path from
``u_det.state`` through the magnitude select into ``u_result.u_log_a``,
whose capture clock came 0.27 ns before the launch clock (release 1.6's
layout: +0.409 ns on that path, skew +0.012 ns). Its workload took 26.439
mW against the 26.05 mW bar, 0.406 mW over release 1.6's 26.033 mW, of
which 0.476 mW lay in the clock tree: 1,005 buffers and nine levels, 5.174
mW in the buffers and their nets, against 942 buffers and 4.703 mW. The
result unit took 0.041 mW in both, so the mend itself costs no power. The
tree reports by level (``make clock-tree-report``) show where the tree
grew: 216.8 mm of clock wire against 200.1 mm, 34.5 mm of it free-running
against 28.3 mm, and 49 clock gates at levels 6 and 7 of the tree against
40 at levels 6 to 8.

The trials below were not kept. r56a and r56b started from r56's routed
layout.

- r56a: the ECO stage's full repair under a floor of 0.20 and 0.18 ns. It
  buffered the cones of the late ends, 1,581 and 1,510 buffers, over the
  limit of 300, and was taken back (+0.091 ns).
- r56b: the routed tree evened out by the router's own clock tree repair,
  judged by the worst slack, ahead of the ECO's sizing. It changed 477
  clock cells and took the tree to 4.910 mW and the workload to 26.161 mW,
  with setup +0.147 ns after the ECO: short of both goals.
- r56c: the revision's netlist fitted to release 1.6's routed 160 MHz
  layout by the router's netlist update, which keeps the cells that still
  serve. Given the synthesized netlist it replaced all 5,091 scan flops by
  plain ones; given the netlist with release 1.6's chains restored by name
  it kept every chain, placed 608 new cells and left 39 to 41 violations
  (shorts and spacing) in a region already 99.5% full, which a route of
  the nets at fault, with their wires removed, cleared.
  The new level unit's path from ``u_cinr.capture`` then ran through the
  repair's chains at -3.8 ns, and a whole new layout was judged the better
  course.

The tree builder keeps about 0.12 ns of its skew limit in reserve for
routing (CTS-0911, finding K4), so at 0.1 ns it balanced the branches
tighter than the routing leaves them and padded the free-running levels
above the clock gates. With a limit of 0.2 ns at 6.25 ns (r59) the same
placement (the same placed DEF file, byte for byte) took a tree of eight levels and 1,007 buffers, 4.547 mW in them,
and the workload 25.832 mW; the ECO check read setup +0.171 ns and the
sign-off +0.221 ns. The 133 MHz grade and its outlines keep 0.1 ns, with
which they meet their bars.

Two other draws of r59's settings (``PLACE_SEED``) show how far the figures
move with the placement. The bar holds on the released draw alone, as in
release 1.5.

==============  ===========  ==============  ===========  ==========
Draw            Tree levels  Tree buffers    Tree power   Workload
==============  ===========  ==============  ===========  ==========
r56, 0.1 ns     9            1,005           5.174 mW     26.439 mW
r59, default    8            1,007           4.547 mW     25.832 mW
r59a, seed 5    7            1,044           4.977 mW     26.620 mW
r59b, seed 8    8            1,017           4.841 mW     26.126 mW
==============  ===========  ==============  ===========  ==========

The ECO checks of r59a and r59b read setup +0.311 and +0.300 ns. Tree
power is that of the buffers and their nets, and the clock gates add 0.39
to 0.40 mW in every draw.

4. Views comparison
===================

On the compact outline's first layout the views comparison failed on one
arc: ``in_ready`` at the fast corner, model 1.2862 ns against the block's
1.2688 ns, 17.4 ps against the 10 ps tolerance. The block's reference took
the arrival of the path of least slack, from ``u_mbist.running``, while the
path from ``u_mbist.request`` arrives 17 ps later and has more slack, since
0.04 ns more pessimism is removed on its clock's common path. A model holds
the latest arrival. The reference now takes an output's arc as its latest
(or earliest) arrival over the launching registers, and every arc of the
four layouts lies within 3.8 ps; ``make views-compare-fault`` still fails
on its bad inputs.

5. Sign-off
===========

Each layout was signed off with ``--record`` in the project's checkout,
from the layouts of the fresh clone, with the figures below (the rows of
``runs/signoff.csv`` that these runs wrote). Each ended ``SIGNOFF PASS``,
29 checks passed, with frozen, rebuilt, levels, faults and record not
applicable.

==============================  =============  =============  =============  =============
Figure                          r55            r59            r57            r58
                                133 MHz        160 MHz        compact        ct512
==============================  =============  =============  =============  =============
setup, func, slow               +0.253 ns      +0.221 ns      +0.177 ns      +0.302 ns
hold, func, fast                +0.092 ns      +0.074 ns      +0.091 ns      +0.079 ns
setup, shift, slow              +14.311 ns     +14.602 ns     +14.524 ns     +14.681 ns
power on the workload           21.727 mW      25.833 mW      21.092 mW      21.339 mW
clock tree and gates            4.355 mW       4.942 mW       4.122 mW       4.392 mW
static IR drop                  0.80%          0.99%          0.81%          0.85%
clock skew                      0.236 ns       0.408 ns       0.275 ns       0.240 ns
utilization at the end          61.78%         62.20%         68.98%         69.21%
cell area                       739,009 um2    747,861 um2    732,517 um2    722,654 um2
mutants, control                29/30, 15/20   29/30, 15/20   29/30, 15/20   29/30, 15/20
lines, branches                 100%, 99.31%   100%, 99.31%   100%, 99.31%   100%, 99.31%
DRC, router                     0, 0           0, 0           0, 0           0, 0
==============================  =============  =============  =============  =============

The release runs r60 (``rcu``), r61 (``rcu_160``), r62 (``rcu_compact``)
and r63 (``rcu_ct512``), with ``--release`` on the rows of
``runs/signoff.csv``, ended ``SIGNOFF PASS`` with 30 checks passed each,
the lock (2 of 2) and the run record (17 of 17) among them.

``make views-compare-signoff`` on the parasitics of r55, r59 and r57 found
every arc within 3.8 ps (limit 20 ps), and so on r58.

Some lines of the reports, for r59::

    SIGNOFF PASS rcu_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    0.2206 u_det.u_engine0.x[0]$_DFFE_PP0P_ -> u_det.hit0$_DFFE_PP0P_ (worst setup, slow)
    power: clock tree 4.547 mW in 1007 buffers and 0.395 mW in 99 clock gates
    power: total 25.832 mW on the workload

and for r57::

    SIGNOFF PASS rcu_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    0.1767 u_mbist.record_memory[2]$_DFFE_PP0P_ -> u_csr.rb_data[15]$_DFF_PP0_ (worst setup, slow)

6. Integration run
==================

``.ci/run`` in a clean clone of commit c21828d, with an empty home, on a
machine that ran four sign-offs beside it, passed 39 of 39 steps in about
50 minutes (the lane test took 432 s of it, against 78 s on an idle
machine in the record of runs r50 to r54). In a clean clone of commit
e5e7297, beside the release run r63, it passed 39 of 39 steps in 1,683 s.
Later commits change documents alone.

7. Not run, and weaknesses
==========================

- The 160 MHz power bar holds on the released draw alone: seeds 5 and 8 at
  r59's settings took 26.62 and 26.13 mW (section 3). The tree's skew of
  0.41 ns at the slow corner is twice release 1.6's, and its port
  registers spread 0.27 ns from the mean, within the port window of 0.5 ns.
- The ECO stage's check read the compact outline's setup at +0.295 ns and
  the sign-off at +0.177 ns, on the self-test's readback path from
  ``u_mbist.record_memory`` into ``u_csr.rb_data``; at 133 MHz +0.300
  against +0.253 ns. The gaps were not traced, and the earlier note of at
  most 0.02 ns between the two readings no longer holds.
- The ECO on release 1.6's layout (r56c) was stopped after its first
  timing reading; its netlist with the released chains and its second
  route are prototypes outside the tree, and the approach is not part of
  the flow.
- The report bound of the interface document's section 4.6 (785 + 5 r
  cycles) rests on the port probes' patterns, at most four cycles over the
  figure without a late pilot, not on a proof.
- ``cinr_snr`` has 1.1 units of margin at -3 dB over 40 seeds, and users 13
  and 14 pass under either formula (the verification notes, section 2.12).
- The one-table derivative has no power bar; its lane test stays out of
  the integration run.
- The extraction corners are nominal x1.12 and x0.88, and crosstalk was not
  analysed.
