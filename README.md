# fhtx: fronthaul transmit engine

fhtx takes one 100 MHz, 30 kHz carrier of four layers from the symbol builder,
precodes it onto four antennas, limits each antenna's peaks by iterative
clipping and filtering, and sends the result to the fronthaul framer as O-RAN
block floating point (9-bit mantissas, a 4-bit exponent per PRB). It is one
flat block in ASAP7 with ten SRAM macros, clocked at 904 ps (1.10619 GHz) with
an asynchronous 400 MHz AHB-Lite register port. A distributed-unit chip
carries twelve copies.

![Placed fhtx](runs/fhtx_place.png)

The picture is the placed database of run flow-place-5: grid macros
north-east, correction macros south-east, weight macros north-west, pins in
red. Most of the logic sits in the west half, and the band under the grid
stack, where the floorplan puts the precoder, is still nearly empty.

## Targets and measured figures

Figures come from commit 40cb797 unless the run says otherwise. The design
is not signed off: it has been carried through placement only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 5% OCV | 904 ps, WNS >= 0 | +31.2 ps after placement (ideal clocks), TNS 0 | flow-place-5 (placed, not routed) |
| Placed timing for this stage | WNS no worse than -45 ps | met (+31.2 ps) | flow-place-5 |
| Throughput | symbol_cycles <= 39,456 | 32,998 | bench, workload run |
| Symbols per second | >= 28,000 | 33,514 | from symbol_cycles |
| Latency L (grid read to first beat) | <= 28 cycles | 17 cycles, asserted in RTL | bench, every run |
| Cells | about 50,000 planned | 100,690 placed (102,190 synthesized at e3bd1ac) | flow-place-5, flow-synth-4 |
| SLVT share | <= 35% of cells | 9.1% | flow-place-5 |
| Stage spread (precoder, lanes) | <= 136 ps | 336 ps (open) | flow-place-5 |
| Fanout of precoder and lane registers | <= 24 loads | 123 registers over 24 (open) | flow-place-5 |
| Utilization | 53% at RTL freeze | 51.85% after placement | flow-place-5 |
| Die | 4:1 | 618.84 x 154.71 um, 4.00:1 | flow-place-5 |
| Bench, mutants | pass | 12 runs pass; mutants 45 caught, 5 survived (bars met) | signoff --only bench,mutants |
| Static IR drop, DRC, LVS, hold at FF | see specification | not run | not routed yet |

## Status

Closed: the specification, the reference model, the full RTL at two lanes, the
testbench with its twelve runs bit-exact against the model, mutants, the
constraints of both modes, and the flow through placement on the designed
floorplan with scan stitched. Open items stand in `signoff/pending`, each with
its figure. The main ones are the stage spread, the fanout of the precoder
and lane registers (cloning comes with the clock tree), and everything after
placement: clock trees, routing, GDS and the full sign-off run.

The block has about 100,000 cells at two lanes, twice the first estimate, and
the specification's planned size says so. A one-lane build would come nearer
50,000, but it is not built (its sequencer would read single subcarriers) and
it would cut the pass limit from five to two, so one and three lanes are
refused at elaboration.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF
PASS` from `signoff run signoff/fhtx.toml` signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 with NumPy, GNU make and git.

## Test command

    .ci/run

which runs `make ci`: the model's self-checks, a check that the committed
bench cases are what the model writes, `signoff run signoff/fhtx.toml --only
lock,design,bench,mutants`, the flow through global placement with its
failure gates (unconstrained endpoint, unmatched constraint, illegal macro,
unconnected supply), `signoff run --early` on the placed database, the
floorplan and scan check, and the project's own SLVT, stage-spread and fanout
checks, whose misses pass only while `signoff/pending` lists them.

Other targets: `make bench` (the twelve bench runs), `make cases`, `make
synth`, `make floorplan`, `make place`, and `make signoff` (the whole sign-off
run, which needs a routed database and does not pass yet).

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
