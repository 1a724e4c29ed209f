.. ============================================================================
.. interface.rst                    Ports, formats, registers and behaviour
.. ============================================================================

==============================
Lubango-RCU interface
==============================

1. Overview
===========

Lubango-RCU (design level and top module ``rcu``) measures uplink ranging
codes and per-user CINR. Subcarriers enter on the sample stream, and result
records leave on the result stream. Configuration packets share the sample
stream, and their readback shares the result stream. Everything that can be
seen at the ports is defined in this document, and the reference model
follows it bit for bit.

All arithmetic is on two's-complement integers. ``x >> n`` is an arithmetic
shift right (rounding towards minus infinity), ``sat_w(x)`` limits ``x`` to the
range of a ``w``-bit signed number, and ``usat_w(x)`` limits it to
``[0, 2^w - 1]``.

2. Ports
========

The ports are listed in the table below. Every port is synchronous to the
rising edge of ``clk``. Pin order and edges are given in the Lubango-RCU
specification, section 8.3.

======================  =====  ===  ==========================================
Port                    Width  Dir  Function
======================  =====  ===  ==========================================
``clk``                 1      in   core clock, 133 MHz (7.5 ns) or 160 MHz
                                    (6.25 ns) by speed grade
``rst_n``               1      in   reset, active low, sampled by ``clk``
``in_data``             96     in   sample stream data (section 3)
``in_tag``              16     in   sample stream tag (section 3)
``in_valid``            1      in   sample stream valid
``in_ready``            1      out  sample stream ready
``out_data``            64     out  result record (section 5)
``out_valid``           1      out  result stream valid
``out_ready``           1      in   result stream ready
``test_mode``           1      in   held 1 in every test mode, 0 in function
``scan_en``             1      in   scan shift enable
``scan_in``             16     in   scan chain inputs
``scan_out``            16     out  scan chain outputs
``mbist_start``         1      in   memory self-test start (section 10)
``mbist_done``          1      out  memory self-test finished
``mbist_fail``          1      out  memory self-test found a fault
======================  =====  ===  ==========================================

Both streams use the usual valid/ready handshake. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both 1. Once ``out_valid``
is 1 the record on ``out_data`` is held until it is taken. In function,
``in_ready`` and ``out_valid`` depend on no input in the same cycle.
``out_data`` is undefined while ``out_valid`` is 0.

In function ``test_mode`` and ``scan_en`` are held at 0. ``scan_out`` is
undefined in function. ``mbist_start`` is held at 0 in function unless a
memory self-test is wanted, and ``mbist_done`` and ``mbist_fail`` are 0 from
reset until the first test ends.

3. Sample stream
================

3.1 Data
--------

``in_data`` holds one subcarrier of four antennas. Each sample is a 12-bit
two's-complement number. Antenna ``a`` (0 to 3) occupies 24 bits, I above Q,
as the table below shows.

=========  ==============  ==============
Antenna    I               Q
=========  ==============  ==============
0          ``[95:84]``     ``[83:72]``
1          ``[71:60]``     ``[59:48]``
2          ``[47:36]``     ``[35:24]``
3          ``[23:12]``     ``[11:0]``
=========  ==============  ==============

The energy of a transfer is

    e = sum over a of (I_a * I_a + Q_a * Q_a)

which is at most 2^25 and needs 26 bits.

3.2 Tag
-------

``in_tag[15:14]`` gives the kind of the transfer, and the other bits depend on
the kind, as the table below shows.

==========  ==============  ===============================================
Kind        ``tag[15:14]``  Other fields
==========  ==============  ===============================================
data        ``00``          none; the transfer is accepted and ignored
ranging     ``01``          ``tag[8]`` symbol s, ``tag[7:0]`` index k
pilot       ``10``          ``tag[8]`` second of pair, ``tag[7:0]`` user u
config      ``11``          ``tag[13:12]`` operation, ``tag[11:0]`` address
==========  ==============  ===============================================

Bits that the table does not name are ignored.

3.3 Configuration operations
----------------------------

A configuration packet is one transfer. The operations are listed below.

==============  =================  ============================================
``tag[13:12]``  Operation          Fields
==============  =================  ============================================
``00``          register write     ``tag[7:0]`` register, ``in_data[31:0]`` data
``01``          readback           ``tag[11:10]`` space, ``tag[9]`` half,
                                   ``tag[8]`` memory, ``tag[7:0]`` address
``10``          table write        ``tag[8]`` memory m, ``tag[7:0]`` word w,
                                   ``in_data[63:0]`` data
``11``          none               ignored
==============  =================  ============================================

A readback returns one readback record (section 5.4). Its space selects what
is read, as the table below shows.

================  ============  =============================================
``tag[11:10]``    Space         Data returned
================  ============  =============================================
``00``            registers     register ``tag[7:0]``, 0 where none exists
``01``            code table    word ``tag[7:0]`` of table memory ``tag[8]``,
                                bits 31:0 (``tag[9]`` = 0) or 63:32 (1)
``10``            statistics    the statistics word of user ``tag[7:0]``,
                                residual (``tag[9]`` = 0) or power (1)
``11``            none          0
================  ============  =============================================

