#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Scan shift through every chain of a layout netlist, traced in the database and simulated
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from load_design import (CheckError, FLAVOUR_SUFFIX, liberty_files, open_design, plain_name,
                         platform_dir, run, tcl)
from scan_select import ShiftCone, tied

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "fhtx_scan_shift_tb.sv")
BENCH_TOP = "fhtx_scan_shift_tb"
CHAINS = 8
MAX_CYCLES = 1 << 17
CLOCKS = ("clk", "hclk")
# Chains 0 to 6 shift on clk and chain 7 on hclk (interface, scan ports)
CHAIN_CLOCK = {chain: "hclk" if chain == 7 else "clk" for chain in range(CHAINS)}
BUILD_THREADS = 2
# The netlist turns into tens of megabytes of C++, which gcc takes far longer
# to optimize than the short shift runs could win back.
BUILD_OPTIMIZATION = "-O0"
BUILD_SECONDS = 3600
RUN_SECONDS = 1800
# Verilator has no X, so it runs from two random start states instead, and
# each must give the pattern back.
SEEDS = (1, 2)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFHx")
SPARE_FLOP = re.compile(r"^spare_g\d+_c\d+$")
SCAN_OUT_GATE = re.compile(r"^AND2x")

# The kit's clock gates are state tables, which read_liberty leaves out
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // Transparent while CLK is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


class Untraced(Exception):
    pass


def signal_terms(inst, output):
    terms = []
    for iterm in inst.getITerms():
        if output and iterm.isOutputSignal():
            terms.append(iterm)
        elif not output and iterm.isInputSignal():
            terms.append(iterm)
    return terms


def single_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        raise Untraced(f"net {plain_name(net.getName())} has {len(drivers) + len(ports)} drivers")
    return drivers[0] if drivers else ports[0]


def through_cell(inst):
    inputs = [iterm for iterm in signal_terms(inst, False) if iterm.getNet() is not None]
    if len(inputs) != 1:
        raise Untraced(f"{inst.getMaster().getName()} {plain_name(inst.getName())} "
                       f"has {len(inputs)} connected inputs")
    return inputs[0].getNet()


def clock_port(net, memo):
    """The clock port behind a flop's clock net, through buffers, inverters and clock gates."""
    path = []
    port = None
    for _ in range(64):
        if net.getId() in memo:
            port = memo[net.getId()]
            break
        path.append(net.getId())
        try:
            driver = single_driver(net)
        except Untraced:
            port = "no single driver"
            break
        if not hasattr(driver, "getInst"):
            port = driver.getName()
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            net = through_cell(inst)
        else:
            port = f"{master} {plain_name(inst.getName())}"
            break
        if net is None:
            port = "unconnected"
            break
    for net_id in path:
        memo[net_id] = port
    return port


def input_port(net):
    """The input port behind a net, through buffers only, or None."""
    for _ in range(64):
        try:
            driver = single_driver(net)
        except Untraced:
            return None
        if not hasattr(driver, "getInst"):
            return driver.getName()
        master = driver.getInst().getMaster().getName()
        if not BUFFER.match(master):
            return None
        net = through_cell(driver.getInst())
    return None


