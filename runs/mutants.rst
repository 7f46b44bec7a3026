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
   * - build/signoff/m17, with the proof of mutant 17 (12 runs)
     - all pass
     - 45
     - 4
     - 5

Every draw meets the bars (26 of 30 over all modules, 14 of 20 in control).
The reset-pulse case of the second draw caught the snapshot's link flag
inverted in its reset branch.

Survivors of the b78c71e draw
-----------------------------

Each survivor was first written as a text edit into a copy of the RTL (a renamed copy of
the module for the one instance that the mutant hits), and all local bench
runs were run on it. All runs passed on every copy. ``scripts/formal/mutants.py`` now
writes these copies, and each survivor has either a proof or a run that fails
on it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 7, lane 0's ``valid_s12_q`` not reset
     - Proved equivalent (``m7.sby``). The flag is reloaded from
       ``valid_s11_q`` at every gated edge, and a reset under the reset rules
       holds the domain reset for at least two gated edges, so the flag is 0
       when the reset ends. Its only reader, ``valid_s13_q``, is in reset
       meanwhile.
   * - 17, grid macro G3's wrapper captures in every cycle
     - Proved equivalent (``m17.sby``). An extra capture changes G3's word
       only after a cycle without a read. The precoder takes a grid word
       three cycles after its read, and that read came without a write, since
       the loader never writes a bank that is complete or running. Both
       stores therefore hold the same capture then. A word that the precoder
       takes as invalid reaches no unit beyond the lanes, which carry it
       beside a low valid flag. The compressor collects only valid pairs, the
       residue filter zeroes empty slots and the sequencer looks at a peak
       only with its valid flag.
   * - 21, the ``hclk`` half keeps its up flag when the ``clk`` half drops
     - Proved equivalent at the specification's clocks (``m21.sby``). The
       ``clk`` half holds its flag down for 24 cycles after a reset and looks
       at the ``hclk`` flag only after that, and the ``hclk`` half is up again
       within six of its cycles, so the gap is never seen.
   * - 24, the configuration hand-off re-sends continuously
     - Caught at the ports by the new case handoff_start, which sign-off's
       bench now runs. A write that lands while a re-send is in flight waits
       for the next one, so it misses a symbol that starts 10 cycles later.
   * - 105, correction macro C3's read ignores the write
     - Proved equivalent (``m105.sby``). No correction macro is read and
       written in one cycle, so C3's capture flag never sees a write beside a
       read. Within a pass the k-th read has a pair of parity k, since pair
       numbers step by 1 in an antenna and from 1638a + 1637 to 1638a'
       between antennas, and a write-back goes out 45 reads after its own
       read, so the two pairs differ in parity and sit in different macros.
   * - 108, lane 0's clock gate not opened by the port reset
     - Caught at the ports by the local run power_up, from a random power-up
       state with the sequencer idle and lane 0's valid flags set. Sign-off's
       bench starts its mutant runs from all ones, where the sequencer is busy
       and the gate opens, so no run of design.json can show it.

Proofs
------

