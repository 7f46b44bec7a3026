==========================
Release 1.2 bench cases
==========================

These cases cover PEAKS_LEFT (0x054), the counter that release 1.2 adds as a
metal-only change. The patched generator (eco/bench.patch applied to
model/gen_cases.py) writes them with ``make eco-cases``, and
``make eco-cases-check`` fails when they, or any frozen case in tests/cases,
differ from what it writes. The file format is the one of tests/cases, with
two additions below.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - peaks_pl1
     - PL = 1 with low thresholds. Every antenna-symbol with a peak counts,
       including one with a single element above its threshold, and none
       without. A snapshot leaves the live count (6, then 10).
   * - peaks_frozen
     - PL = 5 with an allowance of 1, so every corrected PRB freezes in pass
       1 and each pass sends the values of pass 1. Sixteen drops, four counts.
   * - peaks_mix
     - PL = 3 with commits in passes 3, 3, 1 and 2. Only the antenna that
       keeps its peaks to pass 3 counts. The one that clears its last peak in
       pass 3 commits at PL without a count.
   * - peaks_race
     - Snapshots stepped across the cycle of each count of six PL = 1
       symbols. Each read may return the count before or after that
       antenna-symbol (see below).
   * - peaks_reset_main
     - ``rst_n`` alone while a symbol counts. A read of 0x054 in the first
       ``hclk`` cycle after the release returns the last snapshot, the count
       starts again from zero, and a snapshot asked for under ``rst_n`` copies
       the cleared count.
   * - peaks_reset_fabric
     - ``hresetn`` alone over the counts of antennas 1 and 2 of a symbol. A
       read in the first cycle after the release returns zero, and the next
       snapshot returns the full count (8).
   * - ahb_edges
     - The frozen ahb_edges with 0x054 as a counter (0x058 is the unlisted
       word now), then a snapshot of 4 read back to back over the edge that
       loads it, and writes of every size that leave it.
   * - peaks_wrap
     - The wrap from 65,535 to 0, from a live count of 65,533 that DEPOSIT
       sets. Only ``make eco-wrap`` runs it.

DEPOSIT and the new BUS bit
===========================

Command 0x0B (DEPOSIT), bits 15 to 0: the live PEAKS_LEFT count. The bench
asks for it between symbols, and the module of tb/fhtx_peaks_probes.sv, bound
in for the local runs only, writes it into ``u_sequencer.peaks_left_q``.
Without that module the run fails.

BUS bit 66: the read starts a new snapshot for the rule of bit 65, so that a
later read may again return its first value. peaks_race sets it on every
read of 0x054.

Why the wrap is deposited
=========================

Counting from zero takes 65,536 counts, four for each PL = 1 symbol, so
16,384 symbols of about 6,600 cycles, or about 108 million cycles. The
patched bench runs 110,000 to 127,000 cycles a second with the engine busy
(peaks_frozen: 58 us of simulated time in 0.51 s), so such a run would take
about 15 minutes, against 40 s for all twelve sign-off runs together. Each
symbol also needs a grid message of 1,912 beats, 31 million program lines in
all, where the bench holds 262,144. peaks_wrap therefore deposits 65,533 and
checks 65,535, 0 and 4 through snapshots read over AHB.

The race
========

The ``clk`` side copies the counters a few cycles after the SNAPSHOT write,
at a point that the ``hclk`` phase moves. peaks_race places its writes
1,637 to 1,642 cycles after each strobe, close to the first count, and steps
them by two cycles an antenna-symbol. Run with ``+race_check`` (local runs
errors_peaks and peaks_race), the probe checks that every copy takes the
count from before its edge and that at least one copy falls in the cycle of
a count. On the patched RTL three of them do, in both runs.