Configuration packets take effect in stream order. A readback returns the
state after every earlier transfer of the stream has taken effect. The bits
of ``STATUS`` and the count ``OPPORTUNITIES`` also follow internal events (a
correlation start, the end of a correlation or of a report). A register
readback accepted at edge a that nothing holds samples the registers at edge
a + 4, so it returns an event that takes effect at edge a + 3 or earlier and
not one at edge a + 4 or later. ``OPPORTUNITIES`` counts a correlation that
starts at edge S (section 4.7) at edge S + 1, so a readback accepted at edge
S - 3 or earlier returns the count before it. A statistics readback includes the open
pilot run (section 4.6), so it returns every pair accepted before it.

With ``out_ready`` held 1 and nothing holding the readback, its record is
transferred 6 cycles after the readback's acceptance for the registers and
space ``11``, 7 for the code table and 9 for the statistics.

4. Processing
=============

4.1 Ranging opportunity
-----------------------

A ranging opportunity is 288 ranging transfers: symbol 0 with indices 0 to 143,
then symbol 1 with indices 0 to 143. Position p (0 to 287) of an opportunity
carries symbol ``p / 144`` and index ``p mod 144``. The transfer at position 0
is the start of an opportunity.

The opportunity assembler has three states. In idle, a start begins a new
opportunity and every other ranging transfer is accepted and dropped. While
loading, the transfer with the next expected position is written, and the
opportunity is complete after position 287. A start while loading begins a new
opportunity. Any other ranging transfer while loading breaks the opportunity,
which is dropped with that transfer, and the assembler returns to idle. Every
broken opportunity, and every one that a start replaces, is counted in
``BROKEN``. Only symbol 0 with index 0 is a start, and a transfer with an index
above 143 matches no position. After reset the assembler is idle.

While a complete opportunity waits for correlation or is being correlated,
ranging transfers are held (``in_ready`` low at the head of the stream, section
6.1). The assembler returns to idle once the correlator has read the last
samples of the opportunity, which is before its last results leave. With
``out_ready`` held 1 this release, at which ``STATUS[1]`` falls, comes
148, 129, 120, 115 or 110 cycles plus 3 n before the summary record is
transferred at 2, 3, 4, 5 or 6 lanes, n being the number of codes detected
in pass 31, so 110 to 172 cycles.

The received energy of an opportunity is ``E``, the sum of ``e`` over its 288
transfers. Since ``E < 2^34`` it is kept in 34 bits.

4.2 Differential products
-------------------------

Let ``X[a][s][k]`` be the complex sample of antenna a, symbol s and index k.
The 144 indices form 36 tiles of four. Pair j (0 to 107) is pair m = j mod 3
of tile t = j / 3, and joins indices ``k1 = 4t + m`` and ``k2 = k1 + 1``. Its
product on antenna a and symbol s is

    re = I2 * I1 + Q2 * Q1
    im = Q2 * I1 - I2 * Q1
    P[a][s][j] = ( sat_12((re + 2048) >> 12), sat_12((im + 2048) >> 12) )

where ``(I1, Q1) = X[a][s][k1]`` and ``(I2, Q2) = X[a][s][k2]``. This is the
product of sample k2 with the conjugate of sample k1, rounded to 12 bits (half
up), with +2048 saturated to +2047. Each opportunity has 4 x 2 x 108 = 864
products.

4.3 Code table and correlation
------------------------------

The code table holds one sign bit ``S[c][j]`` for each of the 256 codes c and
108 pairs j. It is the exclusive OR of the code's chips at indices k1 and k2 of
pair j, so ``S = 0`` means that the two chips are equal. The table is stored in
two memories of 256 words of 64 bits, loaded by table writes. Code c is in
memory ``m = c / 128``, half ``h = (c mod 128) / 64``, word ``w = 108 h + j``
and bit ``b = c mod 64``. Words 216 to 255 are not used by the correlator but
can be written and read back. The table survives reset.

For each code the correlator forms

    C[c] = sum over a, s, j of  (S[c][j] == 0 ? P[a][s][j] : -P[a][s][j])

separately for the real and imaginary parts. The sums are exact, since
``|C| <= 864 * 2048 < 2^21``, and fit 22 bits.

Codes are correlated in 32 passes of eight codes, pass n taking codes
8n to 8n + 7. The passes run in the order 0 to 31, and results leave in
increasing code order.

4.4 Detection
-------------

Each C[c] is converted to magnitude and angle by 16 vectoring steps of CORDIC
on 24-bit values. With ``x = re(C)``, ``y = im(C)`` and ``z = 0`` (z is 16
bits and wraps):

1. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``z = 32768``.
2. For i = 0 to 15: if ``y >= 0``, then ``x, y, z = x + (y >> i), y - (x >> i),
   z + A[i]``; otherwise ``x, y, z = x - (y >> i), y + (x >> i), z - A[i]``,
   all with the old x and y.

The angle table A is given below, in units of 1/65536 of a turn.

===  =====  ===  =====  ===  =====  ===  =====
i    A[i]   i    A[i]   i    A[i]   i    A[i]
===  =====  ===  =====  ===  =====  ===  =====
0    8192   4    651    8    41     12   3
1    4836   5    326    9    20     13   1
2    2555   6    163    10   10     14   1
3    1297   7    81     11   5      15   0
===  =====  ===  =====  ===  =====  ===  =====

