====================================
Port timing figures of the documents
====================================

Three figures of the specification and the integration notes were measured
for the documents alone: the pass turnaround, the range of ``clk`` periods,
and the window around a ``clk`` edge in which an ``rst_n`` edge acts one edge
later. The design, the bench and the layout did not change for them.

turnaround-1: pass turnaround
=============================

The bench reports no beat times, so ``tests/cases/probes/turnaround.patch``
adds a display of every header beat, first PRB beat and last beat at the
``fh_*`` port, with the symbol, antenna and pass of its header, and of the
sequencer's reads and state changes. On commit fc3ae57 with the patch
applied (``git apply``), ``make bench-build bench-workload bench-passlimit``
and ``tests/cases/probes/turnaround_intervals.py`` on the two logs give::

    build/tb/workload.log
      within a pass, cycles: count {1638: 30}
      at a pass boundary, cycles: count {1692: 8}
    build/tb/passlimit.log
      within a pass, cycles: count {1638: 6}
      at a pass boundary, cycles: count {1692: 4}

In the workload run every antenna is dropped until pass 5. The first PRB
beat of a pass comes 1,692 cycles after the first PRB beat of the last
antenna-symbol of the pass before, 54 cycles more than the 1,638 between
antenna-symbols of one pass. The frozen_pass1, basic, errors and idle_start
runs give the same figures at every pass boundary. The sequencer's lines
show where the 54 cycles go. The pass's last grid read is at cycle t, the
drain waits for the last correction write-back, which ends at t + 51, and
START and FETCH take four cycles more, so the next pass reads at t + 55
where a further antenna-symbol would have read at t + 1. With ``fh_ready``
low at times (strobe_drain, ``+stall=stall12``) both intervals grow, so the
figure holds with ``fh_ready`` high.

clk-range-1: other clk periods
==============================

``make bench BENCH_PERIOD=P`` on commit fc3ae57, with ``hclk`` at 2.5 ns as
the bench has it:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - runs that pass
     - runs that fail
   * - 0.3 and 0.5 ns
     - 16 of 23
     - basic, errors, passlimit, frozen_pass1, strobe_drain, handoff_start,
       reset_short
   * - 0.904 ns
     - 23 of 23
     -
   * - 1.5, 2.0 and 3.0 ns
     - 22 of 23
     - reset_short
   * - 4.0 ns
     - 20 of 23
     - reset_pulses, reset_pulses_edges, reset_short
   * - 5.2 ns
     - 21 of 23
     - reset_pulses, reset_pulses_edges
   * - 8.0 ns
     - 18 of 23
     - reset_pulses, reset_pulses_random, reset_pulses_edges, reset_short,
       strobe_drain

Each failure was traced to a timing assumption of the bench or the case
generator that holds only at the ratio of 904 ps to 2.5 ns, and the engine
did what the specification says in each:

- reset_pulses sends the next beats as soon as ``sym_ready`` and ``rst_n``
  are high. At 4.0 ns and more the weight message's first beats are taken in
  the three edges after a one-cycle ``rst_n``, where the specification drops
  them, so no weights are in use. With the bench waiting three edges after
  each fall (a trial copy only), the three runs pass at 0.904 to 8.0 ns.
- reset_short places its pulse in fixed nanoseconds and looks for a ``clk``
  edge 1.33 to 1.37 ns after an ``hclk`` edge, which no edge meets at 3.0 ns.
  Where it finds one, the pulse holds exactly one ``clk`` edge only near
  904 ps. With ``+reset_place=random`` it passes at every period tried.
- The hand-off checks of the bench and the case generator allow 8 ``clk``
  cycles for a staged write. At 0.5 ns and below a write takes 9 to 12, one
  ``hclk`` cycle plus three to four ``clk`` cycles.
- strobe_drain at 8.0 ns has a configuration write reach the register port
  within one ``clk`` cycle of the strobe. The symbol takes the staged value of
  that cycle, as the interface document says, and the bench's rule that
  staged equals written at every start does not hold there.

In the RTL, the reset synchronizer counts ``clk`` edges and every crossing is
a toggle or level handshake that waits for the other side, so nothing bounds
the period from above. The ``clk`` half of the domain link holds its flag
down for 24 cycles, which is what needs ``hclk`` above about a seventh of the
``clk`` frequency. Timing is signed off at 904 ps only.

The bench's own assumptions are a weakness of the bench at other periods.
It stays as it is, and its runs at 904 ps are the ones that sign-off judges.

reset-window-1: the window of an rst_n edge
===========================================

``tests/cases/probes/reset_window.tcl`` times ``rst_n`` at its pin against an
ideal 904 ps edge at the ``clk`` pin, with the clock tree propagated, with
``scan_mode`` and ``scan_en`` at 0 and with no uncertainty or derate. The fall
is timed into the resample flop behind the reset synchronizer through the
clear arcs of the synchronizer's flops, the rise into the synchronizer's clear
pins (recovery and removal). An edge of ``rst_n`` at x ps after a ``clk``
edge acts at that edge up to x = setup slack - period, and at the next edge
from x = -hold slack on; between the two it can act at either.

It ran on the timing ECO's final database of run rebuild-1 (commit fc3ae57)
with sign-off's extraction of the same database (``build/signoff/full/
parasitics/SS.spef`` and ``FF.spef`` of run release-1.1.1), once for each
corner: ``FHTX_ODB=... FHTX_SPEF=... FHTX_CORNER=SS|FF openroad -no_splash
-exit tests/cases/probes/reset_window.tcl``. It printed::

    WINDOW SS fall opens -123.7 ps before the edge, closes 172.5 ps after it (slacks 1027.7 and -172.5 ps)
    WINDOW SS rise opens -254.0 ps before the edge, closes 288.4 ps after it (slacks 1158.0 and -288.4 ps)
    WINDOW FF fall opens -78.6 ps before the edge, closes 104.0 ps after it (slacks 982.6 and -104.0 ps)
    WINDOW FF rise opens -156.7 ps before the edge, closes 177.6 ps after it (slacks 1060.7 and -177.6 ps)

A negative "before" is after the edge: the clock's insertion delay to the
synchronizer is longer than the path from the ``rst_n`` pin, so each window
lies wholly after the ``clk`` edge at the pin.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` edge, corner
     - acts at that edge up to
     - acts one edge later from
   * - fall, SS
     - 123.7 ps after the edge
     - 172.5 ps after the edge
   * - fall, FF
     - 78.6 ps after the edge
     - 104.0 ps after the edge
   * - rise, SS
     - 254.0 ps after the edge
     - 288.4 ps after the edge
   * - rise, FF
     - 156.7 ps after the edge
     - 177.6 ps after the edge

The flow's own extraction of the same database (``6_final.spef``) gave the
same eight figures. A chip's clock uncertainty and its own path to the pin
widen the window; the probe applies neither.
