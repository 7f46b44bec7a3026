Clock tree and routing trial
============================

The first run past placement (flow-cts-trial) took the placed database of the RTL of
commit 4952f51 through the clock tree and into global routing, to find what the tree and the
router make of the floorplan before the RTL of the second review round landed. It used
``flow/scripts/cts_prepare.tcl`` (clock wires at M5 RC, SRAM clock pins off the tree) and
``flow/scripts/cts_repair.tcl`` (pins back on the register tree, constraints read again,
repair at SS and FF). Its netlist is older than the one signed off, so its slacks are causes
found, not results.

What the reports showed
-----------------------

``report_clock_skew`` after the tree put the registers of ``clk`` at about 419 ps of
insertion and the six clock gates at about 171 ps: the tree builder treats the gates like
macros and clocks them early by the depth of the subtree behind them. Two path families
failed by up to 437 ps, both from the reset:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_lane1_gate.u_icg (rising clock gating-check end-point clocked by clk)
   ...  1162.55   data arrival time
        804.70   data required time   (max_delay 904 less the gate's 99 ps setup)
       -357.85   slack (VIOLATED)

   Startpoint: u_reset_sync.sync_s2_q (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_loader_gate.u_icg (rising clock gating-check end-point clocked by clk)
   ...  1105.85   data arrival time     (through a buffer tree of thousands of reset loads)
        961.65   data required time    (gate clocked at 172 ps)
       -144.20   slack (VIOLATED)

Fixes that went into the next run:

- The clock gates open on the port reset, which has a handful of loads, instead of the domain
  reset (RTL, with the specification's reset section).
- The flow SDC cuts ``rst_n`` to data pins and gate enables. Those paths exist only through
  the test bypass of the reset synchronizer, which function mode removes by case analysis and
  shift mode times at 10 ns.
- The SRAM clock pins join the input net of the nearest leaf buffer, one buffer ahead of the
  registers beside them, since hold repair stalled at -79.5 ps on a correction macro's address
  pins when they hung on a leaf up to 114 um away.

With the SDC cut and the old RTL, repair after the tree left -303 ps of setup on the
remaining reset paths and inserted 7,499 hold buffers for 3,777 endpoints at FF. The
placement-driven cloning (``flow/scripts/clone_registers.tcl``) treated 126 registers with 234
clones and left none of the precoder and lane registers over 24 loads.

Global routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_corr_store.u_c0.u_macro/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_grid_store.u_g0.u_macro/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_weight_store.u_w0.u_macro/rd_out[0] (fakeram7_256x256).

A turned macro's M4 pins are reached only by a via to M5 on the pin, and pin 0 stands 24 nm
from the end of the first M4 supply stripe and inside the M4 obstruction. Pin access on the
same placement passed with both pulled back from the pin edge (stripes to 0.096 um,
obstruction to 0.100 um) and failed with either alone. The flow now places the macros from
run-time copies of their LEFs made by ``flow/scripts/macro_lef.awk``, and sign-off reads the
same copies.

Not reached in this trial: detailed routing, fill, extraction and every sign-off check.