The magnitude ``M`` is the final x (the true magnitude times about 1.6468,
below 2^23), and the angle ``Z`` is the final z. The threshold of an
opportunity is

    H = (THRESHOLD * E) >> 24

with THRESHOLD and E as latched when its correlation starts. Code c is
detected when ``M > H``, so a code with ``M = H`` is not detected. An
opportunity of zero samples therefore reports no code. In one with
``E < 2^24 / THRESHOLD``, where H is 0, only the codes with ``M > 0`` are
detected, and with THRESHOLD 0 every code with ``M > 0`` is detected. Z
measures the phase step between adjacent subcarriers, from which the MAC
derives the timing offset.

The rules depend on the revision in ``ID[15:8]`` (section 8), as the table
below gives for detection, the power adjustment (section 4.5) and the CINR
(section 4.6).

========  ==========  =============================  ===============  =============
Revision  Detection   Power adjustment               cinr             Releases
========  ==========  =============================  ===============  =============
0x01      ``M >= H``  ``RANGING_TARGET - 2 * L(M)``  ``L(P) - L(R)``  1.0 to 1.3
0x02      ``M > H``   ``RANGING_TARGET - 2 * L(M)``  ``L(P) - L(R)``  1.4 to 1.6
0x03      ``M > H``   ``RANGING_TARGET - L(M)``      ``L(S) - L(R)``  1.7 and later
========  ==========  =============================  ===============  =============

Parts of revision 0x01 detect every code of an opportunity with H = 0, so an
opportunity of zero samples gives 256 ranging records of magnitude 0 and a
summary that counts 256. Software that drives such parts can compute H from
the summary's E (section 5.2) and recognise such an opportunity, but cannot
tell its codes apart exactly, because a ranging record holds ``M[23:8]``
alone. The same holds for a code with ``M = H > 0``.

4.5 Level conversion
--------------------

Levels are given in units of 0.25 dB. For an unsigned value ``v >= 1``, let
n be the position of its leading one (``2^n <= v < 2^(n+1)``) and
``f = ((v << 5) >> n) - 32`` the five bits that follow it. Then

    L(v) = (3083 * n + T[f] + 128) >> 8

and ``L(0) = 0``. L(v) approximates 40 log10(v). The table T is given below.

====  ======  ====  ======  ====  ======  ====  ======
f     T[f]    f     T[f]    f     T[f]    f     T[f]
====  ======  ====  ======  ====  ======  ====  ======
0     69      8     1048    16    1849    24    2528
1     204     9     1156    17    1940    25    2606
2     335     10    1262    18    2029    26    2683
3     462     11    1365    19    2116    27    2758
4     585     12    1466    20    2202    28    2832
5     705     13    1565    21    2286    29    2905
6     822     14    1662    22    2368    30    2977
7     936     15    1757    23    2449    31    3048
====  ======  ====  ======  ====  ======  ====  ======

The power adjustment of a detected code is
``sat_16(RANGING_TARGET - L(M))``, with RANGING_TARGET as latched when its
correlation starts. M is the magnitude of a sum of products of two samples,
so it grows in proportion to the received power, and a code received x
units of 0.25 dB stronger gets an adjustment x units lower. Parts of
revisions 0x01 and 0x02 subtract ``2 * L(M)`` (section 4.4), so their
adjustment moves twice as far as the received power.

4.6 Pilots and CINR
-------------------

Pilots arrive in pairs. A pair is two consecutive pilot transfers of one user,
the first with ``tag[8] = 0`` and the second with ``tag[8] = 1``. Other kinds
of transfer may come between them. The unit holds at most one first pilot.
A first pilot replaces a held one, which becomes lone. A second pilot whose
user matches the held first pilot completes a pair. Any other second pilot is
lone, and so is a held first pilot of another user. Each lone pilot is
dropped and counted in ``LONE_PILOTS``. A held first pilot stays held across
a report. After reset no pilot is held.

For a pair of first pilot ``p1`` and second pilot ``p2`` of user u, with the
differences ``dI_a = I_a(p2) - I_a(p1)`` and ``dQ_a`` likewise (13 bits):

    power_add    = (e(p1) + e(p2)) >> 8
    residual_add = (sum over a of (dI_a * dI_a + dQ_a * dQ_a)) >> 8

The statistics word of user u has a 32-bit power field and a 32-bit residual
field, and each pair adds to them with ``usat_32``. At full scale a user can
send 8,196 pairs between reports before the residual field saturates (each
adds at most 524,032, so the 8,197th saturates) and 16,383 before the power
field does (each adds at most 262,144). Consecutive pairs of one user form a run, which is kept in a
register and written back when the run ends.

A write of the ``REPORT`` register starts a report. The report first writes
back the open run, then takes the users 0 to 255 in turn. For every user whose
power or residual field is not zero it sends one CINR record and clears the
word. A report contains exactly the pairs completed before the ``REPORT``
write in stream order. While a report runs, pilots are held. A report takes
about three cycles for each user and five more for each CINR record. With
``out_ready`` held 1 and no detector result waiting, the record of a
statistics readback sent right behind the ``REPORT`` write is taken at most
785 + 5 r cycles after the write's acceptance, r being the number of CINR
records, and at most 781 + 5 r cycles when no pilot was accepted in the four
cycles before the write, and up to three cycles more when the write waits
behind a statistics readback (section 6.1).

