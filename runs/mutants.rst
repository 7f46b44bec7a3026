Mutants, first two draws
========================

``signoff run signoff/fhtx.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the bench on each.

The first attempt failed before any mutant was run. With no mutant on, every
run missed at the first PRB beat on the RTL as Yosys reads it, while the same
runs passed on the RTL in Verilator. Swapping the Yosys version of one unit at
a time into the RTL bench pointed at the loader: it wrote each weight beat
through a variable part-select (``weight_word_q[64*beat +: 64]``), and Yosys
fills the rest of such a word with undefined bits, which ``opt_expr
-mux_undef`` then resolves. The netlist's weights therefore differed from the
RTL's. The loader now writes one constant slice per beat, and all runs pass on
the Yosys version. The synthesized netlists of the first two flow runs came
from the faulty form.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - Caught
     - Equivalent
     - Survived
   * - first (10 runs)
     - all pass
     - 44
     - 3
     - 6
   * - second (12 runs, reset-pulse case added)
     - all pass
     - 45
     - 3
     - 5

Both draws meet the bars (26 of 30 over all modules, 14 of 20 in control).
The reset-pulse case caught survivor 91 (the snapshot's link flag inverted in
its reset branch). The five left:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench run sees it
   * - 15, grid wrapper captures in every cycle
     - The data of a read is captured in the same cycle as before. Only
       captures tagged invalid change.
   * - 19, hclk side keeps its link flag up
     - The ``clk`` side still holds its half down for 24 cycles, and at 400
       MHz against 1.106 GHz the flag would return before the hold ends. It
       shows only with ``hclk`` slower than the specification allows.
   * - 23, configuration hand-off re-sends continuously
     - The same held values arrive again, at most about 20 cycles later. The
       specification gives no hand-off latency, and the cases leave 300
       cycles between a write and the symbol that uses it.
   * - 103, correction macro read enable ignores the write
     - The store never reads and writes one macro in a cycle (asserted), so
       the term is always 1 when it matters.
   * - 105, a clock gate closed during reset
     - It shows only at power-up, when the lane's enable and the gate latch
       both start at 0. Local runs from random starts catch it about once in
       21 seeds. Review finding R4 is covered by the wrapper's own form, and
       gatesim's random starts will test it again on the netlists.

Survivors 15, 19, 23 and 103 were checked against hand-made copies of the
mutants. A test for 23 would need a stated bound on the hand-off latency,
which the specification does not give yet.
