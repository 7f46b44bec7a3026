Release 1.0
===========

Run release-1.0 is the release run of fhtx: ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=11`` once, from a clean checkout of commit f036c19 with an empty build folder,
on the project's 15-core machine with the installed tools (signoff 1.6d). Nothing in the
checkout was changed while it ran. It started at 11:15:46 UTC on 2026-12-21 and ended at
15:48:35 UTC: 4 h 32 min 49 s of wall time, with a peak of 46.0 GB of resident memory (GNU
time), in the timing ECO's detailed routing. The make target runs the flow to the routed
database, the timing ECO, the hand-off views, ``signoff run signoff/fhtx.toml --record`` on the ECO's
database and then the project's own checks on the same database; any failure fails it.
Beside its sign-off, ``signoff run signoff/fhtx.toml --release -j 6 --out
build/signoff/release`` judged the same database in the same checkout.

The commits after f036c19 change documents, records under runs/, comments in
``scripts/sims.mk`` and ``scripts/formal/mutants.py``, and add
``scripts/clock_view_latency.tcl``, which no build step reads: the README,
doc/integration.rst, this file, runs/runs.csv, runs/ci.rst, runs/signoff.csv (the run's own
``--record``) and the layout picture. No design source, constraint or flow script changed.

Sign-off
--------

