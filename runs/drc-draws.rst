More DRC windows on release 1.1.1
=================================

On a die of this size sign-off's DRC deck runs on a fifth of the 10 um windows, 202 of 1,008,
which the tool draws, and ``--seed`` draws others. Release-1.1.1's sign-off ran the default
draw. Runs drc-seed-2 and drc-seed-3 ran two more draws on the same GDS (the timing ECO's final
database of run rebuild-1, commit fc3ae57), from a checkout of main whose build folder holds
that database, at 4 jobs beside other work on 2026-12-24:

.. code-block:: text

   signoff run signoff/fhtx.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2
   signoff run signoff/fhtx.toml --only drc --seed 3 -j 4 --out build/signoff/drc_seed3

Both passed with no judged marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1757 s
           note: the deck ran on 202 of the die's 1008 windows; --seed draws others
           note: 65847 markers lie in 18 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Judged markers
     - Stock markers (rules)
     - Time
   * - release-1.1.1 (default draw)
     - 202
     - 0
     - 69,355 (17)
     - part of the whole run
   * - drc-seed-2
     - 202
     - 0
     - 65,847 (18)
     - 29 min
   * - drc-seed-3
     - 202
     - 0
     - 68,313 (18)
     - 35 min

The windows of the three draws were not compared, so how many of the 1,008 the three together
cover, and how far the draws overlap, is not known. Windows outside every draw were not checked
by the deck.