def trace_chain(block, chain, clock_memo, cone):
    """Walks from scan_out back to scan_in through scan flops (QN to SI), buffers and inverters.

    The length counts the scan flops, and the buffers and inverters on the
    way (hold buffers, port buffers) are counted apart. One AND whose other
    input is scan_mode may gate the chain, and is counted apart as well. A
    spare flop is followed back through its scan select to the one flop or
    port that decides its D with scan_en and scan_mode at 1."""
    port = block.findBTerm(f"scan_out[{chain}]")
    if port is None or port.getNet() is None:
        raise Untraced(f"scan_out[{chain}] is missing or unconnected")
    net = port.getNet()
    flops = []
    inversions = 0
    cells = 0
    gates = 0
    spares = 0
    visited = set()
    while True:
        driver = single_driver(net)
        if not hasattr(driver, "getInst"):
            if driver.getName() != f"scan_in[{chain}]":
                raise Untraced(f"reaches input port {driver.getName()} after {len(flops)} flops")
            break
        inst = driver.getInst()
        if inst.getId() in visited:
            raise Untraced(f"loops at {plain_name(inst.getName())}")
        visited.add(inst.getId())
        master = inst.getMaster().getName()
        pin = driver.getMTerm().getName()
        if BUFFER.match(master):
            cells += 1
            net = through_cell(inst)
        elif INVERTER.match(master):
            cells += 1
            inversions += 1
            net = through_cell(inst)
        elif SCAN_OUT_GATE.match(master) and not gates:
            inputs = [iterm for iterm in signal_terms(inst, False) if iterm.getNet() is not None]
            chained = [iterm for iterm in inputs if input_port(iterm.getNet()) != "scan_mode"]
            if len(inputs) != 2 or len(chained) != 1:
                raise Untraced(f"reaches {master} {plain_name(inst.getName())} without scan_mode on its "
                               f"other input, after {len(flops)} flops from scan_out")
            gates += 1
            net = chained[0].getNet()
        elif SCAN_FLOP.match(master) and pin in ("QN", "Q"):
            flops.append(inst)
            inversions += pin == "QN"
            scan_input = inst.findITerm("SI")
            net = scan_input.getNet() if scan_input is not None else None
        elif SPARE_FLOP.match(inst.getName()) and pin in ("QN", "Q") and inst.findITerm("D") is not None:
            data = inst.findITerm("D").getNet()
            found, reason = cone.select(data) if data is not None else (None, "is open")
            if found is None:
                raise Untraced(f"reaches spare flop {plain_name(inst.getName())}, whose D {reason}, "
                               f"after {len(flops)} flops from scan_out")
            flops.append(inst)
            spares += 1
            inversions += (pin == "QN") + found[2]
            net = found[1]
        else:
            raise Untraced(f"reaches {master} {plain_name(inst.getName())} (pin {pin}) "
                           f"after {len(flops)} flops from scan_out")
        if net is None:
            raise Untraced(f"{master} {plain_name(inst.getName())} has an unconnected input on the chain")
    flops.reverse()
    if not flops:
        raise Untraced("holds no scan flop")
    clocks = {clock_port(flop.findITerm("CLK").getNet(), clock_memo) if flop.findITerm("CLK").getNet()
              else "unconnected" for flop in flops}
    if len(clocks) != 1 or next(iter(clocks)) not in CLOCKS:
        raise Untraced("clocked from " + ", ".join(sorted(clocks)))
    return {"flops": flops, "length": len(flops), "inverting": inversions % 2 == 1,
            "clock": next(iter(clocks)), "cells": cells, "gated": gates > 0, "spares": spares}


