==================
fhtx integration
==================

fhtx is delivered as a hard block, and the distributed-unit chip places
twelve copies of it, one for each carrier. Each copy sits in a 4:1 strip with
the symbol builder to its north and the fronthaul framer to its south, and its
register and scan ports face west. Every north and south port is registered
beside its pin, no path runs from an input port to an output port, and the
block has two clocks (``clk`` and ``hclk``) and one supply pair. The engine
itself is described in the fhtx engine specification, and the ports, messages
and registers in the fhtx interface. This document gives what the chip needs
to place, connect, time, power and test the copies.

Twelve copies take 12 x 97,419 um2 = 1.169 mm2 of die and, at the estimate of
run release-1.1.1 (135.0 mW each), about 1.6 W.

Release 1.1.1 is built from commit fc3ae57's sources. Run rebuild-1 built
its timing ECO's final database from a clean checkout of that commit
(runs/rebuild-1.rst), and run release-1.1.1 is the hand-off views, sign-off
and the project's own checks on that database (its record is
runs/release-1.1.1.rst). Figures in this document come from run
release-1.1.1 unless a figure names another run.

Outline and placement
=====================

The outline was frozen at RTL freeze (specification, Floorplan), and every run
since flow-route-4 has used it. The die is 624.24 x 156.06 um, and the rows
fill a core from 8.64 to 615.60 um in x and from 2.16 to 153.90 um in y.

The block is meant to be placed unrotated (R0), with its long edges north and
south, the ``sym_*`` pins facing the builder and the ``fh_*`` pins facing the
framer. Every signal pin lies on a kit track measured from the block's origin
(M5 tracks at 0.048 um pitch and 0.012 um offset in x, M4 tracks at the same
pitch and offset in y). A copy whose origin lies on a multiple of 0.048 um in
both directions therefore keeps its pins on the chip's tracks.

The block needs no halo outside its die. Its rows, cells, macros and supply
straps stay inside the core, so apart from the pins and the wires that reach
them its shapes keep 2.16 um from the north and south edges and 8.64 um from
the east and west edges. The pins themselves reach the die edge. A neighbour
may abut the die, but it must keep its own M5 shapes clear of the north and
south pin spans and its own M4 shapes clear of the west pin span, by the
layer's spacing, and it must reach each pin from outside the die on the pin's
layer. The LEF abstract of run release-1.1.1 obstructs M1 to M9 from x = 0 to
615.6 um over the full height, that is the whole block except the empty east
margin, so the chip can route nothing across a copy.

Pins
----