``make formal-mutants`` runs SymbiYosys on the files in ``scripts/formal``.
Each check reads the RTL with ``read_slang``. The checks of 7, 17 and 21 build
the mutant from it with ``mutants.py``, the check of 105 proves the property
that makes it equivalent, and each has a bad input, a task that is expected to
fail and shows that the proof can fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Model
     - Result
   * - ``m7.sby``, equivalent
     - Lane 0 as written beside the mutant, behind the reset synchronizer and
       the lane's clock gate (ICG model), from any power-up state. ``rst_n``
       starts low, every low pulse lasts at least one ``clk`` period, and the
       enable and lane inputs are free. The valid outputs must agree from the
       first release of the domain reset after ``rst_n`` rose.
     - PASS
   * - ``m7.sby``, scan_mode
     - The same with ``scan_mode`` high, where the domain reset comes straight
       from the pin and a one-period pulse gives one gated edge
     - FAIL as expected, step 29
   * - ``m17.sby``, equivalent
     - The loader and the sequencer driving the grid store as written and
       the mutant's copy, with every other input free. Each macro's read data
       is free in every cycle and the same for both copies. The loader runs
       on ``clk``, and a check shows that an edge while its clock gate is
       closed would change none of its registers. Outside reset, the grid
       store's output word must be the same in both copies whenever the read
       three cycles earlier makes it valid for the precoder, and the
       wrappers' assertion that no macro is read and written in one cycle is
       kept.
     - PASS, k-induction at depth 4 (3 is enough), 22 s. The invariants tie
       a read to the running symbol's bank and a loader message to a bank
       that is neither complete nor running.
   * - ``m17.sby``, datapath
     - The precoder with both lanes, the residue filter, the compressor with
       the output FIFO and the sequencer, from a start of zeros. Each unit
       gets free inputs, and its data is unknown (X) whenever its valid flag
       is low. Yosys's ``xprop`` pass encodes the unknowns in two-valued
       logic. No unknown may reach the lanes' outputs while lane 0's valid
       flags are set, or any output of the filter, the compressor and the
       sequencer.
     - PASS, k-induction at depth 2, 6 min 52 s. The invariants allow an
       unknown in a stage register only while its valid flag is low, and in
       no other register.
   * - ``m17.sby``, every_cycle
     - The equivalent task with both copies starting alike and the grid
       words compared in every cycle (bounded check, 8 cycles)
     - FAIL as expected, step 2, 22 s
   * - ``m17.sby``, left_kept
     - The datapath task with a residue filter that keeps an empty slot's
       residue as it moves left of the center, judged on the outputs alone
       (bounded check, 8 cycles)
     - FAIL as expected, step 6, on the filter's outputs, 1 min 15 s
   * - ``m21.sby``, equivalent
     - Both halves of the link as written beside the mutant, with free resets
       and toggle flags. The clocks are free except that every ``hclk``
       period holds two or three ``clk`` rising edges, as 2.5 ns beside
       0.904 ns does.
     - PASS
   * - ``m21.sby``, margin
     - Up to four ``clk`` edges in an ``hclk`` period (``hclk`` up to 3.6 ns)
     - PASS
   * - ``m21.sby``, slow_hclk
     - Up to eight, an ``hclk`` slower than a seventh of the ``clk`` frequency
     - FAIL as expected, step 125
   * - ``m105.sby``, equivalent
     - The sequencer driving the correction store, with every other input of
       both free and the macros empty. Only the macro wrappers' assertion
       that no macro is read and written in one cycle is kept.
     - PASS, k-induction at depth 6 (depth 2 is enough), 1 s. The
       invariants tie the write cursor to the read cursor less the reads in
       flight and the words outstanding, give the outstanding count in each
       sequencer state from the reads issued since the pass started, and
       place the pass's last read as the youngest one in flight until the
       flush. PDR alone had reached frame 68 in 23 minutes undecided.
   * - ``m105.sby``, bad_pair
     - The same with the read pair's lowest bit flipped and the macros read
       from pass 1 on (bounded check, 100 cycles)
     - FAIL as expected, step 59, 14 min

The clock model of ``m21.sby`` does not model a synchronizer that resolves
one edge late. The margin task covers a slower ``hclk`` instead. The model of
``m7.sby`` clears both flops of the reset synchronizer together, so a runt
pulse that clears one of them alone is not covered, as the reset rules
exclude it.

In the run below, the bad input of ``m21.sby`` failed on the ``clk`` half's
flag at step 112, where the first run had stopped on the ``hclk`` half's at
step 125 (and a run before this one at step 117). PDR returns whichever
counterexample it meets first.

::

    m7_equivalent    DONE (PASS, rc=0)
    m7_scan_mode     failed assertion m7_lane._witness_.check_assert_m7_lane_sv_87_157 at m7_lane.sv:87.7-87.44 step 29
    m17_equivalent   DONE (PASS, rc=0)
    m17_every_cycle  failed assertion m17_grid._witness_.assert_918 at m17_grid.sv:142.7-142.36 step 2
    m17_left_kept    failed assertion m17_datapath._witness_.assert_14474 at m17_datapath.sv:232.7-232.39 step 6
    m17_datapath     DONE (PASS, rc=0)
    m21_equivalent   DONE (PASS, rc=0)
    m21_margin       DONE (PASS, rc=0)
    m21_slow_hclk    failed assertion m21_link._witness_.check_assert_m21_link_sv_84_334 at m21_link.sv:84.7-84.52 step 112
    m105_equivalent  DONE (PASS, rc=0)
    m105_bad_pair    failed assertion m105_store._witness_.assert_675 at fhtx_sram_2048x39.sv:44.7-44.87 step 59

Mutant 17
---------

