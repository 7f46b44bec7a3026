#!/usr/bin/env python3
# The ECO's own lists in signoff/fhtx_eco.toml: the nets_rerouted bound (nets.txt) and the spare
# flops of the held-to-host crossing (spares_used.csv). --write sets them from a run's results;
# without it they are compared, and a difference fails.
import argparse
import csv
import re
import sys

NETS = re.compile(r'(\[\[goal\]\]\nfigure = "nets_rerouted"\nmax = )(\d+)\n')
CROSSING = re.compile(r'(# PEAKS_LEFT held to host copies \(eco/eco_lists\.py\)\n\[\[crossing\]\]\nscheme = "qualified"\n)'
                      r'from = \[(.*?)\]\nto = \[(.*?)\]\n', re.S)


def expected(results):
    with open(f"{results}/spares_used.csv", newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or not {"instance", "function"} <= set(rows[0]):
        raise SystemExit(f"FAIL: {results}/spares_used.csv has no instance and function columns")
    held = sorted(row["instance"] for row in rows if re.fullmatch(r"u_snapshot\.held_q\[\d+\]", row["function"]))
    host = sorted(row["instance"] for row in rows
                  if re.fullmatch(r"u_snapshot\.host_counters_q\[\d+\]", row["function"]))
    if len(held) != 16 or len(host) != 16:
        raise SystemExit(f"FAIL: {results}/spares_used.csv lists {len(held)} held and {len(host)} host flops, not 16")
    with open(f"{results}/nets.txt") as file:
        nets = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    if not nets:
        raise SystemExit(f"FAIL: {results}/nets.txt lists no net")
    return held, host, len(nets)


def names(items):
    return ", ".join(f'"{item}"' for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="folder with the ECO's spares_used.csv and nets.txt")
    parser.add_argument("--config", default="signoff/fhtx_eco.toml")
    parser.add_argument("--write", action="store_true", help="set the lists from the results")
    args = parser.parse_args()

    held, host, nets = expected(args.results)
    with open(args.config) as file:
        text = file.read()
    if len(NETS.findall(text)) != 1 or len(CROSSING.findall(text)) != 1:
        raise SystemExit(f"FAIL: {args.config} must hold one nets_rerouted goal and one PEAKS_LEFT crossing")
    if args.write:
        text = NETS.sub(lambda match: f"{match.group(1)}{nets}\n", text)
        text = CROSSING.sub(lambda match: f"{match.group(1)}from = [{names(held)}]\nto = [{names(host)}]\n", text)
        with open(args.config, "w") as file:
            file.write(text)
        print(f"{args.config}: nets_rerouted at most {nets}, crossing from 16 held to 16 host flops")
        return

    bound = int(NETS.search(text).group(2))
    crossing = CROSSING.search(text)
    listed_held = re.findall(r'"([^"]+)"', crossing.group(2))
    listed_host = re.findall(r'"([^"]+)"', crossing.group(3))
    problems = []
    if bound != nets:
        problems.append(f"nets_rerouted bound {bound} differs from the {nets} nets of nets.txt")
    if sorted(listed_held) != held:
        problems.append(f"the crossing's from list differs from the held flops of spares_used.csv ({held[:2]} ...)")
    if sorted(listed_host) != host:
        problems.append(f"the crossing's to list differs from the host flops of spares_used.csv ({host[:2]} ...)")
    for problem in problems:
        print(f"FAIL: {args.config}: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: {args.config} bounds nets_rerouted at {nets} and lists the 32 flops of the crossing")


if __name__ == "__main__":
    main()
