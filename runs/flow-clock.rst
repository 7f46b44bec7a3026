Clock tree balance
==================

Runs flow-route-4 and flow-route-5 missed the ``clk`` skew limit of 63 ps (specification,
Clocking) with 123.6 ps on the routed database and 136.0 ps at global route (placement
estimate). This record finds where the skew comes from and what the balancing after the tree
did to it, and judges a new balance before any full run takes it.

Method
------

All figures come from flow-route-5's placed database (commit a407f21). The tree builder ran
once with the flow's own arguments, and the balancing steps of ``flow/scripts/cts_repair.tcl``
then ran one at a time on it, with the skew after each step as ``report_clock_latency`` gives it
(placement parasitics, clock wires at M5, no derates, rising edge, SS and FF), the way
``scripts/check_clock_tree.py`` reads it. No timing repair ran. ``make clock-study``
(``flow/scripts/clock_study.tcl``) repeats the last column. The per-sink arrivals and the tree's
structure came from short OpenROAD scripts that were not kept.

What the tree showed
--------------------

At global route in flow-route-5 the ``clk`` sinks spread from 430.6 to 553.7 ps at SS (late
arrivals, median 454.4 ps, 1st to 99th percentile 434.3 to 537.0 ps). The latest sinks were
1,440 ``u_corr_store.entry_q`` registers, the ``u_g1`` and ``u_g3`` read registers and the two
grid macros, all under two level-4 buffers of the free registers' tree near x = 450 um:

.. code-block:: text

   net                       driver                loads  driver out   leaf inputs
   clknet_4_10_0_clk_regs    BUFx12 (469.9, 99.6)   35     438.8 ps    465 to 488 ps
   clknet_4_11_0_clk_regs    BUFx12 (464.1,105.6)   35     441.8 ps    461 to 475 ps

A level-4 net of the tree builder drives two to six buffers. These two drove 35 each, because
the leaf balance of flow-route-5 moved every leaf that was still late at BUFx12 one level up the
tree, and these leaves landed on the same two nets (the level-6 buffers below them were left
with no or one load). The load made both nets slow, so every leaf under them came out late,
which moved more leaves up in the next round. In the study the tree builder's own tree had a
skew of 97.8 ps, the branch balance brought it to 85.1 ps, the macro clock buffers took it to
98.4 ps, and the old leaf balance to 137.1 ps.

A second effect sits in the check itself. ``report_clock_latency`` sets the early arrival of
the earliest pin against the late arrival of the latest. Even without derates the two differ:
on ``u_compressor.collect_q[1][22]`` the early arrival is 420.1 ps and the late one 434.0 ps
at SS, through the Liberty's pin capacitance ranges along the path (22.00 against 22.33 fF at
the clock port, for example). The check keeps that definition, so the late arrivals must lie
within about 49 ps for a 63 ps figure.

The new balance
---------------

- No buffer moves up the tree any more.
- The inner buffers are sized one step a level at a time from the top (BUFx8 to BUFx24) where
  their subtree's registers are more than 10 ps off the clock's median on average, in two
  sweeps, and the leaves one step (BUFx4 to BUFx12) where more than 5 ps off, in up to eight
  rounds, with a delay buffer in front of a leaf still 15 ps early at BUFx4.
- Where a buffer or gate feeds several subtrees, each subtree whose registers' mid-range lies
  more than 10 ps before the latest one's gets BUFx2 delay buffers in front of it, from the
  bottom of the tree up (``fhtx_equalize_siblings``), and the leaves are sized once more.
- The macro clock buffers are placed before this balance, so that the tree sees their load,
  and are sized again after it towards the median (``fhtx_retune_macros``).

