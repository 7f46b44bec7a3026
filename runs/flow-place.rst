Floorplan and placement runs
============================

The floorplan is the plan's: a 4:1 die, the grid stack in the north-east, the correction stack
in the south-east, both turned so that their pins face the logic band, and the weight pair in
the north-west. Pins sit by edge, the grid runs on M1/M2 rails, M5/M6 straps and an M8/M9
mesh, and the scan chains are stitched after global placement. Timing below is the
functional SDC at SS with 5% OCV, the uncertainties and the macros' 10% derate, on placement
parasitics with ideal clocks (``flow/scripts/report_stage.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Die (um)
     - Reached
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - flow-place-1
     - 23:34 copy
     - 612.36 x 153.09
     - global placement, stopped
     - not measured
     - not measured
     - not measured
   * - flow-place-2
     - 23:34 copy
     - 612.36 x 153.09
     - detailed placement
     - -199.2
     - -18,946
     - not measured
   * - flow-place-3
     - 23:34 copy
     - 612.36 x 153.09
     - setup repair after placement, stopped
     - -88.7 (flow SDC)
     - 
     - 51.8% after global placement
   * - flow-place-4
     - e3bd1ac, ``ABC_AREA = 1``
     - 618.84 x 154.71
     - detailed placement
     - +11.8
     - 0
     - 51.2%

flow-place-1
------------

Routability-driven global placement never converged. It went back to its snapshot every 500
iterations at an overflow of 0.3 and climbed to 0.56 again, for 2,000 iterations:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 3552 (1.23%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.1683
         1360 |   0.5434 |  5.502220e+05 |   -1.78% |  5.94e-08 |

With only 1.2% of the tiles over capacity we stopped the run and turned routability-driven
placement off (``GPL_ROUTABILITY_DRIVEN = 0``). Timing-driven placement alone reached an
overflow of 0.1 in 443 iterations. Congestion is left to the global router.

The same run found two faults of the hook scripts. ``rtl_macro_placer`` checks the unturned
outline against the core and refused the fixed 166.6 um macro in a 148.8 um core
(MPL-0006), so the macro stage now skips it once every macro is placed by
``flow/scripts/macros.tcl``. pdngen left the whole core as an unrepaired M6 channel
(PDN-0179), because M6 and M8 both run east-west and cannot meet. The M5 straps now carry
the current up to M8, and the macro grids reach M8 through M7 straps.

flow-place-2
------------

Detailed placement first failed on 164 taps inside the hold-buffer bands along the macros'
pin edges (DPL-0004, placed in rows check), because the detailed placer takes every
blockage as hard. The bands are now released right after global placement. After that,
detailed placement passed, at -199.2 ps. The worst path is the frozen-map update in the EVM
checker, where a 17-cell ripple of MAJx2 cells (a wide compare) feeds the write enable of
the 4 x 273 map flops through two buffers:

.. code-block:: text

   Startpoint: u_evm.prb_code_q[1]$_DFFE_PP_
   Endpoint: u_evm.map_q[3][272]$_SDFFCE_PN0P_
     SDFHx1, BUFx6f, BUFx5, NAND2, OA211, AO21, 17 x MAJx2, OR2x2 (SLVT), 2 x BUFx6f,
     AO21, NAND2
                            1047.3   data arrival time
                             848.1   data required time
                            -199.2   slack (VIOLATED)

This run also showed that the flow's pin placer had moved every pin: ORFS clears the
floorplan's variables before the pin placement step, so ``FOOTPRINT_TCL`` no longer told it
that the pins were placed, and pins that were only PLACED were free to move. The pins are
now fixed, and ``scripts/check_floorplan.py`` passes its pin check on later runs.

flow-place-3
------------

This run added setup repair after placement (``flow/scripts/place_repair.tcl``) with the
pins fixed. Repair brought the flow SDC's worst slack from -148.6 ps to -88.7 ps in 1,640
iterations over about 15 minutes, on the EVM and precoder paths of the older RTL. We
stopped it once the committed RTL met the period in synthesis.

flow-place-4
------------

This is the run of record, on the committed RTL synthesized with ABC's area script and the
die sized from it. The floorplan stage needed no long repair any more (2 minutes against 12),
and the setup repair after placement found one failing endpoint (-8.3 ps in the flow SDC)
and fixed it with three buffers. Detailed placement legalized every cell. After the two grid
fixes below the flow ran again from the power grid on. Global placement does not see the grid,
so cells, slack and the checks came out the same.

.. code-block:: text

   FLOW 3_place cells 100898 area_um2 13470.6 macro_area_um2 32681.8 flops 12281
        scan_flops 12267 lvt_pct 92.4 slvt_pct 7.6 rvt_pct 0.0 wns_ps 11.8 tns_ps 0.0

The worst path runs from the grid store's bank select to a precoder recoding register,
through a buffer tree of the select (fanout 13 at the end):

.. code-block:: text

   Startpoint: u_grid_store.read_bank_q[1]$_DFF_P_
   Endpoint: u_precoder.g_lane[0].g_part[0].g_layer[1].u_rows_w_q.digits[3]$_SDFF_PN0_
     SDFHx1, BUFx6f, BUFx6f, INVx4, BUFx5, BUFx2 (173 ps at a 146 ps slew), OR2x2, OA21x2,
     INVx1 (fanout 13, 115 ps), OA211x2, AO32x1 (SLVT)
                             841.0   data arrival time
                             852.9   data required time
                              11.8   slack (MET)

The next one (+14.1 ps) lies inside lane 0, from ``normalized_s3_q`` to ``scale_s4_q``.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (flow-place-2)
     - After (flow-place-4)
   * - Worst setup slack, func, SS
     - -199.2 ps
     - +11.8 ps
   * - Total negative slack
     - -18,946 ps
     - 0
   * - Cells (standard, without taps)
     - 95,069
     - 100,898
   * - Cell area
     - 13,097 um2
     - 13,471 um2
   * - SLVT share
     - 6.0%
     - 7.6%
   * - Scan flops on 8 chains
     - 11,846
     - 12,267 (7 x 1,688 on clk, 451 on hclk)

``scripts/check_floorplan.py`` passes every item on ``3_place.odb``: die 618.84 x 154.71 um
(4.00000:1), margins 2.16 and 8.64 um, utilization 51.19% in the band of 46 to 55%, every
macro's rows kept clear, all ten macros turned as planned, 70 pins north, 68 south and 114
west, no signal layer above M7, and the eight chains equal and unbroken with the 14
synchronizer flops off them. ``make ci-flow`` passed on the same run, with both sign-off
modes read strictly.

The picture of the placed block (``make flow-image``) shows most of the logic in the west
half, pulled towards the weight macros, the loader and the compressor. The middle band under
the grid stack, where the specification's floorplan (section Floorplan) puts the precoder,
holds few cells. Timing meets at placement
all the same, but the west half is where routing congestion will come first, and the clock
tree will have to reach the east macros across an empty band.

An early sign-off run on the globally placed database (``signoff run signoff/fhtx.toml
--early``) passed lock, placement (taps), constrained and exceptions in both modes. Its
``sdc`` check failed only for want of ``[[timing.port]]`` entries: drivers for the clock and
reset ports, the budget of ``hresetn``, the scan outputs' load in func mode, and every
functional port in shift mode.

Supply grid
-----------

The supply-pin gate passed from the start: every supply pin of every instance is on VDD or
VSS. The physical check did not. ``check_power_grid`` on the first placed database (one
thread, about five minutes a net) found VDD whole and VSS broken:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [WARNING PSM-0038] Unconnected shape on net VSS at (8.640um, 2.151um) - (273.672um, 2.169um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

VDD had 624 vias from M7 to M8 and VSS only 144, so the via stacks that carry the M5 straps
up to the M8 mesh were missing for VSS in most of the core. Each VSS M8 strap overlapped a
VDD M6 strap, and pdngen leaves out a stack that would touch a strap of the other net. With
both M8 straps of a pair placed in the gap between two pairs of M6 straps (width 1.6,
spacing 0.6, offset 2.0), VDD has 640 such vias and VSS 648, and ``check_power_grid`` on
the new grid reported only the supply pins of the 28 tie cells that were not placed yet.
On the final placed database both nets pass:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The first grid also put M5 vias 0.29 um from the pins of C0 and C1, because pdngen measures
the M6 strap offset of an R270 macro from the other edge. With the offsets set by
measurement, the nearest M5 supply shape now lies 2.14 um or more from every macro's pins
(2.19 um on the correction macros).

Not run in this round: clock tree, routing, the sign-off commands beyond the early run,
and the DRC deck, so the via arrays of the grid are unchecked against the spacing rules.
Hold before the clock tree means little (the worst is -9.7 ps at a weight macro's input,
with ideal clocks), and the fakeram inputs need about 50 ps of hold at every corner, so
hold is left to the clock tree stage.

flow-place-5
------------

The same flow on the RTL rebalanced by logic depth (40cb797, L = 17), run with
``make place FLOW_THREADS=6`` in a folder of its own. Setup meets after
placement with more room than before:

.. code-block:: text

   FLOW 3_place cells 100690 area_um2 14071.8 macro_area_um2 32681.8 flops 14507
        scan_flops 14493 lvt_pct 90.9 slvt_pct 9.1 rvt_pct 0.0 wns_ps 31.2 tns_ps 0.0

The floorplan check passes every item (utilization 51.85%). The project's own
checks on this database still miss two targets, which stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - flow-place-4
     - flow-place-5
     - Limit
   * - Stage spread (precoder and lanes)
     - 234 ps over 12 stages
     - 336 ps over 16 stages
     - 136 ps
   * - Registers over 24 loads
     - 197 of 3,356
     - 123 of 5,223
     - 0 at routing
   * - SLVT share
     - 7.6%
     - 9.1%
     - 35%

The spread grew because the synthesis check of the new RTL (129.5 ps without
wires) did not hold once placed. Precoder stage 1, from the grid capture
register through the constellation lookup and Booth recoding into the first
carry-save levels, takes 820 ps with wires, while the clip path's new stages
take 490 to 700 ps. The fix is in the RTL: move carry-save levels from
precoder stage 1 into stage 2 (625 ps), and merge the light clip stages. The
fanout misses are the valid bit used as an enable on every lane stage (795
loads) and the operand registers of the precoder, which the plan clones from
placed timing after the clock tree.

Placement regions
-----------------

The plan's regions put the precoder under the grid stack and the lanes, filter and update over
the correction stack. ``flow/scripts/regions.tcl`` turns them into fences for global
placement, and one trial on flow-route-4's floorplan ran with them on (picture in
runs/fhtx_placed_regions.png). The band between the east stacks is 67 um high and could not
hold those units at the target density of 0.50, so the fences stretched them over 488 um. The
placed stage spread rose from 277 to 399 ps and setup fell from +2.5 to -513 ps. Repair and
clock buffers also join no fence, so the buffers that timing-driven placement kept strayed with
three times the wire length. Every run since has left the regions off
(``FHTX_PLACE_REGIONS = 0``), and the specification's Regions table gives where the free placer
puts each unit instead.
