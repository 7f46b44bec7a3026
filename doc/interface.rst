===============
fhtx interface
===============

The engine has four interfaces: the symbol stream from the builder on the
north edge, the compressed stream to the framer on the south edge, the
AHB-Lite register port on the west edge, and the scan ports, also on the west
edge. The numbers behind the fields (formats, rounding, the pass sequence) are
in the fhtx engine specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 904 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low, asserted asynchronously
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - symbol stream beat valid
   * - ``sym_ready``
     - out
     - 1
     - ``clk``
     - symbol stream beat taken when high with ``sym_valid``
   * - ``sym_data``
     - in
     - 64
     - ``clk``
     - symbol stream beat
   * - ``sym_last``
     - in
     - 1
     - ``clk``
     - last beat of a message
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - symbol start, one cycle high
   * - ``fh_valid``
     - out
     - 1
     - ``clk``
     - compressed stream beat valid
   * - ``fh_ready``
     - in
     - 1
     - ``clk``
     - beat taken when high with ``fh_valid``
   * - ``fh_data``
     - out
     - 64
     - ``clk``
     - compressed stream beat
   * - ``fh_last``
     - out
     - 1
     - ``clk``
     - last beat of an antenna-symbol
   * - ``fh_commit``
     - out
     - 1
     - ``clk``
     - with ``fh_last``: 1 commits the antenna-symbol, 0 drops it; 0 on other beats
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``hclk``)
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs, 0 while ``scan_mode`` is low

Symbol stream
=============

A beat is taken in a cycle with ``sym_valid`` and ``sym_ready`` high. Every
message starts with a header beat whose bits 63 to 60 give its type, and ends
with ``sym_last`` on its last beat. ``sym_strobe`` is independent of the
stream.

Weight message (type 1)
-----------------------

The header's other bits are ignored. 552 beats follow, four for each of the
138 weight words in address order 2g + h. Beat i of word w carries bits
64i + 63 to 64i of that word, so a beat holds two weights, each with W_I in
its low and W_Q in its high 16 bits. The message is 553 beats.

A weight message replaces a set that is still pending, so the builder sends
the next slot's weights 35 or more cycles after the strobe of the previous
new-slot grid, since a held strobe starts its symbol up to 36 cycles after the
symbol end. A malformed weight message leaves the pending flag clear, so the current weights
stay in use.

Grid message (type 2)
---------------------

Header bit 0 is the new-slot bit, and the other bits are ignored. Then for
each PRB i from 0 to 272 come one PRB beat and six subcarrier beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - PRB beat
     - 2 to 0
     - modulation code (0 empty, 1 QPSK, 2 16QAM, 3 64QAM, 4 256QAM)
   * -
     - 6 to 3
     - layer mask (bit 3 + l enables layer l)
   * -
     - 63 to 7
     - ignored
   * - subcarrier beat j (0 to 5)
     - 31 to 0
     - layer indices of subcarrier 12i + 2j (bits 8l + 7 to 8l for layer l)
   * -
     - 63 to 32
     - layer indices of subcarrier 12i + 2j + 1

The message is 1 + 273 * 7 = 1,912 beats.

Malformed messages
------------------

A header of another type, a ``sym_last`` before the expected last beat or
missing on it, and a modulation code of 5 to 7 make a message malformed. It is
counted once and discarded, and beats are dropped up to and including the next
one with ``sym_last``.

Compressed stream
=================

Each antenna-symbol is 957 beats: a header beat and 956 beats of packed PRBs.
A beat is taken in a cycle with ``fh_valid`` and ``fh_ready`` high. A beat
offered while ``fh_ready`` is low stays on ``fh_data``, ``fh_last`` and
``fh_commit``, with ``fh_valid`` high, until it is taken.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 63 to 48
     - symbol number, low 16 bits
   * - 47 to 46
     - antenna
   * - 45 to 43
     - pass
   * - 42 to 40
     - pass limit of the symbol
   * - 39 to 0
     - zero

The PRB records (28 bytes each: the exponent byte and 27 bytes of 9-bit
mantissas) follow as one byte stream, first byte in bits 63 to 56, padded with
four zero bytes. The framer keeps an antenna-symbol when its last beat has
``fh_commit`` high and discards it otherwise. After a reset of ``rst_n`` an
antenna-symbol can end without a last beat, and the framer discards it.

Registers
=========

