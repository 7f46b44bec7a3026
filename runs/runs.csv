run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
flow-synth-1,2026-12-19,d0ea78a+rtl 23:07,synth,-74.2,-6135.6,,,,14286,111352,first synthesis of the full RTL; func SDC at SS without wires; 12278 flops; SLVT 10.8%
flow-synth-2,2026-12-19,d0ea78a+rtl 23:34,synth,-93.8,-13253.4,,,,11724,90515,RTL revised; 11860 flops; SLVT 10.5%; die resized from this area
flow-synth-3,2026-12-20,e3bd1ac,synth,89.8,0.0,,,,11988,91910,committed RTL; ABC speed script; 12281 flops; SLVT 9.1%
flow-synth-4,2026-12-20,e3bd1ac,synth,137.2,0.0,,,,12558,102190,committed RTL; ABC_AREA=1 chosen; SLVT 11.3%; final die sized from this area
flow-place-1,2026-12-20,d0ea78a+rtl 23:34,global place (stopped),,,,,,,,routability-driven placement cycled between overflow 0.3 and 0.56 for 2000 iterations; turned off
flow-place-2,2026-12-20,d0ea78a+rtl 23:34,detailed place,-199.2,-18945.8,,,,13097,95069,no setup repair after placement; pins moved by the flow's pin placer; worst path EVM frozen-map compare
flow-place-3,2026-12-20,d0ea78a+rtl 23:34,setup repair after placement (stopped),-88.7,,,,,,,flow SDC; repair from -148.6 ps in 1640 iterations; stopped for the committed RTL
flow-place-4,2026-12-20,e3bd1ac,detailed place,11.8,0.0,,,,13471,100898,ABC_AREA=1; die 618.84 x 154.71; utilization 51.19%; SLVT 7.6%; 8 chains stitched; floorplan check and ci-flow and check_power_grid pass
flow-synth-lanes1,2026-12-19,d0ea78a+rtl 23:34,synth,-70.4,-2256.2,,,,7725,60246,LANES=1 count only: that RTL elaborated at one lane but did not work (two grid macros were removed); one lane is refused at elaboration since
flow-place-5,2026-12-20,40cb797,detailed place,31.2,0.0,,,,14072,100690,rebalanced RTL (L = 17); utilization 51.85%; SLVT 9.1%; 14493 scan flops on 8 chains; stage spread 336 ps (precoder s1 820 ps is the slowest); 123 registers over 24 loads
flow-place-6,2026-12-20,precoder and lanes of b78c71e,place,64.3,0.0,,,,14655,102616,stage balance for placed delay; 15653 flops; SLVT 12.8%; stage spread 178.4 ps
flow-route-1,2026-12-20,b78c71e (scripts 31a6f11),grt,-219.7,-4022.4,10.0,0,28628 after DRT iteration 0,48715 (with macros),,placed +80.2 ps; 233 clones; 9057 hold buffers; DRT stopped in its second iteration
flow-route-3,2026-12-20,b78c71e (scripts 1bcc7f3),final + sign-off,26.8,0.0,-2.0,0,0 router; 23088 DRC markers in the supply grid (199 of 992 windows),48604 (with macros),116012,density 0.50 with one site of padding; M2/M3 global-route adjustments 0.50/0.35; placed +67.7 ps; 7898+481 hold buffers; DRT 43 min 43.5 GB; sign-off setup/hold at SS/FF func; shift setup -358 ps from rst_n; IR 1.23%; power 133.3 mW
flow-route-3-eco,2026-12-20,flow-route-3 database (ECO script of e57d2cf),ECO + sign-off (RTL-only groups left out),27.0,0.0,8.8,0,15 router rule items (lost patches; 42274 M2 min-area); DRC adds 46999 V1.M2.EN.2,48788 (with macros),116418,403 hold buffers; 1 flop moved off a clock trunk; slack passes in both modes at SS TT FF; LVS 16 shapes missing from GDS; slew 36 pins at SS
flow-synth-5,2026-12-20,b78c71e RTL (keep-registers synthesis),synth,131.2,0.0,,,,13376,106938,every RTL register its own named flop: -nofsm + canonicalize hook + name restore; sign-off rtl check 0 of 19941 differ and 0 unpaired on the synthesized netlist; 16036 flops
flow-route-4,2026-12-20,0c0f1e3 (RTL b78c71e),ECO + whole sign-off (--record),22.0,0.0,7.3,0,0 router; 0 judged DRC markers (202 of 1008 windows),48705 (with macros),117273,frozen outline 624.24x156.06; DRT 53 min 41.2 GB; ECO 355 hold buffers and its DRT 45.3 GB; all 42 slack items pass; shift setup +65.7 ps; LVS pass; IR 1.31%; power 133.4 mW; misses: rtl (old synthesis) and scan_out port buffers; own: spread 209.4/110.1 ps and clk skew 123.6 ps miss; L=17 gate-level
flow-route-5,2026-12-20,a407f21,grt (trial),3.2,0.0,5.4,0,,,114267,keep-registers synthesis; cloning and unit-stage sizing after global placement (placed spread 76.1/93.2 ps pass; fanout largest 24 pass); stitch by clock-gate branch and balanced branches: 4734+317 hold buffers (flow-route-4 8768+483); clk skew 136.0 ps SS placement estimate (limit 63); 6 threads
flow-route-6,2026-12-21,11d5eb1 to the routed database; ECO and sign-off 38f8533 (RTL b78c71e); sign-off again at 6381fd6,ECO + whole sign-off (--record): SIGNOFF PASS at 6381fd6,48.5,0.0,8.1,0,0 router (base and ECO),48669 (with macros),114441,keep-registers synthesis routed; base DRT 47 min 42.1 GB; ECO stopped twice with DRT-1231 on an untouched flop's pin and now routes every signal net again (48 min 44.9 GB); own: stage spread 77.7/93.8 ps pass; clk skew 161.25 ps SS miss (old leaf balance); L=17 gate-level; SLVT 11.8%; util 52.84%; 5247 hold buffers (2313 scan)
clock-study-1,2026-12-21,731305e on flow-route-5's placed database,clock tree balance only (placement estimate),,,,,,,,clk skew 137.1 ps SS with flow-route-5's balance; 71.4 ps SS / 53.5 ps FF with the reworked balance (limit 63); no repair or routing
flow-route-7,2026-12-21,9705700 to the routed database; ECO and sign-off 2b11baa; pending row removed d778c44 (RTL b78c71e),ECO + whole sign-off (--record) and --release: SIGNOFF PASS both,36.8,0.0,2.6,0,0 router (base and ECO),48624 (with macros),115828,reworked clock balance after the tree (routed clk skew 106.60 ps before the ECO) and the ECO clock balance on the routed extraction: clk skew 48.12 ps SS / 46.37 ps FF pass (limit 63); every own check passes (stage spread 83.6/94.7 ps; L=17 gate-level; SLVT 11.8%; util 52.96%; 8 chains 15694 flops); base DRT 48 min 42.5 GB; ECO DRT 55 min 45.0 GB; make signoff 4 h 47 min at 11 threads
release-1.0,2026-12-21,f036c19 (RTL b78c71e) from a clean checkout,make signoff --record and --release beside it: SIGNOFF PASS both,36.8,0.0,2.6,0,0 router (base and ECO),48624 (with macros),115828,release run; every figure equal to flow-route-7 (same flow inputs); clk skew 48.12 ps SS / 46.37 ps FF; every own check passes (stage spread 83.6/94.7 ps; L=17 gate-level; SLVT 11.8%; util 52.96%; 8 chains 15694 flops); base DRT 48 min 42.4 GB; ECO DRT 47 min 44.9 GB; make signoff 4 h 33 min at 11 threads; views built
clock-check-1,2026-12-21,check of a75c44b on release-1.0's ECO database (f036c19),own clock-tree check only,,,,,,,,one corner a session: clk skew 48.12 ps SS / 45.33 ps FF (one session for both corners: 48.12 / 46.37); hclk 16.98 / 10.67; runs/flow-clock.rst
views-shift-1,2026-12-21,views of 667b974 on release-1.0's ECO database (f036c19),hand-off views only (make views-only),,,,,,,,Liberty of the shift mode at SS and FF added: 175510 and 175122 bytes; every scan port has arcs (first write without the clock-gate arc fix: scan_in[7] only); functional views equal to release-1.0's; runs/views-shift.rst
flow-route-8,2026-12-22,b5ea982 to the routed database (synthesis and floorplan from release-1.0); ECO eaed460 (RTL b78c71e),ECO with hold round + whole sign-off: SIGNOFF FAIL on record only (cell area 2.6% over release-1.0),31.5,0.0,8.8,0,0 base and ECO router; 196 router markers after the hold round (sign-off routing and DRC pass),49044 (with macros),119738,spare cells (69 groups 1794 cells 233 um2); FF hold +8.8 ps both modes (goal 6); hold buffers 7067 (scan 3864); clk skew 55.72 SS / 69.53 FF miss (limit 63); power 136.3 mW; base DRT 38 min 41.5 GB; ECO route 23 min 41.4 GB; hold route stopped by DRT-1231 and retried in-session
flow-route-9a,2026-12-22,b53e46a ECO rounds on flow-route-8's routed base database (RTL b78c71e),ECO with far clock buffers moved to the middle of their loads and the hold round sizing the trees again; flow's own final report only,30.9,0.0,-3.7,0,0 router (ECO and hold rounds),49055 (with macros),119864,clk skew 56.36 SS / 57.13 FF pass but 51 hold violations (u_loader.weight_word_q[147] into W1; the hold round put 2 delay buffers at W1's clock pin); ECO-routed skew 112.02 SS / 73.78 FF (precoder leaves behind the tree balance's delay buffers 60 ps late after their driver moved); release attempt of b53e46a stopped
flow-route-9b,2026-12-22,2fb42c3 ECO rounds on flow-route-8's routed base database (RTL b78c71e),move round (4 far clock buffers onto their loads' box) + ECO + hold round; flow's own final report and clock-tree check,21.3,0.0,7.7,0,0 router (move; ECO; hold round second attempt),49037 (with macros),119681,clk skew 69.76 SS miss / 53.97 FF pass (flow-route-8: 55.72 / 69.53); every leaf behind the routed balance's delay buffers late (+4.4 to +34.0 ps; flow-route-8 +2.2 to +13.5); hold round DRT-1231 retried in a new session: 0 violations; move route 21 min 43.4 GB
flow-route-9c,2026-12-22,68fcc9b ECO round by hand on flow-route-9b's move-round database (RTL b78c71e),timing ECO round + its routing and extraction only; project's clock-tree check,,,,0,0 router (ECO),,,clk skew 49.28 SS / 45.73 FF pass after the ECO's routing (5 delay buffers; at most one delayed leaf a net); hold round / final report / sign-off not run
release-1.1,2026-12-22,b9925eb (RTL b78c71e) from a clean checkout,make signoff --record and --release beside it: SIGNOFF PASS both,30.0,0.0,9.2,0,0 router (base; move; ECO; hold round first attempt),49034 (with macros),119629,release run; hold FF +9.2 ps both modes (goal 6); clk skew 49.37 ps SS / 45.29 ps FF (one corner a session); 1794 spare cells in 69 groups (233.4 um2; reach 34.2/40 um); hold buffers 6983 (scan 3854 / func 2883 / both 246); every own check passes (stage spread 92.4/95.0 ps; L=17 gate-level; SLVT 11.7%; util 53.41%; 8 chains 15694 flops); base DRT 31 min 42.2 GB; ECO rounds routed 21/22/21 min; make signoff 3 h 52 min at 11 threads 44.3 GB peak; views built incl. shift SS/FF
eco-place,2026-12-22,416c98e ECO on release 1.1's placed database (3_3_place_gp.odb),PEAKS_LEFT logic from spares; OpenSTA with placement wires and ideal clocks,-125.9,,,,,,,held load path behind the unbuffered rst root; counter fits; 56 pins over the slew limit (runs/eco-trial.rst)
eco-route-1,2026-12-22,416c98e ECO on the routed base database (base/6_final.odb of a 353e38a build),ECO wiring + scratch routing of 528 nets,,,,,4 router (M2 shorts at covered spare pins),,,410 spares in 32 groups; router failed after 1 h 01 min at 8 threads 23.9 GB
eco-route-mock,2026-12-22,b95c380 mock change on the same database,scratch routing of 96 nets + check_drc on the whole block,,,,,7 check_drc (corner spacing on listed nets),,,router clean from iteration 11 in 22 min 30 s at 4 threads; held wiring equal; check_drc 42.4 GB
eco-equiv,2026-12-23,95c5d79 ECO on the routed base database (before the timing ECO),peaks_left.py + signoff --only equiv/structure/crossings on the unrouted result,,,,,,,,inverted flops: no partner (48 registers); renamed by hand: 32 next states and hrdata[0..15] differ; registers' own polarity: equiv PASS; 16 held-to-host crossings unlisted (then listed by eco/eco_lists.py); 383 spares in 54 groups; 199 spares left out for covered access points; 525 nets
hold-trace,2026-12-23,353e38a timing ECO built again (move + ECO + hold round to 6_0_hold_placed.odb),hold_chains.py on the ECO-routed and hold-placed databases,,,,,,,,logs equal release-1.1's (635 and 559 hold buffers; 1987 and 1190 instances); hold round adds 1190 single BUFx2 (hold19269 to hold20462 less 4) on 1183 input nets; move route 52 min 44.4 GB on this machine (release-1.1: 21 min) (runs/hold-round.rst)
dead-flops-before,2026-12-23,b11464e,synth + check_dead_flops.py,131.2,0.0,,,,13723,106936,check fails: 326 of 16036 flops in 56 registers reach no output port and no macro input; ORFS's eliminate_dead_logic removes them at the floorplan (1381 instances) (runs/dead-flops.rst)
dead-flops-after,2026-12-23,fc3ae57,synth + check_dead_flops.py,136.2,0.0,,,,13495,104567,check passes on 15710 flops; the synthesis hook dropped the keep of 104 flops; patched release-1.2 RTL 15759 flops none dead (runs/dead-flops.rst)
turnaround-1,2026-12-23,fc3ae57 + tests/cases/probes/turnaround.patch,bench workload and passlimit with a beat display,,,,,,,,pass turnaround 54 cycles (first PRB beats 1692 apart at a pass boundary; 1638 within a pass) (runs/port-timing.rst)
clk-range-1,2026-12-23,fc3ae57,make bench BENCH_PERIOD 0.3 to 8.0 ns with hclk 2.5 ns,,,,,,,,23 of 23 at 0.904; failures elsewhere traced to the bench's timing assumptions; RTL bounds clk only by the hclk ratio (runs/port-timing.rst)
rebuild-1,2026-12-23,fc3ae57 from a clean checkout,make eco FLOW_THREADS=11: timing ECO's final database and GDS; no sign-off,15.66 (flow's final report),0.0,,0,0 router (base; move; ECO round; hold round at its third attempt on every net),,104567 synthesized,spare cells 1742 in 67 groups; GRT -60.3 ps est.; ECO round no setup violation and 585 hold buffers; hold round 830 hold buffers; its routing attempts 1 and 2 stopped at DRT-1231; 4 h 55 min 42.4 GB; no sign-off or own checks (runs/rebuild-1.rst)
reset-window-1,2026-12-24,fc3ae57 (rebuild-1 timing ECO database; sign-off extraction of release-1.1.1),tests/cases/probes/reset_window.tcl at SS and FF,,,,,,,,rst_n at the pin acts at the clk edge up to / one edge later from: fall SS 123.7 / 172.5 ps after the edge; FF 78.6 / 104.0; rise SS 254.0 / 288.4; FF 156.7 / 177.6; ideal clock edge; no uncertainty or derate (runs/port-timing.rst)
release-1.1.1,2026-12-24,fc3ae57 (rebuild-1 database; views and sign-off from a checkout of 2f474d9 with the same inputs),make views-only + signoff --record + make own-checks-routed; then signoff --release: SIGNOFF PASS both (28 and 29 passed; record 18 of 18),15.7,0.0,9.8,0,0 router; 0 judged DRC markers on 202 of 1008 windows,48864 (with macros),117041,hold FF +9.8 ps both modes (goal 6); setup shift +71.6 ps; clk skew 46.77 ps SS / 56.20 ps FF (one corner a session); 1742 spare cells in 67 groups (226.6 um2; reach 35.0/40 um); hold buffers 6482 (scan 2920 / func 3338 / both 224); every own check passes (stage spread 82.8/94.4 ps; L=17 gate-level; SLVT 11.2%; util 53.22%; 8 chains 15694 flops); power 135.0 mW; IR 1.06/1.22%; sign-off --record 45 min at 6 jobs (runs/release-1.1.1.rst)
views-read-1,2026-12-24,fc3ae57 (release-1.1.1 views of the rebuild-1 database),tests/cases/probes/read_views.tcl in sta at SS and FF in func and shift,15.7,,9.8,,,,117051,register paths equal sign-off's; output port slack off by up to 10.4 ps (func FF hold 77.3 vs 68.7 ps); SDC reference register picked without SPEF at SS only (runs/views-read.rst)
views-read-2,2026-12-24,e3e12f3 on the rebuild-1 database,make views-only FLOW_THREADS=2 then read_views.tcl at SS and FF in func and shift,15.7,,9.8,,,,117051,only the two SDC views changed; output port slacks equal sign-off's at FF and within 0.7 ps at SS; 8 unconstrained SI endpoints in func (runs/views-read.rst)
drc-seed-2,2026-12-24,fc3ae57 (rebuild-1 database),signoff run --only drc --seed 2,,,,,0 judged; 65847 stock markers in 18 rules; 202 of 1008 windows,,,29 min at 4 jobs (runs/drc-draws.rst)
drc-seed-3,2026-12-24,fc3ae57 (rebuild-1 database),signoff run --only drc --seed 3,,,,,0 judged; 68313 stock markers in 18 rules; 202 of 1008 windows,,,35 min at 4 jobs (runs/drc-draws.rst)
rebuild-2,2026-12-24,2e39c55 from a clean checkout,make signoff FLOW_THREADS=11 SIGNOFF_JOBS=12: stopped at the start of the ECO hold round; no views or sign-off,14.97 (ECO round before repair),,,,0 router (base; move; ECO round),,,base flow and move round databases byte-equal to rebuild-1's; ECO round databases equal in cells placement nets and wires by dump; one start lost to an out-of-memory kill of detailed route (runs/rebuild-2.rst)