.. list-table:: ``clk`` skew in the study (ps at SS / FF, the check's definition)
   :header-rows: 1

   * - Step
     - flow-route-5's balance
     - new balance (``make clock-study``)
   * - tree builder
     - 97.8 / 69.9
     - 97.8 / 69.9
   * - registers off the trunks
     - not measured
     - 89.4 / 68.6
   * - gated branches
     - 85.1 / 62.4
     - 85.1 / 62.4
   * - macro clock buffers
     - 98.4 / 73.8
     - 98.4 / 73.8
   * - leaf balance (five rounds, moves up)
     - 137.1 / 101.7
     -
   * - inner buffers and leaves sized
     -
     - 86.5 / 65.5
   * - early sibling subtrees delayed (42 BUFx2)
     -
     - 86.5 / 60.7
   * - leaves sized again
     -
     - 87.4 / 53.5
   * - macro buffers sized again
     -
     - 71.4 / 53.5

Three variants were worse and were dropped: moving late inner buffers and leaves up onto nets
of fewer than eight loads, up to two levels (142.7 ps at SS before the macro step), sizing in
rounds in which a changed buffer froze everything below it (109.5 ps), and delaying sibling
subtrees to the latest register of the latest one instead of comparing mid-ranges (73 delay
buffers; 74.3 ps at SS and 55.3 ps at FF at the end, ``make clock-study`` with that one line
changed).

``hclk`` stays at 14.3 ps at SS and 9.7 ps at FF against its 175 ps limit.

What is left
------------

The new balance takes ``clk`` from 137.1 to 71.4 ps at SS and from 101.7 to 53.5 ps at FF in
the study, so FF passes and SS still misses the 63 ps limit by 8.4 ps. In the study's last step
the earliest early arrival is 432.8 ps and the latest late arrival 504.2 ps; the sinks at either
end were not traced in this run. In the variant with sizing only, the late tail was a group of
about 30 precoder leaves near x = 60 um, already 50 ps late in the tree builder's own tree and
at BUFx12, which sizing cannot pull in. The sibling step compares subtrees by the middle of
their range, so a few late leaves inside a wide subtree may not make it delay the others; we
have not checked whether that is what holds the last 8 ps. The balance has not yet been
through global or detailed routing, where flow-route-4 read 123.6 ps on the routed database;
the next full run takes it there. The study took about 25 minutes at 4 threads beside other
runs, most of which the flow's clock tree step now adds.

The routed tree of flow-route-6
-------------------------------

flow-route-6 still had flow-route-5's balance, and its routed database (extracted, SS, late
arrivals) shows how far the routed tree lies from the placement estimate that every balancing
step reads: the registers' median arrival is 400.2 ps, about 55 ps before the estimate's, the
1st to 99th percentile spans 377.2 to 475.2 ps (98 ps), and the tail above 470 ps is the
``u_corr_store`` leaves that the old balance had moved onto the two loaded nets. The grid macro
``u_g1`` is the latest sink at 514.6 ps and the correction macro ``u_c1`` the earliest at
363.3 ps. Early and late arrivals of one pin differ by 14 to 21 ps there. A balance that meets
63 ps on the estimate will therefore not meet it routed without a step that reads routed or
global-route parasitics, which the next section adds.

The balance on the routed extraction
------------------------------------

