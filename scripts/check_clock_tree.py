#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Insertion delay and skew of the clk and hclk trees at SS and FF
import argparse
import os
import re
import shutil
import subprocess
import sys

from load_design import (CheckError, clock_tree_built, finish, load_parasitics, open_design,
                         require_file, run, tcl)

CORNERS = ("SS", "FF")
HEADER = f"{'clock':<6} {'corner':<6} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  latest sink"
ROW = re.compile(r"^(\S+)\s+(SS|FF)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S*)$", re.M)


def rise_latency(report, clock):
    """Min and max insertion delay and skew (ps) of the rising edge in report_clock_latency."""
    section = re.search(r"^rise -> rise\n(.*?)^-+\n\s*([\d.]+)\s+([\d.]+) latency\n\s*([\d.]+) skew$",
                        report, re.M | re.S)
    if section is None:
        raise CheckError(f"cannot read report_clock_latency for {clock}")
    sinks = re.findall(r"network latency (\S+)$", section.group(1), re.M)
    return float(section.group(2)), float(section.group(3)), float(section.group(4)), sinks


def skew_limits(values, clocks):
    """Limits by clock from --max-skew: one figure for every clock, or CLOCK=PS entries."""
    limits = {}
    for value in values or []:
        clock, _, figure = value.rpartition("=")
        try:
            limit = float(figure)
        except ValueError:
            raise CheckError(f"--max-skew {value}: not a number of ps")
        for name in [clock] if clock else clocks:
            if name not in clocks:
                raise CheckError(f"--max-skew {value}: {name} is not among the clocks checked")
            limits[name] = limit
    return limits


def format_row(clock, corner, sinks, low, high, skew, pin):
    return f"{clock:<6} {corner:<6} {sinks:>6} {low:>8.2f} {high:>8.2f} {skew:>8.2f}  {pin}"


def measure(args, corner):
    """Figures of every clock at one corner, with that corner alone loaded in this process."""
    design = open_design(args.design, corners=(corner,), top=args.top)
    unbuilt = [clock for clock in args.clocks if not clock_tree_built(design, clock)]
    if unbuilt:
        raise CheckError("no clock tree on " + ", ".join(unbuilt))
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {{{require_file(args.sdc, 'SDC')}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    parasitics = load_parasitics(design, args.design, args.spef)
    if parasitics.startswith("estimated"):
        tcl(design, f"set_wire_rc -clock -layer {args.clock_layer}")
        tcl(design, "estimate_parasitics -placement")
        parasitics += f", clock wires at {args.clock_layer}"

    # The figures describe the tree itself, so the SDC's OCV derates are
    # removed and min and max differ only by sink and edge.
    tcl(design, "unset_timing_derate")
    print(f"parasitics {parasitics}; {corner} alone; rising edge, no derates")

    print(HEADER)
    rows = []
    for clock in args.clocks:
        sinks = int(tcl(design, f"llength [all_registers -clock {clock}]"))
        if sinks == 0:
            raise CheckError(f"clock {clock} reaches no register")
        report = tcl(design, "sta::redirect_string_begin; "
                     f"report_clock_latency -clocks {clock} -digits 2; "
                     "sta::redirect_string_end")
        low, high, skew, pins = rise_latency(report, clock)
        rows.append((clock, corner, sinks, low, high, skew, pins[-1] if pins else ""))
        print(format_row(*rows[-1]))
    return rows


def session(args, corner):
    """Runs this check for one corner in an OpenROAD process of its own and reads its rows back."""
    # With SS and FF loaded in one process, the FF figures read 6 to 7 ps below those of a
    # process with FF alone, so every corner gets its own process, as the Liberty views do.
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad is not on the PATH")
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit",
               os.path.abspath(__file__), *sys.argv[1:], "--corner", corner]
    print(f"--- {corner} session")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="", flush=True)

    # Exit 1 is a measured miss, which still gives its figures.
    if result.returncode < 0:
        raise CheckError(f"the {corner} session was killed by signal {-result.returncode}")
    if result.returncode not in (0, 1):
        raise CheckError(f"the {corner} session could not run (exit {result.returncode})")

    rows = {}
    for clock, row_corner, sinks, low, high, skew, pin in ROW.findall(result.stdout):
        if row_corner == corner and clock in args.clocks:
            rows[clock] = (clock, corner, int(sinks), float(low), float(high), float(skew), pin)
    missing = [clock for clock in args.clocks if clock not in rows]
    if missing:
        raise CheckError(f"the {corner} session gave no figures for " + ", ".join(missing))
    return [rows[clock] for clock in args.clocks]


def main():
    parser = argparse.ArgumentParser(description="clock tree figures")
    parser.add_argument("design", help="routed .odb")
    parser.add_argument("--sdc", default="flow/constraints/fhtx_func.sdc")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--spef", help="parasitics to read instead of extracting them")
    parser.add_argument("--max-skew", nargs="+", metavar="[CLOCK=]PS",
                        help="skew limit in ps, for every clock or as CLOCK=PS for one; "
                             "without it the figures are only printed")
    parser.add_argument("--clock-layer", default="M5",
                        help="layer whose resistance the clock wires take when parasitics are estimated "
                             "from placement, as in the flow's tree and repair steps")
    parser.add_argument("--corner", choices=CORNERS,
                        help="measure this corner alone, in this process; without it each corner "
                             "runs in a process of its own")
    args = parser.parse_args()

    limits = skew_limits(args.max_skew, args.clocks)
    corners = [args.corner] if args.corner else CORNERS

    if args.corner:
        rows = measure(args, args.corner)
    else:
        require_file(args.design, "design")
        require_file(args.sdc, "SDC")
        rows = [row for corner in corners for row in session(args, corner)]
        print(f"--- {' and '.join(corners)}, one session each")
        print(HEADER)
        for row in rows:
            print(format_row(*row))

    # Verdict on the worst corner
    worst = {}
    for clock, _, _, _, _, skew, _ in rows:
        worst[clock] = max(worst.get(clock, 0.0), skew)
    over = [clock for clock in args.clocks if clock in limits and worst[clock] > limits[clock]]
    figures = ", ".join(f"{clock} {worst[clock]:.2f} ps"
                        + (f" (limit {limits[clock]:.0f})" if clock in limits else "")
                        for clock in args.clocks)
    finish(over, f"worst skew at {' and '.join(corners)}: {figures}")


if __name__ == "__main__":
    run(main)
