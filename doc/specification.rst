=============================
fhtx engine specification
=============================

The fhtx engine takes one 100 MHz, 30 kHz carrier of four layers from the
symbol builder, precodes it onto four antennas, limits each antenna's peaks
by iterative clipping and filtering, and sends the result to the fronthaul
framer as O-RAN block floating point. It is one flat block in ASAP7, clocked
at 904 ps (1.10619 GHz, just above the required 1.10592 GHz, nine times the
122.88 MHz sample clock) with an asynchronous 400 MHz fabric clock for its
AHB-Lite register port. A distributed-unit chip carries twelve copies, so area
and power count twelve times.

Port and register tables, message formats and the outcome of colliding
requests are in the interface document (fhtx interface). This document
explains how the engine works and gives every number that the reference
model and the testbench need.

Carrier and sizes
=================

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - PRBs per antenna-symbol
     - 273 (PRB 0 to 272)
   * - Subcarriers per antenna-symbol
     - 3,276 (12 per PRB, k = 0 to 3275)
   * - Layers, antennas
     - 4, 4
   * - Weight groups
     - 69 (4 PRBs each, group 68 holds PRB 272 alone)
   * - Lanes (``LANES``), subcarriers per cycle
     - 2
   * - Cycles per antenna-symbol, per pass
     - 1,638, 6,552
   * - Shortest symbol
     - 39,456 cycles (2,192 samples at 61.44 MHz, 18 clocks each)
   * - Five passes
     - 32,760 cycles, leaving 6,696 for turnaround and drain

The first synthesis at two lanes gave about 102,000 standard cells (12,600
um2), twice the 50,000 first estimated, because the multipliers and squarers
keep carry-save registers inside their trees and the output FIFO, the frozen
map and the tag pipelines are flops. So the planned size is about 100,000
cells at two lanes. A synthesis at one lane gave about 60,000, nearer the
estimate, but one lane is not built (see below) and cuts the pass limit to
two, so the block is built at two lanes.

``LANES`` is the size parameter. The requirements accept 1 to 3. At one lane a
pass takes 13,104 cycles, so at most two passes fit a symbol. Three lanes need
other memory maps (the grid interleaved over all four macros, with correction
pairs that straddle cycles) and are refused at elaboration. Only two lanes are
built, and the one-lane build is not yet simulated.

A pair is two adjacent subcarriers of one antenna, k = 2j and 2j + 1, with
j = 0 to 1637. At two lanes the engine handles one pair per cycle, lane 0
taking the even subcarrier and lane 1 the odd one.

Data flow
=========

The builder sends per-slot precoding weights and per-symbol layer grids on
the 64-bit symbol stream. The loader writes a grid into the idle bank of the
grid store and weights into the next-slot weight macro. A symbol strobe then
starts a symbol on the finished grid.

A symbol is processed in passes. In each pass every antenna that has not yet
committed is processed in turn (antenna 0 first), one pair per cycle. For
each pair the grid store gives the four layer indices and the PRB's
modulation, the precoder maps and precodes them, the clip lanes add the stored
correction and compress the result, and the clip path works out the clipping
residue and a new correction. The compressor packs every PRB into block
floating point and sends the antenna-symbol to the framer. At its last beat
the antenna-symbol is committed or dropped. A dropped antenna-symbol is sent
again in the next pass with its improved correction.

Number formats
==============

Every value is a two's complement integer unless stated otherwise. Q is the
quadrature part, I the in-phase part. Rounding half away from zero of x / 2^n
is written rha(x, n) and is::

   rha(x, n) = sign(x) * floor((|x| + 2^(n-1)) / 2^n).

sat_w(x) clamps x to the w-bit signed range, -2^(w-1) to 2^(w-1) - 1.
Floor division by a power of two (an arithmetic right shift) is written x >> n.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Mapped layer value x
     - 16-bit I and Q
     - unit power 2^28 (amplitude 2^14)
   * - Weight W
     - 16-bit I and Q
     - 2^15 is 1.0
   * - Precoded value P and engine output y
     - 16-bit I and Q
     - same as x
   * - Correction c
     - 8-bit I and Q
     - one step is 2^s = 64 units of y
   * - Threshold T
     - 15-bit unsigned
     - units of y
   * - Update weight mu
     - 8-bit unsigned
     - 256 is 1.0
   * - Allowance A
     - 20-bit unsigned
     - units of c squared

Constellation mapping
=====================

The mapping follows 3GPP TS 38.211, section 5.1 (Modulation mapper). The
layer index holds the bits b(0) to b(Qm - 1) of one symbol with b(0) in bit
Qm - 1, so the index value is the sum of b(i) * 2^(Qm - 1 - i). Index bits
above Qm - 1 are ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Modulation
     - Qm
     - Step u
     - Update weight, allowance
   * - 0
     - empty PRB
     - 0
     - 0
     - none (mu = 0, never frozen)
   * - 1
     - QPSK
     - 2
     - 11585
     - MU1, ALLOW1
   * - 2
     - 16QAM
     - 4
     - 5181
     - MU2, ALLOW2
   * - 3
     - 64QAM
     - 6
     - 2528
     - MU3, ALLOW3
   * - 4
     - 256QAM
     - 8
     - 1257
     - MU4, ALLOW4

Codes 5 to 7 are reserved, and a grid message that carries one is malformed.
The step is u = round(2^14 / sqrt(N)) with N = 2, 10, 42 and 170, so every
constellation has an average power of about 2^28. The amplitude levels are
those of the standard without its normalization:

- QPSK: I = 1 - 2b(0), Q = 1 - 2b(1).
- 16QAM: I = (1 - 2b(0)) (2 - (1 - 2b(2))), Q = (1 - 2b(1)) (2 - (1 - 2b(3))).
- 64QAM: I = (1 - 2b(0)) (4 - (1 - 2b(2)) (2 - (1 - 2b(4)))), and Q alike with
  b(1), b(3), b(5).
- 256QAM: I = (1 - 2b(0)) (8 - (1 - 2b(2)) (4 - (1 - 2b(4)) (2 - (1 - 2b(6))))),
  and Q alike with b(1), b(3), b(5), b(7).

