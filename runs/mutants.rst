Mutants
=======

``signoff run signoff/fhtx.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the design.json bench on each.
A mutant counts as caught when one of the twelve runs fails or hangs. The draw
comes from each expression's text, so most survivors of one draw come back in
the next under new numbers.

The first attempt failed before any mutant was run. With no mutant on, every
run missed at the first PRB beat on the RTL as Yosys reads it, while the same
runs passed on the RTL in Verilator. Swapping the Yosys version of one unit at
a time into the RTL bench pointed at the loader: it wrote each weight beat
through a variable part-select (``weight_word_q[64*beat +: 64]``), and Yosys
fills the rest of such a word with undefined bits, which ``opt_expr
-mux_undef`` then resolves. The netlist's weights therefore differed from the
RTL's. The loader now writes one constant slice per beat, and all runs pass on
the Yosys version. The synthesized netlists of the first two flow runs came
from the faulty form.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Caught
     - Equivalent
     - Survived
   * - first (10 runs)
     - all pass
     - 44
     - 3
     - 6
   * - second (12 runs, reset-pulse case added)
     - all pass
     - 45
     - 3
     - 5
   * - build/signoff/ci, commit b78c71e (12 runs)
     - all pass
     - 44
     - 4
     - 6
   * - repeat on the working tree above b78c71e (12 runs)
     - all pass
     - 44
     - 4
     - 6

Every draw meets the bars (26 of 30 over all modules, 14 of 20 in control).
The reset-pulse case of the second draw caught the snapshot's link flag
inverted in its reset branch.

Survivors of the b78c71e draw
-----------------------------

We applied each survivor by hand to a copy of the RTL (a renamed copy of the
module for the one instance that the mutant hits) and ran all local bench runs
on it. All runs passed on every copy before the two local checks below were
added. Four survivors cannot be seen at the ports under functional use, and two
are now caught by local runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 7, lane 0's ``valid_s12_q`` not reset
     - Equivalent. The flag is reloaded from ``valid_s11_q`` at every edge,
       and the domain reset lasts at least two edges with the lane's clock
       gate held open by the port reset, so it is 0 when the reset ends. In
       the meantime its only reader, ``valid_s13_q``, is itself in reset. A
       one-edge reset needs ``scan_mode`` or a runt pulse that clears one
       synchronizer flop alone, neither of which is functional use.
   * - 17, grid macro G3's wrapper captures in every cycle
     - Equivalent. The capture after a read comes at the same edge as before,
       and the grid register takes it exactly when ``grid_valid_q`` marks
       it. The extra captures change only grid words in slots without a
       read, which the precoder and lanes carry beside a low valid flag. The
       compressor collects only valid pairs, and the residue filter zeroes
       invalid slots.
   * - 21, the ``hclk`` half keeps its up flag when the ``clk`` half drops
     - Equivalent at 400 MHz. Without the mutant the ``hclk`` half is down for
       two cycles, and the ``clk`` half sees it up again within about 14 ns of
       the drop. The ``clk`` half holds its own flag down for at least 26
       edges (23.5 ns) and looks at the ``hclk`` flag only after that, so it
       never sees the gap. With a slower ``hclk`` the mutant can let the link
       return earlier after ``rst_n``, which only moves the unspecified time
       at which the configuration is sent again.
   * - 24, the configuration hand-off re-sends continuously
     - Caught by the local runs basic, errors, frozen_pass1 and strobe_drain
       (hand-off latency check). A write that lands while a re-send is in
       flight waits for the next one, so it is staged later. At the ports
       this shows only in a symbol that starts within that window, and the
       specification gives no hand-off latency, while the cases leave 300
       cycles between a write and the start that uses it.
   * - 105, correction macro C3's read ignores the write
     - Equivalent. The store never reads and writes one correction macro in a
       cycle. A pass's pairs are read in order and written back 45 reads
       later, and since pair numbers step by 1 within an antenna and by a
       multiple of 1638 between antennas, the two pairs always differ by an
       odd count and sit in different macros (pair mod 4). The assertion on
       this holds in every run.
   * - 108, lane 0's clock gate not opened by the port reset
     - Caught by the local run idle_start. In operation the lanes are empty
       whenever ``pipeline_busy`` is low, and when it is high the gate is open
       at the first reset edge, so the lane's valid flags are cleared either
       way. It shows only from a power-up state with the sequencer idle and
       lane flags set, which the design.json bench cannot choose without
       reaching into ``dut``.