The pins are 0.024 x 0.4 um on M5 (north and south) and 0.4 x 0.024 um on M4
(west), each touching the die edge. Spans are pin centres, as read from the
abstract of run release-1.1.1 (all 252 pins, placed by
``flow/scripts/pins.tcl``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Pitch
     - Span
   * - north
     - M5
     - from west to east: ``sym_valid``, ``sym_ready``, ``sym_last``,
       ``sym_strobe``, ``sym_data[0]`` to ``sym_data[63]``, ``rst_n``, ``clk``
       (70 pins)
     - 0.672 um
     - x = 231.708 to 278.076 um
   * - south
     - M5
     - from west to east: ``fh_valid``, ``fh_ready``, ``fh_last``,
       ``fh_commit``, ``fh_data[0]`` to ``fh_data[63]`` (68 pins)
     - 0.960 um
     - x = 112.284 to 176.604 um
   * - west
     - M4
     - from north to south: ``hclk``, ``hresetn``, ``hsel``, ``hwrite``,
       ``hmastlock``, ``hready``, ``hreadyout``, ``hresp``, ``htrans[0:1]``,
       ``hsize[0:2]``, ``hburst[0:2]``, ``hprot[0:3]``, ``haddr[0:11]``,
       ``hwdata[0:31]``, ``hrdata[0:31]``, ``scan_en``, ``scan_mode``,
       ``scan_in[0:7]``, ``scan_out[0:7]`` (114 pins)
     - 1.200 um
     - y = 145.836 (``hclk``) to 10.236 um (``scan_out[7]``)

The north pins sit over the loader, between the weight macros and the grid
stack, and the south pins over the compressor, west of the correction stack.

Supply pins
-----------

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 28 of each, 1.6 um
wide, running north and south over the height of the core. They come in pairs
at a 21.6 um pitch, with centres at x = 14.04 + 21.6k um for ``VSS`` and x =
17.24 + 21.6k um for ``VDD`` (k = 0 to 27), as in the abstract of run
release-1.1.1, each from y = 2.151 to 153.909 um. Below them lie an M8 mesh
at 21.6 um, M5 and M6 straps at 5.4 um and the M1 and M2 rails
(specification, Power grid). The block has no power ring and no other supply
pin.

Timing budgets
==============

Port delays count from the mean arrival of the clock at the block's own
registers, so a budget is what the neighbour may use of the period, measured
at its registers, with the clock balanced to the block's mean register
arrival. Inputs are driven by BUFx2_ASAP7_75t_L in sign-off.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
     - Load
   * - symbol stream, north
     - ``sym_valid``, ``sym_data``, ``sym_last``, ``sym_strobe`` in,
       ``sym_ready`` out
     - ``clk``, 904 ps
     - 407 ps, 0
     - 407 ps, 0
     - 10 fF
   * - compressed stream, south
     - ``fh_ready`` in, ``fh_valid``, ``fh_data``, ``fh_last``,
       ``fh_commit`` out
     - ``clk``, 904 ps
     - 452 ps, 0
     - 452 ps, 0
     - 10 fF
   * - AHB-Lite, west
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hmastlock``, ``hready``, ``hwdata`` in,
       ``hrdata``, ``hreadyout``, ``hresp`` out
     - ``hclk``, 2.5 ns
     - 1.0 ns, 0
     - 1.0 ns, 0
     - 20 fF
   * - scan, west (shift mode)
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, 10 ns
     - 4.0 ns, 0
     - 4.0 ns, 0
     - 20 fF
   * - scan, west (shift mode)
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``, 10 ns
     - 4.0 ns, 0
     - 4.0 ns, 0
     - 20 fF

Setup uncertainty is 27 ps on ``clk`` and 75 ps on ``hclk``, hold uncertainty
8 ps on both, with 5% OCV. The functional ports keep their budgets in shift
mode, and ``scan_out`` keeps the shift budget in functional mode, where its
``scan_mode`` gate holds it at 0. ``scan_en`` and ``scan_mode`` are static in
each mode. ``rst_n`` has no port budget. Its paths into the reset
synchronizer are bounded to 904 ps from the pin, counted from the clock
source, with hold cut, and in the Liberty views this bound appears as a setup
arc of ``rst_n`` to ``clk`` (-253.9 ps at SS and -156.6 ps at FF in the
views of run release-1.1.1).

On the timing ECO's database of run release-1.1.1, sign-off found +50.0 ps of
output setup slack at SS (``fh_data[19]``), +68.7 ps of output hold slack at
FF (``sym_ready``, in both modes) and a recovery slack of +751.8 ps on the
synchronizer at SS.

Clocks
======

``clk`` (904 ps) enters on the north edge and ``hclk`` (2.5 ns) on the west
edge. They are asynchronous, and every crossing between them ends on a
two-flop synchronizer or on held registers qualified by one. The chip needs
no phase relation between them. It must balance each clock to the block's
registers, whose insertion delay the Liberty views carry as clock tree paths:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay at SS
     - At FF
     - Mean at the port registers, SS / TT / FF
   * - ``clk``
     - 373.6 to 419.9 ps
     - 229.1 to 285.2 ps
     - 454.4 / 333.3 / 265.8 ps (204 port registers)
   * - ``hclk``
     - 130.2 to 144.8 ps
     - 79.4 to 89.0 ps
     - 172.8 / 124.6 / 97.7 ps (276 port registers)

The insertion delays are the rising clock tree paths of the Liberty views of
run release-1.1.1, and the means come from its sign-off. The project's own
clock-tree check on the timing ECO's database of the same run, on the rising
edge without derates, puts the ``clk`` registers and macros at 429.7 to 476.4
ps at SS and 249.1 to 305.3 ps at FF, and the ``hclk`` registers at 164.9 to
180.6 and 92.5 to 102.2 ps. That is a skew of 46.8 ps at SS and 56.2 ps at FF
on ``clk``, against the specification's 63 ps, the latest sink at FF being
the sequencer register ``u_sequencer.wait_q[0]``, and 15.7 and 9.8 ps on
``hclk``. The skew among the port registers stays within 5% of each period
(on ``clk`` at most 10.6 ps in the functional mode and 16.4 ps in shift mode,
both at FF, and on ``hclk`` 3.0 ps, sign-off of run release-1.1.1).

The three sets of figures differ by the input driver and the derates, as
``scripts/clock_view_latency.tcl`` shows on the database of run
release-1.1.1 (one corner loaded, the routed SPEF, rising edge, ``clk``):

.. list-table::
   :header-rows: 1

   * - Setting
     - SS
     - FF
   * - no input driver, no derates (the Liberty views)
     - 373.6 to 419.9 ps
     - 229.1 to 285.2 ps
   * - no input driver, 5% OCV
     - 354.9 to 440.8 ps
     - 217.6 to 299.4 ps
   * - the SDC's BUFx2 driver, no derates (the project's check)
     - 429.7 to 476.4 ps
     - 249.1 to 305.3 ps
   * - the SDC's BUFx2 driver, 5% OCV (sign-off)
     - 408.2 to 500.3 ps
     - 236.6 to 320.5 ps