Mutant 17 gets a proof, not a bench check, because no port and no register
read can show it. The wrapper captures only after a read because the macro
drives X otherwise (specification, Memories), and the extra captures land
only in words that the precoder takes as invalid, which reach no output. A
bench assertion bound into the grid store, that a captured word changes only
after a read, would fail on the mutant, but it would check the wrapper's text
rather than anything the specification states. Sign-off's bench could not
carry it either, since that bench does not reach inside the design.

The two tasks of ``m17.sby`` together make the mutant equivalent. The
equivalent task shows that the mutant and the RTL differ only in grid words
that the precoder takes as invalid, and the datapath task shows that such a
word reaches no output of the units after the precoder, so every other unit
sees the same inputs in both. The datapath task checks each unit against the
inputs that the unit before it guarantees, at the unit's own clock edges, so
the clock gates of the precoder, the lanes and the compressor do not enter
it. Both harnesses restate two small pieces of ``fhtx.sv``, the valid delay
beside the grid words and the precoder tag that carries the grid's
modulation code, and must follow the top if those change. The correction
update, the EVM checker and the correction store are not in the model, since
all their inputs are known.

The four places where the datapath task makes data unknown were also turned
around once in a copy of the harness outside the repository, so that the data
was unknown while valid. Each copy failed, the grid word at step 6 on the
lanes' outputs, the filter's residue at step 4, the compressor's pairs at step
9 (with only its outputs asserted, 16 cycles) and the sequencer's peak at step
2. So the unknowns do reach the asserted outputs and are not lost in the
encoding. In the listing above, line 142 of ``m17_grid.sv`` is the comparison
in every cycle and line 232 of ``m17_datapath.sv`` the filter's outputs.

Neither the RTL nor the bench changed. ``make bench`` passes its 23 runs,
and ``make bench-mutants`` still fails the runs on all six copies as
expected. ``mutants.py`` has two additions, a renamed copy of the parent for
the grid task and the filter's bad input.

.. list-table::
   :header-rows: 1

   * - Command
     - Before
     - After
   * - ``make bench``, with the Verilator build
     - 31.3 s, 23 runs pass (10.8 s of runs)
     - 29.0 s, 23 runs pass (11.2 s of runs)
   * - ``make formal-mutants``
     - three checks
     - four checks pass, 16 min 7 s
   * - ``make bench-mutants``
     - not run
     - six copies fail as expected, 1 min 44 s

``signoff run signoff/fhtx.toml --only bench,mutants,coverage -j 4 --out
build/signoff/m17`` took 9 min 26 s. Its draw is the last row of the Draws
table, and sign-off's own proof still gives up on mutant 17, so it stays on
the list of survivors there::

    PASS  bench        16 of 16 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 525 s
            note: survivor 17 (all): rtl/fhtx_sram_2048x39.sv:36: u_grid_store.u_g3.read_q stuck at 1 as the condition of 'read_data_q <= macro_read_data;', in the logic of u_grid_store.u_g3.read_data_q
    figures: bench_symbol_cycles=32998
    SIGNOFF PARTIAL fhtx (not signed off): 3 passed; not run: lock, design, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The mutant rates are 27 of 30 (90.0 %) over all modules with 3 equivalent,
and 18 of 20 (90 %) in control logic with 1 equivalent, with survivors 7, 17,
21, 105 and 108. Not run here: gatesim and the rest of sign-off.

Runs at the ports
-----------------

handoff_start writes PASS_LIMIT 8 cycles before each of six strobes, so each
symbol starts 10 ``clk`` edges after the ``hclk`` edge that ends the write's
data phase, and its header beats must carry the new pass limit. The bound is
the design's own hand-off latency. The specification states none, and the
model's replay, which assumes 300 cycles, cannot check this case (tests/cases
README). On the RTL the hand-off latency check sees every write staged after
6 or 7 edges. The case runs in sign-off's bench as the third case of the run
``+case=passlimit,ahb_edges,handoff_start``, since design.json holds twelve
runs at most.

power_up is the short case from a random start (Verilator seed 45) that
leaves the sequencer idle and lane 0's valid flags set before the first reset.
Nothing is forced. A probe only checks that the seed still gives that start,
since a change of the design or bench can move the random values.