The times given for 21 come from the link's hold count and the reset timing
in the specification. We also ran a copy of the bench with ``hclk`` at 200 and
167 MHz (reset_main, reset_pulses and, at 167 MHz, reset_async) on the RTL and
on mutant 21. At 200 MHz the link times were identical. At 167 MHz the mutant
brought the link back one ``hclk`` cycle earlier after some resets, and every
run passed on both. Both local checks reach into ``dut`` through
tb/fhtx_tb_probes.sv, so they are not part of design.json, and mutants 24 and
108 stay survivors in the sign-off figures.

Local checks
------------

The hand-off latency check (``+handoff_check``) takes every configuration
write with no other write or reset in the 200 cycles before it. Such a write
starts a transfer at once, so the bits it changed must reach the staged
configuration within 8 ``clk`` edges of the ``hclk`` edge that ends its data
phase (one ``hclk`` cycle to send, two synchronizer flops and the staging
flop, 7 edges at most). On the RTL the five runs that carry it see 7 such
writes, staged after 6 or 7 edges. On mutant 24, 6 of the 7 writes missed the
bound, and only passlimit passed::

    basic         BENCH FAIL: 2 violations, the first: configuration write not staged within 8 clk edges:
                  changed bits 00000000000000000000000000000000000000006170, ... (at 11713.580 ns)
    errors        BENCH FAIL: 1 violations, ... (at 8178.036 ns)
    frozen_pass1  BENCH FAIL: 1 violations, ... (at 9000.676 ns)
    strobe_drain  BENCH FAIL: 2 violations, ... (at 7273.132 ns)

The bound is the design's own, not the specification's, which states no
hand-off latency.

The run idle_start (``+idle_start``) starts the short case from a power-up
state with the domain reset already asserted by the resample flops, the
sequencer idle and every valid flag of the precoder and both lanes set. The
specification forces each clock gate open while its domain is in reset, so
the flags must be cleared before the first symbol. On mutant 108 lane 0 keeps
them, and the first stale residue reaches the write-back queue::

    idle_start    [40000] %Error: fhtx_sequencer.sv:516: Assertion failed in fhtx_tb.dut.u_sequencer:
                  write-back entry without a grid read

Final run
---------

``signoff run signoff/fhtx.toml --only design,bench,mutants -j 3 --out
build/signoff/mutants`` was run on the working tree on top of commit b78c71e, with
the changed bench files in place (its runs do not include the local checks).
It drew the same 50 mutants as the b78c71e run
and left the same six survivors (7, 17, 21, 24, 105 and 108)::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 815 s

.. list-table::
   :header-rows: 1

   * - Figure
     - build/signoff/ci (b78c71e)
     - repeat on the working tree
   * - all modules, caught
     - 26 of 30 (86.7 %), 3 equivalent
     - 26 of 30 (86.7 %), 3 equivalent
   * - control logic, caught
     - 18 of 20 (90 %), 1 equivalent
     - 18 of 20 (90 %), 1 equivalent
   * - survivors
     - 7, 17, 21, 24, 105, 108
     - 7, 17, 21, 24, 105, 108
   * - RTL simulation of the twelve runs
     - 11.3 s
     - 9.1 s

Not run here: gatesim and coverage. The design.json plusargs are unchanged,
and its runs behave as before, since no port-level stimulus within the
specification shows any of the six survivors.