The mapped value is x = (u * I, u * Q). For example the 16QAM index 0b0110
has b(0) = 0, b(1) = 1, b(2) = 1, b(3) = 0, so I = 1 * (2 + 1) = 3,
Q = -1 * (2 - 1) = -1 and x = (15543, -5181). The largest magnitude is
15 * 1257 = 18855 (256QAM), so x always fits 16 bits.

A layer whose bit in the PRB's layer mask is 0, and every layer of an empty
PRB, maps to x = 0.

Precoding
=========

Antenna a of subcarrier k in weight group g = floor(k / 48) is

   acc = sum over l = 0..3 of W(g, a, l) * x(k, l)

as a complex product, so acc_I = sum (W_I x_I - W_Q x_Q) and
acc_Q = sum (W_I x_Q + W_Q x_I). Each sum fits 35 bits and is kept exact.
The precoded value is

   P = sat16(rha(acc, 15))

for I and Q separately. Until the first weight set has been taken into use
after a reset, every weight reads as zero, so P = 0.

Clipping
========

Correction add
--------------

Each lane adds the stored correction of its subcarrier:

   y = sat16(P + c * 2^s), with s = 6

for I and Q separately. In pass 1 the correction is zero and the correction
macros are not read. y is the value that the compressor sends.

Peak test
---------

n = y_I^2 + y_Q^2 is a 32-bit unsigned value (at most 2^31). The element
exceeds its antenna's threshold when n > T^2. Any element above the
threshold sets the antenna's peak flag for this pass.

Clip gain
---------

For an element above the threshold the gain g = T / sqrt(n) is formed with a
seed table and one Newton step. All values are unsigned integers.

1. k is the largest integer from 0 to 15 with n * 4^k < 2^32. Then
   m = n * 4^k lies in [2^30, 2^32).
2. m16 = m >> 16, which lies in [2^14, 2^16).
3. The seed index is i = m16 >> 10 (16 to 63) and the seed is
   r0 = SEED(i) = round(2^8 / sqrt((i + 0.5) / 64)), a 9-bit value from
   257 to 504. Ties cannot occur.
4. t = r0 * r0 (18 bits).
5. u = (m16 * t) >> 16 (at most 19 bits).
6. v = 3 * 2^16 - u. The seed table keeps u below 3 * 2^16, so v is
   positive.
7. r1 = (r0 * v) >> 10, the reciprocal square root of m / 2^32 with 2^15 as
   1.0 (at most 17 bits).
8. g = min(65535, (T * r1) >> (15 - k)), with 2^16 as 1.0.

The seed table is generated by the model and is written out in the RTL as a
constant function of the same formula.

Residue
-------

For an element above the threshold

   y_clip = rha(y * g, 16)

for I and Q separately, and the residue is r = y_clip - y (17 bits). Every
other element has r = 0. Residues are formed in every pass for every element,
frozen PRBs included.

Residue filter
--------------

The residue is filtered across the subcarriers of one antenna with the fixed
symmetric taps 1, 4, 6, 4, 1:

   f(k) = r(k - 2) + 4 r(k - 1) + 6 r(k) + 4 r(k + 1) + r(k + 2)

with r taken as zero beyond the band edges (k < 0 or k > 3275). f fits 21
bits. The filter holds a pair until the next pair of the same antenna has
arrived, or until the band edge, so a pause in the reads changes no result.

Correction update
-----------------

For subcarrier k of a PRB with modulation code m:

   delta = raz(mu(m) * f(k), 18)
   c_new = sat8(c + delta)

for I and Q separately, with mu(0) = 0. Software sets MU1 to MU4 from the EVM
allowances of QPSK to 256QAM, so mu(m) weights each PRB's filtered residue by
the EVM allowance of its modulation. Since the taps sum to 16 and one
correction step is 64, mu = 256 would add the filtered residue at unity gain.

raz is rounding away from zero, ``raz(x, n) = sign(x) * ceil(|x| / 2^n)``, so
any nonzero filtered residue moves the correction by at least one step. We
use it instead of rounding to nearest because one step is 64 units of y. With
rounding to nearest, a peak less than about 86 units above its threshold
would get no correction at all (the centre tap passes at most 6/16 of the
residue), and the symbol would run to the pass limit. With raz a lone peak
is pulled down by at least one step in each pass, until its correction
saturates or its PRB is frozen. Neighbouring peaks of opposite sign can still
cancel in the filter.

Error sum and freezing
----------------------

The error sum of a PRB is E = sum over its 12 subcarriers of
c_new_I^2 + c_new_Q^2 (at most 393,216, 19 bits). The six new words of the
PRB are held until E is known.

- For a PRB that is not frozen and has E < A(m), the six words are written
  back.
- For a PRB that is not frozen and has E >= A(m), nothing is written, the
  stored correction stays as it was, and the PRB is frozen for the rest of
  the symbol. In pass 1 the stored correction is zero, so six zero words are
  written instead.
- A frozen PRB is neither updated nor written in later passes. Its stored
  correction is still read and added.
- An empty PRB (code 0) has mu = 0 and is never frozen, so its correction
  stays zero.

So the error sum of every PRB that is committed stays below its allowance.

Pass sequence
=============

A symbol has passes p = 1 to PL, where PL is the pass limit that was in force
when the symbol started. In each pass the antennas that have not committed
are processed in ascending order, each as one antenna-symbol of 1,638 pairs.

At the last beat of an antenna-symbol ``fh_commit`` is 1 when the antenna's
peak flag for this pass is clear or p = PL, and 0 otherwise. A committed
antenna is skipped in the later passes of the symbol. The symbol ends when
all four antennas have committed, at the latest after pass PL.

From release 1.2 the engine counts the antenna-symbols that leave with peaks
still above threshold. PEAKS_LEFT (interface document, Registers) rises by
one at each commit decision taken at p = PL while the antenna's peak flag for
that pass is set, so that the framer receives an antenna-symbol with at least
one element above its threshold T. It is the decision where ``fh_commit`` is 1
only because the pass limit was reached. The sequencer takes that decision when
the antenna-symbol's last pair leaves the peak test, in the cycle in which
DROPS counts a drop, a few cycles before the last beat, and PL is the
symbol's active pass limit, not a value written during the symbol. The
decision is registered, and PEAKS_LEFT rises in the cycle after it. An antenna-symbol whose flag is clear
commits without being counted, at p = PL as at any other pass, and one that is
dropped before PL is counted in DROPS alone. At PL = 1 every antenna-symbol
with a peak in pass 1 is counted. The count is 16 bits, wraps from 65,535 to
0, and is cleared by ``rst_n``. Release 1.1 has no such counter and reads zero
at its address.