The Liberty views carry neither the driver nor the derates: the driver adds
about 56 ps at SS and 20 ps at FF to every sink, and the chip's own clock
driver takes its place. Sign-off times the ports with the driver and the
derates, and its port-register mean of 454.4 ps at SS lies inside that
setting's range, above the Liberty's latest sink (419.9 ps); which edge and
derate sign-off takes for the mean was not read from its scripts. The chip
applies its own derates to the views' clock tree paths. The project's
clock-tree check loads each corner in a session of its own, as the Liberty
views are written, so its ranges are those of the table at both corners
(runs/flow-clock.rst, One corner a session in the check).

``clk`` can run at any period from 904 ps up (run clk-range-1), and ``hclk``
must run whenever ``rst_n`` is pulsed, at more than about a seventh of the
``clk`` frequency (160 MHz at 904 ps), or the register port can miss a short
main reset (see Resets). ``clk`` must run through a main reset and for five edges
after it.

Resets
======

``rst_n`` resets the ``clk`` domain and can be asserted at any time. It
clears the two-flop synchronizer asynchronously, and three plain flops after
it bring the reset to the ports and the logic on ``clk`` edges. ``hresetn``
resets the ``hclk`` domain. It is used directly as a synchronous reset, so
the chip must release it on an ``hclk`` edge within the west-edge budget,
as AHB-Lite does.

The cycle counts below follow from ``fhtx_reset_sync`` (flops ``sync_s1_q``,
``sync_s2_q``, ``assert_sync_s1_q``, ``assert_sync_s2_q``,
``logic_reset_n_q``). Edges are ``clk`` edges, the first being the one that
takes the change of ``rst_n`` (engine specification, Clocks, resets and
crossings).

.. list-table::
   :header-rows: 1

   * - Edge
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - 1
     - ``assert_sync_s1_q`` takes the cleared synchronizer
     - ``sync_s1_q`` set
   * - 2
     - port reset asserted
     - ``sync_s2_q`` set
   * - 3
     - ``sym_ready`` and ``fh_valid`` low, domain reset asserted
     - ``assert_sync_s1_q`` set
   * - 4
     - every ``clk`` flop with a reset holds its reset value
     - ``assert_sync_s2_q`` set
   * - 5
     -
     - ``logic_reset_n_q`` set, port and domain resets released together
   * - 6
     -
     - ``sym_ready`` rises; a strobe sampled at this edge or later counts

``rst_n`` must be held low for at least
one ``clk`` period (904 ps). A pulse that clears the synchronizer but spans
no edge still holds the domain reset for at least one cycle, because a
cleared flop passes its 0 down the chain before the synchronizer sets again.
``hresetn`` must be low at one ``hclk`` edge at least.

