Release 1.1.1
=============

Run release-1.1.1 signs off the layout of release 1.1.1, the RTL of commit fc3ae57 in which no
flop of the synthesized netlist misses every output port and macro input (runs/dead-flops.rst).
Run rebuild-1 built that layout: ``make eco FLOW_THREADS=11`` once, from a clean checkout of
commit fc3ae57 with an empty build folder, to the timing ECO's final database and GDS
(runs/rebuild-1.rst). Release-1.1.1 then ran, in a checkout of commit 2f474d9 on rebuild-1's
build folder, the steps that ``make signoff`` runs after the ECO:

- ``make views-only FLOW_THREADS=4``, the hand-off views, 00:37 to 00:45 UTC on 2026-12-24;
- ``signoff run signoff/fhtx.toml --record -j 6 --out build/signoff/full``, 00:37 to 01:22;
- ``make own-checks-routed``, the project's own checks, 00:41 to 00:56;
- ``signoff run signoff/fhtx.toml --release -j 12 --out build/signoff/release``, after the
  ``--record`` run had written runs/signoff.csv, 01:30 to 01:56.

The commits from fc3ae57 to 2f474d9 change documents, records, the bench's make target and
the CI's sign-off target only. No design source, constraint, flow script or sign-off
configuration changed, so the flow, the views and both sign-off runs read what fc3ae57 holds.
The machine and tools were the project's 15-core machine with signoff 1.6d. Beside the runs
above, only read-only sessions ran on the same database: the reset-window probe of
runs/port-timing.rst, the reports named below, and the reads of the views and
``scripts/clock_view_latency.tcl`` for the integration notes.

Sign-off
--------

