.. ============================================================================
.. r33_release_1_4.rst              Revision 0x02 as a metal change, release 1.4
.. ============================================================================

===========================================
Runs r33 to r38: revision 0x02, release 1.4
===========================================

1. Change
=========

Revision 0x02 detects a code when ``M > H`` and reads 0x02 in ``ID[15:8]``
(the design review, findings K1 and K2). It is made on release 1.3's final
layouts of both grades, which commit 9886f03 builds, by a change of the
metal layers alone: no cell is added, removed, moved or resized. The RTL
and the tests are patches of a copy of release 1.3's sources
(``eco/rtl.patch``, ``eco/tests.patch``), and the gate-level patch of each
grade is ``eco/gates_133.tcl`` or ``eco/gates_160.tcl`` (the specification,
section 16). ``make signoff`` and ``make GRADE=160 signoff`` build the base,
the change and its checks, and end with the change's sign-off
configuration, ``signoff/rcu_eco.toml`` or ``signoff/rcu_160_eco.toml``.
The base's own sign-off is ``make signoff-base``.

2. Spare cells and routing
==========================

The script wires the nearest free spare of each kind and the nearest spare
tie net, as the lines below from ``build/rcu_eco/metal_eco.log`` show for
the 133 MHz grade.

::

    metal eco: product_start: spare_g09_xor2_1_0 of group g09 at (565.0, 572.7), A from _20948_ 98.4 um,
        B from fanout_164_tree_0_2_net 59.6 um, X to u_det.product[24]$_DFF_PP0_/D 107.8 um
    metal eco: revision_bit9: spare_g12_mux2_1_0 of group g12 at (140.6, 712.5), A0 from _04993_ 140.2 um,
        A1 from _04958_ 57.2 um, S from _04958_ 57.2 um, X to _26537_/B1 151.0 um
    metal eco: tie _26495_/C1: to spare_g12_tielo_1_low, 48.7 um

The same two groups serve the 160 MHz grade, whose pins lie nearer them
(distances 53.4, 25.4 and 72.8 um for the exclusive OR, 11.8, 25.4 and
82.0 um for the multiplexer, 33.4 um for the tie). Nine nets are rerouted
in each grade, in two windows each, and every other wire of the DEF stays
as it was. The windows and the held wires are listed below.

=====  ======================================  =====  ===========  ==========
Grade  Window (um)                             Cells  Held nets    Blockages
=====  ======================================  =====  ===========  ==========
133    (98.2, 666.9) to (269.9, 811.1)         3,279  1,189        29,934
133    (475.0, 500.5) to (674.1, 671.3)        4,241  1,643        42,647
160    (98.2, 651.7) to (242.6, 750.6)         2,204  756          18,560
160    (513.9, 530.8) to (646.7, 641.0)        2,635  953          23,348
=====  ======================================  =====  ===========  ==========

Each window routed in seconds with no violation and no net left open. Two
trials on fewer layers did not route. On Metal2 alone the global router
stopped with GRT-0228, since no layer ran horizontally. On Metal1 and
Metal2, which would have left Via2 and Metal3 unchanged, the 133 MHz
grade's first window routed clean, its second kept one short against a
held Metal2 wire at (561.0, 575.3) um, and the 160 MHz grade's windows
ended with global-route congestion (GRT-0116) and one Metal2 spacing
violation. The change therefore routes on Metal2 and Metal3.

3. Masks
========

``make eco-masks`` compares the filled GDS of the change with release
1.3's, cell by cell and layer by layer. The changed layers are listed
below, with the changed area in um2. Every other layer and every cell is
unchanged.

=========  =========  =========  =========  =========
Layer      133 drawn  133 fill   160 drawn  160 fill
=========  =========  =========  =========  =========
Metal1     0.66       0          0.82       0
Via1       0.40       n/a        0.48       n/a
Metal2     63.09      207.40     31.00      122.77
Via2       1.99       n/a        2.45       n/a
Metal3     90.20      108.89     75.75      0
=========  =========  =========  =========  =========

The pictures below show the 133 MHz grade's changed layout with its two
areas of change boxed, and each area with the added wires in red and the
removed ones in cyan (r33). The 160 MHz grade's are
``images/r34_change.png``, ``images/r34_change_0.png`` and
``images/r34_change_1.png``.

.. image:: images/r33_change.png
   :width: 320

.. image:: images/r33_change_0.png
   :width: 320

.. image:: images/r33_change_1.png
   :width: 320

