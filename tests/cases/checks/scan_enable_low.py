#!/usr/bin/env python3
# Writes a copy of a layout netlist in which one scan flop has SE on a tie-low net
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDFHx\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
TIE_LOW = re.compile(r"^\s*TIELOx\w+\s+\S+\s*\(\s*\.L\(([^)]+)\)\s*\);", re.M)
ENABLE = re.compile(r"\.SE\([^)]*\)")
PORT = re.compile(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description="ties the SE pin of one scan flop low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=5000, help="which scan flop, in netlist order")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    flops = list(INSTANCE.finditer(text))
    # A tie-low on an internal net, so that no port changes
    ports = set(PORT.findall(text))
    ties = [net for net in TIE_LOW.findall(text) if re.sub(r"\[\d+\]$", "", net.strip()) not in ports]
    if len(flops) <= args.index or not ties:
        sys.exit(f"{args.netlist}: {len(flops)} scan flops and {len(ties)} tie-low cells, "
                 f"need flop {args.index} and a tie-low")

    flop = flops[args.index]
    pins, count = ENABLE.subn(f".SE({ties[0]})", flop.group(3))
    if count != 1:
        sys.exit(f"{flop.group(2)} has {count} SE pins")
    start, end = flop.span(3)
    with open(args.output, "w") as output:
        output.write(text[:start] + pins + text[end:])
    print(f"{flop.group(1)} {flop.group(2).lstrip(chr(92))}: SE on tie-low net {ties[0].strip()}")


if __name__ == "__main__":
    main()
