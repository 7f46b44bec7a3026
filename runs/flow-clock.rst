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
global-route parasitics; that step is not written yet.