def cell_models(design, folder, masters):
    """Functional models of the standard cells from the kit's Liberty, clock gates written here."""
    os.makedirs(folder, exist_ok=True)
    flavours = sorted({m.group(1) for m in map(FLAVOUR_SUFFIX.search, masters) if m})
    files = []
    for flavour in flavours:
        path = os.path.join(folder, f"cells_{flavour}.v")
        if not os.path.isfile(path):
            libraries = liberty_files(platform_dir(), [flavour], "TT")
            script = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libraries)
            log = os.path.join(folder, f"yosys_{flavour}.log")
            command = ["yosys", "-q", "-l", log, "-p", f"{script}; write_verilog -noattr {path}.part"]
            if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
                raise CheckError(f"yosys read_liberty failed for flavour {flavour} (log {log})")
            os.replace(path + ".part", path)
        files.append(path)

    modelled = set()
    for path in files:
        with open(path) as models:
            modelled |= set(re.findall(r"^module (\S+)\(", models.read(), re.M))

    # Clock gates, macros and physical-only cells
    extra = os.path.join(folder, "cells_extra.v")
    notes = []
    with open(extra, "w") as out:
        out.write(f"// Written by {os.path.relpath(__file__, ROOT)}: clock gates and cells without a function\n")
        for name in sorted(masters):
            if name in modelled:
                continue
            master = design.getBlock().getDb().findMaster(name)
            model = os.path.join(ROOT, "sim", name + ".v")
            if CLOCK_GATE.match(name):
                out.write(CLOCK_GATE_MODEL.format(name=name))
            elif master.getType() == "BLOCK" and os.path.isfile(model):
                files.append(model)
                notes.append(f"{name}: sim/{name}.v")
            else:
                pins = [(m.getName(), m.getIoType()) for m in master.getMTerms()
                        if m.getSigType() not in ("POWER", "GROUND")]
                if any(direction != "INPUT" for _, direction in pins) and master.getType() != "BLOCK":
                    raise CheckError(f"no model for {name}, which has outputs")
                # Outputs of a macro without a model stay undriven, which is
                # fine because no macro is on a chain.
                ports = ", ".join(re.sub(r"\[\d+\]$", "", n) for n, _ in pins)
                out.write(f"module {name} ({ports});\n")
                buses = {}
                for pin, direction in pins:
                    bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                    key = bus.group(1) if bus else pin
                    width = buses.get(key, (direction, -1))[1]
                    buses[key] = (direction, max(width, int(bus.group(2)) if bus else -1))
                ports = sorted(buses.items())
                for pin, (direction, high) in ports:
                    kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                    out.write(f"  {kind} {f'[{high}:0] ' if high >= 0 else ''}{pin};\n")
                out.write("endmodule\n")
                notes.append(f"{name}: empty" if master.getType() != "BLOCK" else f"{name}: empty (macro)")
    files.append(extra)
    return files, notes


def write_patterns(folder, chains, seed):
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(seed)
    patterns = {}
    with open(os.path.join(folder, "chains.txt"), "w") as listing:
        for chain, info in sorted(chains.items()):
            # The pattern runs 64 bits longer than the chain, and the bench shifts
            # for the chain's length on top, so that all of it comes out.
            length = info["length"]
            cycles = 2 * length + 64
            if cycles > MAX_CYCLES:
                raise CheckError(f"chain {chain} needs {cycles} cycles, the bench holds {MAX_CYCLES}")
            bits = [generator.randint(0, 1) for _ in range(cycles)]
            patterns[chain] = bits
            listing.write(f"{chain} {int(info['clock'] == 'hclk')} {cycles}\n")
            with open(os.path.join(folder, f"chain{chain}.mem"), "w") as memory:
                memory.write("\n".join(str(bit) for bit in bits) + "\n")
    return patterns


def read_responses(path, patterns):
    if not os.path.isfile(path):
        raise CheckError(f"the bench wrote no result file {path}")
    responses = {}
    with open(path) as result:
        for line in result:
            fields = line.split()
            if not fields:
                continue
            chain = int(fields[0])
            responses[chain] = fields[1] if len(fields) > 1 else ""
    for chain, bits in patterns.items():
        if len(responses.get(chain, "")) != len(bits):
            raise CheckError(f"result file {path} has {len(responses.get(chain, ''))} bits "
                             f"for chain {chain}, expected {len(bits)}")
    return responses


def compare(pattern, response, length, inverting):
    """Mismatches and unknown bits where scan_out should give the pattern back."""
    flip = int(inverting)
    mismatches = 0
    unknown = 0
    first = None
    for index in range(length, len(response)):
        bit = response[index]
        if bit not in "01":
            unknown += 1
        elif int(bit) != pattern[index - length] ^ flip:
            mismatches += 1
        else:
            continue
        if first is None:
            first = index
    return mismatches, unknown, first