The port handles every transfer as a single 32-bit access without wait
states. A transfer is taken at an ``hclk`` edge where ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ), and ``hwrite`` and ``haddr[11:2]`` are
sampled at that edge. A write takes ``hwdata`` in the data phase that
follows, and the register holds the new value from the end of that phase. A
read drives ``hrdata`` in its data phase, and ``hrdata`` is zero in every
other cycle. ``hreadyout`` is always high and ``hresp`` always OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - PASS_LIMIT
     - 2:0
     - RW
     - 5
     - passes per symbol, writes clamped into 1 to 5
   * - 0x004
     - SNAPSHOT
     - 0
     - W1, R
     - 0
     - write 1 to copy the counters; reads 1 (BUSY) until the copy has arrived
   * - 0x010 + 4a
     - THRESHOLD0 to 3
     - 14:0
     - RW
     - 0x7FFF
     - threshold T of antenna a
   * - 0x020 + 4(m - 1)
     - ALLOW1 to 4
     - 19:0
     - RW
     - 0xFFFFF
     - allowance A of modulation code m
   * - 0x030 + 4(m - 1)
     - MU1 to 4
     - 7:0
     - RW
     - 0x80
     - update weight mu of modulation code m
   * - 0x040
     - SYMBOLS
     - 15:0
     - R
     - 0
     - symbols started
   * - 0x044
     - DROPS
     - 15:0
     - R
     - 0
     - antenna-symbols sent with ``fh_commit`` 0
   * - 0x048
     - LATE_GRID
     - 15:0
     - R
     - 0
     - strobes that found no complete grid
   * - 0x04C
     - OVERRUN
     - 15:0
     - R
     - 0
     - strobes during a running symbol
   * - 0x050
     - MALFORMED
     - 15:0
     - R
     - 0
     - malformed messages
   * - 0x054
     - PEAKS_LEFT
     - 15:0
     - R
     - 0
     - antenna-symbols committed at the pass limit with peaks still above
       threshold (release 1.2; release 1.1 reads zero here)

Unused bits read zero. The counter registers show the last snapshot, not the
live counts. The counters are 16 bits and wrap from 65,535 to 0. PEAKS_LEFT
counts each antenna-symbol whose last beat carries ``fh_commit`` 1 only
because the pass limit was reached: the commit decision is taken at pass PL
and the antenna's peak flag for that pass is set (specification, Pass
sequence). It rises in the cycle after that decision, a few cycles before the
antenna-symbol's last beat. It is added in release 1.2 as a metal-only change; release 1.1
reads zero at 0x054 and treats it as an unlisted address.

Transfers that the port simplifies
----------------------------------

