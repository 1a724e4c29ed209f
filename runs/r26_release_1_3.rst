.. ============================================================================
.. r26_release_1_3.rst              Memory self-test, release 1.3
.. ============================================================================

=========================================================
r26 to r32: memory self-test in both grades, release 1.3
=========================================================

1. Change
=========

Release 1.3 adds the memory self-test of the interface document's section
10 to both grades, in the frozen outline, with the function, cycle counts
and pins of release 1.2 kept. It carries the flow changes of run r25 (the
global route's estimate at each corner's capacitance, finding H3), the
unit benches' gate checks (finding H4) and the fixes found on the trials
below. All layouts were built on 8 threads.

- r26a to r26i are trial layouts. Each was taken to global route, and from
  r26d on through the ECO stage and the sign-off's timing and power checks
  (``signoff run ... --only timing,power``).
- r27 (``signoff run signoff/rcu.toml --record``) and r28 (the same with
  ``signoff/rcu_160.toml``) are the full sign-offs of release 1.3. r29 and
  r30 are their release runs (``--release``), and r31 and r32 are ``make
  signoff`` and ``make GRADE=160 signoff`` in fresh clones.

2. The self-test's design figures
=================================

The controller and its four test ports were synthesized with their modules
kept whole, beside the release 1.2 RTL synthesized the same way, at
133 MHz. The table below compares them with the estimate of the
specification, section 15.3, in which each flop is counted at its scan
twin's area.

==============================  ========  ===========================
Figure                          Estimate  Synthesized
==============================  ========  ===========================
flops of the self-test          446       467 (445 in the controller
                                          and ports, 22 in the
                                          inversion registers)
other cells                     1,600     3,394
area with scan twins            41,600    62,334 um2 (56,330 in the
                                          controller and ports)
whole block, cells              n/a       32,299 to 36,160
utilization at the floorplan    54.6%     55.29% (133 MHz), 55.31%
                                          (160 MHz)
==============================  ========  ===========================

The compares took more cells than estimated: each bit's exclusive-or, the
or-trees and the word registers' selects. The test takes 6,660 cycles,
49.9 us at 133 MHz and 41.6 us at 160 MHz (the interface document, section
10.2).

3. Trials
=========

The trials are listed below, each with the global route's setup slack after
its repairs on the slow corner's estimate and, from r26d on, the sign-off's
setup and hold slack and its power on the workload. r25b is release 1.2's
RTL on the flow of r25.

=====  ======================================  ===================  ========================  ========================
Trial  Change                                  Global route, 133 /  133 MHz: setup, hold,     160 MHz: setup, hold,
                                               160 MHz (ns)         power                     power
=====  ======================================  ===================  ========================  ========================
r25b   release 1.2 RTL, flow of r25            n/a                  +0.617, +0.078, 22.03     +0.205, +0.078, 26.09
r26a   self-test RTL, ports placed by their    -2.235 / +0.157      not routed                not routed
       wires, whole words read back
r26b   16-bit readback slices, ports held in   +0.574 / -0.125      not routed                not routed
       stripes at their channels' mouths
r26c   port C held beside ``u_sign.u_ram0``    +0.845 / +0.311      not routed                not routed
r26d   memory clock buffers by measured pin    +0.783 / +0.365      +0.896, +0.064, 22.40     +0.308, +0.065, 26.79
       latency
r26e   power recovery at the global route      not read             +0.228, +0.063, 22.11     +0.309, +0.065, 26.79
r26f   data-path fanout trees no longer held   not read             +0.250, +0.064, 21.87     +0.175, +0.081, 26.21
r26g   trees held, setup repair on failing     n/a / not read       not built                 +0.304, +0.065, 26.66
       paths alone at the global route
r26h   setup repair on failing paths alone     +0.268 / +0.018      +0.276, +0.066, 21.80     +0.300, +0.066, 26.21
r26i   recovery down to 0.2 ns of slack        not read             +0.318, +0.078, 21.79     +0.284, +0.070, 26.22
=====  ======================================  ===================  ========================  ========================

In r26a the test ports' word registers and compares stood in the middle
band, 200 to 800 um from the capture registers that they read, drawn
there by the 224 wires of their words' readback to the register block. The
compare of port A ran from ``u_sample.read_data[43]`` through a
``sg13g2_buf_1`` on 0.31 pF (1.51 ns) and missed by 1.12 ns, and the global
route's repair of these paths left 1,975 gcell edges over capacity and the
133 MHz layout 2.24 ns short. In r26b each port reads its word back one
16-bit slice at a time, chosen by the readback's address, and each port is
held in row stripes west of its channel's mouth, A and B with the
differential unit, which reads the same capture registers. Port C shared
the stripes of channel C's rows with the sign memories' input registers and
its region reached 184 um past the core's west edge, and the memory clock
step hung the statistics memory's buffer on a leaf net 0.69 ns late. r26c
holds port C in the rows beside ``u_sign.u_ram0`` instead. Its global route
met +0.845 and +0.311 ns, but the memory clock step now left
``u_sign.u_ram1`` 0.57 ns late at 133 MHz: the step's cost weighs 2 um of
wire as 1 ps, and the nets it chose lay 700 to 900 um from the pins. From
r26d on each memory's buffer is tried on the twelve nets of least cost and
kept on the one whose measured pin latency comes nearest the aim, and the
memories' pins came out at 1.081 to 1.349 ns (aim 1.168) and 1.004 to
1.254 ns (aim 1.084).

r26d met timing in both grades, but its power was 0.37 mW over the target
at 133 MHz and 0.74 mW over at 160 MHz. Against r25b the self-test took
0.37 and 0.70 mW, and r25b itself lay 0.43 and 0.55 mW above release 1.2.
The power classes of the sign-off's instance table are listed below in mW.

===============  ======  ======  ======  =======  ======
Class            r19     r26i    r20     r25b     r26i
                 133     133     160     160      160
===============  ======  ======  ======  =======  ======
clock tree       4.187   TBD     4.452   4.411    TBD
flops            8.955   TBD     10.732  10.793   TBD
buffers and      3.614   TBD     4.408   4.938    TBD
inverters
logic            4.052   TBD     4.999   5.007    TBD
total            21.599  21.793  25.541  26.092   26.217
===============  ======  ======  ======  =======  ======

The trials answered the causes in turn. r26e gives the slack beyond the
setup margin back as smaller cells at the global route, which took 0.28 mW
at 133 MHz (1,934 cells sized down) and nothing at 160 MHz, where the
recovery took back every move. In r26f the data-path fanout trees are no
longer held as built (the fix of H2 in r25): their buffers took 1.32 mW
against 0.81 mW in r20 at 160 MHz, and without the hold the 160 MHz layout
lost 0.58 mW and 0.13 ns of setup. In r26h the global route's setup repair
changes the cells of the failing paths alone: left to size every cell
together it had resized 3,810 cells (2,698 up) at 160 MHz for eight ends
under the margin, and with ``-few_cells`` it resized 25, with the same power
within 0.01 mW. r26g held the trees again with that repair and took
26.66 mW. r26i lets the recovery keep 0.2 ns instead of the setup margin, to
clear the allowance that the recovery adds for the wires to come, which
changed nothing at 160 MHz.

4. Closure
==========

TBD

5. Findings H1 to H4
====================

TBD

6. Not run and open
===================

TBD
