# fhtx: fronthaul transmit engine

fhtx takes one 100 MHz, 30 kHz carrier of four layers from the symbol builder,
precodes it onto four antennas, limits each antenna's peaks by iterative
clipping and filtering, and sends the result to the fronthaul framer as O-RAN
block floating point (9-bit mantissas, a 4-bit exponent per PRB). It is one
flat block in ASAP7 with ten SRAM macros, clocked at 904 ps (1.10619 GHz) with
an asynchronous 400 MHz AHB-Lite register port. A distributed-unit chip
carries twelve copies.

![Routed fhtx](runs/fhtx_routed.png)

The picture is the timing ECO's database of release 1.1.1 (run rebuild-1,
commit fc3ae57) on the frozen outline: grid macros north-east, correction
macros south-east, weight macros north-west, pins in red, flops orange, other
cells blue (fill cells are not drawn). The logic fills the west and middle of
the core; the correction store's register file sits in the band between the
east macro stacks.

## Targets and measured figures

Release 1.1.1 is built from commit fc3ae57. Run rebuild-1
(runs/rebuild-1.rst) is `make eco FLOW_THREADS=11` once from a clean
checkout of that commit with an empty build: the flow to the routed database
and the timing ECO. Run release-1.1.1 (runs/release-1.1.1.rst) then built
the hand-off views, ran `signoff run signoff/fhtx.toml --record` and the
project's own checks on the ECO's database, and `signoff run
signoff/fhtx.toml --release` after the record was written. Sign-off gives
**SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable), and the `--release` run gives **SIGNOFF PASS**
(29 passed, the record compared). Every figure below is release-1.1.1's;
runs/release-1.1.1.rst sets them beside release-1.1's.

| Target | Specification | Measured in release-1.1.1 | Check |
|---|---|---|---|
| Main clock at SS, 5% OCV, extracted | 904 ps, WNS >= 0 | func +15.7 ps, shift +71.6 ps; every mode and corner passes | sign-off |
| Hold at FF | WNS >= 0; a 6 ps margin in both modes (specification, Clocking) | +9.8 ps in both modes | sign-off (goals) |
| Throughput | symbol_cycles <= 39,456 | 32,998 | sign-off, bench workload run |
| Symbols per second | >= 28,000 | 33,515 | sign-off, from symbol_cycles |
| Latency L (grid read to first beat) | <= 28 cycles | 17 cycles for every PRB read with the FIFO empty, in a gate-level run of the routed netlist | check_latency_netlist.py |
| Cells | 100,000 planned; sign-off allows 1.5 times in synthesis | 104,569 synthesized with 15,710 flops, none of which misses every output port and macro input; 117,041 placed with buffers and 1,742 spare cells | sign-off, check_dead_flops.py and check_slvt.py |
| SLVT share | <= 35% of cells | 11.2% | check_slvt.py |
| Stage spread (precoder, lanes) | within 15% of the slowest stage | 82.8 ps against 94.4 ps | check_stage_spread.py |
| Fanout of precoder and lane registers | <= 24 loads | largest 24 | check_fanout.py |
| Clock skew | clk 63 ps, hclk 175 ps (specification, Clocking) | clk 46.77 ps at SS, 56.20 ps at FF; hclk 15.66 and 9.77 ps (each corner in a session of its own) | check_clock_tree.py |
| Clock slew, port-register skew | sign-off's limits | 43.9 ps; on clk 10.6 ps in functional mode (limit 45.2) and 16.4 ps in shift mode, on hclk 3.0 ps | sign-off |
| Utilization | 53% at RTL freeze | 53.22% on the frozen 624.24 x 156.06 um die (spare cells 226.6 um2 of it) | check_floorplan.py |
| Power, static IR drop | drop <= 3% | 135.0 mW (SRAM share an estimate); 1.06% (7.40 mV) on VDD, 1.22% (8.54 mV) on VSS | sign-off |
| Routing, DRC, LVS | clean | 0 router violations, no open or short; DRC deck 0 judged markers on the 202 of 1,008 windows it drew (69,355 markers in rules that stock blocks break are not judged); LVS passes | sign-off |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew worst 288 ps (limit 320), capacitance worst 15.7 fF (limit 23.0), every port buffered | sign-off |
| RTL comparison | every register paired | 102 outputs, 20,166 of 20,170 next states proved (4 rest on 64 random runs of 20,000 cycles, with no difference), every clock, reset and macro input proved | sign-off |
| Bench, coverage, mutants | pass | bench passes; lines 98.1%, branches 96.7%; mutants 93.3% and 90.0% | sign-off |
| Gate-level runs, equivalence | pass | every run passes on the synthesized and the routed netlist; the netlists are proved equal | sign-off |
| Scan | every flop on a chain | 8 chains, 15,694 flops, each shifts with its polarity | check_scan_shift.py |
| Four-state reset | control outputs known | known at every checked edge; registers read as reset | check_reset_x.py |