While either domain is in reset its ports take nothing. The register port
answers OKAY with ``hreadyout`` high and ignores transfers. Both hand-offs
between the domains (configuration and counter snapshot) are cleared by either
reset, and a small link handshake brings them back in a fixed order once both
domains are out of reset. The ``clk`` half holds its side of the link down for
24 cycles after its reset, which is what needs ``hclk`` above 160 MHz.

Reset of one domain alone
-------------------------

``rst_n`` alone cuts off the running symbol where it stands. The framer sees
an antenna-symbol without a last beat and must discard it, and the builder
must send a message that was in progress again after the reset. The grid
banks, weight pending flag, output FIFO, counters and symbol number clear, and
the staged and active configuration take their reset values. The register port
keeps its values and stays usable. Counted from the rise of ``rst_n``, the
``clk`` half of the link comes up at the 30th edge (5 for the release, 24 for
the hold and one to rise), and the configuration that AHB reads back is staged
in the engine about 50 cycles after the rise (then up to four ``hclk`` cycles
for the register port to see the link, one to send and up to five ``clk``
cycles to stage). A symbol cannot start earlier, because a grid message takes
1,912 beats after ``sym_ready`` rises, so the first symbol after a main reset
always runs with the configuration that AHB reads back. A counter snapshot in
flight is cancelled and BUSY reads 0.

``hresetn`` alone returns every register to its reset value, and the counter
copies read zero. A running symbol goes on with its active configuration.
The reset values are staged about 20 ns after ``hresetn`` rises, or up to
about 45 ns after a pulse of a few cycles, where the ``clk`` half's 24-cycle
hold sets the pace. They become active at the next symbol start. Software
that writes its configuration again after ``hresetn`` must have it staged
before the next strobe, or that symbol runs with the reset values (every
threshold 0x7FFF, allowance 0xFFFFF, update weight 0x80, pass limit 5).

When a register write takes effect
----------------------------------

A write to a configuration register (PASS_LIMIT, THRESHOLD, ALLOW, MU) is
copied through the configuration hand-off (``fhtx_cfg_handoff``). Let D be the
``hclk`` edge that ends the write's data phase, which also writes the register
file and marks it dirty. At edge D + 1 the held registers take the register
file and the request toggle flips. The toggle passes two synchronizer flops
on ``clk``, and the third ``clk`` edge after it arrives stages the held values
(the fourth when the first sample misses). That is 4.3 to 6.1 ns after D, so
a write is staged within seven ``clk`` cycles of the end of its data phase.

The staged configuration becomes active at the next symbol start.
``sym_strobe`` is registered at the pin, so a strobe sampled at ``clk`` edge S
starts its symbol at edge S + 1, with the configuration that was staged
before that edge. A write is therefore in force for every symbol whose strobe
is sampled at or after the edge that stages it. A strobe that the sequencer
holds while the last symbol drains takes the configuration of the cycle in
which it is handled (specification, Symbol start, late grids and overruns).

A write whose data phase ends while a transfer is in flight waits for that
transfer's answer, which comes back through two ``hclk`` synchronizer flops,
and is then sent the same way. It is staged within about 20 ns of the end of
its data phase. Only the last of several quick writes is sure to reach the
engine as a whole, so software should write the configuration well ahead of
the strobe that needs it. The same paths serve the counter snapshot in the
other direction. BUSY falls and the counter copies change at the same
``hclk`` edge, four to six edges after the one that ends the write of
SNAPSHOT (10 to 15 ns).

Fixed latency
=============

The framer's buffer slots assume the engine's fixed latency. L is counted from
the ``clk`` edge at which the grid macros sample the read of a PRB's first
pair to the edge at which the framer takes the beat that holds the PRB's first
byte. For a PRB read while the output FIFO is empty and ``fh_ready`` stays
high, L = 17 cycles at two lanes (specification, Pipeline, pauses and
latency), and the RTL asserts it. A gate-level run of the routed netlist of
run release-1.1.1 measured L = 17 cycles for every PRB read with the FIFO empty
(``check_latency_netlist.py``), and that netlist has eleven register stages
from every grid macro to ``fh_data``, as synthesized (``check_latency.py``).

