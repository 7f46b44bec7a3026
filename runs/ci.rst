CI on a clean checkout
======================

``.ci/run`` was run on a fresh clone of a857395 with an empty ``HOME``. It
passed in 32 min 17 s of wall time (83 min of CPU), with the two halves of
``make ci`` side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model self-checks, cases equal to the generator's
     - pass
   * - ``signoff --only lock,design,bench,mutants``
     - pass (bench 12 runs, symbol_cycles 32,998; mutants 5 survivors,
       both bars met, 461 s at six jobs)
   * - flow through global placement with its gates
     - pass (macros legal, supplies connected, no endpoint untimed in both
       modes)
   * - floorplan and scan check
     - pass (eight chains, 2,006 flops each on ``clk`` and 451 on ``hclk``)
   * - ``signoff --early`` on the globally placed database
     - pass (lock, placement, exceptions, constrained, sdc)
   * - SLVT share
     - pass, 9.1%
   * - stage spread, fanout
     - miss, listed in signoff/pending (341 ps over 16 stages; 123 registers
       over 24 loads)

Two earlier attempts failed and were fixed before this run. The first asked
ORFS for the globally placed database directly, and ORFS has no rule for the
floorplan's SDC from a clean tree. The second ran ORFS under the parallel
make of ``make ci``, where it raced on the same file, so ORFS now runs with
``-j1``.

Later dry runs
--------------

