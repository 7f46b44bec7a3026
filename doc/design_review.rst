=====================
Design review table
=====================

The engine's plan was reviewed against the requirements before design work
started, by working concrete cases through it. Each finding below gives the
case that failed, its severity, what the design does about it and the test or
run that covers it. A cover marked open has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One stage after the precoder held the correction add, two 16-bit
       squares and the 33-bit peak compare (about 800 ps at SS against about
       750 ps available), while its neighbour held 300 ps, a spread of 2.8
       times the 136 ps allowed.
     - serious
     - Stages are cut by logic depth, with registers inside the multiplier
       and squarer trees, the lookup merged with recoding, rounding merged
       with the correction add, and the peak compare in a stage of its own
       off the latency path. After global placement the precoder and lane
       stages are sized towards each other.
     - scripts/check_stage_spread, against 15% of the slowest stage, on the
       globally placed database in CI and on the routed one (``make
       own-checks-routed``). The routed database of run flow-route-4 misses
       (209.4 ps against 110.1 ps) and is listed in signoff/pending. The
       placed spread passes since, on the placement of trial flow-route-5
       (76.1 ps against 93.2 ps).
   * - R2
     - A two-cycle ``fh_ready`` stall between pairs 100 and 101 made a
       fixed-offset filter take the bubble as the right-hand neighbour of
       subcarrier 201, and the cycle-counted PRB collection failed the same
       way.
     - serious
     - The filter holds a pair until its neighbour arrives or the band edge,
       the compressor collects by count of valid pairs, and pauses are always
       even, so the write-back distance stays odd.
     - Bench runs ``short`` with ``+stall=prb`` and ``+stall=edge`` (stalls of
       1, 2, 3, 40 and 5,000 cycles at every pair position of a PRB, at PRB
       272 and at the last beat), bit-exact, with the correction store's
       read-and-write assertion.
   * - R3
     - A 256QAM PRB at 0.8 A after pass 1 wrote all six words in pass 2 before
       its sum (1.6 A) was compared, and committed at 1.26 times its
       allowance.
     - serious
     - The six new words of a PRB are held until its sum is compared and are
       written only below the allowance. Otherwise the stored correction stays
       and the PRB is frozen.
     - Bench case ``basic`` (a PRB whose allowance lies between its pass-1
       and pass-2 sums), and the RTL assertion that no written PRB sum reaches
       its allowance.
   * - R4
     - The register-file clock gate opened only on a write, so during
       ``hresetn`` its flops saw no edge and kept their power-up values. A
       pass limit of 0 never ended a symbol.
     - serious
     - Every clock gate's enable is forced on while its domain is in reset.
     - Clock-gate wrapper, and the gate-level simulation from random starts
       and all ones (sign-off gatesim, which passes on the synthesized
       netlist and the routed netlist of runs flow-route-6's and flow-route-7's ECO).
   * - R5
     - ``rst_n`` falling 300 ps after an edge left the registered ``sym_ready``
       and ``fh_valid`` high to the next edge, and a NONSEQ write in the first
       cycle after ``hresetn`` was lost behind a synchronizer.
     - serious
     - ``sym_ready`` and ``fh_valid`` are closed by a port reset taken from
       clk flops after the reset synchronizer, one cycle before the logic
       behind them is reset (see R17), and the register port uses ``hresetn``
       directly as a synchronous reset.
     - Bench case ``reset_main`` (reset at a seeded point within the cycle,
       port check that no handshake completes in reset) and ``reset_fabric``
       (a write in the first cycle after ``hresetn`` rises, read back).
   * - R6
     - ``hresetn`` alone after one write made the ``clk`` side load the
       defaults as a new transfer, and after two writes lost a transfer, so
       AHB read back defaults while the engine kept the old threshold.
     - serious
     - Each reset is synchronized into the other domain and clears both halves
       of both hand-offs. After either reset the register port sends what it
       holds once both domains are out of reset.
     - Bench cases ``reset_fabric`` (one and two prior writes) and
       ``reset_main`` (a write during ``rst_n``), the next symbol compared with
       the model and the registers read back.
   * - R7
     - At one lane a pass limit of 5 took 65,520 cycles, and at two lanes a
       written 7 took 45,864 cycles and a written 0 never ended a symbol.
     - serious
     - The reset value and the largest accepted value follow ``LANES`` (5 at
       two lanes, 2 at one) and writes outside 1 to that value are clamped.
     - Bench case ``passlimit`` (writes of 0, 6 and 7 read back, a
       non-converging symbol committing within 39,456 cycles). The one-lane
       simulation is open, since one lane is not built.
   * - R8
     - Three lanes were refused although the requirements accept them.
     - serious
     - The mapping for three lanes is known. It is built only if the first
       count at two lanes falls under about 42,000 cells, and until then the
       top refuses it at elaboration with that reason.
     - Cell count at the first synthesis (runs/), and the elaboration check.
   * - R9
     - At one lane the PRB is read over 12 cycles instead of 6, so L grew to
       34 cycles.
     - serious
     - L at two lanes stays within 22, and the specification gives L for each
       lane count.
     - The RTL assertion of L in every bench run, a gate-level run of the
       routed netlist of run flow-route-4 (L = 17 cycles), and the latency
       check on the same database (eleven register stages from every grid
       macro to ``fh_data``, as synthesized).
   * - R10
     - After a 12-cycle stall reads resumed with about 7 beats in the FIFO, so
       PRBs in the next 17 cycles left up to 7 cycles late.
     - minor
     - Reads resume once the FIFO has drained, and L is stated for PRBs read
       with the FIFO empty and ``fh_ready`` high.
     - Bench run ``short`` with ``+stall=stall12``, with the RTL assertion of
       L.
   * - R11
     - The south budget was given to the inputs, while the requirements give it
       to the compressed stream, an output.
     - minor
     - 407 ps applies to the north inputs and 452 ps to the south outputs, and
       each edge's figure is also used for the other direction.
     - ``signoff run --early`` on the placed database in CI.
   * - R12
     - The core sized at 53% of synthesized cells and macros left no room for
       taps, scan flops, hold buffers and repair, so routing would reach 55 to
       57%.
     - serious
     - Utilization counts cells, taps and macros over the core and is fixed
       at 53% at RTL freeze from the routed area. The first floorplan allows
       15 to 25% growth.
     - scripts/check_floorplan.py in CI. Routed utilization 53.05% on the
       frozen outline in run flow-route-4, against 53% in the specification
       (Floorplan, RTL freeze).
   * - R13
     - Every precoder operand register drives about 32 loads, and the
       per-antenna threshold about 32, against the limit of 24.
     - serious
     - The repair scripts clone these registers after global placement and
       split their loads by location. The fanout check counts through
       buffers and inverters.
     - scripts/check_fanout on the routed database (``make
       own-checks-routed``), largest fanout 24 in run flow-route-4, and on
       the globally placed one in CI, which shows the real fanout since the
       registers are cloned there (largest 24 on the trial placement).
   * - R14
     - M5 straps on the turned macros' stripe pitch left two of eight M5
       tracks free, so most pins could not take a via.
     - minor
     - The macro grid reaches the turned stripes with M6 straps and stacked
       vias, M5 power stays off the pin edges, and macro origins put the pins
       on M5 tracks.
     - The power-grid check of the first placement, and the first global and
       detailed routing of the macro nets. Pin access first failed at each
       macro's pin 0 (runs/flow-cts-trial.rst), which the run-time LEF copies
       mend.
   * - R15
     - A 561 x 140 um core with a 2 um margin gave a 3.92:1 die.
     - minor
     - The die is exactly 4:1 and the core is derived inside it, with east and
       west margins four times the north and south ones.
     - scripts/check_floorplan.py in CI (die ratio 4.00).
   * - R16
     - Symbol N left a correction of +100 in PRB 10 of antenna 0. In symbol
       N+1 that PRB reached its allowance at its first update, so a frozen
       PRB that kept its stored word would send N's correction in passes 2 to
       5. An empty PRB with an allowance of 0 would do the same.
     - serious
     - Already handled: a PRB frozen in pass 1 gets six zero words, so later
       passes read zero.
     - Bench runs ``frozen_pass1`` and ``frozen_pass1_random`` (two symbols,
       PRB 10 frozen in pass 1 after a non-zero correction, PRB 30 empty),
       compared with the model over all five passes, and a model self-test.
   * - R17
     - ``rst_n`` falling 600 ps after a clk edge dropped ``sym_ready`` and
       ``fh_valid`` about 300 ps later, inside the neighbours' setup window.
       The maximum delay on the path bounded its length but not its phase.
     - serious
     - The synchronizer's output is resampled in two further clk flops, which
       close the registered ports at the third edge after ``rst_n`` falls,
       and a third flop resets the logic one cycle later. No path runs from
       ``rst_n`` to an output.
     - Bench run ``reset_async`` (six falls at offsets from 50 to 850 ps,
       with a monitor that fails on any change of either output away from a
       clk edge) and ``reset_pulses`` with the same monitor.
   * - R18
     - After two configuration transfers a 1 ns ``rst_n`` pulse between
       ``hclk`` edges returned the engine to its reset thresholds while the
       register port, seeing no reset, neither cleared its handshake nor sent
       its configuration again.
     - serious
     - Already handled: the clk half of the link handshake stays down for 24
       cycles after any reset, which the register port always sees, and it
       then sends its configuration again. A pulse must still be caught by
       the synchronizer's clear, so a minimum ``rst_n`` width is stated.
     - Bench run ``reset_short`` (three rounds after two, one and two
       transfers, each with a 0.98 ns pulse placed as in the case, then a
       register read-back and a symbol that differs under the reset
       configuration), with the staged and active configuration compared in
       the local runs.
   * - R19
     - A symbol stretched by framer stalls ended with PRB 272 of antenna 3
       still in the update path, and a strobe a few cycles later started the
       next symbol at once. Its configuration load switched the update weight
       and allowances under the old symbol's last updates.
     - minor
     - A strobe after the symbol end is held until the update pipeline is
       empty (36 cycles at most) and then handled as a new strobe, and a
       second strobe in that interval is an overrun. The frozen map was
       already cleared only after the last decision.
     - Bench runs ``strobe_drain`` (strobes 1 and 5 cycles after the last
       beat, an overrun at 3, three symbols with changed configuration,
       compared with the model) and ``strobe_drain_start`` in the local runs,
       and RTL assertions on the start, the map clear and the wait.