The port decodes only what the table above needs, so some AHB-Lite
transfers have outcomes that a full slave would not give. Each is answered
OKAY with ``hreadyout`` high.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Outcome
   * - Byte or halfword write (``hsize`` 0 or 1)
     - ``hsize`` and ``haddr[1:0]`` are not read, so the whole register
       addressed by ``haddr[11:2]`` is written from ``hwdata`` as driven on
       all four byte lanes. For example a byte write to 0x011 with ``hwdata``
       0x0000AB00 sets THRESHOLD0 to 0x2B00, and its low byte becomes whatever
       the master drove on lane 0.
   * - Byte or halfword read
     - The whole register is driven on ``hrdata``, so every byte lane carries
       its own bits.
   * - Transfer size above a word (``hsize`` 3 or more)
     - Handled as a word.
   * - Burst of any type (``hburst``)
     - Each beat is a transfer of its own at the address that it carries. An
       INCR4 write at 0x010 writes THRESHOLD0 to THRESHOLD3 in turn, and a
       WRAP4 read at 0x018 reads 0x018, 0x01C, 0x010 and 0x014. The first
       configuration beat starts a hand-off transfer, and the beats that come
       while it is in flight go in the next one (specification, Configuration
       hand-off), so the engine can stage a state from the middle of the
       burst. Only the state after the last beat is sure to be staged.
   * - BUSY (``htrans`` 01), within a burst or not
     - Ignored like IDLE. The beat that follows with SEQ is taken.
   * - IDLE (``htrans`` 00)
     - Ignored. ``hrdata`` is zero in the following cycle.
   * - ``hprot`` of any value
     - Not read. Every access type reaches every register.
   * - Locked transfers (``hmastlock`` high)
     - Not read. A locked sequence is handled as ordinary transfers.
   * - Write to a counter register (0x040 to 0x054; 0x040 to 0x050 in
       release 1.1)
     - No effect. No hand-off transfer starts, and the register keeps its
       snapshot.
   * - Write to SNAPSHOT
     - Only bit 0 is read. A 1 asks for a snapshot unless BUSY is 1, and a 0
       has no effect.
   * - Write to an address that the table does not list (0x008, 0x00C, 0x058
       to 0xFFC; in release 1.1 also 0x054)
     - No effect. No register changes and no hand-off transfer starts.
   * - Read of an address that the table does not list
     - Reads zero.
   * - Write of a value wider than the register
     - The bits above the register are dropped, not saturated. THRESHOLD
       takes bits 14:0, ALLOW bits 19:0 and MU bits 7:0, so a threshold write
       of 0x8001 sets 1. PASS_LIMIT takes bits 2:0 and clamps them into 1 to
       5 after that, so 8 reads back as 1, 9 as 1, 13 as 5 and 14 as 5.
   * - Any transfer while ``hresetn`` is low
     - Ignored. ``hrdata`` is zero. A read whose data phase ends at the first
       edge that samples ``hresetn`` low still returns its register.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Loader write and precoder read of one grid macro
     - Cannot meet. The loader writes only a bank that is neither complete nor
       in use, and the precoder reads only the bank of the running symbol.
   * - Loader write and weight read of one weight macro
     - Cannot meet. The loader writes the next-slot macro and the precoder
       reads the current one. The roles swap only at a symbol start, and only
       when no weight message is being written (the header of a new message
       clears the pending flag).
   * - ``sym_strobe`` next to a message's last beat or a weight header
     - A strobe sampled at edge S finds a grid complete, or a weight set
       pending, when its last beat was taken at edge S - 2 or earlier. A
       weight header taken at edge S - 2 or earlier has cleared the pending
       flag for that strobe.
   * - Correction read and write-back in one cycle
     - Always in different macros (odd write-back distance, even pauses). The
       correction store asserts it.
   * - AHB write to the configuration and a symbol start in the same cycle
     - The symbol takes the staged configuration as it stands in that cycle.
       A transfer that completes in the same cycle is staged after the copy
       and becomes active at the next symbol.
   * - AHB write while a transfer is in flight
     - The held registers stay stable. The new values are sent by a second
       transfer once the first is answered.
   * - Counter snapshot and a counter update in the same cycle
     - The snapshot takes the count from before the update.
   * - PEAKS_LEFT increment in the cycle in which the ``clk`` side copies
       the counters (release 1.2)
     - As for the other counters: the snapshot takes the count from before
       the increment, and the increment appears in the next snapshot.
   * - AHB read of PEAKS_LEFT while BUSY reads 1 (release 1.2)
     - Returns the previous snapshot, like the other counters. A read whose
       data phase ends at the ``hclk`` edge that loads the copies still reads
       the previous snapshot; the next read returns the new one.
   * - ``rst_n`` alone while antenna-symbols are counted (release 1.2)
     - The live count clears and counts again from zero once ``rst_n`` has
       risen. The held copy in the engine is not reset, and the next snapshot
       overwrites it. The host copy keeps the last snapshot until a snapshot
       after the reset replaces it, so a read of 0x054 in the first ``hclk``
       cycle after ``rst_n`` rises returns that last snapshot.
   * - ``hresetn`` alone while antenna-symbols are counted (release 1.2)
     - The host copy reads zero from the reset on, including a read in the
       first cycle after ``hresetn`` rises, and the live count goes on. The
       next snapshot returns the full count, increments during the reset
       included.
   * - AHB read of a counter while a snapshot is in flight
     - Returns the previous snapshot, or the new one once BUSY reads 0.
   * - AHB read of a counter or of SNAPSHOT whose data phase ends at the
       ``hclk`` edge that loads the counter copy
     - A counter reads its previous snapshot and SNAPSHOT reads 1 (BUSY). The
       copies and BUSY change at the same ``hclk`` edge, so from the next
       cycle on a counter reads the new snapshot and SNAPSHOT reads 0.
   * - AHB write of 1 to SNAPSHOT whose data phase ends at that edge
     - Ignored, because BUSY still reads 1 in that data phase. No second snapshot
       is taken.
   * - AHB write to a configuration register whose data phase ends at that
       edge
     - Taken as usual. The configuration and the snapshot cross the domains
       on separate hand-offs.
   * - AHB write and a read of the same register in the next transfer
     - The read returns the written value, because the register takes the
       write at the end of the write's data phase, before the read's data
       phase.
   * - Strobe in the cycle in which a symbol ends
     - The symbol has ended once its last beat is in the FIFO, so the strobe
       starts the next symbol if a grid is complete.
   * - Two strobes in one symbol
     - The second is counted in OVERRUN.