When the framer holds ``fh_ready`` low, the engine pauses its grid reads once
the FIFO holds 8 beats and resumes only once it is empty. PRBs read in that
time arrive later than L, and L holds again for the first PRB read after the
FIFO has drained. A framer that never stalls the stream sees every PRB at L.

Scan
====

Full scan uses eight chains, stitched by location after global placement.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, so the tester
drives both clocks at 10 ns while shifting. The stitch puts the flops behind
each clock gate in a row, takes the gates' branches from west to east and
cuts the seven ``clk`` chains from that order, so that neighbours on a chain
mostly share a leaf buffer and need fewer hold buffers. Release 1.1.1
stitches 15,694 flops:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0, 2, 4
     - ``clk``
     - 2,177 each
     - inverted
   * - 1, 3, 5, 6
     - ``clk``
     - 2,178 each
     - same
   * - 7
     - ``hclk``
     - 451
     - inverted

The scan flop (SDFH) has only a QN output, so each flop takes the inverse of
the one before it, and a chain's polarity depends on its length and on any
inverters that repair put on it. The polarities above are those that the
shift check measured on the ECO's database of run release-1.1.1. The register
clones made before the clock tree share their original's scan input, so they
shift in step with it and add no length. The synchronizer flops stay off the
chains (16, two of them with an asynchronous clear), and 237 clones shift
beside their originals.

.. list-table::
   :header-rows: 1

   * - Control
     - Function
     - func
     - shift
   * - ``scan_en``
     - scan flops take ``scan_in``, and every clock gate is open
     - 0
     - 1
   * - ``scan_mode``
     - both ``clk`` resets come straight from ``rst_n``, past the
       synchronizer, and each chain reaches its ``scan_out`` through an AND
       with ``scan_mode``
     - 0
     - 1

In capture ``scan_mode`` stays at 1 and ``scan_en`` falls. Capture is not a
timed mode of its own, so the chip's test timing must cover it. After a test
the flops hold shifted data, and a pulse of ``rst_n`` and one of ``hresetn``,
with ``scan_mode`` low, are needed before functional use. The project runs a shift simulation through
every chain on the placed and the routed databases, and it delivers no test
patterns.

Spare cells
===========

From release 1.1 the block carries spare cells for a functional fix in metal
only (specification, Floorplan, Spare cells). They come in groups of 26 named
``spare_gNN_cMM``, spread over the standard-cell rows so that every register
has a group within 40 um, with a denser set over the register port. Each
group has four flops, twenty gates and a TIEHI and a TIELO. The gates' and
flops' inputs sit on the group's tie nets ``spare_gNN_low`` and
``spare_gNN_high``, and every output is open. The flops are already on the
clock trees, on ``hclk`` in the register port's groups and on ``clk``
elsewhere, so a fix connects only their data, reset and output pins. The
gates, ties and tie nets are marked dont_touch, and a fix clears that mark on
what it uses. The spare flops are on no scan chain. The netlist view carries
the spare cells, so a chip-level comparison of the block's netlist with its
RTL sees them as unloaded cells.

Power and IR drop
=================

The block's grid was analysed by sign-off on the timing ECO's database of run
release-1.1.1, static, at 0.7 V, with each M9 strap held at the ideal supply
over its whole length and the workload's 135.0 mW:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop
     - Left for the chip's grid of the 3%
   * - ``VSS``
     - 1.22% (8.54 mV, at ``clkbuf_6_52_0_clk_regs``)
     - 1.78% (12.5 mV)
   * - ``VDD``
     - 1.06% (7.40 mV, at ``clkbuf_5_30_0_precoder_clk``)
     - 1.94% (13.6 mV)

The drops of the two levels add, so the chip's grid must deliver the supply
to every M9 strap of every copy within 1.78% of 0.7 V on ``VSS`` and 1.94% on
``VDD``. The figures include the grid's M5 to M8 via stacks of one column of
eight cuts, which the kit's M6 width and V6 spacing rules need. Both rest on
the SRAM estimates below.