The block is one flat level, so sign-off's timing is already flat timing:
there is no hierarchy to time across.

## Status

Closed in release-1.1.1: every target in the table above. Sign-off passes on
the timing ECO's database, whole and with `--release`, with the 6 ps hold goal
at FF in both modes (+9.8 ps); `signoff/pending` is empty; the project's own
checks pass on the same database, the spare cells' count, mix and reach among
them; and the hand-off views were built from it, the shift-mode Liberty at SS
and FF included, with the two SDC views written again after a read-back found
their port budgets off by up to 10.4 ps (runs/views-read.rst). Release 1.1.1 is signed off. It has release 1.1's function,
and its synthesized netlist holds no flop whose value reaches no output port
and no macro input (runs/dead-flops.rst).

Still open or thin, and listed in runs/release-1.1.1.rst:

- Release-1.1.1 is not one `make signoff` from a clean checkout: the flow ran
  as rebuild-1, and the views, sign-off and own checks ran afterwards on its
  build folder with the same inputs. Run rebuild-2, that command from a clean
  checkout, matched rebuild-1's databases up to the ECO's hold round and was
  stopped there (runs/rebuild-2.rst).
- The DRC deck ran on 202 of the die's 1,008 windows, which the tool draws,
  and on two more draws of 202 (runs/drc-draws.rst). How much of the die the
  three cover was not measured, and windows outside them were not checked.
- Every SRAM figure rests on the kit's typical-only views and LEF abstracts.
- Setup at SS fell from +30.0 to +15.7 ps, and the clk skew at FF rose from
  45.29 to 56.20 ps against 63 ps.
- The hold round's routing stopped twice at DRT-1231 on untouched nets and
  routed every signal net again at its third attempt.