Method. On flow-route-6's databases, each register's late clock arrival at SS (no derates), less
the clock's median, was read three ways: on placement parasitics with the clock wires at M5 (the
clock tree database), on global-route parasitics (a fresh ``global_route`` on the same database,
at the flow's settings) and on the routed extraction of the ECO's database. Short OpenROAD
scripts outside the repository did the reading; they were not kept.

.. list-table:: Estimates against the routed extraction (clk, 15,501 sinks, SS)
   :header-rows: 1

   * - Parasitics
     - median
     - residual against routed, s.d.
     - residual, 1st / 99th percentile
     - correlation
   * - placement, clock wires at M5
     - 453.1 ps
     - 7.7 ps
     - -18.7 / +17.0 ps
     - 0.919
   * - global route
     - 472.7 ps
     - 9.2 ps
     - -12.3 / +33.8 ps
     - 0.907
   * - routed extraction
     - 400.2 ps
     -
     -
     -

Global-route parasitics come no closer than the placement estimate, so a balance step at global
route was not written. The SRAM clock pins had the largest residuals (``u_c1`` -28 ps,
``u_c3`` -31 ps: earlier when routed than estimated). The registers under one leaf arrived within
0.4 ps of each other at the median and 1.5 ps at the 99th percentile, and the early and late
arrivals of one pin differed by 10.4 to 21.4 ps (1st to 99th percentile, median 15.2 ps).

The step. ``flow/scripts/clock_balance_routed.tcl`` runs in the timing ECO on the routed
extraction, with the SDC's derates, before any repair: early SRAM clock pins get up to three
BUFx4 delay buffers after their clock buffer; then, in up to three rounds, each inner buffer
level by level and then each leaf and SRAM clock buffer takes, among BUFx2 to BUFx16f in LVT and
BUFx8 to BUFx16f in SLVT (inner buffers BUFx4 to BUFx24), the master that brings the mean arrival
of its sinks nearest the median, with no sink's clock slew above 65 ps at SS; last, leaves still
more than 6 ps early get up to three BUFx2 delay buffers in front. The extraction has no node for
a new pin on an extracted net, so a trial in front of a leaf adds back the wire delay that the
leaf's input lost. The ECO then routes every signal net again, clock nets among them.

Trial on flow-route-6's ECO database (no rerouting; arrivals read on the same extraction, with
its old tree, whose two loaded nets and the ``u_g1`` clock buffer behind a 315 ps input slew
sizing cannot repair):

.. list-table:: clk late arrivals at SS, no derates (ps)
   :header-rows: 1

   * - State
     - 1st pct
     - 5th pct
     - median
     - 95th pct
     - 99th pct
     - earliest / latest
   * - as routed
     - 377.2
     - 380.2
     - 400.2
     - 431.6
     - 475.2
     - 363.3 (``u_c1``) / 514.6 (``u_g1``)
   * - SRAM delays and two sizing rounds
     - 394.4
     - 401.0
     - 403.8
     - 408.8
     - 477.8
     - 369.6 / 490.6 (``u_g1``)

Nine SRAM clock pins came within 400.3 to 408.9 ps of the 403.8 ps median; ``u_g1`` stayed at
490.6 ps. The skew as the tool reports it with the SDC's derates went from 204.6 to 181.4 ps at
SS, and from 144.7 to 160.8 ps at FF: the latest arrival at FF rose from 343.1 to 358.9 ps. That
sink was not traced, and the step balances at SS only. Delay buffers in front of 34 early leaves
then took the SS figure to 173.3 ps (earliest arrival 374.5 ps, read without the wire delay that
the new pins lost) and left FF at 160.6 ps. The step took 11 minutes at 4 threads for two rounds.

Routed result
-------------

Run flow-route-7 (runs/flow-route.rst) took both steps through routing. The reworked balance
gave 106.60 ps at SS and 65.98 ps at FF on the routed database before the ECO (flow-route-6:
161.25 and 112.22 ps on its ECO database). In the ECO, the routed step put 12 BUFx4 delay
buffers after six early SRAM clock buffers and 8 BUFx2 in front of early leaves, and made
200 resizes of inner buffers and 1,116 of leaf and SRAM clock buffers over three rounds (about 19 minutes
with the ECO's repair, at 11 threads). After the ECO had routed every net again, the check read
48.12 ps at SS and 46.37 ps at FF on ``clk`` (limit 63 ps) and 16.98 and 10.87 ps on ``hclk``
(limit 175 ps). The step balances at SS only; FF followed in this run, but the trial on
flow-route-6's old tree shows that it need not.

One corner a session in the check
---------------------------------

``scripts/check_clock_tree.py`` used to load SS and FF as two STA corners of one OpenROAD
session. On the release-1.0 ECO database (commit f036c19) its FF figures came out 6 to 7 ps
below those of a session with FF alone, while SS agreed to the hundredth (doc/integration.rst,
Clocks). The clock path to ``u_precoder.tag_s3_q[11]`` at FF shows where. In the two-corner
session every net on it carries less capacitance and less wire delay than with FF alone (the
output net of ``clkbuf_5_26_0_precoder_clk`` 34.91 against 37.53 fF, the slew at the leaf
input 132.3 against 144.7 ps). Without the SDC's input driver the shift stays (``clk`` at FF
213.25 to 269.44 ps with both corners loaded, 220.41 to 276.22 ps with FF alone). So it lies in
the net loads that the second corner sees, not in the driver. Whether its pin capacitances or
its wires differ, and why, was not traced. With FF alone and the driver the range is 231.6 to
277.0 ps, which is also what ``scripts/clock_view_latency.tcl`` reads in that setting.