SRAM macros
===========

The ten macros are the kit's fakeram7_2048x39 (eight) and fakeram7_256x256
(two). The kit gives them as LEF abstracts and a Liberty view at one typical
condition (0.7 V, 25 C), with no layout. So every figure that depends on them
is an estimate:

- Timing. The typical view is used at SS, TT and FF, with the macros' cell
  delays derated by 10% each way in both modes. Every path to or from a macro
  pin rests on it. No arc of the block's Liberty views passes a macro, since
  every port is registered.
- Power. Sign-off counts 75.4 mW for the macros on the workload at TT. The
  kit's Liberty gives 31.4 mW of it (the macros' rows of sign-off's
  per-instance power table). Sign-off adds the
  specification's assumption (``power.macro_mw``, 4 mW for each
  fakeram7_2048x39 and 6 mW for each fakeram7_256x256) to each instance on
  top of its Liberty power, as the tool documents it, which gives the other
  44 mW. The block's 135.0 mW and the IR drop above include them.
- Layout. The macros are empty cells in the block's GDS. DRC and LVS take
  them as black boxes by their LEF pins.

Run-time macro LEFs
-------------------

The macros are placed turned (R90 in the north, R270 in the south), so their
M4 pins face the logic band. In the kit's LEF, pin 0 stands 24 nm from the end
of the first M4 supply stripe and inside the M4 obstruction, so the via from
M5 onto it has no legal place and the router stops (DRT-0073). The flow
therefore works from run-time copies in ``build/macros``, made from the kit's
LEFs by ``flow/scripts/macro_lef.awk``, with the M4 supply stripes pulled back
to 0.096 um and the M4 obstruction to 0.100 um from the pin edge. Nothing else
changes. ``flow/flow.mk`` makes the copies before the floorplan, and sign-off
reads the same copies. A chip that routes to the macros' pins again, or
checks the block against the kit's own LEF, must use these copies too.

Hand-off views
==============

``make views`` runs the flow, the timing ECO and then
``flow/scripts/write_views.tcl`` on the ECO's database, which is the database
that ``signoff run signoff/fhtx.toml`` judges. The views land in
``build/flow/results/asap7/fhtx/eco/views``. Which run and commit they come
from, and whether that database has signed off, is stated in the README
under Targets and measured figures and Status. Views of a database that has
not signed off serve floorplanning and trial timing only.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``fhtx.gds``
     - the layout, with the kit's standard cells merged in and the ten
       fakeram macros as empty cells
   * - ``fhtx.lef``
     - the abstract: size, the signal pins by edge, ``VDD`` and ``VSS`` on
       their M9 straps, and M1 to M9 obstructed over the block
   * - ``fhtx_ss.lib``
     - timing model at SS (0.63 V, 100 C), functional mode
   * - ``fhtx_ff.lib``
     - timing model at FF (0.77 V, 0 C), functional mode
   * - ``fhtx_shift_ss.lib``
     - timing model at SS (0.63 V, 100 C), scan shift mode
   * - ``fhtx_shift_ff.lib``
     - timing model at FF (0.77 V, 0 C), scan shift mode
   * - ``fhtx.v``
     - the routed netlist, with scan chains, clock trees, clones and hold
       buffers, without fill, tap and other physical-only cells
   * - ``fhtx.spef``
     - the parasitics of the flow's final extraction, with the kit's one set
       of RC rules, which serves every corner. Sign-off's own extraction of
       the ECO's database of run release-1.1.1 gave the same file apart from
       its date, and sign-off times SS, TT and FF with it.
   * - ``fhtx_func.sdc``, ``fhtx_shift.sdc``
     - the constraints of each mode as applied to the database, with the port
       delays referred to the clock pin of the register nearest the mean
       arrival at SS and FF

Each Liberty view is written in a session with its own corner alone loaded,
because with both corners loaded the FF view took the SS clock-to-output
times. Every Liberty view is written without an input driver, since the
timing model would otherwise count the driver into every arc and the parent
adds its own. The models hold the clock tree's insertion delay and no source
latency. Each SDC view is written in a session of its own, with the mode's
constraints alone and both corners loaded, and the SPEF is read before the
constraints, so that the register that the port budgets refer to lies near
the mean arrival at both corners.