``make bench-mutants`` builds the bench on each hand-made copy and expects
the run to fail::

    PASS: run handoff_start fails on mutant 24: BENCH FAIL: beat 0 (segment 1, antenna-symbol 0, beat 0):
          expected last 0 commit 0 data 00000a0000000000, got last 0 commit 0 data 00000d0000000000
    PASS: run power_up fails on mutant 108: BENCH FAIL: beat 0 (segment 1, antenna-symbol 0, beat 0):
          expected last 0 commit 0 data 00000d0000000000, got last 0 commit 0 data d327cb443ae51ed6

In the header beat, 0x0a is pass 1 of pass limit 2 and 0x0d pass 1 of pass
limit 5, the value from before the write. In sign-off's form (start of all
ones, seed 1) the run ``passlimit,ahb_edges,handoff_start`` fails on mutant
24 at beat 7656, the first beat of the third symbol, where pass limit 1 was
written and 4 was staged. Both runs pass on the RTL (``make bench``: 0.6 and
0.4 s).

Register port transfers
-----------------------

The case ahb_edges gives the register port every transfer that the interface
document lists as simplified (Transfers that the port simplifies, and Where
requests meet), through the bench command BUS, which drives every
address-phase signal. It runs in 0.2 s without a symbol until the last one.

- Byte, halfword and doubleword writes and reads, at addresses with low bits
  set, act on the whole word at ``haddr[11:2]``.
- INCR4 and WRAP4 bursts are taken beat by beat, back to back. An INCR4 burst
  from PASS_LIMIT over SNAPSHOT and two unmapped words sets the pass limit of
  the symbol that follows.
- BUSY and IDLE beats, and a transfer with ``hsel`` low, change nothing, and
  the SEQ beat after BUSY is taken.
- All 16 ``hprot`` values and a locked read-modify-write are plain accesses.
- Three cycles of ``hready`` low ahead of a write and of a read.
- A read in the transfer right after a write returns the new value.
- Values wider than a register are cut, and PASS_LIMIT clamps bits 2:0.
- Writes to unmapped addresses and to the counters change nothing, and
  unmapped addresses read zero.
- SNAPSHOT writes of 0 and 0xFFFFFFFE take no snapshot.
- A snapshot with back-to-back transfers over the ``hclk`` edge that loads
  the copy: BUSY and MALFORMED may read old or new, but once one read has
  returned the new value every later one must, and the configuration writes
  between them are all taken.
- Transfers under ``hresetn`` are ignored, and every register then reads its
  reset value.

The bench also checks in every run that ``hrdata`` is zero outside the data
phase of a taken read. Not covered: a write of 1 to SNAPSHOT whose data phase
ends at the edge that loads the copy (ignored, since BUSY still reads 1). The
cycle of that edge depends on the crossing, and no program can place a write
on it.

``make bench-mutants`` also builds four copies of the RTL with the register
port changed, and ahb_edges fails on each, while it passes on the RTL::

    seq_ignored       BENCH FAIL: read of 0x014: expected 00000202, got 00001234
    busy_taken        BENCH FAIL: read of 0x014: expected 00000055, got 00007777
    low_address_bits  BENCH FAIL: read of 0x010: expected 00002b00, got 00007fff
    hrdata_ungated    BENCH FAIL: hrdata is 00000005 outside the data phase of a read

The copies take SEQ beats as not taken, take BUSY beats, treat an address
with low bits set as unmapped, and drive ``hrdata`` whenever no write is in
its data phase.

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

``signoff run signoff/fhtx.toml --only design,bench -j 1`` and then ``--only
mutants -j 2`` were run on the working tree with the new runs in design.json
(outside the repository, in a build folder). Mutant 24 is now caught, by the
run ``case=passlimit,ahb_edges,handoff_start``, and the other survivors are
those above::

    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 1055 s

.. list-table::
   :header-rows: 1

   * - Figure
     - b78c71e
     - working tree with the new runs
   * - all modules, caught
     - 26 of 30 (86.7 %), 3 equivalent
     - 27 of 30 (90.0 %), 3 equivalent
   * - control logic, caught
     - 18 of 20 (90 %), 1 equivalent
     - 18 of 20 (90 %), 1 equivalent
   * - survivors
     - 7, 17, 21, 24, 105, 108
     - 7, 17, 21, 105, 108

Sign-off still counts 7, 21 and 105 as survivors, since its own proof gives up
on them, and 108, which its start of all ones cannot reach. Not run here:
gatesim and coverage. Mutant 17 was proved equivalent later (Mutant 17 above),
and sign-off counts it as a survivor for the same reason as 7, 21 and 105.
