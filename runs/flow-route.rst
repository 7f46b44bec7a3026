Routing runs
============

Run flow-route-1 took the RTL of commit b78c71e from synthesis through detailed placement, the
clock tree, global routing and into detailed routing, with the scripts of commit 31a6f11, at
8 threads up to the clock tree and 14 from global routing on. Run flow-route-2 restarted from
flow-route-1's placed database with the SRAM clock buffers of commit ac5828f. Its first global
route was stopped in pin access when the machine ran short of memory beside flow-route-1's
detailed routing (41 GB), and it was run again at 10 threads once that had been stopped. Timing is the flow's own (functional constraints with the scan controls free,
SS for setup and FF for hold, 5% OCV, placement or global-route parasitics), not sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-route-1
     - flow-route-2
   * - placed (ideal clocks)
     - WNS +80.2 ps, TNS 0; 102,969 cells, 14,565 um2; utilization 52.40%; SLVT 12.8%
     - same database
   * - before the tree
     - 128 registers cloned into 233 clones, none left over 24 loads; WNS +15.6 ps
     - same
   * - after the tree, before repair
     - setup -7.4 ps, hold -204.0 ps
     - setup +5.8 ps, hold -76.3 ps
   * - after repair at SS and FF
     - setup +2.3 ps, hold +9.9 ps; 9,057 hold buffers
     - setup +5.8 ps, hold +7.9 ps; 7,591 hold buffers
   * - global route
     - no overflow, 11% of the track capacity used (M2 25%); after repair setup -219.7 ps
       (TNS -4,022 ps) on the east correction macros' read data, hold +10.0 ps
     - no overflow; 8 setup endpoints before repair, WNS +3.4 ps after it; hold repair of
       431 endpoints was still running when this record was written
   * - detailed route
     - 28,628 violations after the first of its iterations (30 min, 41 GB), mostly M2
       end-of-line keep-out (8,694), M2 shorts (2,749) and M3 spacing; the second iteration
       had reached 15,527 violations at half way, after 12 minutes, when the run was stopped
       to free the machine for the CI run
     - not started

The clock tree check (``scripts/check_clock_tree.py``) on flow-route-1's tree with placement
parasitics put the ``clk`` sinks between 390 and 753 ps at SS. The latest sinks were the east
correction macros: their clock pins hung on a tree net whose nearest leaf buffer stood 103 and
124 um away, and that wire made them late by about 300 ps. This is what failed their read
paths at global route and held hold repair at -107 ps on their address pins. flow-route-2
gives each macro a clock buffer beside its pin: the hold miss before repair fell from -204 to
-76 ps, repair needed 7,591 hold buffers instead of 9,057, and setup stayed positive. At
global route the correction macros' read paths no longer fail, and setup closes after repair.

Routed: flow-route-3
--------------------

flow-route-1 showed why detailed routing did not converge. At a target density of 0.62 the
placer packed all logic into the west half and left the band between the east macro stacks
nearly empty, so the west rows ran far above the 52% average and the hold buffers landed there
too. Run flow-route-3 took the RTL of b78c71e from synthesis to GDS with the scripts of commit
1bcc7f3, which changed three things:

- a target density of 0.50 over cells padded by one site on each side, in global and detailed
  placement, which spreads the logic over about three quarters of the free core;
- global-route adjustments of 0.50 on M2 and 0.35 on M3 (0.25 elsewhere), set only in the hook
  before global routing so that the placer does not see them;
- nothing else: the tree, cloning and repair scripts are those of flow-route-2.

