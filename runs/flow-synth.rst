First synthesis of the full RTL
===============================

We synthesized the RTL flat with the flow's settings (``flow/config.mk``): SS libraries
(``CORNER = WC``), no adder map, ``SYNTH_ARGS = -noabc`` with ABC's speed script, LVT first
with SLVT allowed, RVT barred, and ``DFFHQx4`` barred so that every flop maps to a DFFHQN
for the scan swap. The stage report (``flow/scripts/report_stage.tcl``) reads the functional
SDC at SS without wires. The RTL was still changing, so each run names the time of the copy
that it used.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL copy
     - Cells
     - Cell area (um2)
     - Flops
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - flow-synth-1
     - 23:07
     - 111,352
     - 14,286
     - 12,278
     - 10.8%
     - -74.2
     - -6,136
   * - flow-synth-2
     - 23:34
     - 90,515
     - 11,724
     - 11,860
     - 10.5%
     - -93.8
     - -13,253
   * - flow-synth-3
     - e3bd1ac
     - 91,910
     - 11,988
     - 12,281
     - 9.1%
     - +89.8
     - 0
   * - flow-synth-4 (``ABC_AREA = 1``)
     - e3bd1ac
     - 102,190
     - 12,558
     - 12,281
     - 11.3%
     - +137.2
     - 0

Cells count every standard cell of the netlist, including 6,683 buffers and 7,067 inverters
that ABC leaves (flow-synth-2). The count is 1.8 to 2 times the planned 50,000, and with the
area script it passes the specification's bar of 100,000, so the planned size in the
specification needs correcting. Three lanes are out of the question at this size.

The RTL needed one setting: yosys stops on flop arrays above 4,096 bits
(``SYNTH_MEMORY_MAX_BITS``), and the RTL holds flop arrays of up to 6,144 bits, so the limit
was raised to 8,192.

The worst path of flow-synth-2 already misses by 94 ps without wires. It starts at a
precoder accumulator register and ends at a lane's squarer register, through 34 cells:

.. code-block:: text

   Startpoint: u_precoder.g_lane[0].g_part[1].acc_s3_q[6]$_DFF_P_
   Endpoint: g_lane[0].u_lane.square_s1_q[141]$_DFF_P_
     ... BUFx2, OR2x2, 6 x MAJx2 (a ripple carry), AND2x4, AND3, OA21, AO21, 2 x XNOR2,
     AND4, NAND2, OR3, AND3, BUFx3, OA211, INVx3, OA21, BUFx2, INVx1, OA211, BUFx2,
     INVx1, BUFx2, 4 x XNOR2
                             955.1   data arrival time
                             861.3   data required time
                             -93.8   slack (VIOLATED)

The next two (-93.3 and -92.4 ps) lie inside the lane, from ``gain_digits_s7_q`` to
``res_residue`` and from ``mantissa_s3_q`` to ``scaled_s4_q``. These stages carry more logic
than one period holds, which the flow cannot repair, so they go back to the RTL.

The committed RTL (e3bd1ac) meets the period without wires. We then compared ABC's two
scripts on it (flow-synth-3 and flow-synth-4). The area script, which maps for delay, gave
47 ps more slack for 4.8% more cell area and 11% more cells, so ``ABC_AREA = 1`` is the
setting, since wires and scan still have to come out of that margin.

The die is sized from flow-synth-4: 12,558 um2 grown by 20%, plus about 210 um2 of taps and
the ten macros (32,682 um2), at 53% gives a core of 90,500 um2, that is 601.6 x 150.4 um
inside a 618.84 x 154.71 um die. Earlier placement runs used the die sized from
flow-synth-2 (612.36 x 153.09 um).

Register correspondence: flow-synth-5
-------------------------------------

Sign-off's comparison with the RTL on flow-route-3 proved every output, clock and reset, but
left about 3,060 registers of the routed netlist without a partner in the RTL. The same check
on flow-route-3's synthesized netlist already showed the causes, all in synthesis:

- Equal registers were merged. One flop, ``u_lane0.y_valid$_SDFF_PP0_``, stood for both lanes'
  ``valid_s1_q``, and the 104 flops of ``u_lane1.tag_s1_q`` to ``tag_s13_q`` were gone.
- Flops took the name of an alias. The canonicalize step's ``opt_clean -purge`` gives a flop
  the name of the port it drives (``\y`` for ``y_s1_q``), and ``opt_dff`` rebuilds flops when
  it folds in a reset or an enable (``$auto$ff.cc:337:slice$44617``). 1,713 flops ended up
  named after ports, for example ``u_lane0.y[0]$_SDFF_PP1_``.
- FSM recoding turned ``u_loader.state_q`` one-hot, in flops without names.
- Yosys's memory passes folded registers into the flop arrays (``merging output FF to cell``),
  which took ``u_corr_store`` pointers and slot registers with them.

Synthesis now runs with ``-nofsm``, and a canonicalize hook
(``flow/scripts/synth_keep_registers.tcl``) maps the flop arrays to flops, splits every flop
into bits named after its register while the modules still stand, and sets ``keep`` on each.
A wrapper around the flow's synthesis script (``flow/scripts/synth_named_registers.tcl``) puts
the register name back on flops that ``opt_dff`` rebuilt. ``SYNTH_MEMORY_MAX_BITS`` is no
longer needed.

Sign-off's ``rtl`` check on the synthesized netlists (``--only rtl`` with the synthesis result
as the final database):

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-route-3's synthesis
     - flow-synth-5
   * - next states that differ
     - 861 of 19,812
     - 0 of 19,941 (4 undecided, equal in 64 random runs of 20,000 cycles)
   * - RTL / netlist registers without a partner
     - 117 / 49
     - 0 / 0
   * - flops
     - 15,657
     - 16,036
   * - logic cells / all cells
     - 99,163 / 104,784
     - 101,350 / 106,938
   * - cell area
     - 13,112 um2
     - 13,376 um2 (+2.0%)
   * - worst slack without wires (SS, ideal clocks)
     - +140.9 ps
     - +131.2 ps

The flow's register cloning (222 clones on the unplaced netlist) also pairs: the check passed
with 20,159 of 20,163 next states proved and 4 undecided, equal in the random runs. Scan swap
and cloning together, placement and the equivalence check were not run on this netlist in
this round. The four undecided next states are ``u_update.square_q[k][1]``, which is always 0
since bit 1 of a square is 0.

Registers that the RTL holds more than once now stay apart, as written: 58 bits of
``scale_s3_q`` and ``tree_s1_q`` equal between the precoder's two parts of a lane, some
``sum_s2_q`` bits equal in all four parts, 8 equal bits of ``scale_s5_q``, ``square_s2_q``
and ``threshold_rows_s1_q`` in each lane, and the grid and weight read registers of macro
pairs (``u_g0``/``u_g1`` and ``u_g2``/``u_g3`` ``read_q``, ``u_w0``/``u_w1``
``read_half_q``). Nineteen registers drive nothing and are now kept (``newton_s7_q[2:0]``
and ``scale_s5_q[1:0]`` in both lanes, ``u_lane1.tag_s13_q`` and ``valid_s13_q``, about
5.5 um2). The RTL is frozen, and none of these is a fault, so they stay. (That count missed
the registers that drive only one another or only assertions: runs/dead-flops.rst has the full
count, 326 flops, and the change that removes them in synthesis.)