With ``P`` and ``R`` the power and residual fields of a user, and the
signal ``S = P - R`` when ``P > R`` and ``S = 0`` otherwise,

    cinr       = L(S) - L(R)
    adjustment = sat_16(CINR_TARGET - cinr)

with CINR_TARGET as latched when the ``REPORT`` write takes effect. A pair
whose two pilots carry one signal of energy C, each with noise of energy N,
adds about ``(2 * (C + N)) >> 8`` to P and ``(2 * N) >> 8`` to R, so S
estimates the carrier and cinr measures C / N, the carrier over
interference and noise, below 0 dB too. When ``P <= R``, cinr is
``-L(R)``. Parts of revisions 0x01 and 0x02 report ``L(P) - L(R)``
(section 4.4), which for one signal with independent noise measures
1 + C / N, so it reads no lower than about 0 dB however far the carrier lies
below the noise.

After every reset the statistics words of all users are cleared before
``in_ready`` rises.

4.7 Correlation start and latching
----------------------------------

Correlation of a complete opportunity starts once the previous opportunity
has been fully detected and its summary record converted, so that the
detector never holds codes of two opportunities. THRESHOLD, RANGING_TARGET
and E are latched at the start and hold for the whole opportunity.
CINR_TARGET is latched by reports alone (section 4.6) and never changes a
ranging record.

Let A be the edge at which the opportunity's last ranging transfer is
accepted and S the edge at which its correlation starts. When no transfer
ahead of the last ranging transfer is held, S is the later of A + 4 and the
edge after the previous summary record is converted. If ``out_ready`` is 1 at
the edge T at which that summary record is sent and at the three edges before
it, and no readback record is sent at edge T - 1, the summary record is
converted at edge T - 2, so S is the later of A + 4 and T - 1. A register
write accepted at edge B takes effect at edge B + 3, or later while a
transfer ahead of it is held (section 6.1). THRESHOLD and RANGING_TARGET are
latched at edge S from the values in effect before it.

The outcome of a write accepted at edge B is given in the table below. A
write is used for the whole opportunity or not at all. A register write
accepted before A is used for the opportunity, and so is a table write, which
is in the memory before the first sign read.

=============================  ==============================  ==============================
Write                          Used for this opportunity       Applied after its start
=============================  ==============================  ==============================
THRESHOLD, RANGING_TARGET      in effect by edge S - 1, which  in effect at edge S or later,
                               is B <= S - 4 when not held     used from the next opportunity
table write, not held          B <= S - 2, in the memory       B >= S - 1, applied during the
                               before the first sign read,     correlation, flag set
                               flag not set
=============================  ==============================  ==============================

When the previous summary record is sent at edge A + 5 or earlier, S is
A + 4, and no register write accepted after A is used for the opportunity.

An opportunity is being correlated from its correlation start until the
last product of its last pass has been issued to the lanes, after which the
code table can no longer change its results. Any table write applied in that
time, to a used or an unused word, sets the opportunity's table flag, which is
cleared when the next correlation starts. With L lanes (``ID[7:0]``) and
nothing delaying the correlation, a table write that is not held and is
accepted at edge ``B <= S + 9 + 32 * ceil(6912 / L)`` sets the flag, and one
accepted at edge ``S + 10 + 32 * ceil(6912 / L)`` or later does not. Each
cycle added to the correlation (section 9) moves that edge one cycle later. The flag in a ranging record is the flag's value
when the detector begins its pass (pass n is detected during pass n + 1). The
summary record carries the value that the flag has when the summary is
formed. A table write or table readback that meets a sign read of the correlator is
served first, and the sign read is repeated in the next cycle, so only the
timing of the correlation changes.

5. Result stream
================

5.1 Record kinds
----------------

``out_data[63:60]`` gives the kind of a record, as listed below.

========  =====================  ==========================================
Kind      ``out_data[63:60]``    Sent
========  =====================  ==========================================
ranging   ``0001``               for each detected code
summary   ``0010``               after the last code of each opportunity
CINR      ``0011``               for each reported user
readback  ``0100``               for each readback
========  =====================  ==========================================

Bits that the tables below do not name are 0.

5.2 Ranging and summary records
-------------------------------

The ranging record has these fields.

================  ===========================================
Bits              Field
================  ===========================================
``[59]``          table flag (section 4.7)
``[55:48]``       code c
``[47:32]``       power adjustment (section 4.5)
``[31:16]``       angle Z
``[15:0]``        ``M[23:8]``
================  ===========================================

The summary record has these fields.

================  ===========================================
Bits              Field
================  ===========================================
``[59]``          table flag, final value
``[58:50]``       number of detected codes (0 to 256)
``[33:0]``        received energy E
================  ===========================================

5.3 CINR record
---------------

The CINR record has these fields.