The closing lines of ``make signoff`` (``build/signoff/full``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1519 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  gatesim      24 of 24 items passed, 2167 s
   PASS  routing      6 of 6 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 3290 s
   PASS  drc          3 of 3 items passed, 3394 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=32998 synth_cells=1.0694e+05 die_area_um2=97419
            core_area_um2=92100 cell_area_um2=15942 wire_length_um=7.6657e+05 power_mw=133.87
            period_ns=0.904 setup_slack_ns=0.036761 hold_slack_ns=0.002581 timed_endpoints=65725
            exceptions=17 excepted_endpoints=9084 max_delays_ns=0.904 symbols_per_second=33515
            die_aspect=4
   SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The closing lines of the ``--release`` run (``build/signoff/release``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3387 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``figures`` line is wrapped here; the tool prints it on one line. The ``--record`` run
wrote runs/signoff.csv, and the file it wrote is the same, byte for byte, as the one committed
at f036c19 (from flow-route-7). The ``--release`` run compared its 18 record items with
runs/signoff.csv in the same checkout and passed. Both runs ended within a minute of each other,
so which of the two writes of that file it read was not established; their contents are equal. Sign-off took 57 minutes at six jobs, the ``--release`` run beside
it 57 minutes at six jobs. Both runs list frozen, antenna, rebuilt, levels and faults as not
applicable, with the reasons the tool prints: the configuration freezes nothing, the kit has no
antenna rules, no rebuilt view is listed, no macro is a hardened block with a GDS and no
netlist, and no fault is listed for this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - release-1.0
   * - Setup at SS, 5% OCV, extracted
     - 904 ps, WNS >= 0
     - func +36.8 ps (``u_loader.grid_write_bank_q`` to the address of grid macro ``u_g1``), shift +117.1 ps; every mode and corner passes
   * - Hold
     - WNS >= 0
     - +2.6 ps at FF in both modes (a clone of ``u_lane0.valid_s1_q`` into ``u_compressor.collect_q[5][13]``), +10.7 ps at SS
   * - Throughput, symbols per second
     - symbol_cycles <= 39,456; >= 28,000
     - symbol_cycles 32,998; 33,515 symbols per second
   * - Latency L
     - <= 28 cycles (17 in the specification)
     - 17 cycles for all 9 PRBs read with the FIFO empty, in a gate-level run of the routed netlist; 11 register stages from every grid macro to ``fh_data``
   * - Cells
     - 100,000 planned; 1.5 times in synthesis at most
     - 106,938 synthesized; 115,828 placed with buffers
   * - SLVT share
     - <= 35%
     - 11.8% of 115,828 cells
   * - Stage spread
     - within 15% of the slowest stage
     - 83.6 ps against 94.7 ps (15% of precoder s2 at 631.5 ps)
   * - Fanout of precoder and lane registers
     - <= 24 loads
     - largest 24 over 6,669 registers
   * - Clock skew and insertion
     - clk 63 ps, hclk 175 ps
     - clk 48.12 ps at SS (402.49 to 450.61 ps), 46.37 ps at FF; hclk 16.98 and 10.87 ps
   * - Clock slew, port-register skew
     - sign-off's limits
     - clock slew 42.0 ps; port-register skew 14.0 ps on clk (limit 45.2 ps), 3.1 ps on hclk
   * - Utilization
     - 53% at RTL freeze
     - 52.96% (16,097 um2 of cells and taps, 32,682 um2 of macros) on the 624.24 x 156.06 um die
   * - Power, static IR drop
     - drop <= 3%
     - 133.9 mW (clock network 18.7 mW, SRAM 75.4 mW of it an estimate); IR drop 1.12% on VDD, 1.31% on VSS
   * - Routing, DRC, LVS
     - clean
     - router's checker 0 violations, no open or short; DRC deck 0 judged markers on the 202 of 1,008 windows it drew (67,979 markers in the 17 rules that stock blocks also break are not judged); LVS passes
   * - Slew, capacitance
     - Liberty and SDC limits
     - slew worst 285 ps (limit 320 ps), capacitance worst 15.0 fF (limit 23.0 fF); every port has its buffer
   * - RTL comparison, equivalence
     - every register paired
     - all 102 outputs, 20,167 of 20,171 next states proved (4 rest on 64 random runs of 20,000 cycles, with no difference), every clock, reset and macro input proved
   * - Bench, coverage, mutants, gate-level runs
     - pass
     - bench passes; lines 98.1%, branches 96.8%; mutants 27 of 30 caught (90.0%, control 90.0%); every gate-level run passes on the synthesized and the routed netlist, which are proved equal
   * - Scan
     - every flop on a chain
     - 8 chains, 15,694 flops, each shifts with its polarity
   * - Four-state reset
     - control outputs known after reset
     - control outputs known at every checked edge; registers read as reset

Stages
------

Times are the flow's own (``Elapsed time`` of each step's log, or the log's last write),
at ``FLOW_THREADS=11``. Every figure of the steps up to the routed database matches
flow-route-7 (runs/flow-route.rst), whose flow inputs are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.0
   * - synthesis
     - 106,948 cells (2.6 min)
   * - floorplan, macros, taps, power grid
     - 2.7 min
   * - global placement and its hook, resizing, detailed placement
     - 8.4, 4.6 and 4.5 min
   * - clock tree and repair
     - 2 registers moved off trunks, 0 left; 88 delay buffers between sibling subtrees; leaves
       sized in three rounds (921, 401 and 25 resized) with 1,141 delay buffers in front of
       early leaves; +7.06 / +6.39 ps after repair (27.6 min)
   * - global route
     - no overflow; +0.72 / +8.91 ps after repair, no slew or capacitance violation (15.2 min)
   * - detailed route
     - 0 violations; 48.0 min, 42.4 GB peak
   * - fill, final report
     - 6.1 min
   * - timing ECO
     - routed clock balance (clk skew with the SDC's derates 148.2 to 99.4 ps at SS, 96.9 to
       78.7 ps at FF, 8 delay buffers); 543 hold buffers; 2,482 instances added, moved or
       resized; detailed route again 0 violations, 47.4 min at 44.9 GB peak; setup +36.76 ps,
       hold +2.58 ps (the flow's own timing); 67 min in all
   * - ECO report and merge
     - 6.7 min
   * - hand-off views
     - 4.4 min
   * - sign-off (``--record``, six jobs)
     - SIGNOFF PASS, 28 checks passed; 57 min (14:37 to 15:34)
   * - own checks (``make own-checks-routed``)
     - every check passes (figures above); 14 min

Views
-----

``build/flow/results/asap7/fhtx/eco/views`` holds, from the ECO's database that sign-off
judged: ``fhtx.gds`` (155 MB), ``fhtx.lef`` (41 kB), ``fhtx_ss.lib`` and ``fhtx_ff.lib``
(163 kB each), ``fhtx.v`` (14 MB), ``fhtx.spef`` (164 MB), ``fhtx_func.sdc`` and
``fhtx_shift.sdc`` (114 and 110 kB). None is committed. For doc/integration.rst the LEF was read
for the outline, the pins by edge and layer (252 signal pins; 70 north and 68 south on M5, 114
west on M4), the 28 M9 straps of each supply and the obstruction (M1 to M9, x = 0 to 615.6 um,
full height); the two Liberty views for the clock tree paths (``clk`` 354.7 to 401.7 ps at SS
and 214.3 to 259.4 ps at FF) and the ``rst_n`` arc (-219.2 and -142.1 ps); and the SPEF was
compared with sign-off's SS extraction (``build/signoff/full/parasitics/SS.spef``): the two
differ only in the ``*DATE`` line. ``scripts/clock_view_latency.tcl`` gave, on the ECO's
database and SPEF with one corner loaded, the four settings of the integration notes' second
clock table, and ``make flow-image`` on the ECO's database drew a picture byte for byte equal
to runs/fhtx_routed.png.

What failed or went unchecked
-----------------------------

Nothing failed. What sign-off did not judge, and what passed with little margin:

- Not applicable in sign-off: frozen, antenna, rebuilt, levels and faults (the tool's
  reasons are under Sign-off).
- The DRC deck drew 202 of the die's 1,008 windows, so the rest of the die was not checked
  by it, and 67,979 markers in the 17 rules that stock blocks also break, as the tool says, are not
  judged.
- Hold at FF is +2.6 ps, on a clone of ``u_lane0.valid_s1_q`` into the compressor's
  collection registers. The sign-off command's help on closing reports hold inside a block
  4 to 6 ps worse in a parent's flat timing than alone, so the margin is thin.
- Every SRAM figure (timing, power, IR drop, layout) rests on the kit's typical-only Liberty
  and LEF abstracts (doc/integration.rst, SRAM macros).
- Mutant 17 survives, without a proof or a run that sees it (runs/mutants.rst).
- The project's clock-tree check loads SS and FF in one session, and its FF figures read
  6 to 7 ps below those of a session with FF alone (doc/integration.rst, Clocks); the cause
  was not traced. The ECO's clock balance sizes the tree on late arrivals at the slow corner
  and only reports the fast corner's skew.
- The latency check measures L only for PRBs read while the output FIFO is empty; PRBs read
  while the framer stalls arrive later by design.
- The clock tree carries 1,141 delay buffers in front of early leaves, and the clock network
  takes 18.7 mW of the 133.9 mW.
- Of the hand-off views, the GDS, netlist and SDC views were built but not read for the
  integration notes.
