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

The router held 115,341 nets as special wiring and routed the 528 listed
ones (3,674 um of old wiring discarded). Its first pass left 1,783
violations, which its later passes brought to 4 to 7 by the 16th iteration,
where they stayed until it stopped after 47 iterations. The step then failed,
as it must, after 1 h 01 min at 8 threads and 23.9 GB:

::

    [INFO FLW-1322] route_nets: 115341 nets held as special wiring, 528 left to route
    [ERROR FLW-1324] route_nets: the router left 4 violations, listed in .../route_drc.rpt

All four are M2 shorts of about 0.03 x 0.02 um between a new net and a held
net that passes over the spare's pin:

::

    violation type: Short
        srcs: net:eco_peaks_left_107 net:net11324
        bbox = (178.0830, 107.9460) - (178.1150, 107.9640) on Layer M2
    violation type: Short
        srcs: net:eco_peaks_left_4 net:u_weight_store.u_w0.macro_read_data\[145\]
        bbox = (104.4310, 117.2160) - (104.4630, 117.2340) on Layer M2

The held wire covers the only access to the spare's pin, and the router may
not move it. The fix for the next trial is to list such a neighbour with the
ECO's nets: the ECO can find the held M1 and M2 shapes over each used spare's
pins and add their nets to its list, or the router can add the nets that a
failed attempt names and try once more. Either way the list grows by a few
named nets and never falls back to all of them. Nothing after the routing
(final report, GDS, sign-off, the own checks) ran on this trial, and the
timing ECO's database was not built in this session, so the ECO has not yet
run on its real start.

eco-route-mock: a small change through the same router
======================================================

A mock change of 96 nets in 32 spare groups on the same database routed clean
in the scratch session (22 min 30 s at 4 threads, 14.0 GB, no violation from
iteration 11), and every held net, special net and instance compared equal
with the input (115,363 nets, 399,838 instances; a diff of the two DEFs showed
only the listed nets). The check after the splice failed it all the same:
check_drc on the whole output found 7 Corner Spacing violations on the listed
nets (FLW-1330). The held nets are special wiring in the scratch session, and
the router does not check corner spacing against them. On release 1.1's own
untouched wiring check_drc reports 961 violations (57 of them Corner Spacing),
which the flow's router passed as clean, so the checker is stricter than the
router there too, but 7 on 96 nets is far above that rate. The whole run took
45 min 30 s and peaked at 42.4 GB in check_drc, which cannot run on boxes
(with -box it missed violations inside them on a small design) and so cannot
share the machine with a detailed router. Held clock nets also lose their
non-default spacing in the scratch session, which only that final check
guards.

What stays open from these trials:

- The pin-access conflicts above (for example the outputs of spare_g19_c16 and
  spare_g01_c05 lie under held M2 wires), the corner spacing that the router
  does not see against held wires, and the hour that the scratch router takes
  on the whole die for 528 nets.
- Timing of the new paths on a routed database: the held load path missed by
  126 ps on the placed estimate, and 56 pins were over the slew limit there.
- The counts of spares and nets in the specification's Release 1.2 section,
  which wait for the routed result.