================  ===========================================
Bits              Field
================  ===========================================
``[55:48]``       user u
``[47:32]``       adjustment (section 4.6)
``[31:16]``       cinr (section 4.6)
``[15:0]``        ``L(P)``
================  ===========================================

5.4 Readback record
-------------------

The readback record has these fields.

================  ===========================================
Bits              Field
================  ===========================================
``[59:48]``       ``in_tag[11:0]`` of the request
``[31:0]``        data (section 3.3)
================  ===========================================

5.5 Order
---------

Records of one kind leave in the order in which they are produced: ranging
records in code order, each opportunity's summary after its last ranging
record, CINR records in user order, and readback records in request order.
Between kinds the order is set by two fixed priorities. The result unit
converts a detector result before a CINR result, and the egress sends a
readback record before every converted result that has not yet entered the
output slice, which holds two records.

6. Flow control
===============

6.1 Sample stream
-----------------

The sample stream takes one transfer a cycle. Transfers are processed in
order, so a transfer that must wait holds every transfer behind it.
``in_ready`` is 0 only in the cases below.

- From the first rising edge at which ``rst_n`` is sampled 0 until the
  statistics words have been cleared after reset (section 7).
- A ranging transfer while a complete opportunity waits for correlation or is
  being correlated (section 4.1).
- A pilot transfer while a report runs (section 4.6).
- A pilot that starts a run while a run of another user is open, for at most
  two cycles, while the previous run is written back and the new user's word
  is read.
- A ``REPORT`` write while a report runs.
- A ``REPORT`` write while a statistics readback is being answered, for at
  most three cycles.
- A readback while an earlier readback is being answered or its record is
  still waiting to leave, and a statistics readback while a report runs or,
  for one cycle, while a run is written back.
- In the cycle after a memory self-test start request, and from the start
  of a memory self-test until ``mbist_done`` rises (section 10).
- The input slice is full because of one of the cases above.

6.2 Result stream
-----------------

``out_valid`` is 1 whenever a record is waiting. A ``out_ready`` that stays 0
stalls the block without loss. The detector then stops with its result held,
and the correlator stops at the next change of bank, so no code is lost. A
report stops while its record cannot be sent.

7. Reset
========

``rst_n`` is sampled by ``clk`` through a two-stage reset pipeline. Let k be
the first rising edge at which ``rst_n`` is sampled 0, and r the first
rising edge after it at which ``rst_n`` is sampled 1. Then:

- ``in_ready`` and ``out_valid`` are 0 from just after edge k.
- The internal clear is asserted just after edge k + 1, and released just after
  edge r + 1.
- A table write accepted at edge k - 2 or earlier is written, provided that
  ``in_ready`` was 1 since its acceptance and that it was not held behind a
  waiting ranging transfer. One accepted at edge k - 1 or k is discarded. Every other transfer still inside the block at edge k + 1 is
  discarded, and so is every record that has not been sent.
- After the release the statistics words are cleared, which takes 256 cycles,
  and ``in_ready`` rises at most 300 cycles after edge r.

``rst_n`` must be held 0 for at least two rising edges of ``clk``, which is
the minimum reset length. The code table and the sample memories keep their
contents. Registers return to their reset values, counters to 0, the
assembler to idle, and no pilot is held. No memory enable changes in the cycle
in which the clear is asserted, because every memory access is stopped from
edge k on.

A reset during a memory self-test stops it. The test's memory accesses stop
from edge k on, like every other memory access, the clear of edge k + 1
sets ``mbist_done``, ``mbist_fail`` and every self-test register to 0, and
the statistics words are cleared after the release as after every reset.
The memories' contents are then undefined, so the code table must be written
again (section 10.4).

In test mode (``test_mode`` = 1) the reset pipeline is bypassed, so the clear
follows ``rst_n`` directly. The scan test protocol holds ``rst_n`` at 1 in
capture cycles.

8. Registers
============

The registers are listed below. Addresses are ``tag[7:0]`` of a register write
or readback. Writes to read-only registers and to unlisted addresses are
ignored, and unlisted addresses read 0. Counters saturate at their maximum.

=======  ======================  ====  =======  ==================================
Address  Name                    Kind  Reset    Contents
=======  ======================  ====  =======  ==================================
0x00     ``ID``                  RO    see      ``[15:8]`` revision 0x03 (section
                                                4.4), ``[7:0]`` lanes
0x01     ``THRESHOLD``           RW    0x0400   ``[15:0]`` unsigned (section 4.4)
0x02     ``RANGING_TARGET``      RW    0x0000   ``[15:0]`` signed, 0.25 dB
0x03     ``CINR_TARGET``         RW    0x0000   ``[15:0]`` signed, 0.25 dB
0x04     ``REPORT``              WO    0        a write starts a report; reads 0
0x08     ``LONE_PILOTS``         RO    0        ``[15:0]`` lone pilots
0x09     ``BROKEN``              RO    0        ``[15:0]`` broken opportunities
0x0A     ``OPPORTUNITIES``       RO    0        ``[15:0]`` correlations started
0x0B     ``STATUS``              RO    0        ``[0]`` loading, ``[1]`` memories
                                                held (section 4.1), ``[2]`` report
                                                running, ``[3]`` first pilot held