Between passes the pipeline drains, so that the commit decisions and every
correction write of a pass are complete before the next pass reads. The
turnaround is 54 cycles a pass. With ``fh_ready`` high, the first PRB beat of
a pass comes 1,638 + 54 cycles after the first PRB beat of the pass's last
antenna-symbol, where that of a further antenna-symbol of the same pass would
come after 1,638 (run turnaround-1).

The pass limit resets to 5 at two lanes (2 at one lane). A write of a value
outside 1 to that maximum is clamped into it, so 0 reads back as 1 and 6 or 7
as 5.

Symbol start, late grids and overruns
-------------------------------------

``sym_strobe`` is sampled in every cycle. A strobe is handled as follows, the
first matching case applying:

1. A symbol is running, or another strobe is held: the strobe is counted in
   OVERRUN and otherwise ignored. The running symbol completes all its passes.
2. The last symbol has ended but its update pipeline is not yet empty: the
   strobe is held and is handled by cases 3 and 4 in the first cycle in which
   the pipeline is empty.
3. No grid bank is complete: the strobe is counted in LATE_GRID and otherwise
   ignored. Nothing is sent for it, and a grid that completes later waits for
   the next strobe.
4. Otherwise the symbol starts on the oldest complete bank. The configuration
   staged from the register port becomes active, and the symbol is numbered
   (SYMBOLS counts started symbols, and its low 16 bits go into the header).
   If the grid message asked for a new slot and a complete weight set is
   pending, the weight macros swap roles first.

A symbol is running from its start until the last beat of its last
antenna-symbol has entered the output FIFO and its commit is decided (the
symbol end). DROPS counts at the commit decision.

At the symbol end the clip path, the correction update and the write-back
queue still hold the last PRBs. They use the symbol's update weights and
allowances, and their decisions set bits of the frozen map. So the next
symbol, with its configuration load and the clearing of the frozen map,
starts only once the update pipeline is empty, which the sequencer takes to be
when it is back in its idle state. It gets there from the pass drain only
after the last write-back, and the correction store takes each write-back
only after the pair's new correction has left the update and its PRB has been
decided. The sequencer asserts that no symbol starts and no frozen map is
cleared while pairs or PRB decisions of the last symbol are outstanding or
a write-back is pending.

A held strobe acts on the grids and the staged configuration of the cycle in
which it is handled, so a register write that arrives while it is held is
taken by its symbol. A strobe in the cycle in which a held strobe is handled
is an overrun.

Nothing on the way from the last grid read of a symbol stalls, so the wait is
fixed. At two lanes, counted from the cycle in which the sequencer issues the
last read:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 15
     - symbol end: 1 for the read register, 3 to the precoder, 4 in the
       precoder, 1 in the lane and 6 from the compressor's last pair until
       the sequencer has counted the last beat
   * - 49
     - last write-back: 1 for the read register, 3 to the correction store's
       slot for the read, then D = 45
   * - 51
     - sequencer idle (1 for the store's idle flag, 1 for the state), a held
       strobe is handled

A held strobe therefore waits at most 36 cycles, counted from the cycle of
the symbol end, and the sequencer asserts that bound.

Grid and weight banks
---------------------

Grids are written to the two banks alternately, starting with bank 0 after
reset. A grid message waits (``sym_ready`` low after its header) until its
bank is neither complete nor in use. A bank is freed when its symbol ends. A
malformed grid message leaves its bank free, and the next grid message uses
the same bank.

A weight message is written into the next-slot macro. Its header clears the
pending flag, and its last beat sets it. At a symbol start with the grid's
new-slot bit set and the flag set, the two macros swap roles and the flag is
cleared. With the flag clear the current weights stay in use.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macros
     - Contents
     - Word
     - Address
   * - G0 to G3 (fakeram7_2048x39)
     - layer grid, bank b = {G(2b), G(2b+1)}
     - bits 8l + 7 to 8l: index of layer l, 34 to 32: modulation code,
       38 to 35: layer mask (bit 35 + l for layer l)
     - subcarrier k in G(2b + k mod 2) at k div 2
   * - C0 to C3 (fakeram7_2048x39)
     - corrections of all four antennas
     - bits 7 to 0: c_I of subcarrier 2j, 15 to 8: c_Q of 2j, 23 to 16:
       c_I of 2j + 1, 31 to 24: c_Q of 2j + 1, 38 to 32: zero
     - pair q = 1638a + j in C(q mod 4) at q div 4
   * - W0, W1 (fakeram7_256x256)
     - weights of the current and the next slot
     - bits 32(4e + l) + 15 to 32(4e + l): W_I of antenna 2h + e, layer l,
       and the next 16 bits its W_Q
     - group g, antenna half h at 2g + h (0 to 137)

A fakeram read with chip enable low returns X, so each read data bus is
captured only in the cycle after a read. The kit's fakeram simulation model
ORs a write into the old word, so the project's simulations use a corrected
model with the same pins.

Correction read and write-back
------------------------------

The corrections of pair q are read in pass p > 1 in step with the grid read
of the same pair, delayed by a fixed number of cycles so that they meet the
correction add. The write-back of the read with sequence number n in a pass
happens in the cycle of read n + D, where D = 45 is odd. After the last read
of a pass the write-backs continue, one a cycle, without reads. A pause in
the reads always lasts an even number of cycles, and an antenna that is
skipped moves q by 1,638, which is 2 mod 4. So q and the pair read in the same
cycle always differ by an odd number and lie in different macros. The
correction store asserts that no macro sees a read and a write in one cycle.

Pipeline, pauses and latency
============================

The precoder, the lanes and the compressor form a pipeline without internal
stalls. Grid reads are issued in slots of two cycles. At the start of a slot
the sequencer pauses when the output FIFO holds 8 or more beats, and it
resumes at the start of a slot once the FIFO is empty. The FIFO holds 32
beats, which is more than the pipeline can deliver after a pause begins.

The latency L is counted from the clock edge at which the grid macros
sample the read of a PRB's first pair to the clock edge at which the beat
that holds the PRB's first byte is taken by the framer (``fh_valid`` and
``fh_ready`` high). For a PRB read while the FIFO is empty and ``fh_ready``
stays high, L is fixed:

.. list-table::
   :header-rows: 1

   * - LANES
     - L (cycles)
   * - 2
     - 17 (asserted in the RTL)
   * - 1
     - 23 (estimate, since one lane is not built: the PRB is read over 12
       cycles instead of 6)

The requirement is at most 28 cycles at every accepted lane count. At two
lanes the 17 cycles are spent as follows:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 3
     - macro access, capture beside the macro, bank select beside the precoder
   * - 4
     - constellation lookup with Booth recoding, carry-save reduction of all
       eight products of an output and of their scaling by the step,
       carry-propagate add
   * - 1
     - correction add with rounding and both saturations (y)
   * - 8
     - PRB collection (six pairs), exponent, shift, pack and FIFO write
   * - 1
     - output register at the south pins

The precoder and the lanes are cut into stages by logic depth rather than
one step a cycle, and every stage register carries its stage in its name
(``<name>_s<N>_q``, for example ``y_s1_q`` in a lane). The stages of both
lanes count as one set. The delay of a stage is that of its worst setup path
from ``clk`` at SS with 5% OCV, measured from the clock pin of the launching
register to the D pin of the stage register. The launching register's clock
arrival is taken off, and the capturing register's setup time and clock
arrival are not counted. In the routed block every stage must lie within 15%
of the slowest stage's delay. A slowest stage of 728 ps thus allows a spread
of 109 ps, and only a stage that fills the whole 904 ps period allows 136 ps.

Compression
===========

The compressor collects the 12 subcarriers of a PRB by counting valid pairs
from the start of the antenna-symbol. For the 24 values v (I and Q of each
subcarrier) the exponent e is the smallest value from 0 to 7 with
-256 <= (v >> e) <= 255 for all of them, and each mantissa is v >> e (9 bits).

A PRB is 28 bytes: byte 0 is e in its low four bits (the high four are zero),
and bytes 1 to 27 hold the 24 mantissas in the order I(0), Q(0), I(1), ...,
Q(11), each 9 bits, most significant bit first. The antenna-symbol is one
header beat followed by the 273 PRBs as one byte stream, padded with four zero
bytes to 956 beats. Within a beat the first byte is bits 63 to 56. So an
antenna-symbol is 957 beats, and ``fh_last`` and ``fh_commit`` go with the
last one.

Header beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 48
     - symbol number, low 16 bits (0 for the first symbol after reset)
   * - 47 to 46
     - antenna
   * - 45 to 43
     - pass p
   * - 42 to 40
     - pass limit PL of the symbol
   * - 39 to 0
     - zero

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func mode
     - shift mode
   * - main
     - ``clk``
     - 904 ps, setup uncertainty 27 ps
     - 10 ns
   * - fabric
     - ``hclk``
     - 2.5 ns, setup uncertainty 75 ps, asynchronous to ``clk``
     - 10 ns

Hold uncertainty is 8 ps everywhere. The modes are func (``scan_en`` and
``scan_mode`` at 0) and shift (both at 1). Timing is closed at SS (0.63 V,
100 C) with 5% OCV and checked for hold at FF as well.

``rst_n`` resets the ``clk`` domain. It clears a two-flop reset synchronizer
asynchronously, and the synchronizer releases it on its second ``clk`` edge.
Three plain flops then resample the synchronizer's output, so that the reset
reaches the logic and the ports only at ``clk`` edges. The first two are a
synchronizer for the asserting edge, which can come at any time, and their
output is the port reset of the ``sym_ready`` and ``fh_valid`` registers. The
third flop gives the domain reset for every other ``clk`` flop one cycle
later. The port reset is released together with the domain reset.

``hresetn`` resets the ``hclk`` domain. AHB-Lite releases it on an ``hclk``
edge, so the register port uses it directly as a synchronous reset, timed as a
west-edge input, and an access in the first cycle after its release is taken
normally. Apart from the two flops of the reset synchronizer, every flop uses
its domain's reset synchronously, because no ASAP7 scan flop has an
asynchronous reset, and datapath registers have no reset. A clock gate's
enable is forced on while its domain is in reset, so every gated flop sees
the reset edges. In the ``clk`` domain the gates take the port reset (below),
which comes a cycle before the domain reset and has only a few loads, because
the gates are clocked early and the domain reset has a tree of thousands.

While a domain is in reset its ports take nothing. ``sym_ready`` and
``fh_valid`` come from registers that the port reset clears, so they fall at a
``clk`` edge, one cycle before the logic behind them is reset, and they stay low
until that logic is out of reset. No path runs from ``rst_n`` to an output
port. Counted in ``clk`` edges after ``rst_n`` falls, the first edge being
the one that takes the fall:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - port reset asserted
   * - 3
     - ``sym_ready`` and ``fh_valid`` low, domain reset asserted
   * - 4
     - every ``clk`` flop with a reset holds its reset value

At the pins a ``clk`` edge takes an ``rst_n`` fall that comes up to 124 ps
after it at SS (79 ps at FF), the next edge takes one that comes 173 ps
(104 ps) or more after it, and either edge can take one in between. For the
rise these figures are 254 and 288 ps at SS and 157 and 178 ps at FF (run
reset-window-1). In RTL simulation, which has no clock tree, the first edge
after a change of ``rst_n`` takes it.
Until the ports close the domain runs on, so handshakes at the first three edges still take place. The framer can
take beats of the symbol that the reset cuts off, and beats taken from the
builder are dropped. After ``rst_n`` rises, both resets are released at the
fifth edge, counted from the one that takes the rise, and ``sym_ready`` rises one edge later,
and a strobe sampled from that edge on counts. ``rst_n`` must be held low for at least one ``clk`` period
(904 ps). A shorter pulse may or may not clear the synchronizer, but every
pulse that clears either of its flops holds the domain reset for at least one
cycle. The register port answers with
``hreadyout`` high and OKAY during reset and ignores transfers.