Release 1.2 change
==================

The plan of the PEAKS_LEFT change (specification, Release 1.2: PEAKS_LEFT
from spares) was reviewed in the same way before the change was made (E1 to
E5). Where the specification departs from that plan, a second review that
read only the requirements and the changed specification worked cases through
the departures (E6 to E12). Its timing figures are estimates from one-path
netlists in OpenSTA, not runs on the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Rerouting on the whole routed database does not stay on the changed
       nets. A release-1.1 attempt stopped with DRT-1231 on a net that its
       round had not touched, a retry left 196 violations mostly on untouched
       clock nets, and the last attempt unwires every signal net. About
       120,000 nets would be rerouted and held layers would change.
     - serious
     - Only the fix's own list of new and changed nets is routed, in a
       scratch session from the DEF in which every other net is held as
       special wiring, and only their wiring is spliced back. There is no
       all-nets fallback: if a listed net cannot be routed so, the step fails.
     - eco/route_nets.tcl, which also compares every other net's wiring with
       the start and fails on a difference. In sign-off, signoff/fhtx_eco.toml
       holds the base layers and the untouched layers in its [frozen] table,
       with nets_rerouted at most the length of the list. Not run yet on the timing ECO's database (runs/eco-trial.rst).
   * - E2
     - A ripple incrementer over eight or more groups: 92 ps clock to QN,
       seven stages across groups of about 371 ps, eight local stages of
       about 208 ps, 35 ps of wire, 45 ps XOR, 44 ps count select, 44 ps scan
       select and 18 ps setup, so 857 ps and about 900 ps with the 5% derate,
       against 877 ps after uncertainty. These are estimates from the Liberty
       tables and the platform's wire RC, without a timing run.
     - serious
     - Carry lookahead in blocks of four bits, so that a bit sees at most
       eight gates from its clock (about 590 ps), and the count select and
       scan select are one AO22.
     - Setup at SS in sign-off of signoff/fhtx_eco.toml. Not run yet on the timing ECO's database (runs/eco-trial.rst).
   * - E3
     - The spare-cell check requires every spare input tied, every output
       open and every gate dont_touch, which about 230 used spares break.
     - minor
     - The check reads the ECO's list of used spares, counts them by kind
       and group, and holds the rest to the old rules. A used spare left off
       the list fails it, and so does a listed one that is still unused.
     - scripts/check_floorplan.py with ``--spares-used`` on the ECO's
       database, and its bad input in tests/cases/checks. Not run yet on the timing ECO's database (runs/eco-trial.rst).
   * - E4
     - The 16 new held-to-host crossings sit on spare instance names that
       the qualified crossing entry does not match.
     - minor
     - signoff/fhtx_eco.toml lists the 16 held and 16 host spare flops in a
       qualified crossing entry of their own, written by eco/eco_lists.py
       from the ECO's list of used spares and checked against it before
       sign-off. Naming the QN nets after the registers was not enough: the
       crossing check and equivalence go by instance. Equivalence pairs the
       spare flops with their registers once the flops hold the registers'
       values (specification, Release 1.2).
     - The crossings and equivalence checks of signoff/fhtx_eco.toml. Not run yet on the timing ECO's database (runs/eco-trial.rst).
   * - E5
     - A new flop's QN straight into the next chain flop's SI at FF passes
       the 6 ps hold goal only if the receiver is clocked at most about 36 ps
       later, while the clk spread at FF is 45.3 ps.
     - minor
     - One segment per clock with a select on every inner link, the order and
       the exit link chosen from the routed arrivals at FF, and a spare
       BUFx2 on the exit link as hold delay.
     - FF hold of both modes in sign-off of signoff/fhtx_eco.toml (goal at
       least 6 ps), and the scan-shift check on the ECO's database. Not run yet on the timing ECO's database (runs/eco-trial.rst).
   * - E6
     - The 590 ps budget for the block carry lookahead charges 45 ps a gate,
       which holds only for nets of a few fF. With one reset flop and one
       AOI22 to a group, the 16 bits sit in at least 16 groups, 114 x 90 um
       for a 4 x 4 patch. The block AND of bits 0 to 3 then drives the three
       upper carries (about 110 um) and the carry into bits 12 to 15 drives
       four toggles (about 130 um). Each net hangs on a NOR2x1, which takes
       120 to 145 ps at slews above 200 ps. In an OpenSTA estimate (LVT SS
       Liberty, platform wire RC, 5% derate, ideal clocks) bit 0 to bit 15
       arrives at 770 to 873 ps, against 852 ps required after uncertainty
       and the DFFASRHQNx1's 25 ps setup. The increment also adds three gates
       in front of the carries, and its net reaches seven loads across the
       blocks. From ``valid_s4_q`` with a 20 to 80 um tap it arrives at 792
       to 863 ps. The margin is thus -21 to +82 ps before any skew, against
       the 287 ps that the section claims.
     - serious
     - The increment is registered in a spare flop, in the RTL patch too, and
       PEAKS_LEFT rises one cycle after the decision. The blocks gave way to
       one prefix tree at most five gates deep, outputs with more than four
       loads are doubled, the counter's gates take an SLVT spare where one
       lies within 8 um more, and each held bit sits in the group beside its
       counter bits. The budget is derived again from the placed estimate.
     - Setup at SS in sign-off of signoff/fhtx_eco.toml, with the counter's
       worst path and its clock skew recorded in runs/.
   * - E7
     - Two points of the increment are left open. The Pass sequence counts
       at the commit decision, but the fix increments when the last pair of
       lane 0 is in stage 4, about six cycles before the sequencer counts the
       last beat. A snapshot in that window counts the antenna-symbol, and
       if ``rst_n`` then falls before the last beat, the framer discards an
       antenna-symbol that the snapshot counted. It is also not said whether
       ``pass_limit_q`` is the symbol's active limit or the staged one. If a
       symbol starts with PL = 5 and PASS_LIMIT is written to 3 during
       pass 3, a compare with the staged value would count the dropped
       antenna-symbols of pass 3.
     - minor
     - The specification now gives the cycle (the decision, in the cycle in
       which DROPS counts, and PEAKS_LEFT one cycle later) and says that PL is
       the symbol's active limit.
     - Bench case with a snapshot at every cycle from the last pair's stage 4
       to the last beat of a counted antenna-symbol, and a PASS_LIMIT write
       in pass 3 of a five-pass symbol, against the model.
   * - E8
     - Hold on the scan links of the copies at FF. A DFFHQNx1 QN into the
       next copy's AOI21 and on to its D has 23.0 ps of hold slack with equal
       clocks, counting 8 ps of uncertainty and the 5% early derate (OpenSTA
       estimate). If the receiver is clocked 20 ps later, as the segment rule
       allows, 3 ps are left, which is below the 6 ps goal. The host segment
       on ``hclk`` is exposed, because its QN nets stay short. The count to
       held path (AO22 and AOI21, 54.6 ps) and the counter's own links from
       DFFASRHQNx1 (49.6 ps) hold against the 45.3 ps spread at FF.
     - minor
     - The segment's order keeps each receiver clocked at most 10 ps after
       its launching flop at FF, which leaves about 13 ps on such a link, and
       the exit link keeps its spare BUFx2.
     - FF hold in shift mode in sign-off of signoff/fhtx_eco.toml (goal of
       at least 6 ps), and the scan-shift check on the ECO's database.
   * - E9
     - The spare count is left open (the spares table is still missing). The
       host copy asks for 16 AOI21 and 16 AO22, but the register port's 9
       groups hold 9 AOI21 and 18 AO22. The read OR takes 32 of their 36
       NAND2 before the decode. At least seven host selects must therefore
       come from ``clk`` groups outside the port's area. Block-wide, the fix
       uses 32 of the 69 AOI21 and 16 of the 69 AOI22. That leaves room for
       one more counter fix of this form, not the five that the flops would
       allow.
     - minor
     - A held or host select takes an AOI21 or an AOI22 with both B inputs on
       one net, whichever lies nearer, and the specification's table gives
       the cells used and left of each kind.
     - scripts/check_floorplan.py with ``--spares-used`` on the ECO's
       database, counting by kind and group (E3).
   * - E10
     - The increment taps ``valid_s4_q``, the last-pair tag of lane 0 and
       both lanes' ``peak_s4_q``. These are lane stage registers, which
       carry the 24-load limit and the 15% stage spread. Each tap adds a gate
       input and its wire to a QN pin, and no buffer or clone can be added.
       The section gives neither their load counts nor their slack.
     - minor
     - Each tap is one gate input on the register's QN net. The fanout and
       stage-spread checks run on the ECO's database.
     - The fanout limit and scripts/check_stage_spread on the ECO's routed
       database.
   * - E11
     - Synchronous reset through the select, with the reset flops' pins
       tied. Cases tried: ``rst`` together with an increment at 0xFFFF
       (clears to 0, since the enable is low), a one-cycle ``rst_n``
       (``rst`` is held for at least one cycle), release of ``rst`` with
       ``valid_s4_q`` still cleared (no false count), a snapshot during
       reset (the held copy does not load and the host copy keeps the last
       snapshot), and ``scan_en`` rising in the cycle of an increment (the
       AOI22 takes the scan input, as every scan flop does). Equivalence
       needs the clear in the next-state logic, as here. It also needs
       SETN and RESETN held at the group's TIEHI, so that neither side shows
       an asynchronous reset, and ``scan_en`` held at 0. Using the reset
       pins would clear the count a cycle early and fail that check.
     - none
     - None needed.
     - Equivalence in sign-off of signoff/fhtx_eco.toml, and a bench case
       with ``rst_n`` at each cycle around a counted increment.
   * - E12
     - Read OR of two NAND2 and an INV in front of each port buffer. Cases
       tried: the first read of 0x054 after ``hresetn`` returns 0, since
       the host copy clears while ``hresetn`` is low. A read in the first
       cycle after ``rst_n`` rises returns the last snapshot. A read whose
       data phase ends at the load edge returns the previous snapshot. Bits
       16 to 31 stay as before. The path from ``access_q`` through the
       decode and the OR to a BUFx2 takes about 480 ps at SS (OpenSTA
       estimate, without the pin's load), against 1,425 ps left by the
       1.0 ns output delay.
     - none
     - None needed.
     - Equivalence, and ``hclk`` setup at SS, in sign-off of
       signoff/fhtx_eco.toml. A bench read of 0x054 in the first cycle
       after each reset.