It ran at 14 threads on an otherwise idle machine up to detailed routing. Figures are the
flow's own timing (functional constraints with the scan controls free, SS for setup, FF for
hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-route-1 (density 0.62)
     - flow-route-3 (density 0.50, padded)
   * - placed
     - WNS +80.2 ps; 102,969 cells; 52.40%
     - WNS +67.7 ps; 103,438 cells, 14,618 um2; 52.46%; stage spread 139.3 ps
   * - tree and repair
     - +2.3 / +9.9 ps; 9,057 hold buffers
     - +14.8 / +8.6 ps; 235 clones of 131 registers; 7,898 hold buffers
   * - global route
     - no overflow; M2 25% of its tracks
     - no overflow; M2 32.6% of the tracks left to it, 13.5% of all; 968 mm; after repair
       +0.99 / +7.36 ps (481 hold buffers)
   * - detailed route
     - 28,628 violations after iteration 0 (30 min), stopped
     - 22,208 after iteration 0 (14 min), 0 after iteration 8; 43 min, 43.5 GB peak; 766 mm
       of wire, 1,073,518 vias
   * - final (flow's extraction)
     - not reached
     - setup +26.75 ps, hold -2.32 ps (one scan path into ``u_loader.malformed``); 116,012
       cells; 16,076 um2 of cells and taps, 53.89% of the core

The detailed router's memory (43.5 GB at 14 threads, and 40 GB at 8 threads in the ECO) is set
by the design, not the thread count, so nothing else large can run beside it on a 48 GB
machine. A first ECO attempt beside the sign-off run was killed by the kernel for that reason.

Sign-off on flow-route-3
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fhtx.toml --record`` ran whole on the flow-route-3 database (both modes,
SS, TT and FF) in 67 minutes at six jobs and ended in SIGNOFF FAIL. These passed: bench,
coverage, mutants, size, gate-level runs on the synthesized and routed netlists, equivalence of
the two netlists, crossings, placement, macros, grid, routing (0 violations, no open or short),
antenna, power (133.3 mW, of which 75.4 mW is the SRAM estimate), IR drop (1.23%), LVS,
parasitics, corners, constraints and goals. What did not pass:

.. code-block:: text

   fail hold/func/FF: -0.002022 ns, u_precoder.tag_s1_q[0]$_DFF_P_/QN to u_loader.malformed$_SDFF_PP0_/SI;
        2 of 32648 endpoints miss
   fail setup/shift/SS: -0.35833 ns, rst_n to u_compressor.u_fifo.store_q[15][1]$_DFFE_PP_/D;
        3978 of 32662 endpoints miss
   fail slew/func/SS: 39 pins over; worst u_grid_store.grid[47]$_DFF_P_/D 0.4452 ns (at most 0.32)
   fail slew/func/TT: 88.029 ps (at most 60), u_precoder.tag_s1_q[22]$_DFF_P_/CLK (clocks)
   fail constant_output: 14 constant outputs; fail unread_input: 26 unread inputs (structure)
   fail rule/M6.W.2: 331 of 'Max. vertical width of M6 : 640nm'
   fail rule/V6.S.1-2-3: 22757 of 'Min. spacing between V6 : 45nm'
   fail registers: 3103 of 19914 registers' next states differ from the RTL (rtl)

The causes and fixes:

- The shift-mode setup misses all start at ``rst_n``, which the shift constraints bound to one
  main period like every asynchronous input. Its input delay was set against the clock's mean
  arrival (427 ps at SS), and the bound ignores latency only at the capture end, so the tree's
  insertion delay was charged to the launch. The logic itself takes 0.81 ns of the 0.88 ns
  allowed. The input delay of ``rst_n`` now counts from the clock source in both modes.
- The clock-slew miss is one flop that the tree builder hung on a level-5 trunk net, 100 um
  from its driver. The hold misses, the data slews and that flop are what the timing ECO
  (``flow/scripts/eco_timing.tcl``, ``make eco``) repairs on the routed database.
- The constant outputs and unread inputs are the register port's unused bits, now listed with
  their reasons in the sign-off configuration.
- Every DRC marker sits on the M6 pad of one of the core grid's 1,008 M5 to M8 via stacks: pdngen
  makes the pad as tall as the 1.6 um M8 strap (the deck allows 0.64 um) and places the V6 cuts
  34 nm apart (the deck wants 45). One column of eight cuts at 0.078 um keeps the pad at 0.6 um,
  and the supply grid alone then streams clean of both rules on the whole die (was 1,008 and
  70,560 markers). The stack resistance rises from about 0.8 to 3.5 ohm, about 1.5 mV at the
  measured currents against the 8.6 mV drop; that has not been run yet.
- The comparison with the RTL proves all 102 outputs and every register's clock and reset, but
  3,064 registers have no partner in the routed netlist because synthesis merged or renamed
  them, and the 39 that differ lie downstream of those. Synthesis has to keep register names
  and equal registers apart for the comparison to pair them.
- The exceptions check failed 2 of 3 items (4 exceptions without a reason, 6 matching no path)
  because the constraints were edited for the ``rst_n`` fix while the run was going, so it
  judged the new files' line numbers against the old run. It passed in CI's early run before
  the edit and has to be run again.

The project's own checks on the flow-route-3 database (``make own-checks-routed``): SLVT 11.6%
of 116,012 cells, no precoder or lane register over 24 loads (largest 24), clock skew 114.3 ps
at SS and 85.0 ps at FF on ``clk`` (insertion 362 to 477 ps at SS, the latest sink the
correction macro ``u_c3``), 39.6 and 19.8 ps on ``hclk``, eleven register stages from every
grid macro to ``fh_data`` as in the synthesized netlist, utilization 53.89%, every scan chain
shifts (8 chains, 15,641 flops). Two missed:

- the stage spread, 210.2 ps with propagated clocks and the routed extraction (limit 136), lane
  s5 at 727 ps against lane s12 at 517 ps;
- the four-state reset check, with ``scan_out`` unknown after reset in functional mode. This run
  was stitched before the scan-out gate of commit 7a035bf.

Timing ECO: flow-route-3 eco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` (``flow/scripts/eco_timing.tcl``) ran on flow-route-3's routed database as the flow
variant ``eco``: a global route for the nets that change, the routed extraction read at SS and
FF, the flop on the clock trunk moved to the nearest leaf buffer, ``repair_design`` and
``repair_timing`` (hold margin 10 ps), legalization, and the router on the touched nets. It took
42 minutes (the router 32 of them, 44 GB at 12 threads) and the final report and GDS another 8.

.. code-block:: text

   [INFO FLW-0998] ECO: u_precoder.tag_s1_q\[22\]$_DFF_P_ moved from trunk clknet_5_11_0_precoder_clk to clknet_leaf_11_precoder_clk
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 403 hold buffers.
   [INFO FLW-0996] ECO: 750 instances added, moved or resized; 1375 nets touched, 2 of them unwired
   [INFO DRT-0199]   Number of violations = 1446.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 3)

The router's first iteration went over the whole block again rather than only the touched nets,
which is why it took 14 minutes. Only two of the touched nets still had wires when the script
came to unwire them, so the resizer or the incremental global route had already removed the rest.

Sign-off on the ECO's database ran with every group but the RTL-only ones (design, bench,
coverage and mutants, whose sources did not change), with the corrected ``rst_n`` delay and the
register port allowances. As in the first run, the constraints were edited while it ran (the
false path to ``scan_out``), so its exceptions and sdc items are not a judgement of either
version of the files; CI's early run of commit 17a8417 passed both on the new ones.

.. list-table::
   :header-rows: 1

   * - Check
     - flow-route-3
     - flow-route-3 eco
   * - slack, both modes, SS, TT and FF
     - hold -2.0 ps at FF; shift setup -358 ps
     - pass
   * - structure
     - 14 constant outputs, 26 unread inputs
     - pass (listed under [[allow]])
   * - electrical (slew)
     - 39 pins over at SS, worst 445 ps
     - 36 pins over at SS, worst 334 ps
   * - routing
     - 0 violations, no open or short
     - 15 rule items fail, among them 42,274 M2 and 1,701 M3 minimum-area, 5,748 corner-spacing
       and 24 end-of-line markers
   * - DRC (199 of 992 windows)
     - 331 M6.W.2, 22,757 V6.S.1-2-3
     - the same, and 46,999 V1.M2.EN.2, 2,035 M3.S.6, 291 M2.S.6, 11 V1.S.3, 4 M4.S.2
   * - LVS
     - pass
     - 16 wires, vias or pins of the database missing from the GDS, on M2
   * - IR drop, power, gate-level runs, equivalence, macros, grid, parasitics, corners
     - pass
     - pass

Setup is +27.0 ps and hold +8.8 ps at the worst corner of either mode, and the shift-mode paths
from ``rst_n`` have +69 ps at SS. The goals check could not run, since this run left out the
bench that measures ``bench_symbol_cycles``.

The routing, DRC and LVS misses have one cause, which sign-off names:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO script extracted parasitics for its closing timing report before it wrote the
database, so the router's patches (the small M2 and M3 shapes that make minimum area and via
enclosure) were lost from every net, not only from the touched ones. The script now writes the
database first. ``repair_design`` also saw only 4 slew violations where sign-off, on the same
extraction, counts 36 (the worst 334 ps against 320), so the ECO now keeps a 10% slew and
capacitance margin. Neither change has been run yet, so the flow-route-3 database stays the
one with clean routing and LVS, and the ECO's the one with clean timing.

The project's own checks on the ECO's database (``make own-checks-routed``): SLVT 11.5% of
116,418 cells, largest precoder or lane fanout 24, ``clk`` skew 114.3 ps at SS and 85.0 ps at FF,
``hclk`` 39.3 and 19.6 ps, eleven register stages from every grid macro to ``fh_data``,
utilization 53.93% (16,106 um2 of cells and taps), and every scan chain shifts. The stage spread
(210.5 ps) and the four-state reset check (``scan_out``, stitched before the gate) miss as
before. ``make views`` wrote the GDS, LEF, netlist, SPEF, SDC and the SS and FF Liberty views of
this database, each Liberty view in a session with its corner alone.

Frozen outline: flow-route-4
----------------------------

Run flow-route-4 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 0c0f1e3
(RTL b78c71e), from an empty build at 11 threads: the first run on the frozen outline
(624.24 x 156.06 um), with the scan_out gate, the one-column supply via stacks, the ECO that
writes its database before extraction with a 10% slew margin, and ``rst_n`` timed from the
clock source. Synthesis, cloning and the clock tree are still those of flow-route-3. Timing in
the first rows is the flow's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-route-4
   * - synthesis
     - 104,784 cells, 15,657 flops
   * - placement
     - +26.4 ps after global placement, +30.2 ps after repair
   * - clock tree and repair
     - +5.96 / +9.86 ps; 8,768 hold buffers
   * - global route
     - no overflow, M2 31.8% of its tracks, 971 mm; +2.13 / +5.18 ps after repair (483 hold
       buffers)
   * - detailed route
     - 23,169 violations after iteration 0 (20 min), 0 after iteration 8; 53 min, 41.2 GB peak
   * - final report
     - setup +27.6 ps
   * - timing ECO
     - 355 hold buffers, 30 buffers on 23 slew nets, the flop on a clock trunk moved to its leaf;
       1,177 instances touched; its router ended with 0 violations after 33 min at 45.3 GB;
       setup +21.96 ps, hold +7.91 ps

Sign-off on the ECO's database ran whole in 61 minutes at six jobs (``build/signoff/full``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1030 s
   PASS  clocks       16 of 16 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1908 s
   FAIL  routing      6 of 7 items passed, 2625 s
   OPEN  rtl          4 of 6 items passed, 2990 s
   FAIL  drc          3 of 4 items passed, 3626 s
   SIGNOFF FAIL fhtx (not signed off): 23 passed; failed: routing, drc, lvs; open: rtl,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold pass in both modes at SS, TT and FF: the worst setup is +21.96 ps (functional,
SS), shift-mode setup +65.7 ps, and the worst hold +7.3 ps (FF). The router's checker finds 0
violations, no open and no short, LVS passes, and the DRC deck judges no marker on the 202 of
1,008 windows that it drew (69,309 markers in the 17 rules that stock blocks also break are not
judged). Routing, DRC and LVS fail only on their own pending rows, which now cover nothing
(``nothing fails under the pending row fhtx:drc: remove the row``), so the rows are removed.
Slew (worst 287.8 ps against 320) and capacitance pass at every corner. IR drop is 1.31% on
VSS and 1.18% on VDD, power 133.4 mW (75.4 mW of it the SRAM estimate), and the goals pass,
among them the die area (97,419 um2) and aspect (4:1) of the frozen outline.

Two items miss:

- ``electrical``, port buffers: ``8 ports meet logic with no buffer or pad between:
  scan_out[0], ...``. The stitch dropped the port buffer along with the RTL's tie-off and let
  the ``scan_mode`` gate drive the pin. It now feeds the port buffer instead.
- ``rtl``: 3,051 of 19,920 next states differ and 8 correction-macro enables are unmatched,
  all from the synthesis that merged and renamed registers. Synthesis keeps every register since
  (runs/flow-synth.rst, flow-synth-5), which this run predates.

The project's own checks on this database, with the scripts of this round: SLVT 11.5% of
117,273 cells, latency L = 17 cycles for every PRB counted in a gate-level run of the routed
netlist (``check_latency_netlist.py``, 9 PRBs read with the FIFO empty, 2,175 others also 17),
``clk`` skew 123.6 ps at SS and 84.7 ps at FF against the new 63 ps limit (``hclk`` 41.7 and
20.5 ps against 175), the latest sink the correction macro ``u_c3``, and 9,606 hold buffers
(8.2% of the cells), of which 5,671 on scan paths, 3,341 on functional paths and 594 on both
(``scripts/hold_buffers.py``). Utilization is 53.05%, every scan chain shifts (8 chains, 15,641
flops), and the four-state reset check passes on the routed netlist (416 ``clk`` and 151 ``hclk``
edges, no unknown control output), so its pending row goes. The stage spread is 209.4 ps
against 110.1 ps (15% of lane s4 at 734.0 ps), and lane s10 and s11 are the fastest at 537.8 and
524.6 ps.

Detailed routing memory
~~~~~~~~~~~~~~~~~~~~~~~

The router's own lines show where its memory goes. In flow-route-4 it held 2.3 GB after pin
access (all 394 unique instance patterns), 2.5 GB after reading 1,091,550 guides and 3.7 GB
after track assignment. The 41.2 GB peak came in iteration 0, and 36 to 38 GB stayed in use
through the later iterations, so the memory sits in the routed design, not in a step before it.
The ECO's router started from the routed database and peaked at 45.3 GB. At 121,294 instances
and 115,413 nets that is about 0.34 GB per thousand instances, about what a flat ASAP7 block of
59,000 cells needs on this kind of machine (19 GB, in the sign-off tool's notes). The one large
item in the region query is the cell rails' M1 to M2 via arrays (6.0 million V1 shapes), which
the stock ASAP7 grid has too. The macro LEF copies add 624 and 1,271 rectangles, and the new
supply via stacks halved the V5 and V6 shapes (83,768 to 43,748 and 54,384 to 14,176), with no
change in peak memory. We found no cause of our own beyond the design's size, so the memory
falls only with fewer cells: the hold buffers (about 9,600 cells) are the largest share that
the flow adds, and the clock-gate-aware stitch below halves them.

Trial flow-route-5: the fixes of this round to global route
-----------------------------------------------------------

Run flow-route-5 took commit a407f21 from synthesis to global routing at 6 threads, beside
flow-route-4's sign-off, to judge this round's fixes together before a full run:

- synthesis that keeps every RTL register as its own named flop (runs/flow-synth.rst,
  flow-synth-5);
- register cloning in the hook after global placement instead of before the tree (125
  registers over 24 loads, 230 clones in three rounds, for example ``u_lane0.valid_s1_q`` with
  789 loads and 32 clones);
- the precoder and lane stages sized towards each other in the same hook: a 660 ps target on
  their data pins, two rounds that move the slowest drivers to SLVT or one size up (202 and
  437 cells), and a short setup repair (``flow/scripts/unit_repair.tcl``, 214 s at 4 threads);
- scan chains stitched branch by branch behind each clock gate (gated-branch hops on the chains
  fell from 2,369 to 6 in a trial on flow-route-4's placement);
- after the tree, each gated branch, macro clock buffer and leaf balanced against the free
  registers, and no register left on a trunk (``flow/scripts/clock_balance.tcl``,
  ``clock_trunks.tcl``);
- slew and capacitance repair with 20% and 15% margins from placement on.

Placement fences for the precoder, lanes and compressor (``flow/scripts/regions.tcl``) were
tried on flow-route-4's floorplan and left off: the band between the east stacks could not hold
the units at the target density, the fences stretched 488 um long, the placed stage spread rose
from 277 to 399 ps and setup fell to -513 ps (picture in runs/fhtx_placed_regions.png).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-route-4
     - flow-route-5
   * - synthesized cells, flops
     - 104,784; 15,657
     - 106,948; 16,036
   * - placed database in CI: stage spread (bar)
     - 277.2 ps (122.2 ps)
     - 76.1 ps (93.2 ps), pass
   * - placed database in CI: registers over 24 loads
     - 125, worst 789 loads
     - 0, largest 24
   * - setup / hold after the tree and repair
     - +5.96 / +9.86 ps
     - +0.78 / +8.37 ps
   * - hold buffers from the tree's repair
     - 8,768
     - 4,734
   * - registers on clock trunks
     - 1
     - 0
   * - global route
     - no overflow; +2.13 / +5.18 ps; 483 hold buffers
     - no overflow; +3.15 / +5.37 ps; 317 hold buffers; 52 slew nets repaired at the margin
   * - hold buffers at global route: scan / functional / both
     - 9,251: 5,399 / 3,273 / 579
     - 5,051: 2,107 / 2,739 / 205 (4.4% of the cells)
   * - stage spread at global route (bar)
     - not measured
     - 73.3 ps (94.4 ps), pass
   * - ``clk`` skew at SS / FF, placement estimate
     - 172.4 / 113.7 ps
     - 136.0 / 101.5 ps, latest sink the grid macro ``u_g3``
   * - ``hclk`` skew at SS / FF, placement estimate
     - 38.0 / 19.8 ps
     - 14.5 / 9.8 ps
   * - SLVT share
     - 11.5%
     - 11.9%

The stitch, the sizing and the placed checks do what they were meant to: hold buffers fell by
45%, mostly on scan paths, and the placed stage spread and fanout pass where CI reads them. The
``clk`` skew does not: it still misses its 63 ps limit, now set by the grid and correction
macros, whose clock buffers are fed from above their nearest leaf and still come late. That is
the next fix for the tree. flow-route-5 predates the port buffer that the stitch now gives each
``scan_out`` pin, which a placement trial of the same commit's flow shows on all eight pins.
Detailed routing, the ECO and sign-off on these fixes are left to the next full run.

First routed run of the new synthesis: flow-route-6
---------------------------------------------------

Run flow-route-6 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 11d5eb1
(RTL b78c71e), from an empty build at 11 threads, up to the routed database; the timing ECO, the
views and sign-off ran at commit 38f8533, which changes only ``flow/scripts/eco_timing.tcl``. It
is the first routed run with the synthesis that
keeps every RTL register, cloning and unit-stage sizing after global placement, the stitch by
clock-gate branch with a port buffer behind each ``scan_out`` gate, and the branch, macro and
leaf balance of flow-route-5. Its clock tree step still has the leaf balance that
runs/flow-clock.rst found at fault; the reworked balance came later and is not in this run.

The timing ECO stopped twice. With the ECO as in flow-route-4, its router ripped up nets next
to the new cells and then stopped 8 minutes into iteration 0:

.. code-block:: text

   [ERROR DRT-1231] Pin u_loader.prb_q\[6\]$_DFFE_PP_/SE does not have access point
   Error: eco_timing.tcl, 152 DRT-1231

The flop had not moved, its nets had not been touched and kept their wires, and the router's
pin access at the start had found an access point for every pin (``#stdCellPinNoAp = 0``).
Commit cee38a3 also unwired the nets of every cell within 1 um of a changed one (3,985 more
nets), and the router stopped at the same pin after 12 minutes. Commit 38f8533 unwires every signal net after
the repair, so the router routes the whole block again on the ECO's global routes; the run went
on from the routed database with that script (``make signoff`` again in the same checkout, which
rebuilt only the ECO and what follows it).

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-route-6
   * - synthesis
     - 106,948 cells, 16,036 flops (2 min)
   * - global placement and its hook
     - scan chains of 2,177 or 2,178 flops by branch (451 on ``hclk``); cloning 125, 8 and 1
       registers over 24 loads in three rounds; unit sizing 1,049 then 361 failing registers
       (395 and 244 drivers changed), setup -119.2 ps before and +25.1 ps after the hook's
       repair (9 min)
   * - clock tree and repair
     - 2 registers moved off trunks, 0 left; -3.63 / -82.85 ps before repair, +9.10 / +9.79 ps
       after it with 4,603 hold buffers (16 min)
   * - global route
     - no overflow; +5.99 / +2.99 ps after repair with 355 hold buffers (15 min)
   * - detailed route
     - 0 violations, 767 mm of wire; 47 min, 42.1 GB peak
   * - final report
     - setup +47.12 ps, hold +0.60 ps
   * - timing ECO
     - 289 hold buffers, 778 instances added, moved or resized, 1,375 nets touched; every one
       of 112,481 signal nets routed again: 25,251 violations after iteration 0, 0 at the end,
       48 min at 44.9 GB peak, 767 mm; setup +48.52 ps, hold +8.10 ps

Sign-off on the ECO's database ran whole in 58 minutes at six jobs, beside the project's own
checks and the clock study (``build/signoff/full``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 975 s
           fail pending/*: nothing fails under the pending row fhtx:electrical: remove the row
   PASS  slack        42 of 42 items passed, 978 s
   FAIL  rtl          7 of 8 items passed, 1947 s
           fail pending/*: nothing fails under the pending row fhtx:rtl: remove the row
   PASS  routing      6 of 6 items passed, 2390 s
   PASS  drc          3 of 3 items passed, 3500 s
   SIGNOFF FAIL fhtx (not signed off): 26 passed; failed: rtl, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every item passed; the two failures are the pending rows of ``rtl`` and ``electrical``, which
no longer covered a miss, so commit 6381fd6 removes them. ``signoff run signoff/fhtx.toml
--record -j 6`` at that commit, on the same database (``build/signoff/full2``, 61 minutes beside
a CI dry run), then ended:

.. code-block:: text

   SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures, which runs/signoff.csv holds. In figures: setup +41.2 ps (functional,
SS) and +91.8 ps (shift, SS), hold +8.1 ps (FF) in both modes; the router's checker 0
violations, no open or short; the DRC deck 0 judged markers on the 202 of 1,008 windows that it
drew (68,283 markers in the 17 rules that stock blocks also break are not judged); LVS passes;
slew worst 287.2 ps against 320 ps and capacitance worst 15.0 fF against 23.0 fF, and every port
has its buffer; IR drop 1.07% on VDD and 1.20% on VSS; power 131.8 mW; clock slew 41.1 ps and
port-register skew 24.5 ps; the RTL comparison proves all 102 outputs, 20,167 of 20,171 next
states (4 rest on 20,000 random cycles) and every clock, reset and macro input; mutants 27 of
30 caught (90%), coverage 98.1% of lines and 96.8% of branches.

The project's own checks on the ECO's database (``make own-checks-routed``, 15 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - flow-route-4
     - flow-route-6
   * - stage spread (bar)
     - 209.4 ps (110.1 ps), miss
     - 77.7 ps (93.8 ps, 15% of precoder s2 at 625.6 ps), pass
   * - fanout of precoder and lane registers
     - largest 24
     - largest 24 (6,669 registers)
   * - SLVT share
     - 11.5% of 117,273 cells
     - 11.8% of 114,520 cells
   * - ``clk`` skew at SS / FF (limit 63 ps)
     - 123.6 / 84.7 ps
     - 161.25 / 112.22 ps, miss (insertion 353.3 to 514.6 ps at SS, the latest sink the grid
       macro ``u_g1``)
   * - ``hclk`` skew at SS / FF (limit 175 ps)
     - 41.7 / 20.5 ps
     - 17.47 / 9.21 ps
   * - latency
     - L = 17
     - 11 register stages from every grid macro; L = 17 cycles for all 9 PRBs read with the
       FIFO empty in a gate-level run of the routed netlist (2,175 others also 17)
   * - utilization
     - 53.05%
     - 52.84% (15,987 um2 cells and taps, 32,682 um2 macros)
   * - scan shift
     - 8 chains, 15,641 flops
     - 8 chains, 15,694 flops
   * - four-state reset
     - pass
     - pass
   * - hold buffers: scan / functional / both
     - 9,606: 5,671 / 3,341 / 594
     - 5,247: 2,313 / 2,780 / 154 (4.6% of 114,441 cells)

The stage spread now passes on the routed database, so its pending row goes. The ``clk`` skew
is worse than in flow-route-4, which fits the cause found in runs/flow-clock.rst: this run's leaf
balance moved late leaves up onto a few upper nets. The routed figures also lie well apart from
the placement estimate of the same kind of tree: the earliest sink reads 353.3 ps routed against
about 430 ps estimated at global route in flow-route-5, so a balance judged on placement
parasitics alone does not carry over to the routed block one to one.

The reworked and routed clock balance: flow-route-7
---------------------------------------------------

Run flow-route-7 is ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=11`` on a clean checkout
of commit 9705700 (RTL b78c71e), from an empty build. Up to the routed database it is the flow
of flow-route-6 with the reworked clock balance of commit 731305e (runs/flow-clock.rst). While
it routed, the checkout was moved to commit 2b11baa, which adds the balance on the routed
extraction to the timing ECO (``flow/scripts/clock_balance_routed.tcl``) and changes no script
of an earlier stage, and the ECO, the views and sign-off ran with it. Every stage before the ECO
has the same input files at both commits, so a build of 2b11baa would have run them unchanged
(the flow's stage check compares file contents). The pending row of the skew was removed (commit
d778c44) after the project's clock tree check had passed on the ECO's database and before
sign-off began.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-route-7
   * - synthesis
     - 106,948 cells, 16,036 flops (3 min)
   * - global placement and its hook, resizing, detailed placement
     - 11, 4.5 and 4.6 min
   * - clock tree and repair
     - 2 registers moved off trunks, 0 left; branches fed as in flow-route-6; 88 delay buffers
       between sibling subtrees; leaves sized in three rounds (921, 401 and 25 resized) with
       1,141 delay buffers in front of early leaves; +7.06 / +6.39 ps after repair (34 min)
   * - global route
     - no overflow; +0.72 / +8.91 ps after repair, no slew or capacitance violation (14 min)
   * - detailed route
     - 0 violations; 48 min, 42.5 GB peak
   * - timing ECO
     - routed clock balance (below); 543 hold buffers and 2 slew buffers; 2,482 instances
       added, moved or resized; every one of 110,874 signal nets routed again: 0 violations,
       55 min at 45.0 GB peak, 767 mm; setup +36.76 ps, hold +2.58 ps (the flow's own timing)

The ECO's clock step, as its log gives it (skew with the SDC's derates, as report_clock_latency
reads it before the router runs again):

.. code-block:: text

   [INFO FLW-0956] clock skew before the routed balance: clk slow 148.2 ps (344.7 to 492.9),
                   clk fast 96.9 ps (211.9 to 308.8), hclk slow 35.1 ps, hclk fast 18.4 ps
   [INFO FLW-0954] u_corr_store.u_c0.u_macro clk: 391.3 ps against a median of 452.0 ps, 2 delay buffers
   [INFO FLW-0954] u_corr_store.u_c1.u_macro clk: 389.1 ps against a median of 452.0 ps, 3 delay buffers
   [INFO FLW-0954] u_corr_store.u_c2.u_macro clk: 397.7 ps against a median of 452.0 ps, 2 delay buffers
   [INFO FLW-0954] u_corr_store.u_c3.u_macro clk: 397.1 ps against a median of 452.0 ps, 2 delay buffers
   [INFO FLW-0954] u_grid_store.u_g1.u_macro clk: 423.0 ps against a median of 452.0 ps, 1 delay buffers
   [INFO FLW-0954] u_grid_store.u_g3.u_macro clk: 396.4 ps against a median of 452.0 ps, 2 delay buffers
   [INFO FLW-0955] routed clock balance round 1, leaves: 800 tried, 664 resized
   [INFO FLW-0956] clock skew after round 1: clk slow 99.9 ps (377.3 to 477.2), clk fast 75.0 ps
   [INFO FLW-0955] routed clock balance round 3, leaves: 389 tried, 156 resized
   [INFO FLW-0953] routed clock balance: 8 delay buffers in front of early leaves
   [INFO FLW-0956] clock skew after the delay buffers: clk slow 99.4 ps (377.8 to 477.2),
                   clk fast 78.7 ps (217.0 to 295.7)

Inner buffers: 167, 23 and 10 resized in the three rounds. The project's clock tree check
(``scripts/check_clock_tree.py``: rising edge, no derates, early arrival of the earliest sink
against the late arrival of the latest) on the base flow's routed database and on the ECO's:

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk`` SS
     - ``clk`` FF
     - ``hclk`` SS / FF
   * - flow-route-6, ECO (old balance)
     - 161.25 ps
     - 112.22 ps
     - 17.47 / 9.21 ps
   * - flow-route-7, routed before the ECO (reworked balance)
     - 106.60 ps (362.80 to 469.40)
     - 65.98 ps
     - 17.76 / 9.36 ps
   * - flow-route-7, ECO (routed balance, routed again)
     - 48.12 ps (402.49 to 450.61), pass
     - 46.37 ps (224.53 to 270.90), pass
     - 16.98 / 10.87 ps

The reworked balance after the tree took the routed skew from 161 to 107 ps. Six SRAM clock
pins were then the earliest sinks, 29 to 63 ps before the median once routed (with the SDC's
derates), and the balance at placement can only size their buffers. The balance on the routed extraction put delay buffers
there and sized the tree's buffers on routed figures, and the skew held through the second
routing: 48.12 ps at SS and 46.37 ps at FF, against 63 ps. At FF the latest sink is the
correction macro ``u_c3``.

Sign-off on the ECO's database ran whole in 55 minutes at six jobs (``build/signoff/full``),
beside a second run of the same database with ``--release`` (``build/signoff/release``, six
jobs), which compared the figures with runs/signoff.csv as flow-route-6 had left it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 837 s
   PASS  routing      6 of 6 items passed, 2348 s
   PASS  mutants      2 of 2 items passed, 2909 s
   PASS  drc          3 of 3 items passed, 3063 s
   SIGNOFF PASS fhtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   (--release)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In figures: setup +36.8 ps (functional, SS; ``u_loader.grid_write_bank_q`` to the address of
grid macro ``u_g1``) and +117.1 ps (shift, SS); hold +2.6 ps at FF in both modes (a clone of
``u_lane0.valid_s1_q`` into ``u_compressor.collect_q[5][13]``) and +10.7 ps at SS; the router's
checker 0 violations, no open or short; the DRC deck 0 judged markers on the 202 of 1,008
windows that it drew (67,979 markers in the 17 rules that stock blocks also break are not
judged); LVS passes; slew worst 285 ps against 320 ps and capacitance worst 15.0 fF against
23.0 fF, and every port has its buffer; IR drop 1.12% on VDD and 1.31% on VSS; power 133.9 mW
(flow-route-6: 131.8 mW; clock network 18.7 mW); clock slew 42.0 ps, sign-off's own clock skew
figure 33.9 ps and port-register skew 14.0 ps (flow-route-6: 106.9 and 24.5 ps); the RTL
comparison proves all 102 outputs, 20,167 of 20,171 next states (4 rest on 20,000 random cycles)
and every clock, reset and macro input; mutants 27 of 30 caught (90%), coverage 98.1% of lines
and 96.8% of branches. runs/signoff.csv holds the figures.

The project's own checks on the ECO's database (``make own-checks-routed``, 12 minutes): every
one passes.

.. list-table::
   :header-rows: 1

   * - Check
     - flow-route-6
     - flow-route-7
   * - stage spread (bar)
     - 77.7 ps (93.8 ps)
     - 83.6 ps (94.7 ps, 15% of precoder s2 at 631.5 ps), pass
   * - fanout of precoder and lane registers
     - largest 24 (6,669 registers)
     - largest 24 (6,669 registers), pass
   * - SLVT share
     - 11.8% of 114,520 cells
     - 11.8% of 115,828 cells, pass
   * - ``clk`` skew at SS / FF (limit 63 ps)
     - 161.25 / 112.22 ps, miss
     - 48.12 / 46.37 ps, pass
   * - ``hclk`` skew at SS / FF (limit 175 ps)
     - 17.47 / 9.21 ps
     - 16.98 / 10.87 ps, pass
   * - latency
     - L = 17
     - 11 register stages from every grid macro; L = 17 cycles for all 9 PRBs read with the
       FIFO empty in a gate-level run of the routed netlist, pass
   * - utilization
     - 52.84%
     - 52.96% (16,097 um2 cells and taps, 32,682 um2 macros), pass
   * - scan shift
     - 8 chains, 15,694 flops
     - 8 chains, 15,694 flops, pass
   * - four-state reset
     - pass
     - pass

``make signoff`` took 4 h 47 min of wall time from the empty build to the last own check, with a
peak of 46.1 GB (the ECO's router). Hold buffers were not counted by class in this run; the
ECO's repair added 543. FF hold is 2.6
ps, against 8.1 ps in flow-route-6: the ECO's repair asked for a 10 ps hold margin on the
extraction before the second routing, and the routed block came out 7 ps short of it. The
closing notes of the sign-off command say that hold inside a block read 4 to 6 ps worse in a
parent's flat timing than alone, so this margin is thin for the chip.

This run is not the release run: its checkout moved from 9705700 to 2b11baa and d778c44 before
the ECO and sign-off. The release run is ``make signoff`` once from a clean checkout of the
release commit.

Spare cells and the hold round: flow-route-8
--------------------------------------------

Run flow-route-8 is ``make signoff FLOW_THREADS=11`` in the working checkout, started at commit
b5ea982 (RTL b78c71e). Synthesis and the floorplan were taken from release-1.0's build, whose
inputs are the same apart from the new spare-cell and ECO settings in ``flow/config.mk``, which
those stages do not read. Everything from global placement on was built in this run. The ECO
scripts changed while the base flow ran: the router of each ECO round runs in a session of its
own from 8beab94 on, the hold round reads a SPEF written by ``flow/scripts/eco_extract.tcl``
from eaed460 on, and ``make signoff`` was started again at eaed460 for the hold round.

Spare cells. The placement hook put 69 groups of 26 cells on the global placement: 57 on the
grid, 9 in the register port's area with their flops on ``hclk``, and 3 beside registers that
the grid left more than 35 um away.

.. code-block:: text

   [INFO FLW-0973] spare cells: 1794 cells in 69 groups (57 on the grid, 9 in the register port's area on hclk, 3 beside registers out of reach)
   PASS  spare mix          69 groups (at least 60), 1794 cells, 26 a group; 0 groups off the mix
   PASS  spare wiring       inputs tied in the group, outputs open, gates dont_touch; flops on clk 240, on hclk 36 (at least 24); 0 faults
   PASS  spare reach        farthest register 34.2 um from a group (u_filter.out_filtered\[50\]$_DFFE_PP_); limit 40 um, 0 beyond it

The placed utilization rose from 51.85% to 52.11%, by 233 um2, which is the spares' own area.
Sign-off's early run on the globally placed database passes, and on the base routed database
``signoff run --only equiv,rtl,structure,gatesim,crossings`` passes every item, so the
comparison with the RTL, the gate-level runs and the crossing check take the spare cells without
an entry.

ECO router memory. A trial of the first ECO script on release-1.0's routed database kept the
wiring of untouched nets and routed 2,485 changed nets in the ECO's own session. Its router
reached 43.7 GB in iteration 0 with the timer and the global router loaded, and the kernel
stopped it beside the base run's placement (``Out of memory: Killed process ... anon-rss:43693404kB``).
A router session on the saved database alone held 2.6 GB after pin access against 7.6 GB in the
ECO's session. Keeping the untouched wires does not lower the router's peak, which lies in the
routed design (0.34 GB per thousand instances, as flow-route-4 found). It shortens iteration 0
and leaves far fewer violations to clear. Each round therefore writes its database with the
changed nets unwired, and ``flow/scripts/eco_detail_route.tcl`` routes it in a session of its own.

Extraction and the router's patches. The first hold round extracted the ECO's routed database in
its own session, repaired and then wrote its database. The router met 2,512,051 violations at
80% of iteration 0 and 46 GB, and was stopped. The markers were 18 x 23 nm shapes on M2 and M3
all over the block: the extractor had dropped the router's patches from the database that it
read, which the old ECO script already worked round by writing its database before extracting.
The extraction now runs in a session that writes no database.

Access points. The hold round's router stopped 22 minutes in, in iteration 2:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1.threshold_s1_q\[1\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0994] ECO: routing attempt 1 stopped at pin u_lane1.threshold_s1_q\[1\]$_DFF_P_/SI; net _012748_ unwired as well

The flop had not moved and its nets had kept their wires, and the router's pin access at the
start had found an access point for every pin (``#stdCellPinNoAp = 0``). The second attempt, in
the same session with that net unwired, went through 64 iterations and ended with 196
violations (121 metal spacing, 50 shorts, 17 end-of-line keep-outs), mostly clock nets that the
round had not touched against the rails, the same count as the first attempt had at its stop.
It had started from the first attempt's state. Each attempt now runs in a new session from the
round's saved database, with the nets of earlier stops unwired, and since each stop costs about
20 minutes the third attempt routes every signal net (c8aae00). That path was tried on the
platform's gcd only. This run's ECO database therefore carries the 196 violations, and its
sign-off routing and layout checks cannot pass.

Hold margin after each step, from the flow's own timing (both corners loaded, worst slack over
both modes' paths of the flow SDC; sign-off's figures follow below):

.. list-table::
   :header-rows: 1

   * - Step
     - release-1.0 setup / hold
     - flow-route-8 setup / hold
   * - clock tree, after repair (placement estimate)
     - +7.06 / +6.39 ps
     - +14.19 / +9.28 ps
   * - global route, after repair
     - +0.72 / +8.91 ps
     - +1.52 / +10.00 ps
   * - routed base database, extracted
     - +13.39 / -5.17 ps
     - +32.22 / -7.36 ps
   * - timing ECO, estimated after repair with a 10 ps hold margin
     - 527 endpoints, 543 buffers reported
     - 565 endpoints, 582 buffers reported
   * - timing ECO, routed and extracted
     - +36.76 / +2.58 ps (every signal net routed again)
     - +32.27 / -2.98 ps (3,336 nets routed on the kept wiring)
   * - hold round, estimated after repair with a 12 ps margin
     - (none)
     - +32.27 / +12.00 ps; 1,323 endpoints, 553 buffers reported
   * - hold round, routed and extracted (final report)
     - (none)
     - +32.04 / +7.40 ps (u_corr_store.write_data_q[15] into macro C2)

Hold buffers by the paths they delay (``scripts/hold_buffers.py``; a buffer counts as scan when
every end load behind it is a scan input):

.. list-table::
   :header-rows: 1

   * - Database
     - release-1.0: all / scan / functional / both
     - flow-route-8: all / scan / functional / both
   * - clock tree
     - 4,424 / 1,822 / 2,407 / 195
     - 4,837 / 2,083 / 2,571 / 183
   * - global route and routed base
     - 4,769 / 2,015 / 2,545 / 209
     - 5,158 / 2,254 / 2,701 / 203
   * - timing ECO, routed
     - 5,312 / 2,419 / 2,676 / 217
     - 5,740 / 2,726 / 2,801 / 213
   * - hold round, routed
     - (none)
     - 7,067 / 3,864 / 2,962 / 241

The ECO's routing of its changes cost 13 ps of hold against its own estimate, since it resizes
clock buffers and their nets are routed again. The hold round changes no clock net, and its
routing cost 4.6 ps. The round's repair counted 553 buffers in its summary, but 1,327 new
``hold`` cells are in the database, 1,138 of them on scan shift paths, which have no logic
between QN and SI and so need the most delay to reach 12 ps at FF. The spare cells took 1,794
of the 119,738 cells (1.50%), 233.4 um2 and 3.05 uW of the block's 1.524 mW of leakage at TT
(``scripts/spare_report.tcl``).

Router time and memory (each in a session of its own, 11 threads):

.. list-table::
   :header-rows: 1

   * - Routing
     - release-1.0
     - flow-route-8
   * - base detailed route
     - 48 min, 42.4 GB; 24,938 violations after iteration 0
     - 38 min, 41.5 GB; 24,468 after iteration 0, 0 at the end
   * - timing ECO
     - 47.4 min, 44.9 GB in the ECO's session; every signal net
     - 23.4 min, 41.4 GB; 3,336 nets, 5,174 violations after iteration 0, 0 at the end
   * - hold round
     - (none)
     - stopped after 22 min (DRT-1231); second attempt in the same session 23 min, 64 iterations,
       196 violations left

Sign-off on flow-route-8's ECO database (``signoff run signoff/fhtx.toml -j 6``, about 40
minutes) gives SIGNOFF FAIL with 28 checks passed and one failed, ``record``: the cell area of
16,362 um2 lies 2.6% above release-1.0's 15,942 um2 in runs/signoff.csv, by the spare cells and
the hold round's buffers. Every other check passes, the routing and the DRC deck among them,
so the 196 markers that the router left are not breaks of the technology LEF's rules or of the
deck's judged rules. The new goals pass:

.. code-block:: text

   hold_slack_func_FF_ns 0.00884      hold_slack_shift_FF_ns 0.00884
   setup_slack_func_SS_ns 0.031478    setup_slack_shift_SS_ns 0.095638
   power_mw 136.27 (leakage 1.563, clock 20.58)    ir_drop_pct 1.42    drc_violations 0
   clock_skew_ns 0.056936    port_skew_ns 0.038106    placed_cells 119738

FF hold is +8.8 ps in both modes, against +2.6 ps in release-1.0, so the hold round meets the
6 ps margin here by 2.8 ps. Setup lost 5 ps (+31.5 against +36.8 ps), power rose by 2.4 mW, most
of it in the clock network (20.6 against 18.7 mW, the 276 spare flops among its sinks).

The project's clock-tree check fails: ``clk`` skew is 55.72 ps at SS and 69.53 ps at FF against
63 ps, each corner in a session of its own, with the latest sink
``u_weight_store.weight_q[26]`` at 331.3 ps at FF against an earliest of 261.8 ps. The same
check gave release-1.0's database 48.12 and 45.33 ps. Sign-off's own clock skew figure rose
from 33.9 to 56.9 ps, and the port-register skew from 14.0 to 38.1 ps (limit 45.2 ps).

The ECO's routed database before the hold round already reads 55.78 ps at SS with the same
latest sink, so the skew comes from the tree and the ECO's balance, not from the hold round. Its
cause was not traced in this run. The leaf net of that register (``clknet_leaf_58_clk_regs``,
nine pins) is not among the nets of the router's 196 markers. Until a run shows otherwise, the
clock-tree check is a miss for the release 1.1 flow.

The project's other checks on the same database pass (``make own-checks-routed``): SLVT 11.6%
of 119,738 cells, stage spread 93.8 ps against 95.2 ps, largest fanout 24, 11 register stages
and L = 17 in the gate-level run, utilization 53.42% (release-1.0: 52.96%), the floorplan check
with the spare cells' mix, wiring and reach, 8 chains shifting 15,694 flops with the 276 spare
flops listed off them, and the four-state reset check. The two parts of ``make signoff`` took
2 h 36 min (to the stopped hold route, 46.2 GB peak when that router was stopped) and 1 h 55 min
(41.8 GB peak).

A look at every ``clk`` register's rising arrival at FF on the ECO database (extracted, no
derates, FF alone) gives a median of 282.9 ps, 272.2 ps at the 1st percentile and 313.3 ps at
the 99th. The earliest are the frozen map's registers behind its gate (271.0 ps). The 25 latest
(328 to 331 ps) all hang on five leaf buffers of the free registers' tree,
``clkbuf_leaf_58/59/63/68/69_clk_regs``, under the weight macros (x 150 to 175 um, y 92 to 113
um), and every one of them is a ``BUFx16f_ASAP7_75t_SL``, the largest size that the routed
balance may pick. The balance judges arrivals at SS only, where those leaves end up near the
median. At FF the same subtree comes out 45 ps after the median. The SLVT leaves are not the
cause: swapping all 31 ``BUFx16f_ASAP7_75t_SL`` leaves of the block to the LVT cell of the same
size, in a timer session on the same database and extraction, made ``clk`` skew 71.96 ps at FF
(from 69.53) and 58.56 ps at SS (from 55.72). The late part is therefore the branch above those
leaves, which the leaves can no longer make up at their largest size. The next step is to
balance that branch with FF weighed beside SS, on the routed database, before the release run.
