Hand-off views read back
========================

Release 1.1.1's netlist and SDC views had been written but never read. Run views-read-1 read
them back, and found that the SDC views put the port budgets a few picoseconds away from where
sign-off puts them. Run views-read-2 wrote the SDC views again with the fix and read them once
more.

The probe
---------

``tests/cases/probes/read_views.tcl`` loads ``fhtx.v``, ``fhtx.spef`` and one mode's SDC view
in OpenSTA (``sta``) with the kit's libraries of one corner, and prints the worst setup and hold
slack, the worst slack of the paths to the output ports and from the input ports, and what
``check_setup`` finds. The shift mode reads the flop library copies that the shift Liberty
views are written with (``build/flow/objects/asap7/fhtx/eco/liberty_shift``). It ran once for
each corner and mode, four sessions, each about four minutes at 2.5 GB:

.. code-block:: text

   FHTX_VIEWS=build/flow/results/asap7/fhtx/eco/views FHTX_CORNER=SS FHTX_MODE=func \
       sta -no_splash -exit tests/cases/probes/read_views.tcl

Given a views folder without ``fhtx.v``, it stops with "view .../fhtx.v not found" and exit
code 1.

views-read-1: the views of run release-1.1.1
--------------------------------------------

The views are those that run release-1.1.1 wrote from the timing ECO's database of run rebuild-1
(commit fc3ae57). The netlist linked, and the SPEF and both SDC views were read without an
error. The only warnings were the kit's 30 Liberty lines of "timing group from output port"
(Warning 1212) and the unconstrained endpoints below.

Register-to-register slacks equal sign-off's: setup +15.7 ps in func and +71.6 ps in shift at
SS, hold +11.0 ps at SS and +9.8 ps at FF in both modes. Port slacks do not. Against the
sign-off items ``output_setup`` and ``output_hold`` of the ``--record`` run
(``build/signoff/full/report.json``):

.. list-table:: Worst slack of the paths to the output ports (ps)
   :header-rows: 1

   * - Mode, corner, check
     - sign-off
     - views-read-1
     - views-read-2
   * - func, SS, setup
     - 50.0
     - 46.0
     - 49.5
   * - func, SS, hold
     - 127.0
     - 128.5
     - 126.3
   * - func, FF, setup
     - 189.2
     - 178.7
     - 189.2
   * - func, FF, hold
     - 68.7
     - 77.3
     - 68.7
   * - shift, SS, setup
     - 5,512.8
     - 5,506.9
     - 5,512.3
   * - shift, SS, hold
     - 127.0
     - 124.7
     - 126.3
   * - shift, FF, setup
     - 5,704.0
     - 5,707.5
     - 5,704.0
   * - shift, FF, hold
     - 68.7
     - 63.6
     - 68.7

A chip timing the block with views-read-1's functional SDC at FF would have seen 8.6 ps more
output hold margin than sign-off.

Cause
-----

Each port budget counts from the mean clock arrival at the registers. The SDC names the register
nearest that mean at every corner loaded as its ``-reference_pin`` (``at_mean_arrival``), and
``write_sdc`` freezes that choice. ``flow/scripts/write_views.tcl`` wrote the SDC views with the
slow corner alone loaded and read the SDC before the SPEF, so the register was picked from
arrivals without wire parasitics, and at SS only. For ``hclk`` it picked a spare flop
(``spare_g61_c00`` in func). In the shift session the kit's clock gates also left the registers
behind them unclocked with ``scan_en`` held at 1 (the condition that the shift Liberty views
already avoid), which moved the mean again (``u_corr_store.corr_q[9]`` for ``clk``,
``spare_g62_c00`` for ``hclk``).

Fix
---

Commit e3e12f3 writes each SDC view with both corners loaded, the SPEF read for each corner
before the SDC and again after it (for the SDC's ``set_load``), and, in shift, the same flop
library copies as the shift Liberty views. ``write_sdc`` then repeats the SRAM derate lines once
a corner, and the repeats are dropped. Both views now refer ``clk`` to
``u_precoder.g_lane[1].g_part[0].scale_s3_q[46]`` and ``hclk`` to ``u_cfg_handoff.held_q[83]``.

views-read-2: the views written again
-------------------------------------

``make views-only FLOW_THREADS=2`` ran at e3e12f3 in a checkout whose build folder holds run
rebuild-1's ECO database, 04:34 to 04:47 UTC on 2026-12-24. Of the ten views only
``fhtx_func.sdc`` and ``fhtx_shift.sdc`` changed; the other eight are equal, byte for byte, to
those of run release-1.1.1. The probe then read the new views (table above). At FF every port
slack to an output equals sign-off's, and at SS each is within 0.7 ps of it. One register serves
both corners, and its arrival at SS lies a little off the SS mean, which sign-off takes in a
session of that corner alone.

``check_setup`` reports 8 unconstrained endpoints in func, the ``SI`` pins of the first flop of
each chain, which only ``scan_in`` drives and which the functional SDC sets false. In shift it
reports none. With the kit's own flop libraries in place of the copies, the shift mode had
17,338 unconstrained endpoints (11,291 ``SI`` and 5,369 ``D`` pins among them), as the
integration notes warn.

Not checked
-----------

The TT corner was not read. The input-port slacks have no sign-off item to compare with; they
moved by 0.3 to 10.4 ps with the new reference register (input setup at FF 298.3 to 287.9 ps,
the latter equal to sign-off's worst func setup at FF, ``fh_ready`` to ``fh_ready_q``). The
probe reads the views with OpenSTA alone; no other timer read them.
