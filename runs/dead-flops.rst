=====================================================
Flops that reach nothing: the check and the mend
=====================================================

Release 1.1's synthesized netlist kept flops whose value reaches no output
port and no macro input. The canonicalize hook
(``flow/scripts/synth_keep_registers.tcl``) sets ``keep`` on every flop so
that equal registers stay apart, and that keep also held every flop that
nothing reads. flow-synth-5 (runs/flow-synth.rst) counted nineteen such
registers, but it looked only for registers with no load, so it missed the
counters that feed only themselves and every stage of a chain before its last.

The check
=========

``scripts/check_dead_flops.py`` traces the input cone of every output port and
every macro input on the synthesized database, through every cell, clock
gates and flops included, and lists each flop outside it. ``flow/flow.mk`` runs
it after synthesis in ``synth``, ``place`` and ``ci-flow``, so the flow stops
there when it fails. Its bad input is ``tests/cases/checks/dead_flops.v``
(``make check-dead-flops-bad``, in CI). On a synthesis of the sources before
the mend (commit b11464e's RTL and hooks, ``make synth`` at 8 threads) it
failed::

    16036 flops, 110 output ports, 10 macros with 958 connected inputs
    FAIL: 326 of 16036 flops in 56 registers reach no output port and no macro input

.. list-table::
   :header-rows: 1

   * - Where
     - Registers
     - Flops
     - Why nothing reads them
   * - latency check (``fhtx``)
     - ``cycle_q``, ``read_clean_q``, ``read_slot_q``, ``out_slot_q``,
       ``out_beat_index_q``, ``out_prb_q``
     - 75
     - only an assertion reads them
   * - sequencer
     - ``pairs_in_flight_q``, ``prbs_in_flight_q``, ``drain_cycles_q``
     - 17
     - only assertions read them
   * - correction store
     - ``available_q``, ``decision_count_q``
     - 12
     - only assertions read them
   * - compressor
     - ``expect_first_q``
     - 1
     - only an assertion reads it
   * - lane 1
     - ``valid_s1_q`` to ``valid_s13_q``, ``tag_s1_q`` to ``tag_s13_q``
     - 117
     - the top level reads lane 0's valid and tag alone
   * - residue filter
     - ``window_tag_q``, ``window_first_q``, ``window_valid_q``,
       ``rows_tag_q``, ``out_tag``
     - 57
     - window slots behind the one that the rows take, and tag bits that
       the update does not use
   * - correction update
     - ``square_tag_q``, ``corr_new_tag_q``, ``rows_tag_q``, ``out_tag``
     - 8
     - tag bits that no later stage uses
   * - correction store
     - ``u_c0`` to ``u_c3`` ``read_data_q``, ``antennas_q``
     - 29
     - read-data and antenna-mask bits that no later logic uses
   * - both lanes
     - ``newton_s7_q``, ``scale_s5_q``
     - 10
     - low bits that the next stage drops

The mend
========

- The registers that only assertions read are built with their assertions
  under ```ifndef SYNTHESIS``. The flow's read defines ``SYNTHESIS``, and the
  bench, coverage and mutant runs of Verilator do not, so every assertion
  still runs in simulation.
- ``fhtx_clip_lane`` has a parameter ``SIDEBAND``. Lane 1 is built with 0 and
  has no valid or tag stages.
- ``flow/scripts/synth_named_registers.tcl`` drops the keep of every flop
  whose value reaches no output port and no macro input, on the flat design
  just before ORFS's ``opt -purge``. The live flops are found on a copy of the
  design: with no keep on any flop, ``opt_clean`` removes each dead flop bit,
  loops included, and the flops that remain are the live ones. The keep that
  holds equal registers apart stays on every live flop. A first version
  selected the input cone with ``select %ci*``, which works on whole wires, so
  a register with one live bit kept all of its bits. It dropped 48 flops, and
  the check still failed with 56 flops in 18 registers.

Release 1.2's RTL patch (``eco/rtl.patch``) applies to the mended sources
unchanged, at the same lines. Its patched RTL synthesizes (``make eco-synth``)
to 15,759 flops, and the check passes on it.

Synthesis before and after
==========================

Both with ``make synth`` at 8 threads on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (b11464e)
     - after (fc3ae57)
   * - flops
     - 16,036
     - 15,710
   * - dead flops (check_dead_flops.py)
     - 326 in 56 registers
     - 0
   * - keep dropped by the synthesis hook
     - not in the hook
     - 104 of 15,814
   * - cells
     - 106,936
     - 104,567
   * - cell area
     - 13,723.3 um2
     - 13,494.6 um2
   * - SLVT share
     - 15.4%
     - 14.7%
   * - worst slack without wires (SS, ideal clocks)
     - +131.2 ps
     - +136.2 ps

What the layout held
====================

ORFS's floorplan step runs ``eliminate_dead_logic`` before anything else. On
the synthesized database of the sources before the mend (the same
1_synth.odb as above) it removes 1,381 instances, and the flops fall from
16,036 to 15,710, the same 15,710 flops that the mended synthesis has::

    flops before 16036 insts 106948
    Removed 1381 unused instances and 1381 unused nets.
    flops after 15710 insts 105567

So release 1.1's layout did not hold the 326 flops. That is why its scan
chains held 15,694 flops (15,710 less the 16 synchronizer flops), as the
chains of the mended sources do. The flops were in release 1.1's
synthesized netlist, the one that sign-off's equivalence compared with the
layout, and in every cell count taken from it (synthesized cells 106,938).
On the mended sources the floorplan step removes nothing ("Removed 0 unused
instances"), and the floorplan starts from 104,579 instances against 105,567
on the old sources after the removal, since synthesis maps the logic around
the removed flops differently. The layout run of these sources is rebuild-1
(runs/rebuild-1.rst).
