Release 1.1
===========

Run release-1.1 is the release run of fhtx 1.1: ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=11`` once, from a clean checkout of commit b9925eb with an empty build folder, on
the project's 15-core machine with the installed tools (signoff 1.6d). Nothing in the checkout
was changed while it ran. It started at 11:26:44 UTC on 2026-12-22 and ended at 15:18:23 UTC:
3 h 51 min 39 s of wall time, with a peak of 44.3 GB of resident memory (GNU time,
44,349,612 kB). The make target runs the flow to the routed database, the timing ECO (move
round, ECO round, hold round), the hand-off views, ``signoff run signoff/fhtx.toml --record``
on the ECO's database and then the project's own checks on the same database; any failure
fails it. Beside its sign-off, ``signoff run signoff/fhtx.toml --release -j 6 --out
build/signoff/release`` judged the same database in the same checkout.

The commits after b9925eb change documents and records only: the README, doc/integration.rst,
this file, runs/runs.csv, runs/signoff.csv (the run's own ``--record``) and the layout picture.
No design source, constraint or flow script changed.

Sign-off
--------

The closing lines of ``make signoff`` (``build/signoff/full``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1862 s
   PASS  mutants      2 of 2 items passed, 2555 s
   PASS  drc          3 of 3 items passed, 2572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=32998 synth_cells=1.0694e+05 die_area_um2=97419
            core_area_um2=92100 cell_area_um2=16352 wire_length_um=7.7299e+05 power_mw=135.98
            period_ns=0.904 setup_slack_ns=0.029996 hold_slack_ns=0.009231 timed_endpoints=65725
            exceptions=17 excepted_endpoints=9084 max_delays_ns=0.904 symbols_per_second=33515
            die_aspect=4
   SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The closing lines of the ``--release`` run (``build/signoff/release``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``figures`` line is wrapped here; the tool prints it on one line. The ``--record`` run wrote
runs/signoff.csv, committed after this run; it differs from release-1.0's in cell area, hold and
setup slack, power and wire length. The ``--release`` run started at 14:23:49 and ended at
15:06:44, before the ``--record`` run had written its file, so its 18 record items were
compared with runs/signoff.csv as committed at b9925eb (release-1.0's figures) and passed
within the record's tolerances. The goals now hold eight items, among them the hold slack at FF
of both modes against the specification's 6 ps margin (Clocking). Both runs list frozen,
antenna, rebuilt, levels and faults as not applicable, with the reasons the tool prints.

Before and after
----------------

Figures of release-1.0 are from runs/release-1.0.rst and its sign-off report; figures of
release-1.1 from this run's sign-off report (``build/signoff/full/report.json``), its own checks,
``scripts/hold_buffers.py`` and ``scripts/spare_report.tcl`` on the ECO's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (f036c19)
     - release-1.1 (b9925eb)
   * - Cells placed (sign-off)
     - 115,828
     - 119,629, of them 1,794 spare cells (1.50%)
   * - Standard-cell area (sign-off); utilization
     - 15,941.7 um2; 52.96%
     - 16,351.9 um2; 53.41% (spares 233.4 um2)
   * - Setup at SS, func / shift
     - +36.8 / +117.1 ps
     - +30.0 / +95.2 ps
   * - Hold at FF, func / shift
     - +2.6 / +2.6 ps
     - +9.2 / +9.2 ps (goal 6 ps)
   * - Hold at TT, func / shift
     - +9.8 / +9.8 ps
     - +13.4 / +13.4 ps
   * - Hold at SS, func / shift
     - +10.7 / +10.7 ps
     - +11.9 / +11.9 ps
   * - Hold buffers in the final database: all / scan / functional / both
     - 5,312 / 2,419 / 2,676 / 217
     - 6,983 / 3,854 / 2,883 / 246
   * - clk skew, project's clock-tree check (one corner a session)
     - 48.12 ps at SS, 46.37 ps at FF (both corners in one session)
     - 49.37 ps at SS, 45.29 ps at FF (limit 63 ps); hclk 22.55 and 15.13 ps
   * - clk insertion at SS (sign-off)
     - 424.0 ps
     - 477.9 ps
   * - Clock slew; port-register skew on clk (sign-off)
     - 42.0 ps; 14.0 ps
     - 47.5 ps; 18.3 ps at FF (limit 45.2 ps)
   * - Power at TT; clock network; leakage
     - 133.9 mW; 18.7 mW; 1.554 mW
     - 136.0 mW; 20.3 mW; 1.563 mW (spares 3.05 uW of the block's 1.524 mW at TT in
       ``scripts/spare_report.tcl``)
   * - IR drop, VDD / VSS
     - 1.12% / 1.31%
     - 1.26% / 1.41% (9.87 mV)
   * - Slew worst; capacitance worst (sign-off)
     - 285 ps; 15.0 fF
     - 280 ps (limit 320); 15.5 fF (limit 23.0)
   * - Wire length; vias
     - 766,574 um; 1,080,091
     - 772,990 um; 1,099,626
   * - Routing, DRC, LVS
     - 0 router violations; 0 judged DRC markers on 202 of 1,008 windows (67,979 not judged);
       LVS passes
     - 0 router violations; 0 judged DRC markers on 202 of 1,008 windows (68,489 in 18 rules not
       judged); LVS passes
   * - SLVT share
     - 11.8%
     - 11.7% of 119,629 cells
   * - Stage spread; fanout
     - 83.6 ps (limit 94.7); largest 24
     - 92.4 ps (limit 95.0 ps, 15% of precoder s3 at 633.0 ps); largest 24
   * - Latency L (gate-level run of the routed netlist)
     - 17 cycles
     - 17 cycles
   * - Scan
     - 8 chains, 15,694 flops
     - 8 chains, 15,694 flops, each shifts with its polarity; 276 spare flops off the chains,
       listed by the floorplan check
   * - Spare cells (floorplan check on the routed database)
     - none
     - 69 groups, 1,794 cells, 26 a group, every group of the mix; farthest register 34.2 um from
       a group (limit 40 um); spare flops 240 on clk, 36 on hclk
   * - Wall time; peak resident memory
     - 4 h 33 min; 46.0 GB
     - 3 h 52 min; 44.3 GB

Hold margin after each step
---------------------------

The flow's own timing (setup / hold, worst over the corners it loads):

.. list-table::
   :header-rows: 1

   * - Step
     - release-1.1
   * - timing ECO, estimated after repair with a 10 ps hold margin
     - +28.83 / -17.48 ps before repair; 635 hold buffers reported
   * - hold round, read on the ECO's routed extraction
     - +22.68 / -4.46 ps
   * - hold round, estimated after repair with a 12 ps margin
     - +22.68 / +12.00 ps; 559 hold buffers reported, 1,190 instances added, moved or resized
   * - hold round, routed and extracted (final report)
     - +22.07 / +7.87 ps
   * - sign-off, each corner alone
     - +30.0 ps setup at SS, +9.2 ps hold at FF in both modes

Hold buffers by the paths they delay (``scripts/hold_buffers.py``; a buffer counts as scan when
every end load behind it is a scan input):

.. list-table::
   :header-rows: 1

   * - Database
     - release-1.0: all / scan / functional / both
     - release-1.1: all / scan / functional / both
   * - clock tree
     - 4,424 / 1,822 / 2,407 / 195
     - 4,837 / 2,083 / 2,571 / 183
   * - routed base
     - 4,769 / 2,015 / 2,545 / 209
     - 5,158 / 2,254 / 2,701 / 203
   * - timing ECO, routed
     - 5,312 / 2,419 / 2,676 / 217
     - 5,793 / 2,777 / 2,793 / 223
   * - hold round, routed (final)
     - (none)
     - 6,983 / 3,854 / 2,883 / 246

Stages
------

Times are the flow's own (``Elapsed time`` of each step's log, or the log's last write), at
``FLOW_THREADS=11``. The ECO round's figures (skew after each balance round, 635 hold buffers,
1,987 instances, 3,198 nets) equal those of trial flow-route-9c (runs/flow-route.rst), which ran
the same scripts by hand on the same base database.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.1
   * - synthesis
     - 1.7 min
   * - floorplan, macros, taps, power grid
     - 1.8 min
   * - global placement, resizing, detailed placement
     - 6.8, 2.7 and 2.2 min
   * - clock tree and repair
     - 17.8 min
   * - global route
     - 10.6 min, no overflow
   * - detailed route
     - 31.4 min, 0 violations, 42.2 GB peak
   * - fill, final report
     - 4.0 min
   * - move round (4 tree buffers moved, 8 nets), its routing and extraction
     - 12:48 to 13:12 (router 21 min)
   * - timing ECO round, its routing and extraction
     - 13:12 to 13:49 (router 22 min, 40.6 GB peak); clk skew with the SDC's derates 172.3 to
       116.0 ps at SS, 107.0 to 95.6 ps at FF; 5 delay buffers
   * - hold round, its routing and extraction
     - 13:49 to 14:14 (router 21 min, 40.5 GB peak, 0 violations at the first attempt)
   * - ECO report, merge and hand-off views
     - 14:14 to 14:23
   * - sign-off (``--record``, six jobs)
     - SIGNOFF PASS, 28 checks passed; 43 min
   * - own checks (``make own-checks-routed``)
     - every check passes; about 12 min, to 15:18

Views
-----

``build/flow/results/asap7/fhtx/eco/views`` holds, from the ECO's database that sign-off judged:
``fhtx.gds`` (158 MB), ``fhtx.lef`` (41 kB), ``fhtx_ss.lib`` and ``fhtx_ff.lib`` (164 and
163 kB), ``fhtx_shift_ss.lib`` and ``fhtx_shift_ff.lib`` (176 and 175 kB), ``fhtx.v`` (15 MB),
``fhtx.spef`` (167 MB), ``fhtx_func.sdc`` and ``fhtx_shift.sdc`` (112 and 99 kB). Each Liberty
view was written in a session of its own. None is committed. Their contents were not read for
this record beyond their listing; the integration notes' view figures are still release-1.0's
where they name that run. ``make flow-image`` on the ECO's database drew runs/fhtx_routed.png.

What failed or went unchecked
-----------------------------

Nothing failed. What sign-off did not judge, and what passed with little margin:

- Not applicable in sign-off: frozen, antenna, rebuilt, levels and faults (the tool's reasons
  are printed with them).
- The DRC deck drew 202 of the die's 1,008 windows, so the rest of the die was not checked by
  it, and 68,489 markers in the 18 rules that stock blocks also break, as the tool says, are not
  judged.
- The ``--release`` run compared the record with release-1.0's runs/signoff.csv, since it ended
  before the ``--record`` run wrote the new one; a ``--release`` run against the committed
  release-1.1 record was not made.
- Setup at SS fell from +36.8 to +30.0 ps, and the stage spread is 92.4 ps against its 95.0 ps
  limit.
- Port-register skew on clk rose to 18.3 ps (limit 45.2 ps) and clock slew to 47.5 ps.
- The hold round's summary reports 559 hold buffers, while 1,190 hold cells were added by the
  two steps' count in the database (5,793 to 6,983); most of them delay scan shift paths. The
  gap between the repair's summary and the database was traced later: the 1,190 are the
  repair's own single buffers, and its counter stops at 559 (runs/hold-round.rst).
- Every SRAM figure (timing, power, IR drop, layout) rests on the kit's typical-only Liberty and
  LEF abstracts (doc/integration.rst, SRAM macros).
- Mutants 7, 17, 21, 105 and 108 survive in sign-off's own draw (sign-off's mutant check passes
  with them); 7, 17, 21 and 105 are proved equivalent and 108 is caught by the local run
  power_up, which sign-off's bench does not run (runs/mutants.rst).
- The latency check measures L only for PRBs read while the output FIFO is empty.
- The hand-off views were built but not read for this record; the integration notes' view
  figures (clock latencies, pin lists) were not refreshed from them.
- The routed balance's model of its delay buffers still errs late by about 5 to 10 ps per
  delayed leaf (runs/flow-route.rst, flow-route-9); 40 AHB pins have no arc in the Liberty
  views.
