# Where each unit's named cells lie on a placed or routed database (openroad -python)
import argparse
import collections
import os
import re
import sys

import odb

UNIT = re.compile(r"^(u_[a-z_]+[0-9]*)[./]")
FILLER = re.compile(r"FILLER|TAPCELL|DECAP", re.IGNORECASE)


def span(values, share):
    values = sorted(values)
    cut = int(len(values) * (1 - share) / 2)
    return values[cut], values[len(values) - 1 - cut]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--share", type=float, default=0.8)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also count the logic and spare cells centred in this box (um)")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"{args.odb} not found")

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"die {die.xMax() / scale:.2f} x {die.yMax() / scale:.2f} um")

    xs = collections.defaultdict(list)
    ys = collections.defaultdict(list)
    window = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / scale
        y = (box.yMin() + box.yMax()) / 2 / scale
        if master.isBlock():
            print(f"macro {inst.getName()} {master.getName()} "
                  f"x {box.xMin() / scale:.1f} to {box.xMax() / scale:.1f} "
                  f"y {box.yMin() / scale:.1f} to {box.yMax() / scale:.1f} {inst.getOrient()}")
            continue
        if args.window and not FILLER.search(master.getName()):
            x0, y0, x1, y1 = args.window
            if x0 <= x < x1 and y0 <= y < y1:
                window["spare" if "spare" in inst.getName() else "logic"] += 1
        match = UNIT.match(inst.getName())
        if match:
            xs[match.group(1)].append(x)
            ys[match.group(1)].append(y)
    if not xs:
        sys.exit("no named unit cells found")

    for unit in sorted(xs, key=lambda name: sorted(xs[name])[len(xs[name]) // 2]):
        x_low, x_high = span(xs[unit], args.share)
        y_low, y_high = span(ys[unit], args.share)
        print(f"unit {unit:16s} cells {len(xs[unit]):5d} "
              f"x {x_low:6.1f} to {x_high:6.1f} y {y_low:6.1f} to {y_high:6.1f}")

    if args.window:
        print(f"window {args.window} cells {window['logic'] + window['spare']} "
              f"of which spare {window['spare']}")

    for term in block.getBTerms():
        name = term.getName()
        if name.startswith(("scan_", "test_", "rst_n", "sym_", "fh_", "h")):
            box = term.getBBox()
            print(f"pin {name} x {box.xMin() / scale:.1f} y {box.yMin() / scale:.1f}")


main()
