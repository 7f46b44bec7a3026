#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# The PEAKS_LEFT wrap case in a gate-level run of the ECO's layout netlist
import argparse
import csv
import os
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from load_design import CheckError, finish, open_design, plain_name, run, tcl
from check_latency_netlist import PERIOD_NS, escaped, timed_run
from check_scan_shift import cell_models

BENCH_TOP = "fhtx_tb"
CASE = "eco/peaks_wrap"
COUNTER = "u_sequencer.peaks_left_q"
COUNTER_BIT = re.compile(r"^u_sequencer\.peaks_left_q\[(\d+)\]$")
BITS = 16
DEPOSIT_COMMAND = 0x0B
DEPOSIT_FILE = "fhtx_wrap_deposit.sv"
DEPOSIT_LINE = re.compile(r"^DEPOSIT: u_sequencer\.peaks_left_q set to (\d+) ")
BUILD_THREADS = 2
# As for the other netlist runs, gcc at -O0 builds the netlist's C++ far
# sooner than optimized code could win back in a run of some 35,000 cycles.
BUILD_OPTIMIZATION = "-O0"
BUILD_SECONDS = 3600
RUN_SECONDS = 3600


def listed_flops(path):
    """The counter flops of the ECO's list of used spares, as {bit: (instance, master)}."""
    if not os.path.isfile(path):
        raise CheckError(f"list of used spares {path} not found")
    flops = {}
    with open(path, newline="") as listing:
        rows = csv.DictReader(listing)
        missing = {"instance", "master", "function"} - set(rows.fieldnames or [])
        if missing:
            raise CheckError(f"{path} has no column {sorted(missing)[0]}")
        for row in rows:
            match = COUNTER_BIT.match(row["function"])
            if not match:
                continue
            bit = int(match.group(1))
            if bit >= BITS:
                raise CheckError(f"{path} lists {row['function']}, beyond the {BITS}-bit counter")
            if bit in flops:
                raise CheckError(f"{path} lists two flops for {row['function']}: "
                                 f"{flops[bit][0]} and {row['instance']}")
            flops[bit] = (row["instance"], row["master"])
    absent = [bit for bit in range(BITS) if bit not in flops]
    if absent:
        raise CheckError(f"{path} lists no flop for {COUNTER}[{absent[0]}] "
                         f"({BITS - len(absent)} of {BITS} bits found)")
    return flops


def netlist_flops(block, flops):
    """The listed flops in the netlist, each with QN on the counter bit's inverted net."""
    found = {}
    for bit, (name, master) in sorted(flops.items()):
        inst = block.findInst(name)
        if inst is None:
            raise CheckError(f"{COUNTER}[{bit}] flop {name} is not in the netlist")
        if inst.getMaster().getName() != master:
            raise CheckError(f"{name} is a {inst.getMaster().getName()} in the netlist, the list says {master}")
        output = inst.findITerm("QN")
        net = output.getNet() if output is not None else None
        if net is None or plain_name(net.getName()) != f"{COUNTER}_n[{bit}]":
            raise CheckError(f"QN of {name} is on net {plain_name(net.getName()) if net else 'none'}, "
                             f"not {COUNTER}_n[{bit}]")
        found[bit] = inst
    return found


def state_register(model_files, master):
    """The register of a flop model that drives QN, and whether QN is its inverse.

    The ECO's flops take the next count at D, so QN carries the count inverted. In the models
    that yosys writes from the kit's Liberty, QN is the state IQN, which therefore takes the
    count's bits inverted."""
    for path in model_files:
        with open(path) as models:
            text = models.read()
        module = re.search(rf"^module {re.escape(master)}\(.*?^endmodule", text, re.M | re.S)
        if not module:
            continue
        output = re.search(r"^\s*assign QN = (~?)(\w+);", module.group(0), re.M)
        if not output or not re.search(rf"^\s*reg {output.group(2)};", module.group(0), re.M):
            raise CheckError(f"the model of {master} does not drive QN from a register")
        return output.group(2), output.group(1) == "~"
    raise CheckError(f"no model of {master}")


def deposit_module(flops, states, spares_path, forced):
    source = f"16'd{forced}" if forced is not None else "fhtx_tb.deposit_value"
    lines = [f"// Written by {os.path.relpath(os.path.abspath(__file__), ROOT)} "
             f"from {os.path.abspath(spares_path)}",
             "module fhtx_wrap_deposit;",
             "",
             "  // Each counter bit is written into the state register behind its flop's QN,",
             "  // away from the clk edge as in the RTL run.",
             "  logic [15:0] value;",
             "",
             "  always @(negedge fhtx_tb.clk) begin",
             "    if (fhtx_tb.deposit_pending) begin",
             f"      value = {source};"]
    for bit, inst in sorted(flops.items()):
        register, inverted = states[inst.getMaster().getName()]
        bit_value = f"{'' if inverted else '~'}value[{bit}]"
        lines.append(f"      fhtx_tb.dut.{escaped(inst.getName())}.{register} = {bit_value};")
    lines += ["      fhtx_tb.deposit_pending = 1'b0;",
              f'      $display("DEPOSIT: {COUNTER} set to %0d at %0.3f ns (cycle %0d) in {BITS} spare flops; '
              'the counts up to it are not simulated",',
              "               value, $realtime, fhtx_tb.cycle_since_reset());",
              "    end",
              "  end",
              "",
              "endmodule",
              "",
              "bind fhtx_tb fhtx_wrap_deposit u_wrap_deposit();"]
    return "\n".join(lines) + "\n"