In ``scan_mode`` the port reset and the domain reset both come straight from
``rst_n``, past the synchronizer and the resample flops, so that the tester
drives the ``clk`` domain's reset directly and a capture sees the pin without
a pipeline. The resample flops still clock, but nothing reads them in test.
The first two stay off the scan chains like every synchronizer flop. The
third is an ordinary scan flop and holds shifted data after a test, so, as for
every other flop, a pulse of ``rst_n`` and one of ``hresetn``, with
``scan_mode`` low, are needed before functional use.

Configuration hand-off
----------------------

The register port keeps the configuration (thresholds, allowances, update
weights, pass limit) in ``hclk`` registers. Every write starts a transfer: the
values are copied into held registers and a request toggle changes. The
``clk`` side synchronizes the toggle, copies the held registers into its
staged configuration, and answers with its own toggle. A write while a
transfer is in flight is sent by a second transfer once the first is
answered. The staged configuration becomes active at the next symbol start,
so a running symbol never sees a change.

Counter snapshot
----------------

A write of 1 to SNAPSHOT asks for a copy of the counters. The ``clk`` side
copies all five counters (six from release 1.2, with PEAKS_LEFT) into held
registers in one cycle and answers, and
the register port then copies them into the registers that AHB reads. BUSY
reads 1 from the write until the copy has arrived. A write to SNAPSHOT while
BUSY is 1 is ignored. A write while the ``clk`` domain is in reset is kept
and sent once both domains are out of reset, provided the register port has
already seen the reset, a few ``hclk`` cycles after ``rst_n`` falls. A write
in those first cycles is cancelled like a snapshot in flight. Counters are 16
bits and wrap. PEAKS_LEFT takes the same path: its held copy is on ``clk``,
loaded in the cycle that loads the other held copies and never reset, and its
host copy is on ``hclk``, loaded at the edge that loads the other host copies
and cleared by ``hresetn``. An increment in the cycle in which the held
copies are loaded is not in that snapshot; it is in the next one.

Reset of one domain alone
-------------------------

Each reset is brought into the other domain through a synchronizer. Either
reset clears both halves of both hand-offs and blocks new transfers until both
domains are out of reset. A small link handshake on top of the toggles tells
each side that the other is out of reset. After ``rst_n`` the ``clk`` side
holds its half of the link down for 24 cycles, so that even a one-cycle reset
is seen in the ``hclk`` domain. This relies on ``hclk`` running faster than
about a seventh of the ``clk`` frequency, which 400 MHz does.

- ``rst_n`` alone: the running symbol is cut off where it stands (the framer
  sees an antenna-symbol without a last beat, which it must discard), the
  loader drops a message in progress, both grid banks are freed, the weight
  pending flag clears and W0 becomes current with no weights in use (zero
  weights until the next swap), the FIFO empties, and the counters and the
  symbol number clear. The staged and active configuration take their reset
  values. Once both domains are out of reset, the register port sends its
  held configuration again, so the engine ends with what AHB reads back. A
  snapshot that was asked for and not answered is cancelled, and BUSY clears.
- ``hresetn`` alone: the register port returns to its reset values and its
  counter copies read zero. A symbol in progress keeps running with its
  active configuration. Once both domains are out of reset, the register port
  sends its reset values, which become active at the next symbol start. No
  counter snapshot is taken.

Port registers
==============

Every north and south port is registered beside its pin, so no path runs
from an input port to an output port. ``sym_ready`` is a register, so the
loader can take one more beat after it decides to stop, and it holds that
beat (for example the first beat after a grid header that waits for its
bank). On the south edge ``fh_ready`` is registered too, so the output is a
two-entry register stage: a beat offered while ``fh_ready`` falls is kept in
the second entry, and the outputs pass through a 2:1 select whose control
comes only from registers.

Loader
======

The loader parses messages on the symbol stream (formats in the interface
document). A message is malformed when its header type is unknown, when
``sym_last`` comes before the expected last beat or is missing on it, or when
a PRB beat carries a reserved modulation code. A malformed message is counted
once in MALFORMED and discarded. The loader then drops beats up to and
including the next beat with ``sym_last`` (the beat that ended the message
early is that beat).

Clock gating and scan
=====================

One clock gate serves each unit enable: the precoder, each lane, the
compressor, the loader, the frozen map and the register file. The gates are
ICG cells behind one wrapper, with ``scan_en`` on the test enable. Full scan
uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``: chains 0 to 6 on
``clk`` and chain 7 on ``hclk``. Flops are swapped to scan flops and stitched
by location after global placement, and synchronizer flops stay off the
chains. Until insertion ``scan_out`` is tied low in the RTL. Each chain
reaches its ``scan_out`` through an AND with ``scan_mode``, so the ports read
0 in functional use. Some chains end on flops without a reset, and an
ungated port would be unknown after reset.

Floorplan
=========

The block sits in a strip between the symbol builder to the north and the
framer to the south, so the die is a 4:1 rectangle with its long edges north
and south. The core keeps east and west margins four times the north and
south ones (8.64 and 2.16 um, whole rows and sites).

Sizes
-----

The 2048x39 macro is 20.33 x 166.6 um, taller than the strip, so all eight
are turned (R90 in the north, R270 in the south) to 166.6 x 20.33 um, with
their pin edge towards the logic band. The 256x256 macros turn to
84.0 x 33.25 um. Utilization counts standard cells, taps and macros over the
core. The first synthesis gave about 11,700 um2 of cells. With 20% growth for
scan flops, taps, hold buffers and repair, and 32,682 um2 of macros, 53% asks
for a core of about 88,600 um2. The die is therefore 618.84 x 154.71 um
(95,740 um2) with a 601.56 x 150.39 um core (90,469 um2). The first placed
run came to 51.2%, and the first routed run (flow-route-3) to 53.89%.

RTL freeze
----------

