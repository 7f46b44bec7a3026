#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Loads driven by each precoder and lane register, counted through buffers and inverters
import argparse
import fnmatch

from load_design import CheckError, finish, open_design, plain_name, run, unit_of


def count_loads(design, net, visited):
    # A buffer or inverter stands for the loads behind it, so buffering a
    # net never brings a register under the limit.
    loads = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if not (design.isBuffer(master) or design.isInverter(master)):
            loads += 1
            continue
        if inst.getId() in visited:
            continue
        visited.add(inst.getId())
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                loads += count_loads(design, output.getNet(), visited)
    loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return loads


def read_patterns(path):
    patterns = []
    with open(path) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        raise CheckError(f"{path} lists no register")
    return patterns


def main():
    parser = argparse.ArgumentParser(description="register fanout in the precoder and lanes")
    parser.add_argument("design", help=".odb or synthesized .v")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--expected", help="file of register name patterns allowed over the limit")
    args = parser.parse_args()

    patterns = read_patterns(args.expected) if args.expected else []
    design = open_design(args.design, top=args.top)

    # Loads of every unit register
    registers = []
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not design.isSequential(master):
            continue
        # Clock gates are sequential in the Liberty but drive the clock tree.
        if master.getName().startswith("ICG"):
            continue
        if unit_of(inst.getName()) is None:
            continue
        visited = set()
        loads = 0
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                loads += count_loads(design, iterm.getNet(), visited)
        registers.append((loads, plain_name(inst.getName())))
    if not registers:
        raise CheckError("no register found in the precoder or the lanes")

    # Worst twenty and the expected list
    registers.sort(key=lambda item: (-item[0], item[1]))
    over = [(loads, name) for loads, name in registers if loads > args.limit]
    expected = {name for _, name in over if any(fnmatch.fnmatchcase(name, p) for p in patterns)}
    unexpected = [(loads, name) for loads, name in over if name not in expected]

    print(f"{'loads':>6}  register")
    for loads, name in registers[:20]:
        note = "  (expected)" if name in expected else ""
        print(f"{loads:>6}  {name}{note}")
    print(f"{len(registers)} registers, {len(over)} over {args.limit} loads, "
          f"{len(expected)} of them listed as expected")
    if patterns and unexpected:
        print("not listed as expected:")
        for loads, name in unexpected[:20]:
            print(f"{loads:>6}  {name}")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for _, name in over):
            print(f"note: expected pattern {pattern} matches no register over the limit")

    if unexpected:
        summary = (f"{len(unexpected)} of {len(registers)} registers over {args.limit} loads, "
                   f"worst {unexpected[0][1]} with {unexpected[0][0]}")
    else:
        summary = (f"{len(registers)} registers within {args.limit} loads"
                   + (f" apart from {len(expected)} expected" if expected else "")
                   + f", largest fanout {registers[0][0]}")
    finish(unexpected, summary)


if __name__ == "__main__":
    run(main)
