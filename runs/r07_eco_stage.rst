.. ============================================================================
.. r07_eco_stage.rst                ECO stage on the extracted routes
.. ============================================================================

=================================
r07: ECO stage on extracted wires
=================================

1. Stage
========

Detailed routing ends at the routed and filled database ``6_2_fill.odb``.
The ECO stage (``flow/eco.tcl``) reads it in one session for each mode,
the functional mode first and the shift mode second, and the shift session
writes ``6_final.odb``, ``.def`` and ``.v``, from which the GDS merge goes
on. Each session takes these steps.

1. The routed wires are extracted with the platform's rules and the
   technology LEF's cut resistance, and read at the slow and fast corners
   with the capacitance scaled by 1.12 and 0.88, as sign-off scales it
   (``flow/extraction.tcl``).
2. Worst setup and hold slack and the counts of slew, capacitance and
   fanout violations are read. A session in which all meet the margins of
   ``flow/settings.tcl`` (setup 0.05 ns, hold 0.02 ns, no net over a limit)
   changes nothing and writes the database as it read it.
3. Otherwise the fillers are removed and an incremental global route is
   opened. ``repair_design``, ``repair_timing -setup`` and
   ``repair_timing -hold`` run where their own kind misses, without moving
   cells. Cells that the repairs left alone are locked while the new and
   resized ones are legalized.
4. Every net whose pins changed, or whose cells were added, resized or
   moved, loses its wire. The global route is closed, the changed nets are
   routed in detail, and fill, supplies and antennas follow. Routing or
   antenna violations stop the stage.

After both sessions the check (``flow/eco_check.tcl``) extracts
``6_final.odb`` again and times each mode at the slow, typical and fast
corner in a session of its own. It fails the stage on a negative slack or on
any slew, capacitance or fanout violation, and the failing database is then
removed, so that the next ``make`` repeats the stage. Each repair prints one
summary line, as listed below for the two runs.

2. Demonstration
================

A variant of the current layout was routed without the global route's hold
repair. The build folder was copied from the normal one up to the clock
tree, and the global route ran from a copy of its script with the line
``repair_timing -hold`` deleted, outside the repository. Detailed routing
and the ECO stage then ran as committed (commit 01936d0). ``PNR`` stands for
the layout tool's command line, as the make include in ``tools/`` sets it::

    sed '/^repair_timing -hold -hold_margin/d' flow/global_route.tcl > build/rcu-nohold/global_route_nohold.tcl
    IN_DIR=build/rcu-nohold OUT_DIR=build/rcu-nohold $PNR build/rcu-nohold/global_route_nohold.tcl
    IN_DIR=build/rcu-nohold OUT_DIR=build/rcu-nohold $PNR flow/detail_route.tcl
    make THREADS=4 BUILD_DIR=build/rcu-nohold -o build/rcu-nohold/6_2_fill.odb eco

Sign-off's timing group ran on copies of ``signoff/rcu.toml`` outside the
repository, whose ``def`` named the variant's ``6_2_fill.def`` (written from
the database) and its ``6_final.def``. Before the ECO it failed on hold at
the fast corner::

    FAIL  slack        40 of 42 items passed, 59 s
        fail hold/func/fast_1p32V_m40C: -0.034908 ns (at least 0),
        u_sample.memory_data[86]$_DFF_PP0_/Q to u_sample.u_ram3.u_macro/A_DIN[38];
        3 of 9747 endpoints miss, by 0.04828 ns in all

The ECO's extraction found one endpoint below zero and seven below the
margin, all at memory data inputs. Its log reads::

    eco: func: slew, capacitance and fanout: no net over a limit, no repair
    eco: func: setup: worst slack 0.555 ns against a margin of 0.050 ns, no repair
    eco: func: hold: 6 cells added, 0 removed, 2 resized
    eco: func: route: 6 cells added, 0 removed, 2 resized, 0 moved, 15 nets rerouted, 0 routing and 0 antenna violations
    eco: shift: hold: worst slack 0.023 ns against a margin of 0.020 ns, no repair
    eco: shift: no change

After it, sign-off's timing group passed (``PASS slack 42 of 42``), and its
routing and antenna checks passed on the same DEF. The slacks before and
after are compared in the following table, in ns, with the ECO's own
extraction beside sign-off's. The shift mode's hold equals the functional
mode's to 0.1 ps in both.