def case_deposits(folder):
    values = []
    with open(os.path.join(folder, "program.hex")) as program:
        for line in program:
            word = line.split("//")[0].strip()
            if word and int(word, 16) >> 120 == DEPOSIT_COMMAND:
                values.append(int(word, 16) & 0xFFFF)
    return values


def main():
    parser = argparse.ArgumentParser(description="PEAKS_LEFT wrap case in a gate-level run of the ECO's netlist")
    parser.add_argument("design", help=".odb flow database of the ECO or its Verilog netlist")
    parser.add_argument("--spares", required=True, help="spares_used.csv written by eco/peaks_left.py")
    parser.add_argument("--sources", default=os.path.join(ROOT, "build", "eco", "src"),
                        help="patched copy of the sources (make eco-sources)")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--value", type=int, help="deposit this value instead of the case's (bad input)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sims", "eco_wrap_netlist"))
    args = parser.parse_args()

    if args.value is not None and not 0 <= args.value < 1 << BITS:
        raise CheckError(f"--value {args.value} does not fit {BITS} bits")
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    bench = os.path.join(os.path.abspath(args.sources), "tb", "fhtx_tb.sv")
    if not os.path.isfile(bench):
        raise CheckError(f"{bench} not found (make eco-sources)")
    case_folder = os.path.join(ROOT, "tests", "cases", CASE)
    if not os.path.isdir(case_folder):
        raise CheckError(f"no bench case tests/cases/{CASE}")
    deposits = case_deposits(case_folder)
    if len(deposits) != 1:
        raise CheckError(f"tests/cases/{CASE} holds {len(deposits)} DEPOSIT commands, expected one")
    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Counter flops, netlist and cell models
    flops = listed_flops(args.spares)
    design_path = os.path.abspath(args.design)
    design = open_design(design_path, top=args.top, need_timing=False)
    block = design.getBlock()
    instances = netlist_flops(block, flops)
    if design_path.endswith(".odb"):
        netlist = os.path.join(out, "netlist.v")
        tcl(design, f"write_verilog {{{netlist}}}")
    else:
        netlist = design_path
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    models, notes = cell_models(design, os.path.join(out, "models"), masters)
    states = {master: state_register(models, master)
              for master in {inst.getMaster().getName() for inst in instances.values()}}
    print(f"netlist: {args.design} ({len(block.getInsts())} instances of {len(masters)} masters)")
    for note in notes:
        if not note.endswith(": empty"):
            print(f"model of {note}")
    for bit in reversed(range(BITS)):
        inst = instances[bit]
        register, inverted = states[inst.getMaster().getName()]
        print(f"{COUNTER}[{bit}]: {plain_name(inst.getName())} ({inst.getMaster().getName()}), "
              f"deposit into {'' if inverted else '~'}{register}")
    with open(os.path.join(out, DEPOSIT_FILE), "w") as deposit:
        deposit.write(deposit_module(instances, states, args.spares, args.value))

    # Bench build, without the probe modules that reach into the RTL
    binary_folder = os.path.join(out, "obj")
    build_log = os.path.join(out, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "--top-module", BENCH_TOP, "-j", str(BUILD_THREADS), "-Mdir", binary_folder,
               "-MAKEFLAGS", f"OPT_FAST={BUILD_OPTIMIZATION} OPT_SLOW={BUILD_OPTIMIZATION}",
               bench, os.path.join(out, DEPOSIT_FILE), netlist] + models
    build_started = time.time()
    if timed_run(command, build_log, BUILD_SECONDS, "verilator build") != 0:
        raise CheckError(f"verilator build failed (log {build_log})")
    build_seconds = time.time() - build_started

    # One run of the case from a random start
    run_log = os.path.join(out, "run.log")
    run_started = time.time()
    status = timed_run([os.path.join(binary_folder, "V" + BENCH_TOP), f"+case={CASE}",
                        "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+period_ns={PERIOD_NS}"],
                       run_log, RUN_SECONDS, "the bench")
    run_seconds = time.time() - run_started
    if status != 0:
        raise CheckError(f"the bench exited with {status} (log {run_log})")
    with open(run_log, errors="replace") as log:
        lines = [line for line in log.read().splitlines() if not line.startswith("- ")]
    for line in lines:
        if line.startswith(("DEPOSIT", "BENCH", "VIOLATION", "beats checked")) or "%Error" in line:
            print(line)

    failures = []
    made = [int(match.group(1)) for match in map(DEPOSIT_LINE.match, lines) if match]
    if made != deposits:
        failures.append(f"deposits made {made or 'none'}, the case asks for {deposits}")
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "no verdict")
        failures.insert(0, f"the bench did not pass ({verdict}, log {run_log})")
    timing = (f"verilator build {build_seconds:.0f} s, run {run_seconds:.0f} s, "
              f"total {time.time() - started:.0f} s")
    for failure in failures[1:]:
        print(failure)
    if failures:
        finish(failures, f"{failures[0]}; {timing}")
    finish(failures, f"{CASE} passes on netlist {args.design} from random start {args.seed}, "
           f"with {deposits[0]} deposited into {BITS} spare flops; {timing}")


if __name__ == "__main__":
    run(main)
