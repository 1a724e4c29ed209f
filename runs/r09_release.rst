.. ============================================================================
.. r09_release.rst                  Release run of release 1.0
.. ============================================================================

===============================
r09: release run of release 1.0
===============================

1. Run
======

The release bars were run on the layout of r08 at commit c57b953, with
``signoff run signoff/rcu.toml --release``. A release allows no open item,
and for a block of over 10,000 cells it leaves out the extra DRC rules. The
run took 13 minutes.

2. Result
=========

The run ended with ``SIGNOFF FAIL``. Every check passed, the run record
against ``runs/signoff.csv`` included, except DRC, whose only marker is the
TopMetal2 global density rule that ``signoff/pending`` lists for the chip.
Its closing lines are these.

::

    PASS  lvs          11 of 11 items passed, 628 s
    FAIL  drc          3 of 4 items passed, 787 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' at (582.48, 931.77) in rcu [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rcu (not signed off): 29 passed; failed: drc; not
    applicable: frozen, rebuilt, levels, faults

Release 1.0 is therefore not signed off. The figures equal those of r08,
within the run record's 2%.

3. Notes of the run
===================

The sign-off printed these notes, which the integration notes and the
verification notes cover.

- The extraction rules are nominal, and the corners scale capacitance by
  1.12 and 0.88.
- Equivalence holds ``scan_en`` at 0 and does not compare the scan outputs,
  which the scan shift simulation covers.
- Mutant 17, ``rst_n`` held at 1 in the test-mode arm of the first reset
  stage, survives. It changes no output in silicon, but it can be caught in
  simulation from other start values than the mutant check's (verification
  notes, section 2, which correct the earlier description).
- Power comes from a simulation without cell delays, so glitch power is left
  out.
