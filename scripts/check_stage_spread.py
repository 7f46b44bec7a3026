#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# Worst setup path delay into each precoder and lane stage (launch clock pin to capture D pin), and their spread
import argparse
import collections
import re

from openroad import Timing

from load_design import (CheckError, clock_tree_built, finish, load_parasitics, open_design,
                         plain_name, require_file, run, tcl, unit_of)

STAGE = re.compile(r"_s(\d+)_")
# A coarse filter in Tcl, so that only paths into the units are listed
ENDPOINT_PATTERN = r"(^|[./])(u_precoder|u_lane[0-9]+|g_lane\[[0-9]+\][./]u_lane)[./].*_s[0-9]+_"
PATHS_PER_ENDPOINT = 4
SCAN_PINS = {"SI", "SE"}


def stage_registers(design, timing):
    """{(unit, stage): {register: [endpoint pin names]}} from the capturing flops' names,
    the unit registers whose names carry no stage, and those that hold a constant."""
    groups = collections.defaultdict(dict)
    unnumbered = []
    constant = []
    for inst in design.getBlock().getInsts():
        unit = unit_of(inst.getName())
        master = inst.getMaster()
        if unit is None or not design.isSequential(master) or master.getName().startswith("ICG"):
            continue
        name = plain_name(inst.getName())
        stages = STAGE.findall(name[name.index(unit) + len(unit):])
        if not stages:
            unnumbered.append(name)
            continue
        endpoints = [iterm for iterm in inst.getITerms()
                     if iterm.isInputSignal() and timing.isEndpoint(iterm)
                     and iterm.getMTerm().getName() not in SCAN_PINS]
        if endpoints and all(is_constant(iterm.getNet()) for iterm in endpoints):
            constant.append(name)
            continue
        pins = [design.getITermName(iterm) for iterm in endpoints]
        if pins:
            kind = "precoder" if unit == "u_precoder" else "lane"
            groups[(kind, int(stages[-1]))][name] = pins
    return groups, sorted(unnumbered), sorted(constant)


def is_constant(net):
    """A net driven by a tie cell, or by nothing, has no timed path."""
    if net is None:
        return True
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return False
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return all(name.startswith("TIE") for name in drivers)


