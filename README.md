# fhtx: fronthaul transmit engine

fhtx takes one 100 MHz, 30 kHz carrier of four layers from the symbol builder,
precodes it onto four antennas, limits each antenna's peaks by iterative
clipping and filtering, and sends the result to the fronthaul framer as O-RAN
block floating point (9-bit mantissas, a 4-bit exponent per PRB). It is one
flat block in ASAP7 with ten SRAM macros, clocked at 904 ps (1.10619 GHz) with
an asynchronous 400 MHz AHB-Lite register port. A distributed-unit chip
carries twelve copies.

![Placed fhtx](runs/fhtx_place.png)

The picture is the placed database of run flow-route-1: grid macros
north-east, correction macros south-east, weight macros north-west, pins in
red, flops blue, other cells orange. The placer packs the logic into the west
half at its target density of 62% and leaves the band between the east macro
stacks nearly empty, which is where detailed routing struggles next.

## Targets and measured figures

Figures come from the RTL of commit b78c71e unless the run says otherwise.
The design is not signed off: it has been carried through placement, the
clock tree and global routing, and detailed routing has not finished.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV | 904 ps, WNS >= 0 | +80.2 ps placed (ideal clocks); +5.8 ps after the clock tree and repair | flow-route-1, flow-route-2 (flow timing, not sign-off) |
| Hold at FF | WNS >= 0 | +7.9 ps after the clock tree and repair | flow-route-2 (flow timing) |
| Throughput | symbol_cycles <= 39,456 | 32,998 | bench, workload run |
| Symbols per second | >= 28,000 | 33,514 | from symbol_cycles |
| Latency L (grid read to first beat) | <= 28 cycles | 17 cycles, asserted in RTL | bench, every run |
| Cells | about 50,000 planned | 102,969 placed | flow-route-1 |
| SLVT share | <= 35% of cells | 12.8% | flow-route-1 (placed) |
| Stage spread (precoder, lanes) | <= 136 ps | 193.7 ps placed (open) | flow-route-1 |
| Fanout of precoder and lane registers | <= 24 loads | 0 over 24 after cloning | flow-route-1 (before the tree) |
| Utilization | 53% at RTL freeze | 52.40% placed | flow-route-1 |
| Die | 4:1 | 618.84 x 154.71 um, 4.00:1 | flow-route-1 |
| Bench, coverage, mutants | pass | 12 sign-off runs pass; lines 97.8%, branches 96.5%; mutants 26 of 30 and 18 of 20 (bars met) | signoff --only design,bench,coverage,mutants |
| Gate-level runs | pass | every run passes on the synthesized netlist | signoff --only gatesim (final netlist not yet routed) |
| Routing, static IR drop, DRC, LVS, extracted timing | see specification | not run | not routed yet |

## Status

Closed: the specification, the reference model, the full RTL at two lanes,
the testbench (twenty local runs, twelve of them in sign-off) bit-exact
against the model, coverage and mutants, the constraints of both modes, the
flow through placement on the designed floorplan with scan stitched, the
clock trees with the SRAM clocks on the register tree, register cloning and
global routing without overflow. The cases of the second review of the plan
are in the design review table (R16 to R19).

Open items stand in `signoff/pending`, each with its figure. The main ones
are detailed routing (runs/flow-route.rst), and so the GDS, the hand-off
views and the whole sign-off run, and the stage spread. RTL freeze is not
declared yet, since it waits for the routed area.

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
four-state reset check and the scan-shift check's bad input, a check that the
committed bench cases are what the model writes, `signoff run
signoff/fhtx.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement with its failure gates (unconstrained endpoint, unmatched
constraint, illegal macro, unconnected supply), `signoff run --early` on the
placed database, the floorplan and scan check, and the project's own SLVT,
stage-spread, fanout and scan-shift checks on that database, whose misses pass
only while `signoff/pending` lists them.

Other targets: `make bench`, `make cases`, `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make views` (GDS, LEF,
netlist, SPEF, SDC and Liberty at SS and FF, each Liberty view written with
its corner alone loaded), `make own-checks-routed` (the project's own checks
on the routed database) and `make signoff` (the whole sign-off run). The last
four need a routed database, which no run has produced yet.

The macros are placed from run-time copies of their LEFs in `build/macros`,
with the M4 supply stripes and obstruction pulled back from the pin edge
(`flow/scripts/macro_lef.awk`), because pin access stops at each turned
macro's pin 0 otherwise. Sign-off reads the same copies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the fakeram macros and the clock gate, for the project's own simulations |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | bench cases written by the model, and bad inputs for the project's own checks |
| `flow/` | constraints by mode, ORFS configuration and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