The closing lines of the ``--record`` run (``build/signoff/full``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2638 s
   PASS  drc          3 of 3 items passed, 2719 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=32998 synth_cells=1.0457e+05 die_area_um2=97419
            core_area_um2=92100 cell_area_um2=16183 wire_length_um=7.725e+05 power_mw=134.97
            period_ns=0.904 setup_slack_ns=0.015658 hold_slack_ns=0.009845 timed_endpoints=65721
            exceptions=17 excepted_endpoints=9086 max_delays_ns=0.904 symbols_per_second=33515
            die_aspect=4
   SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The closing lines of the ``--release`` run (``build/signoff/release``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1394 s
   PASS  rtl          7 of 7 items passed, 1409 s
   PASS  routing      6 of 6 items passed, 1540 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``figures`` line is wrapped here; the tool prints it on one line. The ``--record`` run wrote
runs/signoff.csv, which differs from release-1.1's in cell area, excepted and timed endpoints,
hold and setup slack, power, synthesized cells and wire length.
The ``--release`` run started after that file was written, so its 18 record items compared
this run's figures with release-1.1.1's own record, and every one matched it.

Before and after
----------------

Figures of release-1.1 are from runs/release-1.1.rst. Figures of release-1.1.1 are from this
run's sign-off report (``build/signoff/full/report.json``), the own checks, and
``scripts/hold_buffers.py`` and ``scripts/spare_report.tcl`` (at TT) on the ECO's final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1 (b9925eb)
     - release-1.1.1 (fc3ae57)
   * - Synthesized cells (sign-off); flops
     - 106,938; 16,036
     - 104,569; 15,710
   * - Cells placed (sign-off)
     - 119,629, of them 1,794 spare cells (1.50%)
     - 117,041, of them 1,742 spare cells (1.49%)
   * - Standard-cell area (sign-off); utilization
     - 16,351.9 um2; 53.41% (spares 233.4 um2)
     - 16,182.5 um2; 53.22% (spares 226.6 um2)
   * - Setup at SS, func / shift
     - +30.0 / +95.2 ps
     - +15.7 / +71.6 ps
   * - Hold at FF, func / shift
     - +9.2 / +9.2 ps (goal 6 ps)
     - +9.8 / +9.8 ps (goal 6 ps)
   * - Hold at TT, func / shift
     - +13.4 / +13.4 ps
     - +10.9 / +10.9 ps
   * - Hold at SS, func / shift
     - +11.9 / +11.9 ps
     - +11.0 / +11.0 ps
   * - Hold buffers in the final database: all / scan / functional / both
     - 6,983 / 3,854 / 2,883 / 246
     - 6,482 / 2,920 / 3,338 / 224
   * - clk skew, project's clock-tree check (one corner a session)
     - 49.37 ps at SS, 45.29 ps at FF (limit 63 ps); hclk 22.55 and 15.13 ps
     - 46.77 ps at SS, 56.20 ps at FF (limit 63 ps); hclk 15.66 and 9.77 ps
   * - clk insertion at SS (sign-off's mean arrival)
     - 477.9 ps
     - 454.4 ps
   * - Clock slew; port-register skew on clk (sign-off)
     - 47.5 ps; 18.3 ps at FF (limit 45.2 ps)
     - 43.9 ps; 16.4 ps at FF in shift mode, 10.6 ps in functional mode (limit 45.2 ps)
   * - Power at TT; clock network; leakage
     - 136.0 mW; 20.3 mW; 1.563 mW
     - 135.0 mW; 19.5 mW; 1.556 mW (spares 2.96 uW of the block's 1.519 mW at TT in
       ``scripts/spare_report.tcl``)
   * - IR drop, VDD / VSS
     - 1.26% / 1.41% (9.87 mV)
     - 1.06% / 1.22% (8.54 mV)
   * - Slew worst; capacitance worst (sign-off)
     - 280 ps (limit 320); 15.5 fF (limit 23.0)
     - 288 ps at FF (limit 320); 15.7 fF (limit 23.0)
   * - Wire length; vias
     - 772,990 um; 1,099,626
     - 772,497 um; 1,088,300
   * - Routing, DRC, LVS
     - 0 router violations; 0 judged DRC markers on 202 of 1,008 windows (68,489 in 18 rules not
       judged); LVS passes
     - 0 router violations; 0 judged DRC markers on 202 of 1,008 windows (69,355 in 17 rules not
       judged); LVS passes
   * - Mutants, all / control (sign-off's draw)
     - 90.0% / 90.0%
     - 93.3% (28 of 30) / 90.0% (18 of 20)
   * - SLVT share
     - 11.7% of 119,629 cells
     - 11.2% of 117,041 cells
   * - Stage spread; fanout
     - 92.4 ps (limit 95.0 ps, 15% of precoder s3 at 633.0 ps); largest 24
     - 82.8 ps (limit 94.4 ps, 15% of lane s1 at 629.5 ps); largest 24
   * - Latency L (gate-level run of the routed netlist)
     - 17 cycles
     - 17 cycles
   * - Scan
     - 8 chains, 15,694 flops, each shifts with its polarity; 276 spare flops off the chains
     - 8 chains [2177, 2178, 2177, 2178, 2177, 2178, 2178, 451], 15,694 flops, each shifts with
       its polarity; 237 clones beside them; 268 spare flops off the chains
   * - Spare cells (floorplan check on the routed database)
     - 69 groups, 1,794 cells, 26 a group, every group of the mix; farthest register 34.2 um from
       a group (limit 40 um); spare flops 240 on clk, 36 on hclk
     - 67 groups, 1,742 cells, 26 a group, every group of the mix; farthest register 35.0 um from
       a group (limit 40 um); spare flops 244 on clk, 24 on hclk (at least 24)
   * - Wall time; peak resident memory
     - 3 h 52 min; 44.3 GB (``make signoff``)
     - 4 h 55 min; 42.4 GB (rebuild-1's ``make eco``), then 45 min of sign-off

The flops that reached no output port and no macro input were never in release 1.1's layout,
since the floorplan step removed them, so the 2,369 fewer synthesized cells do not show as fewer
placed logic cells one for one. The placed count fell by 2,588, of which 501 are hold buffers
and 52 spare cells, and the rest is placement and repair on a new run.

Setup at SS fell from +30.0 to +15.7 ps. The worst path is ``u_loader.hold_valid_q`` to the
enable of ``u_loader_gate.u_icg`` (17 loads on ``QN``), which also heads the flow's final
report at +15.66 ps. It meets, and nothing was done to it. The ``clk`` skew at FF rose from
45.29 to 56.20 ps, within the specification's 63 ps, with ``u_sequencer.wait_q[0]`` the latest
sink.

Hold margin after each step
---------------------------

The flow's own timing (setup / hold, worst over the corners it loads), from the ECO logs and
the final report (``build/flow/logs/asap7/fhtx/eco``, ``reports/asap7/fhtx/eco/6_finish.rpt``):

.. list-table::
   :header-rows: 1

   * - Step
     - release-1.1
     - release-1.1.1
   * - timing ECO, on the routed base's extraction before repair
     - +28.83 / -17.48 ps; 635 hold buffers inserted
     - +14.97 / -14.39 ps; 585 hold buffers inserted
   * - hold round, read on the ECO's routed extraction
     - +22.68 / -4.46 ps
     - +10.92 / +1.69 ps
   * - hold round, estimated after repair with a 12 ps margin
     - +22.68 / +12.00 ps; 559 hold buffers reported
     - +10.92 / +12.00 ps; 830 hold buffers reported
   * - hold round, routed and extracted (final report)
     - +22.07 / +7.87 ps
     - +15.66 / +7.71 ps
   * - sign-off, each corner alone
     - +30.0 ps setup at SS, +9.2 ps hold at FF in both modes
     - +15.7 ps setup at SS, +9.8 ps hold at FF in both modes

Hold buffers by the paths they delay (``scripts/hold_buffers.py``; a buffer counts as scan when
every end load behind it is a scan input):

.. list-table::
   :header-rows: 1

   * - Database
     - release-1.1: all / scan / functional / both
     - release-1.1.1: all / scan / functional / both
   * - clock tree
     - 4,837 / 2,083 / 2,571 / 183
     - 4,601 / 1,526 / 2,915 / 160
   * - routed base
     - 5,158 / 2,254 / 2,701 / 203
     - 5,067 / 1,720 / 3,144 / 203
   * - timing ECO, routed
     - 5,793 / 2,777 / 2,793 / 223
     - 5,652 / 2,161 / 3,278 / 213
   * - hold round, routed (final)
     - 6,983 / 3,854 / 2,883 / 246
     - 6,482 / 2,920 / 3,338 / 224

The hold round's 830 buffers are the difference between the last two rows, so its count and
the database agree this time. The stages and their times are in runs/rebuild-1.rst.

Views
-----

``build/flow/results/asap7/fhtx/eco/views`` holds, from the ECO's database that sign-off judged:
``fhtx.gds`` (156 MB, the same bytes as ``6_final.gds``), ``fhtx.lef`` (41 kB), ``fhtx_ss.lib``
and ``fhtx_ff.lib`` (164 and 163 kB), ``fhtx_shift_ss.lib`` and ``fhtx_shift_ff.lib`` (175 kB
each), ``fhtx.v`` (14 MB), ``fhtx.spef`` (165 MB), ``fhtx_func.sdc`` and ``fhtx_shift.sdc`` (102
and 104 kB). Each Liberty view was written in a session with its corner alone loaded. None is
committed. For the integration notes the LEF was read for the outline, pins, straps and
obstructions, the four Liberty views for their clock tree paths, the functional ones for the
``rst_n`` arc and the shift ones for which scan ports have arcs, and the SPEF was compared with
sign-off's extraction (the same apart from its date line). The netlist and SDC views were not
read. ``make flow-image`` on the ECO's database drew runs/fhtx_routed.png.

What failed or went unchecked
-----------------------------

Nothing failed. What sign-off did not judge, and what passed with little margin:

- Not applicable in sign-off: frozen, antenna, rebuilt, levels and faults (the tool's reasons
  are printed with them).
- The DRC deck drew 202 of the die's 1,008 windows, so the rest of the die was not checked by
  it, and 69,355 markers in the 17 rules that stock blocks also break, as the tool says, are not
  judged.
- Release-1.1.1 is not one ``make signoff`` from a clean checkout: the flow ran as rebuild-1
  (``make eco``), and the views, sign-off and own checks ran afterwards on its build folder, in
  a checkout whose differences from fc3ae57 touch no input of those steps.
- rebuild-1's hold round routed every signal net again at its third attempt after two stops at
  DRT-1231, so its wiring is not the kept wiring of the rest (runs/rebuild-1.rst).
- Setup at SS is +15.7 ps, half of release-1.1's, and the ``clk`` skew at FF is 56.20 ps against
  63 ps.
- Every SRAM figure (timing, power, IR drop, layout) rests on the kit's typical-only Liberty and
  LEF abstracts (doc/integration.rst, SRAM macros).
- Mutants 17, 21, 105 and 108 survive in sign-off's own draw (sign-off's mutant check passes
  with them); 17, 21 and 105 are proved equivalent and 108 is caught by the local run power_up,
  which sign-off's bench does not run (runs/mutants.rst).
- The RTL comparison rests on 64 random runs for 4 of 53,132 compare points
  (``u_update.square_q``), as in release 1.1.
- The latency check measures L only for PRBs read while the output FIFO is empty.
- The netlist and SDC views were built but not read.
- The Regions table of the specification (Floorplan) gives release-1.0's placement, and was not
  measured again on this database.
