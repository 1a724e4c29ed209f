.. ============================================================================
.. verification.rst                 Tests, checks and what they leave out
.. ============================================================================

==============================
Lubango-RCU verification
==============================

1. Testbench
============

The self-checking testbench (``tb/``) is written from the interface
document, independently of the RTL. It drives the sample stream from the
generated cases in ``tests/cases/`` or from stimulus of its own, collects
the records by kind and compares each field with the reference model's
expected record or with the bench's own reference of the same rules. Each
run starts with a reset of the minimum length from whatever state the
simulator gives. The runs are listed below, with the sections of the
interface document that each one covers.

=======================  ===================================================
Run                      Covers
=======================  ===================================================
``test=workload``        sections 4 and 9: three back-to-back opportunities,
                         48 users, a report; the activity for power
``test=backpressure``    sections 2 and 6.2: random gaps and ``out_ready``
``test=config``          sections 3.3 and 8: every register, table readback
``test=cinr``            section 4.6: user changes, full scale, saturation
``test=pilots``          section 4.6: lone pilots, runs, the CINR target
``test=broken``          section 4.1: broken and replaced opportunities
``test=table_midway``    section 4.7: table writes during a correlation
``test=pass_end``        sections 4.7 and 6.2: the last pass stalled
``test=reset_ranging``   section 7: reset while correlating, 188 of 288
``test=reset_pilots``    section 7: reset in a run and in a stalled report
``test=reset_phase``     section 7: reset by cycle phase, table writes at
                         k - 3 to k, minimum length, test-mode bypass
``test=extremes``        sections 4.2 to 4.5: saturation and rounding steps,
                         every code detected, a start held behind results
=======================  ===================================================

Every run checks the throughput limit of section 9 for each opportunity
measured with ``out_ready`` held at 1, and the handshake assertions (stable
records while stalled, no unknown control output after reset). The workload
prints ``FIGURE opportunity_cycles 36975`` and ``FIGURE lanes 6``. The
twelve runs take about 7 s of simulation together.

The lane test (``tests/lanes/``) builds the RTL at two to six lanes and
compares every record of the workload, the table rewrite and the extremes
with the model. The four-state run repeats the reset and configuration runs
in a four-state simulator and fails on an unknown control output.

2. Coverage and mutants
=======================

The figures below come from the sign-off run r06.

==========================  =========
Figure                      Value
==========================  =========
RTL lines covered           100%
RTL branches covered        99.0%
mutants caught              29 of 30
control mutants caught      20 of 20
==========================  =========

The one survivor inverts the test-mode select of the first reset stage. In
test mode the clear itself follows ``rst_n``, and every flop on a gated
clock has that clear, so the gates that the first stage holds open during a
test-mode reset clock only flops that are held cleared. The two flops of the
reset pipeline have no clear, but they are clocked from ``clk`` directly.
The mutant therefore changes no output in any mode, and no test can catch
it. The sign-off's proof of this did not finish within its time.

3. The project's own checks
===========================

Each check of the project was seen to fail once on a bad input, as listed
below.

==========================  ====================================================
Check                       Bad input that failed it
==========================  ====================================================
floorplan and scan check    two west pins swapped and a memory turned over
clock report                an ingress register clocked straight from the port
scan shift simulation       two chains crossed and one cut, named exactly
LEF view check              a changed outline and a removed obstruction
Liberty view check          the two corners' files swapped, an unreadable file
pin-order check             two west pins swapped, one pin removed
area report                 a database without the file's cells
constraint match in CI      a warning of a port that is not found
generated cases in CI       one expected record edited by hand
model test                  24 wrong copies of the model, each caught
==========================  ====================================================

4. Not covered
==============

These are not tested by the bench, and the reason is given with each.

- Saturation of the 16-bit counters at 65,535 and the wrap of
  ``OPPORTUNITIES``: each needs about 65,000 transfers, over the run-time
  budget.
- A table readback that meets a sign read: the timing of the meeting cannot
  be seen at the ports, and the table-write case covers the same arbitration.
- Register writes accepted after an opportunity's last transfer and before
  its correlation starts, whose outcome the interface leaves to timing.
- Scan and the capture of test patterns are covered by the scan shift
  simulation alone, which checks every chain but has no fault model.
- The equivalence of the final netlist with the RTL holds ``scan_en`` at 0.