def main():
    parser = argparse.ArgumentParser(description="stage spread of the precoder and lanes")
    parser.add_argument("design", help="placed or routed .odb, or a synthesized .v")
    parser.add_argument("--sdc", default="flow/constraints/fhtx_func.sdc")
    parser.add_argument("--top", default="fhtx")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--spef", help="parasitics to read instead of extracting or estimating them")
    parser.add_argument("--rc", help="layer RC settings for a placed database (default the platform's)")
    parser.add_argument("--liberty", action="append", help="Liberty to read instead of the SS set")
    parser.add_argument("--limit", type=float, default=15.0, help="percent of the period")
    args = parser.parse_args()

    # Design, constraints and parasitics
    design = open_design(args.design, top=args.top, liberty=args.liberty)
    built = clock_tree_built(design, args.clock)
    if built:
        tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {{{require_file(args.sdc, 'SDC')}}}")
    if built:
        tcl(design, "set_propagated_clock [all_clocks]")
    parasitics = load_parasitics(design, args.design, args.spef, args.rc)
    period = float(tcl(design, f"[sta::find_clock {args.clock}] period")) * 1e12
    limit = period * args.limit / 100.0
    print(f"clock {args.clock} {period:.0f} ps, {'propagated' if built else 'ideal'}; "
          f"parasitics {parasitics}")

    # Stage registers
    groups, unnumbered, constant = stage_registers(design, Timing(design))
    if not groups:
        raise CheckError("no stage register (_s<N>_) found in the precoder or the lanes")
    owner = {plain_name(pin): register for group in groups.values()
             for register, pins in group.items() for pin in pins}

    # With a built tree the launch clock arrival is read from the clock-tagged
    # paths at the launch register's clock pin, which follows the startpoint in
    # the path's pin list. source_clk_latency holds the source latency only.
    # With ideal clocks the launch is at time zero, whatever the untreed clock
    # net's own delay at the pin.
    rows = tcl(design, f"""
        proc launch_arrival {{pin}} {{
            set arrival 0.0
            if {{!{int(built)}}} {{ return $arrival }}
            set vertex [lindex [$pin vertices] 0]
            set paths [$vertex path_iterator rise max]
            while {{[$paths has_next]}} {{
                set path [$paths next]
                if {{[regexp {{ {args.clock} \\^ \\(clock (prop|ideal)\\)}} [$path tag]]}} {{
                    set arrival [expr {{max($arrival, [$path arrival])}}]
                }}
            }}
            $paths finish
            return $arrival
        }}
        set rows {{}}
        foreach end [find_timing_paths -from [get_clocks {args.clock}] -to [all_registers -data_pins] \\
                     -path_delay max -group_path_count 100000000 \\
                     -endpoint_path_count {PATHS_PER_ENDPOINT} -unique_paths_to_endpoint] {{
            set endpoint [get_full_name [$end pin]]
            if {{![regexp {{{ENDPOINT_PATTERN}}} $endpoint]}} continue
            set path [$end path]
            set start [[$path start_path] pin]
            set pins [$path pins]
            set launch [lindex $pins [expr {{[lsearch -exact $pins $start] + 1}}]]
            set clock_arrival [expr {{$launch eq "" ? 0.0 : [launch_arrival $launch]}}]
            set delay [expr {{[$end data_arrival_time] - $clock_arrival}}]
            lappend rows "$endpoint\\t[get_full_name $start]\\t$delay"
        }}
        join $rows \\n
    """)

    # Worst path into each register
    worst = {}
    for line in rows.splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"cannot read path line {line!r}")
        pin, start, delay = fields[0], fields[1], float(fields[2]) * 1e12
        register = owner.get(pin)
        if register is None:
            continue
        if register not in worst or delay > worst[register][0]:
            worst[register] = (delay, start)

    untimed = sorted(r for r in {r for g in groups.values() for r in g} if r not in worst)
    if untimed:
        raise CheckError(f"{len(untimed)} stage registers have no timed path from {args.clock}, "
                         f"such as " + ", ".join(untimed[:5]))

    # Worst register of each stage
    table = []
    order = sorted(groups, key=lambda key: (key[0] != "precoder", key[1]))
    for kind, stage in order:
        registers = groups[(kind, stage)]
        register = max(registers, key=lambda r: worst[r][0])
        table.append((f"{kind} s{stage}", len(registers), worst[register][0], register, worst[register][1]))
    if len(table) < 2:
        raise CheckError(f"only one stage found ({table[0][0]})")
    slowest = max(row[2] for row in table)
    fastest = min(row[2] for row in table)

    print(f"{'stage':<13} {'regs':>5} {'worst ps':>9} {'margin ps':>10}  worst endpoint <- startpoint")
    for label, count, delay, register, start in table:
        mark = " *" if slowest - delay > limit else ""
        print(f"{label:<13} {count:>5} {delay:>9.1f} {slowest - delay:>10.1f}{mark} {register} <- {start}")

    if constant:
        print(f"note: {len(constant)} stage registers hold a constant and have no path, "
              f"such as {', '.join(constant[:3])}")

    # Synthesis names a register after one of the nets that it drives, so a
    # stage register that drives a module port can lose its stage number.
    if unnumbered:
        print(f"note: {len(unnumbered)} registers in the precoder and lanes carry no stage "
              f"number and are left out, such as {', '.join(unnumbered[:3])}")

    spread = slowest - fastest
    finish(spread > limit,
           f"stage spread {spread:.1f} ps over {len(table)} stages "
           f"(limit {limit:.1f} ps, {args.limit:.0f}% of {period:.0f} ps)")


if __name__ == "__main__":
    run(main)
