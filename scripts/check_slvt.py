#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Share of SLVT standard cells in the block, by instance count
import argparse
import collections

from load_design import FLAVOUR_SUFFIX, CheckError, finish, open_design, run

# Fill and decap cells are CORE SPACER in the kit LEF, taps are CORE WELLTAP.
# Neither switches, so they are left out of the count, as are the macros.
EXCLUDED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "BLOCK"}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    parser.add_argument("design", help=".odb or synthesized .v")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    design = open_design(args.design, top=args.top, need_timing=False)

    # Cells by flavour
    counts = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() in EXCLUDED_TYPES:
            excluded[master.getType()] += 1
            continue
        match = FLAVOUR_SUFFIX.search(master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            unknown[master.getName()] += 1

    if unknown:
        raise CheckError("cells of no known Vt flavour: "
                         + ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5)))
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells found")

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"_{flavour:<7} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print("left out: " + ", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())))

    share = 100.0 * counts["SL"] / total
    finish(share > args.limit,
           f"SLVT {share:.1f}% of {total} cells (limit {args.limit:.0f}%)")


if __name__ == "__main__":
    run(main)
