====================================================
rebuild-2: release 1.1.1 again from a clean checkout
====================================================

Release 1.1.1's layout came from run rebuild-1 (``make eco``), and its views and sign-off ran
afterwards on that build folder (runs/release-1.1.1.rst), so the release was never one
``make signoff`` from a clean checkout. Run rebuild-2 is that command, ``make signoff
FLOW_THREADS=11 SIGNOFF_JOBS=12``, in a clean clone of commit 2e39c55 with an empty build
folder, on the project's 15-core machine. From fc3ae57 to 2e39c55 only documents, records, the
bench's make target and the CI's sign-off target changed, so the flow reads the same inputs as
rebuild-1, at the same thread count.

It did not reach sign-off in this working session: it was stopped at the start of the ECO's
hold round. Every database it wrote up to then has the same cells in the same places and the
same wiring as rebuild-1's, and the base flow's and the move round's are equal byte for byte.

How it ran
----------

The command ran four times in the same checkout. Each start redid only the stage that had been
stopped, since a stage is rebuilt when its inputs' content changes.

.. list-table::
   :header-rows: 1

   * - Start (UTC, 2026-12-24)
     - End
     - Stages
     - How it ended
   * - 03:06
     - 03:28
     - synthesis to resizing (3_4)
     - stopped by hand during detailed placement, to start again with 12 sign-off jobs in
       place of 6
   * - 03:28
     - 04:31
     - detailed placement, clock tree, global route
     - detailed route killed by the kernel (signal 9) at 38.8 GB, 80% into its first pass,
       because four timing sessions, a views session and a DRC run were started beside it
   * - 04:49
     - 05:47
     - detailed route (48 min, 42.1 GB peak), fill, final report of the base flow
     - stopped by hand as the move round began, to run CI alone
   * - 06:10
     - 07:49
     - move round (0 routing violations at the first attempt), ECO round (519 hold endpoints
       found, 0 routing violations at the first attempt)
     - stopped by hand as the hold round began, since that round took 1 h 33 min in rebuild-1
       and would not end before the session had to stop

Rebuild-1 took 40 minutes for its detailed route; rebuild-2's took 48 with nothing beside it.

Equal to rebuild-1
------------------

ORFS's stage table gives the same result hash as rebuild-1's for every stage from
``1_synth`` to ``6_1_fill``:

.. code-block:: text

   1_synth                           16            984 3995e6f4b7386699eabf
   4_1_cts                         1385           3379 15aa992feb1d5ec49594
   5_1_grt                         1240           5026 828bcd4dc306ea9624e7
   5_2_route                       2878          42135 c02d8ee582e6524dffab
   6_1_fill                          17           1127 8bd14ccbd3ac0ab143e6

The two Yosys steps before ``1_synth`` have other hashes, because their RTLIL and netlist carry
the checkout's path (``/work/rel2`` against ``/work/rel``); ``1_synth.odb`` is equal.

Compared file by file with ``cmp`` against rebuild-1's build folder:

.. list-table::
   :header-rows: 1

   * - File
     - Result
   * - base ``5_2_route.odb``, ``5_3_fillcell.odb``, ``6_1_fill.odb``, ``6_final.odb``,
       ``6_final.v``
     - equal
   * - base ``6_final.gds``
     - same size; only the 176 time stamps differ (one BGNLIB and 175 BGNSTR records of
       16,772,017)
   * - base ``6_final.spef``, eco ``6_0_move.spef``
     - only the ``*DATE`` line differs
   * - eco ``6_0_move_placed.odb``, ``6_0_move_routed.odb``, ``eco_settings.txt``
     - equal
   * - eco ``6_0_move_placed.sdc``
     - the same lines; the two derate lines of ``fakeram7_256x256`` come in another order
   * - eco ``6_0_eco_placed.odb``, ``6_0_eco_routed.odb``
     - 12,575 of 189,473,601 bytes differ in the placed one, at the same size; the text dumps
       below are equal
   * - eco ``6_0_eco_placed.sdc``
     - as ``6_0_move_placed.sdc``

The ECO round's log is line for line rebuild-1's once times, memory and the checkout's path are
taken out (worst slack max 14.97 ps and min -14.39 ps before repair, 9 slew repairs, 519 hold
endpoints). ``tests/cases/probes/dump_db.py`` writes every instance with its master, location,
orientation and status, and every net with its pins and a digest of its decoded wire. Its
dumps of both ECO databases of the two runs are equal (121,565 instances and 113,977 nets
placed; 396,705 instances with fill and the same nets routed, 113,919 of them with wire). The
dumps of a placed and a routed database differ, as they should. Which bytes of the ECO
databases differ was not found; special nets and the power grid are not in the dumps.

Not done
--------

The hold round, its routing, the final report and GDS of the ECO, the views, the sign-off run
and the project's own checks did not run, so rebuild-2 has not shown that one ``make signoff``
from a clean checkout ends in SIGNOFF PASS. The stages it wrote stay in its build folder, and the
same command in the same checkout would start again at the hold round. The move round's and
the ECO round's SDC files list two derate lines in another order than rebuild-1's; why was not
looked into.

The second start was lost to running other memory-heavy work beside the detailed router; the
router's peak is about 42 GB of the machine's 47.