The RTL is frozen at the sources of commit fc3ae57. The outline was sized on
the first frozen sources (commit b78c71e), whose routed database of run
flow-route-3 holds 16,076 um2 of standard cells and taps and 32,682 um2
of macros, so 53% utilization asks for a core of 91,996 um2. With the
margins above, a die of height H has a core of (4H - 17.28) x (H - 4.32) um.
Solving for H and rounding the core up to whole rows gives the frozen
outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die, 4:1
     - 624.24
     - 156.06
     - 97,419
   * - core (562 rows)
     - 606.96
     - 151.74
     - 92,100

The core then holds 52.94% of its area in cells, taps and macros. The timing
ECO's database of run release-1.1.1 (16,338 um2 of cells and taps) fills it
to 53.22% in the floorplan check.
``scripts/outline.py`` computes these figures from a routed database. From
RTL freeze on, an RTL change needs a reason from a report, a review or a
failing test, and that reason is recorded in runs/.

Regions
-------

The macros take fixed places, and the placer is left free to put the logic
where its timing pulls it. The table gives where the units lie on the timing
ECO's final database of run release-1.1.1 (the middle 80% of each unit's named
cells, x from the die's west edge). ``scripts/unit_regions.py`` computes these
figures from a placed or routed database.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band, east (x 280 to 616 um)
     - grid macros in a 2 x 2 stack, bank 0 (G0, G1) next to the logic band
       and bank 1 behind it, so each lane's grid data comes from one column
   * - north band, west (x 59 to 230 um)
     - W0 and W1 side by side, the loader (x 131 to 266 um) and the weight
       store's read registers (x 102 to 222 um) along their pin edge
   * - west and middle of the core (x 30 to 300 um)
     - clip lanes (x 75 to 299 um) across the middle band, the precoder
       (x 186 to 295 um) at the west end of the grid stack under the
       ``sym_*`` pins, and the sequencer (x 29 to 272 um)
   * - band between the east stacks (x 250 to 450 um)
     - filter (x 249 to 338 um), update (x 300 to 379 um), the EVM checker with
       the frozen map (x 342 to 402 um), the correction store's register file
       (x 345 to 449 um); east of x 450 um the band holds about 1,600 cells,
       a fifth of them spare cells
   * - south band, east (x 280 to 616 um)
     - correction macros in a 2 x 2 stack
   * - south band, west (x 29 to 120 um)
     - compressor and output FIFO, next to the ``fh_*`` pins
   * - west end (x 20 to 70 um)
     - register port, crossings, counter snapshot, reset synchronizers and
       the scan ports

The plan put the precoder under the grid stack and the lanes, filter and
update over the correction stack. Placement fences for that plan were tried
and left off (flow-place record). The band between the east stacks could not
hold those units at the target density, so the fences stretched them over
488 um, and the placed stage spread rose from 277 to 399 ps with setup at
-513 ps. Without fences the lanes and the precoder sit next to each other in
the west half, where their stages meet the spread limit.

Macro origins are chosen so that every signal pin lies on an M5 track. Each
macro keeps rows clear by 1.08 um east and west and 2.16 um north and south.

Spare cells
-----------

A functional fix found late in the chip's verification must go in by metal
only, in all twelve copies, so the block carries spare gates and flops. We
size them from two kinds of fix. The larger is a new 16-bit status counter
with its snapshot copy and its read path in the register port. It needs 16
counter flops with reset and 16 held flops on ``clk``, 16 host flops on
``hclk``, an incrementer of 16 XOR and 15 AND stages, about 48 two-input
selects for the count, hold and copy enables, and 16 AND-OR inputs to the
read multiplexer: 48 flops and about 130 gates. The smaller is a changed
comparison or enable in the sequencer or the compressor, such as a 16-bit
equality test (16 XNOR and a tree of 15 NAND and NOR), a few AOI or OAI
gates for the enable, and one or two flops. The library has no 2:1 mux cell,
so a select is an AO22 with an inverter on its select line, as synthesis
builds it here.

Spares come in groups of 26 cells, all of kinds and flavours that the flow
already uses:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Used for
   * - ``DFFHQNx1`` (LVT)
     - 3
     - flops without reset (held and host copies, pipeline stages)
   * - ``DFFASRHQNx1`` (LVT)
     - 1
     - flop with asynchronous reset (counter bits, status flags)
   * - ``NAND2x1``, ``NOR2x1`` (LVT)
     - 3 each
     - carry chains, reduction trees, enables
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1`` (SLVT)
     - 1 each
     - a fix on a path with little slack
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - enables, clears and read-path terms
   * - ``XOR2x2``, ``XNOR2x2`` (LVT)
     - 1 each
     - incrementer sums, equality tests
   * - ``AO22x1`` (LVT)
     - 2
     - 2:1 selects
   * - ``INVx2`` (LVT)
     - 2
     - select and polarity inverters
   * - ``BUFx2`` (LVT)
     - 1
     - a long connection or a hold delay
   * - ``TIEHIx1``, ``TIELOx1`` (LVT)
     - 1 each
     - tie the group's inputs, and serve a fix as constants

The groups sit on a 38 x 30 um grid over the rows, which already keep clear
of the macros and their halos. Every register must have a group within 40 um
(Manhattan distance between the register and the middle of the group). The
grid leaves at most about 34 um in open rows, and a register that is still
more than 35 um from every group after the grid gets a group beside it, the
last 5 um being left for legalization. This covers the band between the east
macro stacks as well as the west of the core. The register port's area, the
bounding box of the ``hclk`` registers, gets a grid at half the pitch, and
its groups hang their flops on ``hclk``. A counter fix needs 16 ``hclk``
flops there, and the check asks for at least 24.

On the placement of run release-1.1.1 the grid gives 67 groups: 58 on the grid,
6 in the register port's area and 3 beside registers past the grid's reach.
That is 1,742 cells, 268 of them flops, and about 227 um2, a quarter of a
point of utilization. Across the block this is about five counter fixes' worth of
flops and 536 NAND and NOR gates, and a fix draws on the groups around its
logic. The floorplan check holds at least 60 groups, the mix in every group,
the ties, the open outputs and the 40 um reach, on the placed database in CI
and on the routed one.

