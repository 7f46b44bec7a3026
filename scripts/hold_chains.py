#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Hold buffers that a repair round added, counted as chains: a buffer whose input another new
# hold buffer drives continues that chain. Used to compare a round's own summary (which counts
# repairs) with the instances in the database.
#
#   hold_chains.py BEFORE.odb --names-out before.txt     names of the hold buffers before the round
#   hold_chains.py AFTER.odb --before before.txt          chains of the buffers added since
import argparse
import re

from load_design import CheckError, open_design, plain_name, run

HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description="hold buffers added by a round, as chains")
    parser.add_argument("design", help=".odb")
    parser.add_argument("--names-out", help="write the names of the database's hold buffers here and stop")
    parser.add_argument("--before", help="names of the hold buffers before the round")
    args = parser.parse_args()
    if bool(args.names_out) == bool(args.before):
        raise CheckError("give one of --names-out and --before")

    design = open_design(args.design, need_timing=False)
    block = design.getBlock()
    holds = [inst for inst in block.getInsts() if HOLD_NAME.match(plain_name(inst.getName()))]
    if args.names_out:
        with open(args.names_out, "w") as out:
            out.write("".join(f"{inst.getName()}\n" for inst in holds))
        print(f"{len(holds)} hold buffers in {args.design}")
        return

    with open(args.before) as names:
        before = {line.strip() for line in names if line.strip()}
    added = {inst.getName(): inst for inst in holds if inst.getName() not in before}
    gone = len(before - {inst.getName() for inst in holds})

    def single(iterms, output):
        found = [i for i in iterms if i.getMTerm().getSigType() not in ("POWER", "GROUND")
                 and (i.isOutputSignal() if output else i.isInputSignal())]
        if len(found) != 1:
            raise CheckError(f"{iterms[0].getInst().getName() if iterms else '?'} has {len(found)} "
                             f"signal {'outputs' if output else 'inputs'}")
        return found[0]

    # The new buffer that drives each new buffer's input, if any
    parent = {}
    for name, inst in added.items():
        net = single(list(inst.getITerms()), False).getNet()
        driver = None
        if net is not None:
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) == 1 and drivers[0].getInst().getName() in added:
                driver = drivers[0].getInst().getName()
        parent[name] = driver
    heads = [name for name, driver in parent.items() if driver is None]
    children = {}
    for name, driver in parent.items():
        if driver is not None:
            children.setdefault(driver, []).append(name)

    def size(name):
        return 1 + sum(size(child) for child in children.get(name, []))

    sizes = {}
    for head in heads:
        count = size(head)
        sizes[count] = sizes.get(count, 0) + 1
    branched = sum(1 for kids in children.values() if len(kids) > 1)
    print(f"{len(added)} hold buffers added, {gone} removed, in {len(heads)} chains "
          f"({branched} buffers drive more than one new buffer)")
    print("chain length: " + ", ".join(f"{length} x{count}" for length, count in sorted(sizes.items())))
    # New buffers that share their input net
    sharing = {}
    for name, inst in added.items():
        net = single(list(inst.getITerms()), False).getNet()
        if net is not None:
            sharing.setdefault(net.getName(), []).append(name)
    spread = {}
    for names in sharing.values():
        spread[len(names)] = spread.get(len(names), 0) + 1
    print(f"input nets: {len(sharing)}, by new buffers on them: "
          + ", ".join(f"{count} on {nets}" for count, nets in sorted(spread.items())))
    masters = {}
    for inst in added.values():
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    print("masters: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))


if __name__ == "__main__":
    run(main)