0x11     ``MBIST_STATUS``        RO    0        ``[0]`` running, ``[1]`` done,
                                                ``[2]`` fail, ``[14:8]`` fail of
                                                memory 0 to 6 (section 10.5)
0x12     ``MBIST_FAIL_AT``       RO    0        ``[7:0]`` address, ``[11:8]``
                                                element, ``[14:12]`` memory of the
                                                first failing read
0x13     ``MBIST_FAIL_OP``       RO    0        ``[12:0]`` operation number of the
                                                first failing read
0x14     ``MBIST_WORD0``         RO    0        ``[15:0]`` bits 15:0 of the word
                                                that the first failing read
                                                returned
0x15     ``MBIST_WORD1``         RO    0        ``[15:0]`` bits 31:16 of that word
0x16     ``MBIST_WORD2``         RO    0        ``[15:0]`` bits 47:32 of that word
0x17     ``MBIST_WORD3``         RO    0        ``[15:0]`` bits 63:48 of that word
0x18     ``MBIST_INJECT``        RW    0x0000   ``[7:0]`` address, ``[11:8]``
                                                element, ``[14:12]`` memory,
                                                ``[15]`` enable (section 10.6)
0x19     ``MBIST_INJECT_BIT``    RW    0x0000   ``[5:0]`` bit
=======  ======================  ====  =======  ==================================

The unused upper bits of every register read 0. ``OPPORTUNITIES`` wraps
instead of saturating. ``STATUS[1]`` is 1 from the completion of an
opportunity until the assembler returns to idle, so bits 0 and 1 are never
both 1.

9. Throughput
=============

With L correlation lanes one opportunity takes ``ceil(6912 / L)`` cycles a
pass and 32 passes. N is counted from the acceptance of its last ranging
transfer to the acceptance of its summary record, with ``out_ready`` held 1.
At six lanes the correlation itself is 36,864 cycles (277 us at 133 MHz,
230 us at 160 MHz),
and without the two causes below N is at most 37,033 cycles (222,198
lane-cycles). ``N * L`` stays within 225,000 when the cycles that the two
causes add come to no more than 467 in total.

- A table write or table readback accepted while the correlation runs holds
  back a sign read when it meets one, and adds up to one cycle to N.
- A stall that holds the last ranging transfer inside the block after its
  acceptance (section 6.1), such as a ``REPORT`` write or a pilot user change
  just ahead of it, adds its whole length to N.

A stream beyond this bound is still processed correctly, only with a longer
N. The specification, section 7, derives these figures.

10. Memory self-test
====================

10.1 Overview
-------------

The memory self-test writes and reads every word of the seven memories at
the speed of ``clk``, through the same memory inputs and capture registers
as the function. It is started from the port ``mbist_start``, shows its end
and verdict on ``mbist_done`` and ``mbist_fail``, and leaves its diagnosis
in the registers of section 8. All seven memories are tested side by side
in one pass, since they all hold 256 words. The memories are numbered as
the table below shows.

======  ===============================  =====  ==========================
Memory  Contents                         Width  Write mask
======  ===============================  =====  ==========================
0 to 3  samples of antenna 0 to 3        48     upper and lower 24 bits
4, 5    code table, memory 0 and 1       64     none
6       statistics words                 64     none
======  ===============================  =====  ==========================

10.2 Start and end
------------------

``mbist_start`` is sampled at every rising edge of ``clk``. A start request
is an edge s at which ``mbist_start`` is sampled 1 after being sampled 0 at
the edge before. ``in_ready`` is 0 from just after edge s. If the block is
idle at edge s + 1, the test starts at that edge, and otherwise the request
is dropped and ``in_ready`` follows section 6.1 again from just after edge
s + 1. The block is idle when every condition below holds.

- The opportunity assembler is idle, no opportunity is held or being
  correlated, and the detector has sent the summary of the last one
  (``STATUS[1:0]`` = 0).
- No report runs and no pilot is held (``STATUS[3:2]`` = 0), and no pilot
  run is open, which holds from a pair until the next report ends.
- No transfer is inside the input slice (a transfer that nothing holds
  leaves it within three cycles of its acceptance), no table access or
  readback is waiting, and no record is waiting to leave (``out_valid`` = 0).
- The statistics words have been cleared after reset.
- No test runs.

A start request while the block is not idle therefore changes nothing but
``in_ready`` for one cycle. A request while a test runs is dropped, and so
is a request while ``mbist_start`` is held 1, since it needs a 0 first. A
request after a test has ended, with the block idle, starts the test again.

When the test starts at edge s + 1, ``mbist_done``, ``mbist_fail`` and the
registers ``MBIST_STATUS`` to ``MBIST_WORD3`` are set to 0 and
``MBIST_STATUS[0]`` to 1. The test then runs the operations of section 10.3,
one a cycle, and checks every read. While elements 12 to 14 run, the
statistics words are cleared as after reset. Operation j is made by the
memories at edge s + 3 + j, so the last one at edge s + 6,658, and its read
is checked two edges later. ``mbist_done`` rises just after edge s + 1 + T,
with T = 6,660 cycles (49.9 us at 133 MHz and 41.6 us at 160 MHz),
together with ``MBIST_STATUS[1]``, and ``mbist_fail`` and
``MBIST_STATUS[2]`` rise with it if any read failed. ``MBIST_STATUS[0]``
falls at the same edge. ``mbist_done`` and ``mbist_fail`` then hold until a
reset or the next test start, and ``mbist_fail`` is 0 whenever
``mbist_done`` is 0. From edge s + 1 until ``mbist_done`` rises,
``in_ready`` is 0, so no transfer enters the block, and no record leaves it.
``in_ready`` follows section 6.1 again from just after the edge at which
``mbist_done`` rises.