=========================  ============  ============  ============  ============
Figure                     ECO, before   Sign-off,     ECO check,    Sign-off,
                                         before        after         after
=========================  ============  ============  ============  ============
setup, func, slow          +0.555        +0.576        +0.555        +0.576
setup, func, typical       +2.300        +2.364        +2.300        +2.364
setup, func, fast          +2.771        +2.821        +2.771        +2.821
hold, func, slow           +0.057        +0.046        +0.111        +0.100
hold, func, typical        +0.021        +0.011        +0.056        +0.049
hold, func, fast           -0.029        -0.035        +0.023        +0.019
hold misses, func, fast    1             3             0             0
setup, shift, slow         +14.700       +14.857       +14.700       +14.857
hold, shift, fast          -0.029        -0.035        +0.023        +0.019
=========================  ============  ============  ============  ============

3. Normal build
===============

On the normal build, rebuilt from the floorplan at the same commit, the
stage changed nothing, and its ``6_final.def`` and ``6_final.v`` are byte
for byte those that r06 signed off. Its lines are these::

    eco: func: slew, capacitance and fanout: no net over a limit, no repair
    eco: func: setup: worst slack 0.588 ns against a margin of 0.050 ns, no repair
    eco: func: hold: worst slack 0.064 ns against a margin of 0.020 ns, no repair
    eco: func: no change
    eco: shift: slew, capacitance and fanout: no net over a limit, no repair
    eco: shift: setup: worst slack 14.699 ns against a margin of 0.050 ns, no repair
    eco: shift: hold: worst slack 0.064 ns against a margin of 0.020 ns, no repair
    eco: shift: no change
    eco check: func slow: worst setup slack 0.588 ns, hold 0.237 ns, 0 slew, 0 capacitance, 0 fanout violations
    eco check: func fast: worst setup slack 2.765 ns, hold 0.064 ns, 0 slew, 0 capacitance, 0 fanout violations

r06's sign-off read +0.610 ns of setup at the slow corner and +0.064 ns of
hold at the fast one. At four threads the whole flow from the floorplan to
the check took 52 s, and the ECO stage 19 s with nothing to change and 21 s
with the repair. Each sign-off timing run took under 2 minutes.

4. Correlation with sign-off
============================

The first version of the stage extracted with the cut resistance held in
the database, which is that of the platform's estimates, 2 ohm for each of
Via1 to Via4 against the LEF's 20. Clock nets then read about half of
sign-off's resistance, the clock paths to the memories were 0.04 to 0.06 ns
faster, and hold at the fast corner came out -0.017 ns where sign-off read
-0.035 ns. Two buffers were added, and sign-off still failed by 0.0097 ns at
``u_sample.u_ram0.u_macro/A_DIN[30]``. With the LEF's cut resistance the
remaining gap is that of the two extractions: the layout tool's timer read
sign-off's own SPEF files to within 2 ps of sign-off on these paths (slow
setup +0.574 against +0.576, fast hold -0.035 against -0.035), and with its
own extraction it reads hold up to 0.011 ns better and functional setup 0.02
to 0.06 ns worse. The hold margin of 0.02 ns is set to cover that. The shift
mode's setup through the output ports reads 0.14 ns worse in the layout
tool's timer even with sign-off's SPEF, which does not bind at 15 ns of
slack.

5. Not checked
==============

- The repairs run with the slow and fast corners in one session. Their
  slacks equalled the single-corner check's, since no clock is generated,
  but a generated clock would need a session for each corner.
- Only hold missed in the demonstration. The setup, slew, capacitance and
  fanout branches of the stage did not run on a real miss, and no repair
  that resizes many cells or moves a clock net was tried.
- The path in which the check fails ``make`` (the failing database removed)
  was not run. The check alone failed, with exit code 1, on the variant's
  ``6_2_fill.odb`` (``eco check: func fast: violations remain``).
- The flow's own ``route-timing`` report still extracts with the
  database's cut resistance. It was not run here, and its hold at the
  memories may read better than sign-off's by about as much as the first
  version of the stage did.
- No full sign-off ran on the variant; DRC, LVS and the GDS were not
  checked after the ECO.