def actual_delay(pattern, response):
    """The shift count and polarity under which the response repeats the pattern, if any."""
    if any(bit not in "01" for bit in response):
        return None
    values = [int(bit) for bit in response]
    for delay in range(1, len(values) - 64):
        for flip in (0, 1):
            if all(values[i] == pattern[i - delay] ^ flip for i in range(delay, len(values))):
                return delay, bool(flip)
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a layout netlist")
    parser.add_argument("design", help=".odb flow database or its Verilog netlist")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sims", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift patterns")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus starts from X and is far slower on a full netlist")
    args = parser.parse_args()

    for tool in ("yosys",) + (("verilator",) if args.simulator == "verilator" else ("iverilog", "vvp")):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    design = open_design(os.path.abspath(args.design), top=args.top, need_timing=False)
    block = design.getBlock()

    # Chains from the netlist
    clock_memo = {}
    cone = ShiftCone(block)
    chains = {}
    failures = []
    for chain in range(CHAINS):
        try:
            chains[chain] = trace_chain(block, chain, clock_memo, cone)
            if chains[chain]["clock"] != CHAIN_CLOCK[chain]:
                clock = chains.pop(chain)["clock"]
                raise Untraced(f"shifts on {clock}, not on {CHAIN_CLOCK[chain]}")
        except Untraced as reason:
            failures.append(chain)
            print(f"chain {chain}: cannot be traced: {reason}")
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    on_chains = sum(info["length"] for info in chains.values())
    spares_on_chains = sum(info["spares"] for info in chains.values())
    print(f"{len(scan_flops)} scan flops, {on_chains - spares_on_chains} of them on the traced chains, "
          f"{len(scan_flops) - on_chains + spares_on_chains} elsewhere")
    plain = [inst for inst in block.getInsts()
             if re.match(r"^(DFF|SDF)", inst.getMaster().getName()) and not SCAN_FLOP.match(inst.getMaster().getName())]
    spares = [inst for inst in plain if SPARE_FLOP.match(inst.getName())]
    in_use = [inst for inst in spares if not tied(inst)]
    stitched = {inst.getId() for info in chains.values() for inst in info["flops"]}
    strays = [inst for inst in in_use if inst.getId() not in stitched]
    if in_use:
        print(f"{len(in_use)} spare flops in use, {len(in_use) - len(strays)} of them on the traced chains")
    for inst in strays:
        found, reason = cone.select(inst.findITerm("D").getNet())
        print(f"spare flop {plain_name(inst.getName())} is in use but on no chain"
              + ("" if found else f" (its D {reason})"))
    print(f"off the chains: {len(spares) - len(in_use)} spare flops, kept off because they hold no logic until a "
          f"metal fix uses them; {len(plain) - len(spares)} other flops without scan (synchronizers, "
          f"which the floorplan check holds off the chains)")
    if not chains:
        raise CheckError("no chain could be traced")

    # Netlist and cell models
    if args.design.endswith(".odb"):
        netlist = os.path.join(args.out, "netlist.v")
        tcl(design, f"write_verilog {{{netlist}}}")
    else:
        netlist = os.path.abspath(args.design)
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    models, notes = cell_models(design, os.path.join(args.out, "models"), masters)
    empty = sorted(note.split(":")[0] for note in notes if note.endswith(": empty"))
    for note in notes:
        if not note.endswith(": empty"):
            print(f"model of {note}")
    if empty:
        print(f"empty models for {len(empty)} cell{'s' if len(empty) > 1 else ''} without outputs "
              f"({', '.join(empty)})")

    # Bench build and runs: two in Verilator from different random start
    # states, or one in Icarus from all X
    patterns = write_patterns(os.path.join(args.out, "patterns"), chains, args.seed)
    binary_folder = os.path.join(args.out, "obj")
    build_log = os.path.join(args.out, f"{args.simulator}.log")
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "--top-module", BENCH_TOP,
                   "-j", str(BUILD_THREADS),
                   "-MAKEFLAGS", f"OPT_FAST={BUILD_OPTIMIZATION} OPT_SLOW={BUILD_OPTIMIZATION}",
                   "-Mdir", binary_folder, BENCH, netlist] + models
        binary = [os.path.join(binary_folder, "V" + BENCH_TOP)]
        starts = [(f"random start {seed}", f"seed{seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
                  for seed in SEEDS]
    else:
        os.makedirs(binary_folder, exist_ok=True)
        compiled = os.path.join(binary_folder, "bench.vvp")
        command = ["iverilog", "-g2012", "-o", compiled, "-s", BENCH_TOP, BENCH, netlist] + models
        binary = ["vvp", "-n", compiled]
        starts = [("all-X start", "x", [])]
    build_started = time.time()
    with open(build_log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{args.simulator} build timed out after {BUILD_SECONDS} s")
    if status != 0:
        raise CheckError(f"{args.simulator} build failed (log {build_log})")
    build_seconds = time.time() - build_started

    responses = []
    run_seconds = []
    for _, tag, options in starts:
        result = os.path.join(args.out, f"responses_{tag}.txt")
        if os.path.exists(result):
            os.remove(result)
        log_path = os.path.join(args.out, f"run_{tag}.log")
        run_started = time.time()
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(
                    binary + [f"+patterns={args.out}/patterns", f"+result={result}"] + options,
                    stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"the bench timed out after {RUN_SECONDS} s")
        run_seconds.append(time.time() - run_started)
        if status != 0:
            raise CheckError(f"the bench exited with {status} (log {log_path})")
        responses.append(read_responses(result, patterns))

    # Per chain result
    print(f"{'chain':>5}  {'clock':<5} {'length':>6}  {'spare':>5}  {'buf/inv':>7}  {'gate':<9} {'polarity':<14} "
          f"{'checked':>7}  result")
    for chain in range(CHAINS):
        if chain not in chains:
            print(f"{chain:>5}  {'-':<5} {'-':>6}  {'-':>5}  {'-':>7}  {'-':<9} {'-':<14} {'-':>7}  FAIL (not traced)")
            continue
        info = chains[chain]
        pattern = patterns[chain]
        problems = []
        for (start, _, _), response in zip(starts, responses):
            mismatches, unknown, first = compare(pattern, response[chain], info["length"], info["inverting"])
            if mismatches or unknown:
                problems.append(f"{start}: {mismatches} wrong and {unknown} unknown bits, "
                                f"first at shift {first}")
        polarity = "inverting" if info["inverting"] else "non-inverting"
        compared = len(pattern) - info["length"]
        verdict = "PASS" if not problems else "FAIL"
        gate = "scan_mode" if info["gated"] else "-"
        print(f"{chain:>5}  {info['clock']:<5} {info['length']:>6}  {info['spares']:>5}  {info['cells']:>7}  {gate:<9} "
              f"{polarity:<14} {compared:>7}  {verdict}")
        for problem in problems:
            print(f"       {problem}")
        if problems:
            failures.append(chain)
            found = actual_delay(pattern, responses[0][chain])
            if found:
                print(f"       scan_out repeats the pattern after {found[0]} shifts, "
                      f"{'inverted' if found[1] else 'not inverted'}")
            else:
                print("       scan_out repeats the pattern under no shift count")

    seconds = time.time() - started
    print(f"{args.simulator} build {build_seconds:.0f} s, "
          f"{'runs' if len(run_seconds) > 1 else 'run'} {' and '.join(f'{s:.1f}' for s in run_seconds)} s, "
          f"total {seconds:.0f} s")
    stray_text = (f"{len(strays)} spare flop{'s' if len(strays) > 1 else ''} in use on no chain "
                  f"({', '.join(plain_name(inst.getName()) for inst in strays[:4])}{', ...' if len(strays) > 4 else ''})")
    if failures:
        failed = sorted(set(failures))
        print(f"FAIL: {len(failed)} of {CHAINS} scan chains fail the shift "
              f"({'chains' if len(failed) > 1 else 'chain'} {', '.join(str(c) for c in failed)})"
              + (f", and {stray_text}" if strays else ""))
        raise SystemExit(1)
    if strays:
        print(f"FAIL: {stray_text}")
        raise SystemExit(1)
    origin = "two random start states" if args.simulator == "verilator" else "an all-X start"
    with_spares = f" ({spares_on_chains} of them spare flops)" if spares_on_chains else ""
    print(f"PASS: {CHAINS} scan chains shift {on_chains} flops{with_spares}, each pattern returned after its "
          f"length with its polarity from {origin}")
    raise SystemExit(0)


if __name__ == "__main__":
    run(main)
