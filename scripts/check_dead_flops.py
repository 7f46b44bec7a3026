#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Flops of the synthesized netlist whose value reaches no output port and no macro input
#
# A flop serves the function only if its output lies in the input cone of an output port or of a
# macro's input pins. The cone is traced backwards from those pins through every cell, flops and
# clock gates included, from each net to the output pins that drive it and on to the inputs of
# their cells. Every flop left outside the cone is listed, and any such flop fails the check. The
# check reads the netlist before scan: once the chains are stitched, every flop reaches scan_out.
import argparse
import collections
import re

from load_design import CheckError, finish, open_design, plain_name, run

# Sequential cells of the kit: flops and latches. The clock gate (ICG) is traced through like
# any other cell and is not counted as a register.
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SUPPLY = ("POWER", "GROUND")
BIT = re.compile(r"(\[[0-9]+\])+$")


def register_of(name):
    """The register that a flop instance stands for: its name without a bit index or cell suffix."""
    name = plain_name(name)
    name = re.sub(r"\$_[A-Z0-9_]*DFF[A-Z0-9_]*_$", "", name)
    name = re.sub(r"_reg$", "", name)
    return BIT.sub("", name)


def main():
    parser = argparse.ArgumentParser(description="flops whose value reaches no output or macro")
    parser.add_argument("design", help="synthesized .odb or .v")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--show", type=int, default=40, help="registers to list")
    args = parser.parse_args()

    design = open_design(args.design, top=args.top, need_timing=False)
    block = design.getBlock()

    # Start: nets on output ports and on macro inputs
    queue = collections.deque()
    seen_nets = set()

    def visit(net):
        if net is not None and net.getSigType() not in SUPPLY and net.getId() not in seen_nets:
            seen_nets.add(net.getId())
            queue.append(net)

    outputs = 0
    for bterm in block.getBTerms():
        if bterm.getIoType() in ("OUTPUT", "INOUT"):
            outputs += 1
            visit(bterm.getNet())
    macro_inputs = 0
    macros = 0
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            for iterm in inst.getITerms():
                if iterm.getIoType() in ("INPUT", "INOUT") and iterm.getNet() is not None:
                    macro_inputs += 1
                    visit(iterm.getNet())
        elif SEQUENTIAL.match(master.getName()):
            flops.append(inst)
    if outputs == 0:
        raise CheckError("the design has no output port")
    if not flops:
        raise CheckError("the design has no flop of a known kind")

    # Backwards through the drivers of each net
    live = set()
    while queue:
        net = queue.popleft()
        for iterm in net.getITerms():
            if iterm.getIoType() not in ("OUTPUT", "INOUT"):
                continue
            inst = iterm.getInst()
            if inst.getId() in live:
                continue
            live.add(inst.getId())
            for pin in inst.getITerms():
                if pin.getIoType() in ("INPUT", "INOUT") and pin.getSigType() not in SUPPLY:
                    visit(pin.getNet())

    dead = [inst for inst in flops if inst.getId() not in live]
    registers = collections.Counter(register_of(inst.getName()) for inst in dead)
    print(f"{len(flops)} flops, {outputs} output ports, {macros} macros with {macro_inputs} "
          f"connected inputs")
    if registers:
        print(f"{'register':<60} {'flops':>6}")
        for name, count in sorted(registers.items())[:args.show]:
            print(f"{name:<60} {count:>6}")
        if len(registers) > args.show:
            print(f"... and {len(registers) - args.show} more registers")
    finish(dead, f"{len(dead)} of {len(flops)} flops in {len(registers)} registers reach no "
                 f"output port and no macro input")


if __name__ == "__main__":
    run(main)
