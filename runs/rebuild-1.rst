==========================================
rebuild-1: the layout of the mended RTL
==========================================

Run rebuild-1 builds release 1.1.1's layout: ``make eco FLOW_THREADS=11``
from a clean checkout of commit fc3ae57 with an empty build folder (the RTL
without the flops that reach nothing, runs/dead-flops.rst), on the project's
15-core machine. It started at 18:39:33 UTC on 2026-12-23 and ended at
23:34:40 with exit 0, after 4 h 55 min of wall time with a peak of 42.4 GB
(GNU time, 42,386,968 kB). It wrote the timing ECO's final database and GDS
(``build/flow/results/asap7/fhtx/eco``). The working session then had to
stop, so no sign-off, no hand-off view and none of the project's own checks
ran on that database. Release 1.1.1 is not signed off.

Stages
======

Wall time and peak memory from the stage logs, beside release-1.1's:

.. list-table::
   :header-rows: 1

   * - Stage
     - rebuild-1
     - release-1.1
   * - synthesis
     - 2.2 min
     - 1.7 min
   * - floorplan, macros, taps, power grid
     - 1.9 min (floorplan)
     - 1.8 min
   * - global placement, resizing, detailed placement
     - 9.0, 3.7 and 2.8 min
     - 6.8, 2.7 and 2.2 min
   * - clock tree and repair
     - 24.9 min
     - 17.8 min
   * - global route
     - 19.9 min, no overflow
     - 10.6 min, no overflow
   * - detailed route
     - 40.2 min, 0 violations, 42.4 GB peak
     - 31.4 min, 0 violations, 42.2 GB peak
   * - fill, final report
     - 5.8 min
     - 4.0 min
   * - move round and its routing
     - 20:34 to 21:07 (5 tree buffers moved, 10 nets; 0 violations at the
       first attempt)
     - 12:48 to 13:12 (4 tree buffers)
   * - timing ECO round and its routing
     - 21:07 to 21:56 (no setup violation; 585 hold buffers, 1,827
       instances; 0 violations at the first attempt)
     - 13:12 to 13:49 (635 hold buffers, 1,987 instances)
   * - hold round and its routing
     - from 21:56 (830 hold buffers by the round's count on 836 endpoints);
       the first and second routing attempts stopped with DRT-1231, and the
       third routed every signal net again, 0 violations at 23:29; final
       report and GDS to 23:34
     - 13:49 to 14:14 (559 by its count, 1,190 cells; 0 violations at the
       first attempt)

Figures of the flow
===================

These are the flow's own figures, with both corners in one session and the
flow SDC, not sign-off's.

- Synthesis: 104,567 cells and 15,710 flops. The floorplan's
  ``eliminate_dead_logic`` removed nothing ("Removed 0 unused instances").
  Scan swap: 15,694 flops, 14 synchronizer flops kept off.
- Spare cells: 1,742 cells in 67 groups (58 on the grid, 6 in the register
  port's area on ``hclk``, 3 beside registers out of reach), against 1,794 in
  69 groups in release-1.1, since the groups follow the placement.
- Global route, after repair: worst setup slack -60.3 ps (TNS -2,279 ps),
  hold +2.3 ps. The worst path of the global-route report is ``scan_en``
  into ``u_cfg_handoff.held_q[155]`` SE under the flow SDC's 904 ps bound
  (-93.6 ps), and the worst functional one
  ``u_loader.grid_write_bank_q`` to ``u_sequencer.new_slot_q[0]``
  (-14.8 ps).
- Routed base database, extracted: worst setup slack +11.95 ps, TNS 0.
- Timing ECO: ``clk`` skew with the SDC's derates from 180.3 to 106.8 ps at
  SS and from 118.9 to 102.4 ps at FF (release-1.1: 172.3 to 116.0 and
  107.0 to 95.6 ps), 6 delay buffers; no setup violation on the routed
  extraction.
- Hold round, estimated: setup +10.92 ps, hold +12.00 ps with its margin.
- Timing ECO's final database, extracted: worst setup slack +15.66 ps, TNS
  0, in the flow's final report.

The hold round's routing met ``DRT-1231`` (a pin without an access point)
twice, each time in the router's second optimization iteration and on a pin
of a net that the round had not touched::

    [ERROR FLW-0994] ECO: routing attempt 1 stopped at pin u_compressor.u_fifo.store_q\[29\]\[47\]$_DFFE_PP_/D; net _016729_ listed for the next attempt
    [ERROR FLW-0994] ECO: routing attempt 2 stopped at pin u_evm.entry_data_q\[13\]$_DFF_P_/D; net corr_new\[13\] listed for the next attempt
    [WARNING FLW-0989] ECO: routing attempt 3 of 3, all 112873 wired signal nets unwired

Both attempts had 1,253 violations after the initial routing and 179 and 183
after the first optimization iteration, and each took about 28 minutes to
fail. ``flow/scripts/eco_route.tcl`` unwires one listed net for each new
attempt, so two such pins used up the attempts, and the third fell back to
routing every signal net again, as release-1.0's ECO did. Release-1.1's hold
round routed its 1,190 cells at the first attempt. A next build could list
every pin of the changed region that has no access point before the first
attempt and unwire those nets together; this was not tried.

What is open
============

- Sign-off of release 1.1.1, whole and with ``--release`` after
  ``--record``, the hand-off views and the project's own checks on its timing
  ECO's database did not run in this run. Run release-1.1.1 ran them later on
  this run's build folder (runs/release-1.1.1.rst).
- The third routing attempt routed every signal net again (24,502
  violations after the initial routing, 0 after the stubborn-tiles
  iteration), so the hold round's wiring is not the kept wiring of the rest
  that the flow aims at. Sign-off's figures of that database were not seen.