The test runs in function, with ``test_mode`` and ``scan_en`` at 0. While
``scan_en`` is 1 the test makes no memory access of its own.

10.3 Operations
---------------

The test is a March C- run with a solid and with a checkerboard data
background, followed by three elements that write through the write mask of
the sample memories. Its 6,656 operations are numbered from 0 in the order
that the table below gives. Each element takes every address in the order
shown (up from 0 to 255, or down from 255 to 0) and, at each address, its
operations from left to right, one operation a cycle. In each operation the
seven memories do the same thing at the same address, except in elements 12
to 14, in which memories 4 to 6 are not accessed.

=======  =====  ==============================  ========  ==============
Element  Order  Operations at each address      First op  Operations
=======  =====  ==============================  ========  ==============
0        up     write 0                         0         256
1        up     read 0, write 1                 256       512
2        up     read 1, write 0                 768       512
3        down   read 0, write 1                 1,280     512
4        down   read 1, write 0                 1,792     512
5        up     read 0                          2,304     256
6        up     write C                         2,560     256
7        up     read C, write ~C                2,816     512
8        up     read ~C, write C                3,328     512
9        down   read C, write ~C                3,840     512
10       down   read ~C, write C                4,352     512
11       up     read C                          4,864     256
12       up     write ~C upper, read ~C/C       5,120     512
13       up     write C lower, read ~C/C        5,632     512
14       up     write ~C lower, read ~C         6,144     512
=======  =====  ==============================  ========  ==============

In the table 0 and 1 stand for words of all zeros and all ones. C is the
checkerboard word of the address: bit i of C at address a is ``i[0] XOR
a[0]``, so adjacent bits of a word always differ and every bit alternates
between adjacent addresses. ~C is its complement. A write "upper" writes
bits 47:24 alone and a write "lower" bits 23:0 alone, through the write
mask, with the given word on all 48 data bits. ~C/C is the word whose bits
47:24 are those of ~C and whose bits 23:0 are those of C.

For the operation numbers: in element e with first operation F, the
operation at position n of the address sequence (n from 0 to 255) and at
place p within the element (0 or 1) has the number F + n * k + p, with k
the operations at each address. At address a, n is a in an up element and
255 - a in a down element.

10.4 Contents after a test
--------------------------

After a test the contents of memories 0 to 5 are undefined. The code table
must be written again before the next correlation (every word of both
memories that section 4.3 reads), and an opportunity held before the test
is lost, which the idle rule excludes. The sample memories need nothing,
since every opportunity writes the words that it reads. The statistics
words are cleared during the test, before ``mbist_done`` rises, so a
statistics readback returns 0 and the next report sends no CINR record
until pairs are accepted again. The registers of section 8 other than the
self-test's keep their values, and so does every counter.

10.5 Verdict and diagnosis
--------------------------

A read fails when the word that a memory returns differs from the word that
section 10.3 gives in any bit. ``MBIST_STATUS[8 + m]`` is set when a read of
memory m fails. The first failing read of the test is recorded in
``MBIST_FAIL_AT`` (its memory, element and address), ``MBIST_FAIL_OP`` (its
operation number) and ``MBIST_WORD0`` to ``MBIST_WORD3`` (the word that it
returned, with bits 63:48 0 for a sample memory). When reads of several
memories fail in the same operation, the memory with the lowest number is
recorded. These registers read 0 while no read has failed and hold their
values after the test until a reset or the next start. ``mbist_fail`` is 1
after a test in which any read failed.

10.6 Aimed inversion
--------------------

A fault-free memory never fails, so the test's checks can be seen to work
only with a failure made on purpose. While ``MBIST_INJECT[15]`` is 1, the
read of memory ``MBIST_INJECT[14:12]`` in element ``MBIST_INJECT[11:8]`` at
address ``MBIST_INJECT[7:0]`` expects bit ``MBIST_INJECT_BIT[5:0]`` inverted,
so exactly that read fails, and it is recorded as in section 10.5 with the
word that the memory returned. Nothing is inverted when the element has no
read, when memories 4 to 6 are named in elements 12 to 14, or when the bit
or the memory number lies beyond the memory. The two registers are written
by register writes, keep their values through a test and are cleared by
reset.

11. The one-table derivative
============================

11.1 Differences
----------------

The one-table derivative (design level ``rcu_ct512``, selected by the
define ``RCU_CT512``) holds the code table of section 4.3 in one memory of
512 words of 64 bits instead of two of 256. Table memory m of section 3.3
(``tag[8]``) is address bit 8 of that memory, so word w of table memory m
is its word ``256 m + w``. Everything that this document defines outside
section 10 holds for the derivative unchanged: the ports, the records,
the register map but for the fields that section 11.4 gives, the table's
software view, the one-cycle stall of a sign read by a table access
(section 9) and every cycle count. The memory self-test differs as this
section gives; all that it does not name is as section 10 gives.