Release 1.2 (the PEAKS_LEFT counter at 0x054 as a metal-only change on
release 1.1's database, specification, Release 1.2: PEAKS_LEFT from spares)
is not signed off and not built by `make signoff`. Its ECO was tried on
release 1.1's routed database before the timing ECO and never run on the
timing ECO's database (runs/eco-trial.rst). Its scripts run at commit b11464e
(Test command, below).

The chip team's notes are in doc/integration.rst: outline, pins, budgets,
clocks and resets, latency, scan, supply and the hand-off views, with
release-1.1.1's figures.

## RTL freeze

The RTL is frozen at the sources of commit fc3ae57 (runs/dead-flops.rst
gives the reason for its change after commit b78c71e). The outline was sized
on b78c71e's sources: the routed area of flow-route-3 is 16,076 um2 of
standard cells and taps and 32,682 um2 of macros. At 53% utilization the outline is a 4:1 die of 624.24 x 156.06 um
(97,419 um2) around a 606.96 x 151.74 um core (92,100 um2, 562 rows), which
the flow has used since flow-route-4 (specification, Floorplan, RTL freeze).
From now on an RTL change needs a reason from a report, a review or a failing
test, recorded in runs/.

The block has about 100,000 cells at two lanes, twice the first estimate, and
the specification's planned size says so. A one-lane build would come nearer
50,000, but it is not built (its sequencer would read single subcarriers) and
it would cut the pass limit from five to two, so one and three lanes are
refused at elaboration.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF
PASS` from `signoff run signoff/fhtx.toml` signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU
make and git.

## Test command

    .ci/run

which runs `make ci`: the model's self-checks, the local bench runs, the
four-state reset check and the bad inputs of the scan-shift, stage-spread and
dead-flop checks, a check that the committed bench cases are what the model
writes, `signoff run signoff/fhtx.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its failure gates (a flop of the synthesized netlist whose value reaches no
output port and no macro input, unconstrained endpoint, unmatched constraint,
illegal macro, unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check (with the spare cells' mix, wiring and
reach), a copy of the placed database with its spare cells broken that the
floorplan check must fail, and the project's own SLVT, stage-spread, fanout
and scan-shift checks on that database, whose misses pass only while
`signoff/pending` lists them.

Other targets: `make bench`, `make cases`, `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco` (the timing
ECO on the routed database, as the flow variant `eco`), `make views` (GDS,
LEF, netlist, SPEF, and the SDC and the Liberty at SS and FF of both modes, of the
ECO's database, each Liberty view and each SDC written in a session of its
own; doc/integration.rst describes them), `make own-checks-routed` (the
project's own checks on the routed database, with the four-state reset check
and the latency measured in a gate-level run of its netlist) and `make
signoff`, which builds everything from a clean checkout to the views and then
runs the whole sign-off and the project's own checks on the timing ECO's
database. Detailed routing needs 40 to 45 GB of memory, so nothing else large
should run beside it. The timing ECO starts
with a move round, which brings clock buffers that stand outside the box of
their loads onto it and routes their nets; it then balances the clock trees
and repairs timing on the routed extraction, and a hold round repairs hold
once more on the ECO's own extraction. Each round unwires
only the nets it changed, and the router runs in a session of its own on the
kept wiring of the rest. `make clock-study` takes the
clock tree step's balancing one step at a time on the placed database and
prints the skew after each (runs/flow-clock.rst). `make formal-mutants` and `make
bench-mutants` run the proofs and the hand-mutated copies of
runs/mutants.rst. `runs/signoff.csv` holds the figures of the last whole sign-off
run, written by `signoff run --record`.

Release 1.2's PEAKS_LEFT counter as a metal-only ECO on release 1.1's
database lies in `eco/` (`eco/peaks_left.py`, `eco/route_nets.tcl`, the RTL
and bench patches, `signoff/fhtx_eco.toml`) with its cases in
`tests/cases/eco`. Release 1.1.1's layout has other cells in other places, so
the ECO no longer serves it, and it is outside the build and CI. Its targets
(`make eco-peaks`, `eco-synth`, `eco-lists-check`, `eco-wrap-netlist`,
`eco-route-check-bad` and the patched bench's) run at commit b11464e, with
release 1.1's database.

The macros are placed from run-time copies of their LEFs in `build/macros`,
with the M4 supply stripes and obstruction pulled back from the pin edge
(`flow/scripts/macro_lef.awk`), because pin access stops at each turned
macro's pin 0 otherwise. Sign-off reads the same copies.

## Releases

| Release | Built from | Run | Contents |
|---|---|---|---|
| 1.0 | commit f036c19, RTL b78c71e | release-1.0: SIGNOFF PASS, whole and with `--release` | the frozen RTL routed flat with the timing ECO, functional Liberty views |
| 1.1 | commit b9925eb, RTL b78c71e | release-1.1: SIGNOFF PASS of signoff/fhtx.toml, whole and with `--release` | spare cells (specification, Floorplan, Spare cells); a hold round after the ECO and a 6 ps FF hold goal in both modes, and a move round that brings far clock buffers onto their loads before the ECO (specification, Clocking); shift-mode Liberty views; the clock-tree check one corner a session; a proof that mutant 17 is equivalent; a Regions table of the placement the flow makes |
| 1.1.1 | commit fc3ae57, RTL fc3ae57 | rebuild-1 and release-1.1.1: SIGNOFF PASS of signoff/fhtx.toml, whole and with `--release` | release 1.1's function with no flop that reaches no output port and no macro input, and a flow check that fails on one (runs/dead-flops.rst); SDC views written again at commit e3e12f3 (runs/views-read.rst) |

Release 1.2 (PEAKS_LEFT, signoff/fhtx_eco.toml) has no release run.
Each release is rebuilt from its own commit (`git checkout f036c19`,
`b9925eb` or `fc3ae57`, then `make signoff` with an empty build). Release
1.1.1's SDC views then come from `make views-only` at commit e3e12f3 or
later on that build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the fakeram macros and the clock gate, for the project's own simulations |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | bench cases written by the model, bad inputs for the project's own checks, and the probes of runs/port-timing.rst, runs/views-read.rst and runs/rebuild-2.rst |
| `flow/` | constraints by mode, ORFS configuration and hook scripts |
| `scripts/` | the project's own checks, and the measurements behind some document figures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
