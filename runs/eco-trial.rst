=======================================
ECO trials of release 1.2 (PEAKS_LEFT)
=======================================

Release 1.2 wires spare cells of release 1.1's database into the PEAKS_LEFT
counter (specification, Release 1.2: PEAKS_LEFT from spares). The trials
below were run by hand from a build of commit 353e38a (release 1.1's sources)
while the ECO's scripts were written. None of them is a release run, and none
ran sign-off of signoff/fhtx_eco.toml beyond its source checks.

eco-place: the logic on the placed database
===========================================

``eco/peaks_left.py`` ran on release 1.1's globally placed database
(3_3_place_gp.odb), and OpenSTA timed the new flops' D pins at SS with wires
estimated from placement (the platform's setRC), ideal clocks and the
functional SDC. This placement has no tree on the domain reset yet, so the
taps of ``rst`` read the root gate's 310 to 430 ps slew, which the routed
database does not have.

The first structure, four carry blocks with the increment decoded in the same
cycle, missed by about 190 ps on the counter's paths: ten gates after the
clock, and a counter bit's QN loaded with 45 fF because its held copy sat by
the old held registers far away. What changed, one step at a time:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst new path at SS
   * - blocks of four, increment in the same cycle
     - -190.9 ps (counter bit, 10 gates)
   * - held copies beside the counter groups, selects placed first by their flops
     - +2.0 ps
   * - increment registered, one prefix tree, loads over four doubled, held
       copies buffered towards the register port
     - -125.9 ps, on the held load path through the unbuffered ``rst`` root and
       gates that found no spare near their flop
   * - counter bits read by the tree through INVx2
     - same; 56 pins above the 320 ps slew limit, most behind the ``rst`` root

So the counter itself now fits, and the held load path and the slews remain
to be judged on the routed database, whose ``rst`` branches are buffered.

eco-route-1: the ECO and its routing on the routed base database
================================================================

``eco/peaks_left.py`` on the flow's routed database before the timing ECO
(base/6_final.odb, with its SPEF for the clock arrivals at FF), then
``eco/route_nets.tcl`` at 8 threads. The ECO's report:

::

    scan clk: 33 flops in from _011012_, out through spare_g64_c20 to u_lane0.mantissa_s4_q[11]$_DFF_P__clone_1/SI, receiver clocked -7.0 ps after the last new flop at FF
    scan clk: latest receiver inside the segment +9.0 ps after its launch at FF
    scan hclk: 16 flops in from _000044_, out through spare_g57_c20 to u_regs.index_q[2]$_DFF_P_/SI, receiver clocked -1.9 ps after the last new flop at FF
    spares used: 410 of 1656 in 32 groups
    nets new or changed: 528 (410 new, 16 read path, 2 scan link, 32 spare tie, 68 tapped)

The scratch router's first pass left 1,783 violations, which its later
passes brought to 4 to 7 by the 16th iteration, where they stayed.