11.2 Memories
-------------

The derivative has six memories. They keep the numbers of section 10.1,
so that number 5 names no memory and ``MBIST_STATUS[13]`` is always 0.

======  ===============================  =====  =====  ==========================
Memory  Contents                         Words  Width  Write mask
======  ===============================  =====  =====  ==========================
0 to 3  samples of antenna 0 to 3        256    48     upper and lower 24 bits
4       code table, both table memories  512    64     none
6       statistics words                 256    64     none
======  ===============================  =====  =====  ==========================

11.3 Operations and length
--------------------------

The test runs the elements of section 10.3 in the same order, with the same
operations at each address and the same data words, over a 9-bit address
a. Elements 0 to 11 take the addresses 0 to 511 (up) or 511 to 0 (down);
elements 12 to 14 take 0 to 255 (up), as in section 10.3. Memory 4 is
accessed at every address of elements 0 to 11, so that it is marched over
all 512 words as one memory. Memories 0 to 3 and 6 are accessed only at
addresses 0 to 255, at word a, and make no access while a is 256 or more,
so that each of them sees the March C- of section 10.3 with an idle cycle
for each operation at the upper addresses. Memories 4 and 6 are not
accessed in elements 12 to 14. The checkerboard word C of address a is as
in section 10.3 (bit i is ``i[0] XOR a[0]``).

=======  =====  =========  ==============================  ========  ==============
Element  Order  Addresses  Operations at each address      First op  Operations
=======  =====  =========  ==============================  ========  ==============
0        up     0 to 511   write 0                         0         512
1        up     0 to 511   read 0, write 1                 512       1,024
2        up     0 to 511   read 1, write 0                 1,536     1,024
3        down   511 to 0   read 0, write 1                 2,560     1,024
4        down   511 to 0   read 1, write 0                 3,584     1,024
5        up     0 to 511   read 0                          4,608     512
6        up     0 to 511   write C                         5,120     512
7        up     0 to 511   read C, write ~C                5,632     1,024
8        up     0 to 511   read ~C, write C                6,656     1,024
9        down   511 to 0   read C, write ~C                7,680     1,024
10       down   511 to 0   read ~C, write C                8,704     1,024
11       up     0 to 511   read C                          9,728     512
12       up     0 to 255   write ~C upper, read ~C/C       10,240    512
13       up     0 to 255   write C lower, read ~C/C        10,752    512
14       up     0 to 255   write ~C lower, read ~C         11,264    512
=======  =====  =========  ==============================  ========  ==============

The 11,776 operations are numbered from 0 in this order, by the rule of
section 10.3 with n from 0 to 511 in elements 0 to 11 (n is a in an up
element and 511 - a in a down element) and from 0 to 255 in elements 12
to 14. Operation j is made by the memories at edge s + 3 + j, so the last
one at edge s + 11,778, and its read is checked two edges later.
``mbist_done`` rises just after edge s + 1 + T with T = 11,780 cycles
(88.4 us at 133 MHz). The statistics words are cleared while elements 12
to 14 run, as in section 10.2.

11.4 Diagnosis and aimed inversion
----------------------------------

The address field of the registers below is 9 bits wide, and the
operation field 14 bits, since the operation numbers reach 11,775. The
address of a read of memory 4 is its word ``256 m + w``, so the failing
word of either table memory is named without ambiguity. Every other field
and register is as section 8 gives.

=======  ======================  ====  =======  ==================================
Address  Name                    Kind  Reset    Contents in the derivative
=======  ======================  ====  =======  ==================================
0x11     ``MBIST_STATUS``        RO    0        ``[0]`` running, ``[1]`` done,
                                                ``[2]`` fail, ``[14:8]`` fail of
                                                memory 0 to 6 (``[13]`` 0)
0x12     ``MBIST_FAIL_AT``       RO    0        ``[8:0]`` address, ``[12:9]``
                                                element, ``[15:13]`` memory of
                                                the first failing read
0x13     ``MBIST_FAIL_OP``       RO    0        ``[13:0]`` operation number of
                                                the first failing read
0x18     ``MBIST_INJECT``        RW    0x0000   ``[8:0]`` address, ``[12:9]``
                                                element, ``[15:13]`` memory
0x19     ``MBIST_INJECT_BIT``    RW    0x0000   ``[5:0]`` bit, ``[15]`` enable
=======  ======================  ====  =======  ==================================

``MBIST_INJECT`` holds the read that it aims at in the layout of
``MBIST_FAIL_AT``, in the derivative as in section 8, so that an aimed read
is recorded with ``MBIST_FAIL_AT`` equal to it. The enable moves to
``MBIST_INJECT_BIT[15]``, since ``MBIST_INJECT`` has no bit left for it;
bits 14 to 6 of ``MBIST_INJECT_BIT`` read 0. The rules of section 10.6
hold, with one more: nothing is inverted when a memory of 256 words is
named at an address of 256 or more, since that read is not made.
