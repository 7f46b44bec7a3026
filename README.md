# fhtx: fronthaul transmit engine

fhtx takes one 100 MHz, 30 kHz carrier of four layers from the symbol builder,
precodes it onto four antennas, limits each antenna's peaks by iterative
clipping and filtering, and sends the result to the fronthaul framer as O-RAN
block floating point (9-bit mantissas, a 4-bit exponent per PRB). It is one
flat block in ASAP7 with ten SRAM macros, clocked at 904 ps (1.10619 GHz) with
an asynchronous 400 MHz AHB-Lite register port. A distributed-unit chip
carries twelve copies.

![Routed fhtx](runs/fhtx_routed.png)

The picture is the ECO's database of run flow-route-6 on the frozen outline:
grid macros north-east, correction macros south-east, weight macros
north-west, pins in red, flops orange, other cells blue (fill cells are not
drawn). The logic fills the west and middle of the core; the correction
store's register file sits in the band between the east macro stacks.

## Targets and measured figures

Figures come from run flow-route-6 (runs/flow-route.rst): `make signoff` on a
clean checkout of commit 11d5eb1 (RTL b78c71e) up to the routed database, with
the timing ECO, the views and sign-off at commit 38f8533, which changes only
the ECO script. Its sign-off run on the ECO's database ended in SIGNOFF FAIL
only because the pending rows of `rtl` and `electrical` no longer covered a
miss. With those rows removed (commit 6381fd6), `signoff run
signoff/fhtx.toml --record` on the same database gives **SIGNOFF PASS** (28
passed). The project's own checks ran on the same database. Release 1.0 is
not signed off: the project's `clk` skew check misses, as listed in
`signoff/pending` and under Status below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV, extracted | 904 ps, WNS >= 0 | func +41.2 ps, shift +91.8 ps; every mode and corner passes | sign-off, flow-route-6 |
| Hold at FF | WNS >= 0 | +8.1 ps | sign-off, flow-route-6 |
| Throughput | symbol_cycles <= 39,456 | 32,998 | bench, workload run |
| Symbols per second | >= 28,000 | 33,515 | from symbol_cycles |
| Latency L (grid read to first beat) | <= 28 cycles | 17 cycles for every PRB read with the FIFO empty, in a gate-level run of the routed netlist | check_latency_netlist.py, flow-route-6 |
| Cells | 100,000 planned; sign-off allows 1.5 times in synthesis | 106,938 synthesized (every RTL register its own flop), 114,520 placed with buffers | sign-off and check_slvt.py, flow-route-6 |
| SLVT share | <= 35% of cells | 11.8% | check_slvt.py, flow-route-6 |
| Stage spread (precoder, lanes) | within 15% of the slowest stage | 77.7 ps against 93.8 ps | check_stage_spread.py, flow-route-6 |
| Fanout of precoder and lane registers | <= 24 loads | largest 24 | check_fanout.py, flow-route-6 |
| Clock skew | clk 63 ps, hclk 175 ps (specification, Clocking) | clk 161.25 ps at SS, 112.22 ps at FF (open; 71.4 and 53.5 ps with the reworked balance in the clock study, placement estimate); hclk 17.47 and 9.21 ps | check_clock_tree.py, flow-route-6; runs/flow-clock.rst |
| Utilization | 53% at RTL freeze | 52.84% routed on the frozen 624.24 x 156.06 um die | check_floorplan.py, flow-route-6 |
| Power, static IR drop | drop <= 3% | 131.8 mW (SRAM share an estimate); 1.07% (7.5 mV) on VDD, 1.20% (8.4 mV) on VSS | sign-off, flow-route-6 |
| Routing, DRC, LVS | clean | 0 router violations, no open or short; DRC deck 0 judged markers on the 202 of 1,008 windows it drew (68,283 markers in rules that stock blocks break are not judged); LVS passes | sign-off, flow-route-6 |
| Slew, capacitance, port buffers | Liberty and SDC limits | slew worst 287.2 ps (limit 320), capacitance worst 15.0 fF (limit 23.0), every port buffered | sign-off, flow-route-6 |
| RTL comparison | every register paired | 102 outputs, 20,167 of 20,171 next states proved (4 rest on 20,000 random cycles), every clock, reset and macro input proved | sign-off, flow-route-6 |
| Bench, coverage, mutants | pass | bench passes; lines 98.1%, branches 96.8%; mutants 90.0% and 90.0% | sign-off, flow-route-6 |
| Gate-level runs, equivalence | pass | every run passes on the synthesized and the routed netlist; the netlists are proved equal | sign-off, flow-route-6 |

