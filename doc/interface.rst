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
======================  =====  ===  ==========================================

Both streams use the usual valid/ready handshake. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both 1. Once ``out_valid``
is 1 the record on ``out_data`` is held until it is taken. ``in_ready`` does
not depend on ``in_valid`` in the same cycle, and ``out_valid`` does not
depend on ``out_ready`` in the same cycle. ``out_data`` is undefined while
``out_valid`` is 0.

In function ``test_mode`` and ``scan_en`` are held at 0. ``scan_out`` is
undefined in function.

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
correlation start, the end of a correlation or of a report), so a readback
close to such an event may return the value before or after it. A
statistics readback includes the open pilot run (section 4.6), so it
returns every pair accepted before it.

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
opportunity is complete after position 287. A start while loading begins a
new opportunity. Any other transfer while loading breaks the opportunity,
which is dropped with that transfer, and the assembler returns to idle. Every
broken opportunity, and every one that a start replaces, is counted in
``BROKEN``. Only symbol 0 with index 0 is a start, and a transfer with an
index above 143 matches no position. After reset the assembler is idle.

While a complete opportunity waits for correlation or is being correlated,
ranging transfers are held (``in_ready`` low at the head of the stream, section
6.1). The assembler returns to idle once the correlator has read the last
samples of the opportunity, which is before its last results leave.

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
detected when ``M >= H``. Z measures the phase step between adjacent
subcarriers, from which the MAC derives the timing offset.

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
``sat_16(RANGING_TARGET - 2 * L(M))``, with RANGING_TARGET as latched when
its correlation starts.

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
write in stream order. While a report runs, pilots are held.

With ``P`` and ``R`` the power and residual fields of a user,

    cinr       = L(P) - L(R)
    adjustment = sat_16(CINR_TARGET - cinr)

with CINR_TARGET as latched when the ``REPORT`` write takes effect.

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
cleared when the next correlation starts. The flag in a ranging record is the flag's value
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
readback record before a converted result.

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
- A pilot that starts a run of another user, for at most two cycles, while the
  previous run is written back and the new user's word is read.
- A ``REPORT`` write while a report runs.
- A readback while an earlier readback record is still waiting to leave, and a
  statistics readback while a report runs or a run is being written back.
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

In test mode (``test_mode`` = 1) the reset pipeline is bypassed, so the clear
follows ``rst_n`` directly. The scan test protocol holds ``rst_n`` at 1 in
capture cycles.

8. Registers
============

The registers are listed below. Addresses are ``tag[7:0]`` of a register write
or readback. Writes to read-only registers and to unlisted addresses are
ignored, and unlisted addresses read 0. Counters saturate at their maximum.

=======  ==================  ====  =======  ==================================
Address  Name                Kind  Reset    Contents
=======  ==================  ====  =======  ==================================
0x00     ``ID``              RO    see      ``[15:8]`` 0x01, ``[7:0]`` lanes
0x01     ``THRESHOLD``       RW    0x0400   ``[15:0]`` unsigned (section 4.4)
0x02     ``RANGING_TARGET``  RW    0x0000   ``[15:0]`` signed, 0.25 dB
0x03     ``CINR_TARGET``     RW    0x0000   ``[15:0]`` signed, 0.25 dB
0x04     ``REPORT``          WO    0        a write starts a report; reads 0
0x08     ``LONE_PILOTS``     RO    0        ``[15:0]`` lone pilots
0x09     ``BROKEN``          RO    0        ``[15:0]`` broken opportunities
0x0A     ``OPPORTUNITIES``   RO    0        ``[15:0]`` correlations started
0x0B     ``STATUS``          RO    0        ``[0]`` loading, ``[1]`` memories
                                            held (section 4.1), ``[2]`` report
                                            running, ``[3]`` first pilot held
=======  ==================  ====  =======  ==================================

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
