#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Register stages from each grid macro's read data to fh_data, counted on the netlist as built
import argparse
import collections
import fnmatch

import odb

from load_design import CheckError, finish, open_design, plain_name, require_file, run

# Scan inputs would make a shortcut along the chain, and clock pins carry no data.
SKIPPED_PINS = {"SI", "SE"}


def stage_depths(block, sequential, source_pattern, port_pattern):
    """{macro: ({port bit: fewest registers}, [registers on one shortest path])}."""
    ports = {bterm.getNet().getId(): bterm.getName() for bterm in block.getBTerms()
             if fnmatch.fnmatchcase(bterm.getName(), port_pattern)
             and bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None}
    if not ports:
        raise CheckError(f"no output port matches {port_pattern}")
    sources = [inst for inst in block.getInsts()
               if inst.getMaster().getType() == "BLOCK"
               and fnmatch.fnmatchcase(plain_name(inst.getName()), source_pattern)]
    if not sources:
        raise CheckError(f"no macro matches {source_pattern}")

    results = {}
    for source in sorted(sources, key=lambda inst: inst.getName()):
        depth = {}
        previous = {}
        queue = collections.deque()
        for iterm in source.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                depth[iterm.getNet().getId()] = 0
                previous[iterm.getNet().getId()] = None
                queue.append(iterm.getNet())

        # 0-1 breadth-first search: a register adds one, other cells nothing
        while queue:
            net = queue.popleft()
            here = depth[net.getId()]
            for sink in net.getITerms():
                if not sink.isInputSignal() or sink.getMTerm().getSigType() == "CLOCK":
                    continue
                inst = sink.getInst()
                is_register = inst.getMaster().getName() in sequential
                if is_register and sink.getMTerm().getName() in SKIPPED_PINS:
                    continue
                step = 1 if is_register else 0
                for output in inst.getITerms():
                    next_net = output.getNet() if output.isOutputSignal() else None
                    if next_net is None:
                        continue
                    if next_net.getId() in depth and depth[next_net.getId()] <= here + step:
                        continue
                    depth[next_net.getId()] = here + step
                    previous[next_net.getId()] = (net, inst if is_register else None)
                    if step:
                        queue.append(next_net)
                    else:
                        queue.appendleft(next_net)

        reached = {name: depth[net_id] for net_id, name in ports.items() if net_id in depth}
        chain = []
        if reached:
            nearest = min(reached, key=reached.get)
            net_id = next(i for i, name in ports.items() if name == nearest)
            step = previous[net_id]
            while step is not None:
                net, register = step
                if register is not None:
                    chain.append(plain_name(register.getName()))
                step = previous[net.getId()]
            chain.reverse()
        results[plain_name(source.getName())] = (reached, chain)
    return results


# The count leaves out the cycles in which the compressor waits for the last
# pair of a PRB, which follow the read schedule, so L itself is asserted in the
# bench and this check holds the layout to the depth that the bench ran on.
def summary(results):
    return {macro: (min(reached.values()), max(reached.values())) if reached else None
            for macro, (reached, _) in results.items()}


def main():
    parser = argparse.ArgumentParser(description="register depth from the grid macros to fh_data")
    parser.add_argument("design", help="routed .odb")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--macros", default="*u_grid_store*", help="pattern of the grid macro instances")
    parser.add_argument("--ports", default="fh_data*")
    parser.add_argument("--reference", help=".odb (the synthesized one) whose depths must be the same")
    parser.add_argument("--expect", type=int, help="fewest register stages that the RTL gives")
    args = parser.parse_args()

    design = open_design(args.design, top=args.top)
    # Registers are told apart by their Liberty, which the reference database
    # is not linked to, so both use the set of master names found here.
    sequential = {master.getName() for library in design.getDb().getLibs()
                  for master in library.getMasters()
                  if master.getType() == "BLOCK" or design.isSequential(master)}

    results = stage_depths(design.getBlock(), sequential, args.macros, args.ports)
    figures = summary(results)
    print(f"{'macro':<40} {'fewest':>6} {'most':>5}  (registers to any {args.ports} bit)")
    for macro, figure in figures.items():
        print(f"{macro:<40} {figure[0] if figure else '-':>6} {figure[1] if figure else '-':>5}")
    first = next(iter(results.values()))[1]
    if first:
        print(f"one shortest path: {' -> '.join(first)}")

    # Same depth from every macro
    failures = []
    unreached = [macro for macro, figure in figures.items() if figure is None]
    if unreached:
        failures.append("no path from " + ", ".join(unreached))
    shortest = {figure[0] for figure in figures.values() if figure}
    if len(shortest) > 1:
        failures.append("the grid macros differ in depth ("
                        + " and ".join(map(str, sorted(shortest))) + f" register stages to {args.ports})")
    if args.expect is not None and shortest and shortest != {args.expect}:
        failures.append(f"{min(shortest)} register stages to {args.ports}, expected {args.expect}")

    # Same depth as the reference
    if args.reference:
        reference_db = odb.dbDatabase.create()
        if odb.read_db(reference_db, require_file(args.reference, "reference")) is None is None or reference_db.getChip() is None:
            raise CheckError(f"cannot read {args.reference}")
        reference = stage_depths(reference_db.getChip().getBlock(), sequential, args.macros, args.ports)
        for macro, (reached, _) in results.items():
            other = reference.get(macro, ({}, []))[0]
            changed = sorted(bit for bit in set(reached) | set(other) if reached.get(bit) != other.get(bit))
            if changed:
                failures.append(f"{macro} differs from {args.reference} at {len(changed)} bits, "
                                f"such as {changed[0]} ({reached.get(changed[0])} against {other.get(changed[0])})")
        if set(reference) != set(results):
            failures.append("the grid macros are not the same as in the reference")

    for failure in failures[1:]:
        print(failure)
    if failures:
        finish(failures, failures[0])
    finish(failures, f"{shortest.pop()} register stages from every grid macro to {args.ports}"
           + (f", as in {args.reference}" if args.reference else ""))


if __name__ == "__main__":
    run(main)