The block is one flat level, so sign-off's timing is already flat timing:
there is no hierarchy to time across.

## Status

Closed on flow-route-6: sign-off passes (SIGNOFF PASS on the ECO's database
with the configuration of commit 6381fd6), with every check (timing in both modes at every
corner, routing, DRC, LVS, slew, capacitance and port buffers, IR drop, power,
the RTL comparison, the goals, bench, coverage, mutants, gate-level runs and
equivalence), and the project's latency, stage spread, fanout, SLVT,
utilization, scan-shift (8 chains, 15,694 flops) and four-state reset checks.

Open:

- clock skew: `clk` reads 161.25 ps at SS on flow-route-6 against 63 ps. That
  run's leaf balance moved late leaves up onto two tree nets of 35 leaves each
  (runs/flow-clock.rst). The balance is reworked since (no moves, subtrees and
  leaves sized towards the median, early sibling subtrees delayed, macro
  buffers sized again), which gives 71.4 ps at SS and 53.5 ps at FF in the
  clock study on placement parasitics. It has not been routed, and routed
  arrivals lay about 55 ps from the estimate in flow-route-6, so a balance step
  on routed or global-route parasitics is still to be written.
- The release run (`make signoff` from a clean checkout of the release commit,
  then `signoff run --release`) waits for the skew.

The chip team's notes are in doc/integration.rst: outline, pins, budgets,
clocks and resets, latency, scan, supply and the hand-off views. Its figures
are still those of flow-route-4 except where it names flow-route-6.

## RTL freeze

The RTL is frozen at the sources of commit b78c71e. The routed area of
flow-route-3 is 16,076 um2 of standard cells and taps and 32,682 um2 of
macros. At 53% utilization the outline is a 4:1 die of 624.24 x 156.06 um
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
four-state reset check and the bad inputs of the scan-shift and stage-spread
checks, a check that the
committed bench cases are what the model writes, `signoff run
signoff/fhtx.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with its failure gates (unconstrained endpoint, unmatched
constraint, illegal macro, unconnected supply), `signoff run --early` on the
placed database, the floorplan and scan check, and the project's own SLVT,
stage-spread, fanout and scan-shift checks on that database, whose misses pass
only while `signoff/pending` lists them.

Other targets: `make bench`, `make cases`, `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco` (the timing
ECO on the routed database, as the flow variant `eco`), `make views` (GDS,
LEF, netlist, SPEF, the SDC of both modes and Liberty at SS and FF of the
ECO's database, each Liberty view and each SDC written in a session of its
own; doc/integration.rst describes them), `make own-checks-routed` (the
project's own checks on the routed database, with the four-state reset check
and the latency measured in a gate-level run of its netlist) and `make
signoff`, which builds everything from a clean checkout to the views and then
runs the whole sign-off and the project's own checks. It took four hours at 11
threads in flow-route-4, and detailed routing needs 41 to 45 GB of memory, so
nothing else large should run beside it. The timing ECO now routes every
signal net again (48 minutes in flow-route-6). `make clock-study` takes the
clock tree step's balancing one step at a time on the placed database and
prints the skew after each (runs/flow-clock.rst). `make formal-mutants` and `make
bench-mutants` run the proofs and the hand-mutated copies of
runs/mutants.rst. `runs/signoff.csv` holds the figures of the last whole sign-off
run, written by `signoff run --record`.

The macros are placed from run-time copies of their LEFs in `build/macros`,
with the M4 supply stripes and obstruction pulled back from the pin edge
(`flow/scripts/macro_lef.awk`), because pin access stops at each turned
macro's pin 0 otherwise. Sign-off reads the same copies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the fakeram macros and the clock gate, for the project's own simulations |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | bench cases written by the model, and bad inputs for the project's own checks |
| `flow/` | constraints by mode, ORFS configuration and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
