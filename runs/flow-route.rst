First pass towards routing
==========================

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

Open for the next run
---------------------

- Detailed routing does not converge fast enough to finish in one sitting: about 30 minutes an
  iteration at 14 threads with 28,628 violations after the first. The M2 end-of-line and short
  counts point at pin access in the densest rows. The placed picture (runs/fhtx_place.png)
  shows why: at a target density of 62% the placer packs all logic into the west half and
  leaves the band between the east macro stacks nearly empty, so the west rows run far above
  the 52% average, and the 9,057 hold buffers land there too. The next run should spread the
  logic into the east band (a lower target density, or the precoder and lanes guided under the
  grid stack as the floorplan intends) and set global-route layer adjustments for M2 and M3,
  and judge the result at global routing before detailed routing is tried again.
- Stage spread on flow-route-1's placed database: 193.7 ps over 16 stages (limit 136), precoder
  s1 720 ps against lane s10 526 ps.
- Not reached: the routed database, GDS, extraction, the hand-off views, the whole sign-off
  run, and the project's own checks on a routed database.