Five masks change in each grade, Metal1 (the new vias' enclosures), Via1,
Metal2, Via2 and Metal3. The fill changes only round the new wires, within
(130.1, 538.5) to (644.2, 763.6) um at 133 MHz. The sign-off's frozen check
holds Via3 to TopMetal1, and finds no change of ports, clock tree,
placement, base layers, pins, pin order or outline (r33)::

    PASS  frozen       13 of 13 items passed, 458 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

4. Sign-off
===========

Runs r33 and r34 are ``signoff run signoff/rcu_eco.toml --record`` and
``signoff run signoff/rcu_160_eco.toml --record`` on the tree of commit
5826e90 with the change's layouts built. Both ended with ``SIGNOFF PASS``,
30 checks passed, and wrote the rows ``rcu_eco`` and ``rcu_160_eco`` of
``runs/signoff.csv`` (commit a5b701f). The goals of r33 read::

    setup_slack_func_slow_1p08V_125C_ns  0.19655 (at least 0.15)
    hold_slack_func_fast_1p32V_m40C_ns   0.07363 (at least 0.05)
    power_mw                             21.792 (at most 21.9)

The table below compares them with release 1.3's release runs (r29, r30)
on the same base layouts.

=====================================  ===========  ===========  ===========  ===========
Figure                                 r29 (133)    r33 (133)    r30 (160)    r34 (160)
=====================================  ===========  ===========  ===========  ===========
setup, func, slow corner (ns)          +0.1967      +0.1965      +0.2758      +0.2759
hold, fast corner (ns)                 +0.0736      +0.0736      +0.0735      +0.0735
power on the workload (mW)             21.7922      21.7922      26.2053      26.2053
clock tree power (mW)                  4.3347       4.3347       5.0766       5.0766
static IR drop (%)                     0.813        0.813        0.956        0.956
wire length (um)                       2,948,221    2,948,838    2,888,753    2,888,938
vias                                   364,085      364,102      369,815      369,833
DRC, LVS, router, antennas             0, pass,     0, pass,     0, pass,     0, pass,
                                       0, 0         0, 0         0, 0         0, 0
synthesized cells                      35,587       35,372       35,787       35,805
lines, branches (%)                    100, 99.31   100, 99.31   100, 99.31   100, 99.31
mutants, control mutants               29, 15       29, 15       28, 15       29, 15
=====================================  ===========  ===========  ===========  ===========

The worst path of each grade is release 1.3's, the register readback from
``u_csr.request_tag[1]`` (to ``rb_data[7]`` at 133 MHz and ``rb_data[2]`` at
160 MHz). Power is the same to 0.1 uW, since the new wires carry the
product's start and a register read alone. The synthesized cells are those
of the patched RTL's own synthesis, the reference of the equivalence check.
The mutants of r29 and r33 count mutant 22 as proved equivalent, r30 as a
survivor. Mutant 19 is the one survivor of the drawn thirty in r33 and r34.

The new paths' slack, from the flow's own timing on its extraction (the
``metal eco paths`` lines), is +0.707 and +2.192 ns for setup and +0.499
and +0.605 ns for hold at 133 MHz, and +0.631, +1.921, +0.469 and +0.478
ns at 160 MHz (the specification, section 16.4).

5. Views and own checks
=======================

``make eco-checks`` ran the grade's own checks on both changed layouts:
the final floorplan check, the clock report, the hand-off views with the
model-against-block comparison (720 arcs within 10 ps at 133 MHz) and the
densities, the scan shift simulation and its bad netlists, the areas and
the spare count. All passed. ``make eco-lef`` found each grade's abstract
equal to release 1.3's pin by pin, with its pins in another order (the
tools' notes, section 5), and ``make eco-liberty`` found the timing models
within 0.4 ps (133 MHz, slow corner, ``mbist_fail``) and 0.1 ps (fast
corner) of release 1.3's, and within 0.05 ps at 160 MHz. ``make
eco-equiv`` proved the changed netlists of both grades equal to the
patched RTL. The
spare count leaves 728 of the 730 spare gates and flops.

6. Release runs and rebuilds
============================

Runs r35 and r36 are the release runs (``--release``) of the two
configurations on the tree of commit a5b701f. Both ended with ``SIGNOFF
PASS``, 31 checks passed, the run record 17 of 17 among them::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rcu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rcu_160_eco: 31 passed; not applicable: rebuilt, levels, faults

Runs r37 and r38 are ``make signoff`` and ``make GRADE=160 signoff`` in
fresh clones of commit 7087a85, with ``build`` linked under ``/var/cache``
and an empty ``HOME``. Each rebuilt release 1.3's layout from synthesis,
with a final DEF equal to release 1.3's, and the change on it, with a final
DEF equal to r33's or r34's. Each passed the project's own checks on the
changed layout (the final floorplan check, the clock report, the views with
their densities and the model-against-block comparison, the scan shift
simulation and its bad netlists, the areas, the spare count, the abstract
and the timing models against release 1.3's, the masks and their bad input,
and the self-test's fault bench), ended with ``SIGNOFF PASS``, 31 checks
passed, and passed the views' comparison with the sign-off's extraction,
720 arcs within 20 ps, the largest 3.6 ps (133 MHz) and 3.7 ps (160 MHz).
Each took about 110 minutes beside the other and the release runs.

The continuous integration (``.ci/run`` in a clean clone with an empty
``HOME``) passed 25 of 25 steps in 33 minutes on commit 7d77813, beside the
fresh clones, and in 20.8 minutes on commit 81be7eb with the machine to
itself, against 14.7 minutes in release 1.3. The lane test took 10.2
minutes of the second run, and the new steps 4.4 (the mutant proof and its
bad inputs 75 s, the patched copy's model, cases and bench 56 s, its failing
run on release 1.3's RTL 42 s, its four-state runs 35 s). The failing run on
release 1.3's RTL was then taken out of the integration, which brings it to
about 20 minutes; it stays ``make eco-bench-fault``.

7. Not checked
==============

The fill's change was measured only as the GDS comparison above; the
kit's density deck was not run on the changed layouts beyond the project's
own density check. Crosstalk on the new wires was not analysed. The first
fresh clones of commit a5b701f were stopped at the base's GDS to take the
abstract and model comparisons into ``make signoff``. The commits after
7087a85 change documents, the continuous integration's steps, the
four-state script's inputs and a folder of the failing bench run, none of
which ``make signoff`` reads for the layouts; ``make eco-fourstate``, added
after it, ran in the main checkout and in the integration run.
