Flow gates made to fail once
============================

``make ci-flow`` runs the flow through global placement and stops on four faults. Each gate is
a check in a flow hook, and ``make flow-gate-tests`` feeds each one a bad input from
``tests/cases/flow_gates`` in a scratch folder seeded from the last flow run. A gate test
passes only when its step fails with the gate's own message, so a gate that stops working,
or a step that fails for another reason, shows up as a failure.

.. list-table::
   :header-rows: 1

   * - Gate
     - Where it runs
     - Bad input
     - Message seen
   * - SDC name that matches nothing
     - reading the flow SDC (``1_synth``), through ``flow/scripts/strict_names.tcl``, and
       ``check_mode.tcl`` for the func and shift SDCs
     - ``unmatched_name.sdc``: the flow SDC plus ``get_ports fh_comit``
     - ``[ERROR STA-0366] port 'fh_comit' not found. (an SDC name that matches nothing)``
   * - Unconstrained endpoint, port without a delay, unclocked register, loop
     - after scan stitching (``global_place_done.tcl``) on the flow SDC, and in
       ``check_mode.tcl`` for each sign-off mode, where an endpoint fails only if neither
       mode times it
     - ``unconstrained.sdc``: the two clocks and nothing else
     - ``[ERROR FLW-0940] the constraints leave 3 kinds of timing unchecked, listed above``
   * - Illegal macro placement (overlap, outside the core, off the manufacturing grid or the
       M5 tracks, not turned)
     - after macro placement (``check_macros.tcl``)
     - ``overlapping_macros.tcl``: the planned placement with G1 moved onto G0
     - ``[ERROR FLW-0960] illegal macro placement: 1 faults``, with
       ``u_grid_store.u_g0.u_macro overlaps u_grid_store.u_g1.u_macro``
   * - Supply pin on no supply net
     - after the power grid and again after stitching (``check_supply.tcl``)
     - ``unconnected_supply.tcl``: the planned grid with one macro's VDD pin disconnected
     - ``[ERROR FLW-0950] 1 supply pins are on no supply net of their kind:
       u_corr_store.u_c0.u_macro/VDD``

The floorplan and scan check (``scripts/check_floorplan.py``) was also run on a database
from before stitching (``2_2_floorplan_macro.odb``), where it reports
``FAIL  floorplan check`` for the missing chains and the utilization below the band.

The unconstrained-endpoint gate caught a real fault on its first run. The flow SDC had cut
every path from ``scan_en``, which left the SE pin of all 11,853 scan flops unconstrained.
``scan_en`` now gets ten main periods (a multicycle path) in the flow SDC.

Each sign-off mode leaves some endpoints untimed on its own. In func mode the first flop of
each chain is reached only from ``scan_in``, which is cut there (8 SI pins). In shift mode
OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so the 11,862
registers behind the clock gates have no clock (sign-off itself times them). Every one of
these is timed in the other mode, so ``make ci-flow`` compares the two lists and fails only
on an endpoint that appears in both.

The supply gate is a logical check of every instance's supply pins after ``global_connect``.
``check_power_grid`` was also run alone, outside the flow. It found the rows that ran into a macro grid's
halo and lost their rails (endcaps beside the weight macros), which led to the row keep-outs
in ``flow/config.mk``, and later the missing VSS via stacks (``runs/flow-place.rst``). It
takes about five minutes a net on one thread, so it is not part of the CI flow.