Each group ties the inputs of its gates and flops to its own TIELO, and the
reset and set pins of its reset flop to its own TIEHI. Outputs stay open.
The gates, the ties and the two tie nets are dont_touch, so the repair and
sizing steps leave them alone, and a fix clears that flag on what it uses.
The flops are placed after global placement and the scan stitch, so they are
on no chain, and the scan-shift check lists them. A fix that uses a flop puts
it on a chain through a select (Release 1.2: PEAKS_LEFT from spares), and both
checks then trace the chains through those selects. Their clocks are described
under Clocking.

Release 1.2: PEAKS_LEFT from spares
-----------------------------------

Release 1.2 adds the PEAKS_LEFT counter (Pass sequence) in metal only. The
RTL change is a patch on the frozen sources, resynthesized with the frozen
settings, and that netlist is what the changed layout must equal. The layout
change wires spare cells of release 1.1's signed-off database and adds,
removes, moves or resizes no cell, so the base layers and the fill stay as
they were.

The fix has four parts. Every existing signal that it needs is taken from a
register's QN pin, which carries the register's value inverted, or from the
nearest branch of the ``scan_en``, ``hresetn`` or ``rst`` buffer tree. Each
new flop holds its register's value, like every register of the synthesized
netlist, so its QN carries the value inverted (on a net named after the
register with ``_n``). Equivalence pairs the spare flops with their registers
by function. A first version that held the inverted value in the flops, so
that QN carried the value itself, failed equivalence on every register with a
reset.

- Increment. ``read_pass_q`` is compared with ``pass_limit_q`` (two XOR2, an
  XNOR2 and a NOR2), the decision is ``valid_s4_q`` and the last-pair tag bit
  of lane 0, and the peak is ``peak_flag_q`` or either lane's ``peak_s4_q``.
  Eleven gates give the condition, and a spare flop registers it
  (``u_sequencer.peaks_left_increment_q``).
- Counter. Bit i toggles on the AND of the registered increment and bits 0 to
  i - 1. These ANDs form one prefix tree of NAND2, NOR2 and INV over aligned
  blocks of one, two, four and eight bits, at most five gates deep, whose
  outputs with more than four loads are doubled. Two bits share a group,
  which has one XOR2 and one XNOR2, so the two toggles of a pair come in
  opposite polarities. Each bit selects through one of the group's two AO22,
  from the sum, an enable that is low during ``rst`` or ``scan_en``, and the
  scan input. The counter resets synchronously like the other counters, so
  the reset flops' own reset pins stay tied.
- Held copy. Sixteen ``clk`` flops, two in each group beside a counter group,
  load the count when the synchronized snapshot request differs from the
  acknowledge, the engine is linked and ``rst`` is low, and hold it otherwise.
  Each bit has an AO22 for the load, fed with the inverted values, and an
  AOI21 (or an AOI22 with both B inputs on one net) for the scan select.
- Host copy and read. Sixteen ``hclk`` flops in the register port's groups
  load the held copy when the answer arrives and clear while ``hresetn`` is
  low. Each bit has an AO22 for the load, an OAI21 that clears it, and a
  NAND2 that passes the scan input. The address 0x054 in a read's data phase
  is decoded from ``access_q``, ``write_q`` and ``index_q`` (twelve gates),
  and each ``hrdata`` bit from 0 to 15 is ORed with the decoded host bit (an
  INV and an OAI21) in front of its port buffer.

The new flops of each clock form one scan segment, stitched into an existing
chain of that clock by breaking one link in metal. Each link inside the
segment passes through the receiving flop's select gates, which held about
23 ps at FF with equal clocks in the first version's AOI22 (the AO22, OAI21
and NAND2 selects of the present version have not been timed on a routed
database), so the segment's order keeps each receiver clocked no more than
10 ps after its launching flop at FF, on the routed arrivals.
The exit link is the nearby existing link whose receiver is clocked earliest
against the segment's last flop, and it goes through a spare BUFx2 as hold
delay, since no cell can be added. The clk segment has 33 flops and the hclk
segment 16.

Each gate is placed on a free spare of its kind near the pins that it
connects, and each flop's select gates first, beside the flop. A spare is not
used when another net's wiring covers the router's access point of one of its
pins, since the router may not move that wiring. The points come from the
router's own pin access, run on the start database with each open output on
a net of its own, and another net's M2 or V1 within 32 nm of a point along its
track counts as covering it.

The fix's nets are routed in a scratch session read from the DEF, in which
every other net is held as special wiring, and only their wiring is copied
back. The step fails if any held wire, cell or attribute differs afterwards,
if the router leaves a violation, or if a listed net stays open. Special
wiring carries no non-default rule, so the held clock trunks' boxes are
widened by their rule's extra spacing in the scratch session. Corner spacing
against held wires is not checked by the scratch router, as the flow's own
router also leaves some behind; sign-off's routing check and the kit's deck
judge the result.

The spares used and left of each kind, by group, and the ECO's count of new
and changed nets are taken from the ECO's own lists on the timing ECO's
database, and the configuration's bound and crossing come from the same lists
(``eco/eco_lists.py``). On the routed database before the timing ECO, as a
trial (runs/eco-trial.rst), the fix used 383 of the 1,656 spare gates and
flops in 54 groups, left out 199 spares for covered access points, and listed
525 nets: 383 new, 54 spare ties, 70 tapped, 16 read path and 2 scan links.

The longest new path runs from a counter bit through its INVx2, four more
gates of the prefix tree, the sum and the AO22 select: seven gates after the
clock to QN. At SS a DFFHQNx1 takes 150 to 250 ps from clock to QN with its five
loads, and an x1 gate with a wire between groups 70 to 170 ps, so the path
fills most of the 877 ps left after uncertainty. A ripple carry through
sixteen bits would take more than a cycle, and so did the first plan of four
blocks with the increment decoded in the same cycle (about 1,050 ps on the
same estimate), which is why the increment is registered. The routed timing of these paths
has not been measured yet.

Power grid
----------

The standard cells take M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch,
and an M8 and M9 mesh at 21.6 um whose M9 straps are the block's supply pins.
A turned macro's M4 stripes run north and south, where M5 straps would cover
most pin tracks, so the macros are reached from M6 straps by stacked vias,
with M7 straps up to the mesh, and the M6 straps start clear of the pin edge.
The M6 to M7 vias get a cut pitch of 0.34 x 0.08 um and the M8 to M9 vias
0.114 um, because the tool's default via arrays break the spacing rules.
Signals route on M1 to M7.