The functional views are written from ``fhtx_func.sdc``, and the shift views
from ``fhtx_shift.sdc``, which holds ``scan_en`` and ``scan_mode`` at 1 and
runs both clocks at 10 ns. A shift view has setup and hold arcs from
``scan_in[0]`` to ``scan_in[6]`` to ``clk`` and from ``scan_in[7]`` to
``hclk``, and clock-to-output arcs from the chain's clock to each
``scan_out``. It also has the arcs of the functional ports as the shift mode
times them, and the same clock tree paths as the functional views. All four
Liberty views name their library and cell ``fhtx``, so the chip reads the
file of the mode that it times.

The shift views, the SDC view among them, are written with copies of the
kit's flop libraries in which the clock gates' falling arc from ``CLK`` to
``GCLK`` has no condition. With the kit's own libraries, that arc's
condition, (ENA) + (!ENA * SE), left the registers behind the gates without
checks in OpenROAD's timer once ``scan_en`` was held at 1, and most scan
ports had no arc. Sign-off reads the same copies. A chip that times the block
flat in shift mode with OpenROAD and the kit's own libraries should expect
the same loss.

The views of a release come from that release's ECO database. Run
release-1.1.1 (commit fc3ae57) wrote the views of this section, the
shift-mode Liberty views among them, from the timing ECO's database that its
sign-off judged, and run views-read-2 (commit e3e12f3) wrote the two SDC
views again from the same database (runs/views-read.rst). For this document
its LEF was read for the outline, pins, supply pins and obstructions, its
four Liberty views for the clock tree paths, the functional ones also for the
``rst_n`` arc, and its SPEF was compared with sign-off's extraction. Its
netlist, SPEF and SDC views were read back in OpenSTA at SS and FF in both
modes (run views-read-2). Register-to-register slacks equal sign-off's, and the worst slacks to
the output ports equal sign-off's at FF and lie within 0.7 ps of them at SS.
Sign-off judges the ECO's own GDS and netlist, of which ``fhtx.gds`` is a
copy, equal byte for byte, and ``fhtx.v`` a rewrite without physical-only
cells.

The shift views of run release-1.1.1 (``fhtx_shift_ss.lib`` and
``fhtx_shift_ff.lib``, 175 kB each) were also read for their scan ports. All
16 ``scan_in`` and ``scan_out`` ports have the arcs described above, and the
rising clock tree paths equal those of the functional views. The figures of
runs/views-shift.rst are those of trial views-shift-1, which first wrote the
shift views from release-1.0's database.

Open items
==========

Sign-off passes on the timing ECO's database of run release-1.1.1 (SIGNOFF
PASS, and SIGNOFF PASS with ``--release``), with every check: timing in both modes at every corner (setup
+15.7 ps, hold +9.8 ps at FF in both modes against the specification's 6 ps
margin), routing, LVS, slew, capacitance, port buffers, IR drop (1.06% on
VDD, 1.22% on VSS), power (135.0 mW) and the comparison with the RTL. The
project's own checks pass on the same database, and ``signoff/pending`` is
empty. What the chip team should still know:

- Hold at FF is +9.8 ps inside the block in release 1.1.1. Hold inside a
  block can read 4 to 6 ps worse in the parent's flat timing than alone,
  which that margin allows for; the parent should still time this block
  flat with its own netlist and SPEF before it relies on the Liberty views'
  hold figures.
- The DRC deck ran on only 202 of the die's 1,008 windows, which the tool
  draws, so the rest of the die was not checked by it.
- Every SRAM figure (timing, power, IR drop, layout) rests on the kit's
  typical-only views and LEF abstracts, as described under SRAM macros.
- The shift-mode Liberty views were read for these notes only for their
  clock tree paths and for which scan ports have arcs. Their arc values were
  not compared with sign-off's shift timing.

Figures without a run named are release-1.1.1's (runs/release-1.1.1.rst).