The check now (commit a75c44b) starts one OpenROAD process for each corner, which runs the
same script with ``--corner`` and loads that corner alone, as the Liberty views are written.
The parent reads each process's table back and judges the worst corner. A process that exits
with anything but a pass or a measured miss, is killed, or leaves out a clock's row makes the
check fail with exit 2 (could not run). The command line of ``make own-checks-routed`` is unchanged. Without
``--spef`` each process extracts the routed database with OpenRCX again, so the check takes
3 min 3 s instead of 1 min 47 s, at 1.9 GB peak.

Both versions were run on a copy of the release-1.0 ECO database
(``eco/6_final.odb`` of the release run's build folder), with the arguments of
``make own-checks-routed`` and extracted parasitics. The new version's lines:

.. code-block:: text

   --- SS and FF, one session each
   clock  corner  sinks   min ps   max ps  skew ps  latest sink
   clk    SS      15501   402.49   450.61    48.12  u_cfg_handoff.staged_q[83]$_SDFFE_PP1P_/CLK
   hclk   SS        457   162.88   179.87    16.98  u_regs.threshold_q[3][14]$_SDFFCE_PN1P_/CLK
   clk    FF      15501   231.61   276.95    45.33  u_precoder.tag_s3_q[11]$_DFF_P_/CLK
   hclk   FF        457    91.32   101.99    10.67  u_regs.threshold_q[3][14]$_SDFFCE_PN1P_/CLK
   PASS: worst skew at SS and FF: clk 48.12 ps (limit 63), hclk 16.98 ps (limit 175)

.. list-table:: Release-1.0 ECO database, rising edge, no derates (ps)
   :header-rows: 1

   * - Clock, corner
     - one session (before)
     - skew
     - a session each (after)
     - skew
   * - ``clk``, SS
     - 402.49 to 450.61
     - 48.12
     - 402.49 to 450.61
     - 48.12
   * - ``clk``, FF
     - 224.53 to 270.90
     - 46.37
     - 231.61 to 276.95
     - 45.33
   * - ``hclk``, SS
     - 162.88 to 179.87
     - 16.98
     - 162.88 to 179.87
     - 16.98
   * - ``hclk``, FF
     - 87.67 to 98.54
     - 10.87
     - 91.32 to 101.99
     - 10.67

The verdict does not change, since SS sets the worst skew of both clocks. At FF the latest
``clk`` sink is now a precoder register instead of the correction macro ``u_corr_store.u_c3``.

``make check-clock-tree-bad`` runs the check with a ``clk`` limit of 40 ps. On the same
database it ended in ``FAIL: worst skew at SS and FF: clk 48.12 ps (limit 40), hclk 16.98 ps
(limit 175)`` with exit 1, so the target passed. Two more runs put a stand-in ``openroad`` on
the path for the corner processes. One dropped the ``hclk`` rows and the check failed with
``the SS session gave no figures for hclk``. The other killed the process after 30 s and the
check failed with ``the SS session was killed by signal 9``. Both exited with 2, which
``scripts/pending_gate.sh`` reports as a check that could not run. The stand-ins were not kept.

Not checked: why two corners in one session change the FF net loads, and the whole of
``make own-checks-routed``. Only its clock-tree line was run, through
``scripts/pending_gate.sh``.