Clocking
--------

``clk`` enters on the north edge and ``hclk`` on the west edge. The tree is
built from LVT buffers, and its wires are estimated at M5 resistance, the
layer they take. The macro clock pins are taken off the net before the tree is
built and then hang on the register tree, not on a separate macro tree. Each
gets a clock buffer of its own beside its pin. The buffer is fed from one of
the four nets above the leaf buffer nearest the pin and is a BUFx4 or a
BUFx12, whichever choice clocks the macro nearest the mean arrival of the
registers of its clock. Once the rest of the tree is balanced, each macro
buffer is sized again (BUFx4, BUFx8 or BUFx12) towards the median arrival of
the registers. A macro clock pin hung directly on a leaf net 100 um away was
clocked about 300 ps late, and the east correction macros, fed from the net
just above their nearest leaf, still came about 80 ps late. Port registers sit
beside their pins, and port delays count from the mean clock arrival at the
registers, so the constraints are read again once the tree exists and before
repair.

The tree builder clocks each clock gate early, by an estimate of the depth of
the branch behind it, and pads the branches only by whole buffers. The mean
arrival of a gated branch then came out up to 20 ps before or after that of
the free registers. After the tree, each branch root (a gate, or the first
buffer of the free registers' tree) is tried on its own net and one level up,
behind up to three buffers, and keeps the feed that brings its branch nearest
the latest branch of its clock. The buffers inside each branch are then
balanced towards the median arrival of the clock's registers, in three steps.
The inner buffers, a level at a time from the top, step one size up or down
(BUFx8 to BUFx24) where their subtree's registers are more than 10 ps late or
early on average. Where a buffer or gate feeds several subtrees, each subtree
whose registers' mid-range lies more than 10 ps before that of the latest one
gets delay buffers in front of it (BUFx2, about 18 ps each at SS), from the
bottom of the tree up. Last, each leaf buffer whose registers lie more than 5
ps off the median is sized one step up or down between BUFx4 and BUFx12, and
one still 15 ps early at BUFx4 gets a delay buffer. No buffer moves up the
tree: moving late leaves onto the net above loaded one net with 35 leaf
buffers and made its whole subtree 60 ps late. A register that the builder
leaves on a trunk, a net that also drives clock buffers, is moved to the
nearest leaf buffer on that net, because it would otherwise be clocked early
at the end of a long wire with a slow edge. A gate's enable still loses the
depth of its branch from its period, which is why the gates take the port
reset rather than the domain reset and its large tree.

After routing, the timing ECO balances the trees once more on the routed
extraction. In run flow-route-6, each register's estimated arrival less the
clock's median differed from the same figure on the extraction by 7.7 ps
(standard deviation), and by up to 34 ps at the macro clock pins. The tree
builder places each buffer at a branch point of its geometric tree, which can
lie outside the box of the cells that the buffer came to drive, and the wire
from the buffer to that box then carries every input pin of the net. A wire's
delay hardly changes from SS to FF while a buffer's falls by about 40%, so a
branch behind such a wire comes later at FF than at SS, and sizing judged at
SS cannot mend both corners. The ECO therefore starts with a move round: a
tree buffer whose output wire takes 15 ps or more at SS and that stands 10 um
or more outside its loads' box moves onto the nearest point of the box, and
the round routes and extracts the moved buffers' nets. A buffer inside its
box stays: the balance after the tree has already evened out its loads'
distances with delay buffers in front of the nearer ones, and in trial
flow-route-9 moving such a buffer to the middle of its box left those nearer
loads 60 ps late at SS. Then, on the new
extraction, early macro clock pins get delay buffers after their clock
buffer, the inner buffers from the top and then the leaf buffers take, among
a few sizes and threshold voltages, the one that brings the mean arrival of
their registers nearest the clock's median at SS, with the clock slew at 65
ps at most, and leaves still early get delay buffers in front. The hold round
changes no clock net.

We give each clock a tenth of its period for jitter and skew together. The
constraints already set the setup uncertainty aside for jitter and for the
error of the tree's estimate, and the tree's skew may take the rest:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Tenth (ps)
     - Setup uncertainty (ps)
     - Skew limit (ps)
   * - ``clk``
     - 904
     - 90
     - 27
     - 63
   * - ``hclk``
     - 2500
     - 250
     - 75
     - 175

Skew is the spread of the rising-edge arrival over every register and macro
clock pin of one clock, at SS and at FF, on the extracted routed block without
derates. The check takes it from the timer's clock latency report, which sets
the early arrival of the earliest pin against the late arrival of the latest,
so it includes the difference between a pin's early and late arrival that the
Liberty's pin capacitance ranges make even without derates (about 14 ps at SS
on a compressor register in the clock study recorded in runs/). At FF the
same spread counts fully against hold, because the hold uncertainty (8 ps)
covers only jitter. A shift path has no logic between QN and SI, so the scan
chains take the flops of one gated branch in a row, in 8 um bands by location,
and a shift path mostly joins two registers on one leaf buffer.

The spare flops (Spare cells) hang on the trees, the register port's groups
on ``hclk`` and the others on ``clk``. The tree builder balances them with the
registers, so a metal fix connects only their data, reset and output pins
and never touches a tree, and its flops start with a balanced clock. This
costs 268 more sinks, under 2% of the registers, and their share of the
clock power. The spare flops count in the skew like any register. They are
not dont_touch, since the tree builder stops on a dont_touch sink, but no
repair step works on a flop with a constant input and an open output.

Hold at FF must keep at least 6 ps of slack in both modes on the signed-off
database. The chip times its twelve copies flat, and flat timing at a parent
has read hold inside a block 4 to 6 ps worse than the block timed alone
(the sign-off tool's notes on closing). The sign-off configuration holds
this margin as a goal on the FF hold slack of each mode. The timing ECO
repairs hold on the first routing's extraction with a 10 ps margin, and
routing its changes takes some of that back. A hold round therefore repairs
once more on the ECO's own extraction with a 12 ps margin, and routes only
its own buffers, so the rest of the block keeps its wiring.