The same check on clean clones of later commits, with an empty HOME and
``FLOW_THREADS=4`` while flow runs used the rest of the machine:

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Result
   * - b78c71e
     - 39 min
     - pass; the bench's local runs, the reset and scan-shift checks, coverage
       and the placed scan shift (8 chains, 15,641 flops) added; stage spread
       (196 ps) and fanout before cloning (125 registers) listed misses
   * - ac5828f
     - 43 min
     - pass, the same figures; mutants 897 s at three jobs
   * - 36aa9a8
     - 23 min
     - pass; placement at density 0.50 with padding: stage spread 143.8 ps on the globally placed
       database
   * - 3886b81
     - 27 min (2.5 min of it paused while the ECO's router needed the memory)
     - fail: ``signoff --early`` exceptions, the false path to ``scan_out`` matched no path once
       the stitch gated ``scan_out`` with ``scan_mode``; the false path was removed
   * - e331fd7
     - stopped
     - sign-off on the routed database showed that ``scan_out`` then needs a functional budget
       (``output_delay/func``), so this run was stopped and the budget added
   * - 17a8417
     - 28 min
     - pass; frozen outline, gated ``scan_out``, new supply via stacks: exceptions and sdc pass,
       8 chains shift; stage spread 277.2 ps and fanout before cloning listed misses

   * - fa1264a
     - 25 min
     - pass, the same figures as 17a8417

Dry runs of the closure round
-----------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Result
   * - aa2a18b
     - 27 min (``FLOW_THREADS=4``, ``SIGNOFF_JOBS=3``, beside flow-route-4's ECO)
     - fail: ``No rule to make target 'check-stage-spread-bad'``, because the target's file
       landed in a later commit. The physical side ran through: the new synthesis's placed
       database gave a stage spread of 302.0 ps and 125 registers over 24 loads, both listed
       then
   * - ea8c1aa
     - 20.7 min (the defaults, ``FLOW_THREADS=8`` and ``SIGNOFF_JOBS=6``, on a nearly idle
       machine)
     - pass; the placed stage spread (76.1 ps against 93.2 ps) and fanout (largest 24) pass
       and their pending rows are gone; mutants took 416 s, and the flow through global
       placement with its cloning and unit sizing set the time
   * - 731305e
     - 25.0 min (the defaults, beside flow-route-6's sign-off at six jobs and the clock study
       at 4 threads)
     - pass
   * - e71dceb
     - 25.9 min (the defaults, beside a second sign-off run at six jobs)
     - pass
   * - 2b11baa
     - 21.3 min (the defaults, beside flow-route-7's timing ECO before its detailed routing)
     - pass
   * - 8c16e81
     - 18.4 min (the defaults, on an idle machine)
     - pass; ``signoff/pending`` empty
   * - f036c19
     - 19.0 min (the defaults, on a newly set-up machine, beside the release run's synthesis
       and global placement)
     - pass; ``.ci/run`` found make, rsync and numpy already installed
   * - 4a67309
     - 21.6 min (the defaults, on an idle machine)
     - pass; the release commit's flow and checks with the release record, README and
       integration notes
   * - 9b068aa
     - 16.5 min (989 s; the defaults, beside flow-route-8's timing ECO)
     - pass; first dry run with the spare cells in the placement hook and the broken-spares
       case of the floorplan check
   * - 1087249
     - 15.6 min (935 s; the defaults, beside flow-route-8's sign-off)
     - pass; with the ECO's routing in sessions of its own, the proof of mutant 17 and the
       shift-mode views in main
   * - f5bd8ff
     - 15.5 min (929 s; the defaults, on an idle machine)
     - pass; the flow-route-8 record and README status, no change to code since 1087249
   * - 2fb42c3
     - 14.3 min (05:42:17 to 05:56:37; the defaults, beside the timing ECO session of trial
       flow-route-9b)
     - pass; the ECO's move round and the routed balance, which CI does not run
   * - 03bd789
     - 14.6 min (09:12:21 to 09:26:55; the defaults, on an idle machine)
     - pass; one delayed leaf a net in the routed balance, and the flow-route-9 records
   * - 1dc6106
     - 14.4 min (17:06:36 to 17:21:00; the defaults, on an idle machine)
     - pass; the release-1.1 record, README and integration notes
   * - 416c98e
     - 34.4 min (23:33:02 to 00:07:24; the defaults, on an idle machine)
     - pass; release 1.2's patched sources beside the base: two mutant draws side by side (648 and
       698 s in an earlier run of the same tree under load), the patched bench and wrap run, and the
       ECO checks' bad inputs, one of which builds the placed netlist in Verilator
   * - 95c5d79
     - 33.8 min (06:46:05 to 07:19:51; the defaults, beside two netlist wrap runs of about five
       minutes each)
     - pass; release 1.1's mutant draw moved to ``make signoff``, the ECO router's bad inputs on
       the kit's gcd example and the ECO list check's bad input added
   * - f0d7296
     - 19.8 min (1,188 s; beside the flow of run rebuild-1 at 11 threads)
     - pass; release 1.2's checks out of CI, the sources' mutant draw back in (28 of 30 and 18
       of 20 caught), the dead-flop check in the flow and its bad input added
   * - 16bf40a
     - 15.8 min (950 s; nothing else running)
     - pass; documents, records and the layout picture changed since f0d7296
   * - 2e39c55
     - 19.0 min (1,142 s; beside synthesis and placement of a clean ``make signoff`` at 11
       threads)
     - pass; two documents changed since 16bf40a
   * - e34e18f
     - 22.5 min (1,348 s; nothing else running)
     - pass; the Regions table and its script, the SDC views' session, the views probe and
       records changed since 2e39c55
   * - a8b7b41
     - 17.1 min (1,023 s; nothing else running)
     - pass; rebuild-2's record, the database dump probe and the README changed since e34e18f

The sources' side (the case check, then the local runs beside ``signoff run --only
lock,design,bench,mutants,coverage``) ended after about 12 minutes. The physical side
(synthesis, floorplan, global placement with its hook, then ``signoff --early`` and the four
placed checks side by side) took the rest.

From 416c98e CI also runs release 1.2's source checks, and it takes 34.4 minutes, over the 20
that it aims at. Most of the rise is the second mutant draw (signoff/fhtx_eco.toml's), which runs
beside the first on the same cores. The same tree took 41.8 minutes with an 8-thread router
beside it.

With the base configuration's mutant draw moved to ``make signoff``, 95c5d79 still took 33.8
minutes. On its physical side synthesis took 4.0 minutes, the floorplan 3.0 and global
placement with its hook 17.9. On this machine the flow runs about 2.5 times slower than in
release-1.1 (runs/hold-round.rst), so CI stays over its aim of 20 minutes in the flow's own
steps.

On the machine of rebuild-1 the flow runs at about release-1.1's speed, and f0d7296, with one
mutant draw, took 19.8 minutes although the flow of rebuild-1 ran beside it.
