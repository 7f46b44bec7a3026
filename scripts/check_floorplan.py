#!/usr/bin/env -S openroad -no_splash -exit -python
"""Floorplan and scan check of a placed fhtx database against the flow's settings.

Run: openroad -no_splash -exit -python scripts/check_floorplan.py DATABASE.odb [--config flow/config.mk]
"""

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from load_design import CheckError
from scan_select import ShiftCone, tied

CHAINS = 8
CLOCK_OF_CHAIN = ["clk"] * 7 + ["hclk"]
TOP_SIGNAL_LAYER = "M7"

# Planned edge of each port, first match wins
PORT_EDGES = [
    (r"sym_.*|clk|rst_n", "north"),
    (r"fh_.*", "south"),
    (r"h.*|scan_.*", "west"),
]

# Planned orientation and band of each macro
MACRO_PLAN = [
    (r"u_grid_store[./]u_g[0-3][./]u_macro", "fakeram7_2048x39", "R90", "north"),
    (r"u_corr_store[./]u_c[0-3][./]u_macro", "fakeram7_2048x39", "R270", "south"),
    (r"u_weight_store[./]u_w[01][./]u_macro", "fakeram7_256x256", "R90", "north"),
]

PASSING_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_OUT_GATE = re.compile(r"^AND2x")
FIRST_STAGE = re.compile(r"sync_s1_q")
SECOND_STAGE = re.compile(r"sync_s2_q")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {figure}")
        if not passed:
            self.failed.append(name)

    def detail(self, text):
        print(f"      {text}")


def read_config(path):
    settings = {}
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"FAIL  config: {name} is not set")
    return settings[name]


def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


SPARE = re.compile(r"^(spare_g\d+)_c\d+$")


def spare_group(inst):
    found = SPARE.match(inst.getName())
    return found.group(1) if found else None


def driver_of(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for other in net.getITerms():
        if other.isOutputSignal():
            return other.getInst()
    return None


def input_of(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def is_synchronizer(inst):
    """First stages by name; second stages by name or by the first stage that drives their D."""
    name = inst.getName()
    if FIRST_STAGE.search(name) or SECOND_STAGE.search(name):
        return True
    data = inst.findITerm("D")
    driver = driver_of(data) if data else None
    while driver is not None and PASSING_CELLS.match(driver.getMaster().getName()):
        driver = driver_of(input_of(driver))
    return driver is not None and FIRST_STAGE.search(driver.getName()) is not None


def clock_port(inst):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(256):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(iterm)
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            iterm = driver.findITerm("CLK")
        elif PASSING_CELLS.match(master) or master.startswith("CKBUF"):
            iterm = input_of(driver)
        else:
            return None
    return None


def sinks(net):
    """Input pins and ports that a net reaches, through repair buffers and inverters."""
    pins, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASSING_CELLS.match(inst.getMaster().getName()):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        nets.append(out.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def unbuffered(net):
    """The net behind a chain of repair buffers."""
    for _ in range(64):
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not re.match(r"^(BUF|HB)", driver.getMaster().getName()) \
                or input_of(driver).getNet() is None:
            break
        net = input_of(driver).getNet()
    return net


def source_port(net):
    """The input port behind a net and its buffers."""
    if net is None:
        return None
    ports = [bterm.getName() for bterm in unbuffered(net).getBTerms() if bterm.getIoType() == "INPUT"]
    return ports[0] if ports else None


def shift_source(flop, originals):
    """The flop or port that feeds a scan input, a clone standing for its original."""
    net = flop.findITerm("SI").getNet()
    if net is None:
        return None
    net = unbuffered(net)
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        return ("net", net.getId())
    return ("flop", originals.get(driver.getId(), driver).getId())


def scan_out_gate(pins, port):
    """The AND among the pins whose output reaches the port, and the port on its other input."""
    for pin in pins:
        inst = pin.getInst()
        if not SCAN_OUT_GATE.match(inst.getMaster().getName()):
            continue
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        if output is None or output.getNet() is None or port not in sinks(output.getNet())[1]:
            continue
        others = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getId() != pin.getId()]
        return inst, source_port(others[0].getNet()) if len(others) == 1 else None
    return None, None


def trace_chain(block, chain, originals, twins, selected):
    """The flops of one chain from scan_in to scan_out, or the reason it is broken.

    A clone shares the scan input of its original and is passed over. A spare flop follows the
    flop or port that decides its D through its scan select (selected). The last flop reaches
    scan_out through buffers, or through an AND with scan_mode, which the fanout repair may
    have moved to a clone of that flop."""
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        return [], "scan_in port missing or unconnected"
    port = f"scan_out[{chain}]"
    net, flops, seen = start.getNet(), [], set()
    while True:
        pins, ports = sinks(net)
        scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
        shifting = {pin.getInst().getId() for pin in scan_pins}
        scan_pins = [pin for pin in scan_pins
                     if pin.getInst().getId() not in originals or originals[pin.getInst().getId()].getId() not in shifting]
        followers = selected.get(("inst", flops[-1].getId()) if flops else ("port", f"scan_in[{chain}]"), [])
        if len(scan_pins) + len(followers) > 1:
            if followers:
                return flops, (f"branches into {len(scan_pins)} SI pins and {len(followers)} scan selects "
                               f"after {len(flops)} flops")
            return flops, f"branches into {len(scan_pins)} SI pins after {len(flops)} flops"
        if followers:
            scan_pins = [followers[0].findITerm("D")]
        if not scan_pins:
            if port in ports:
                return flops, None
            if flops:
                for twin in twins.get(flops[-1].getId(), []):
                    output = twin.findITerm("QN")
                    if output is not None and output.getNet() is not None:
                        pins += sinks(output.getNet())[0]
            gate, control = scan_out_gate(pins, port)
            if gate is not None and control == "scan_mode":
                return flops, None
            if gate is not None:
                return flops, f"reaches {port} through {gate.getName()}, gated by {control or 'no port'}, not scan_mode"
            return flops, f"ends after {len(flops)} flops without reaching {port}"
        flop = scan_pins[0].getInst()
        if flop.getId() in seen:
            return flops, f"loops back to {flop.getName()}"
        seen.add(flop.getId())
        flops.append(flop)
        output = flop.findITerm("QN")
        if output is None or output.getNet() is None:
            return flops, f"{flop.getName()} has no QN net"
        net = output.getNet()


def edge_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


LISTING_HEADER = ["instance", "master", "group", "function"]


def read_listing(path, block):
    """The spares that a metal fix lists as used, by name, and the faults of the list."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise SystemExit(f"FAIL  spare list: {path} could not be read ({error.strerror})")
    if not rows or [field.strip() for field in rows[0]] != LISTING_HEADER:
        return {}, [f"the header is {','.join(rows[0]) if rows else 'missing'}, not {','.join(LISTING_HEADER)}"]
    listing, faults = {}, []
    for line, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(LISTING_HEADER):
            faults.append(f"line {line} has {len(row)} fields, not {len(LISTING_HEADER)}")
            continue
        name, master, group, function = (field.strip() for field in row)
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"line {line}: {name} is not in the database")
        elif not spare_group(inst):
            faults.append(f"line {line}: {name} is not a spare cell")
        elif inst.getMaster().getName() != master:
            faults.append(f"line {line}: {name} is a {inst.getMaster().getName()}, listed as {master}")
        elif not group.isdigit() or f"spare_g{int(group):02d}" != spare_group(inst):
            faults.append(f"line {line}: {name} is in {spare_group(inst)}, listed in group {group}")
        elif not function:
            faults.append(f"line {line}: {name} has no function")
        elif name in listing:
            faults.append(f"line {line}: {name} is listed twice")
        else:
            listing[name] = inst
    return listing, faults


def wiring(inst, ties):
    """The pins that take a spare out of its group's ties, for a message."""
    pins = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        name = iterm.getMTerm().getName()
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or name == "CLK":
            continue
        if iterm.isInputSignal() and (net is None or net.getName() not in ties):
            pins.append(f"{name} on {net.getName() if net else 'no net'}")
        elif iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            pins.append(f"{name} drives {net.getName()}")
    return ", ".join(pins)


def serves(tie, listing):
    """True when a tie cell's net reaches a pin beyond the unused spares of its group."""
    group = spare_group(tie)
    for iterm in tie.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            inst = load.getInst()
            if load.isInputSignal() and (spare_group(inst) != group or inst.getName() in listing):
                return True
    return False


def short_name(master):
    return master.replace("_ASAP7_75t_", " ")


def check_spares(block, settings, report, spares_used=None):
    """Spare groups: the mix in every group, inputs tied inside the group, outputs open, gates
    dont_touch, flops on a clock tree, and a group within reach of every register. The spares
    that a metal fix lists as used are held to being in use instead."""
    dbu = block.getDbUnitsPerMicron()
    mix = {}
    for entry in setting(settings, "FHTX_SPARE_MIX").split():
        name, count = entry.split(":")
        mix[name] = int(count)
    reach = float(setting(settings, "FHTX_SPARE_DISTANCE")) * dbu
    least_groups = int(setting(settings, "FHTX_SPARE_MIN_GROUPS"))
    least_hclk = int(setting(settings, "FHTX_SPARE_MIN_HCLK_FLOPS"))

    groups = {}
    for inst in block.getInsts():
        group = spare_group(inst)
        if group:
            groups.setdefault(group, []).append(inst)

    listing, listing_faults, listing_name = spares_used or (None, [], None)

    wrong_mix, faults, clocks = [], [], {}
    for group, insts in sorted(groups.items()):
        counted = {}
        for inst in insts:
            counted[inst.getMaster().getName()] = counted.get(inst.getMaster().getName(), 0) + 1
        if counted != mix:
            off = [f"{name} {counted.get(name, 0)} of {mix.get(name, 0)}" for name in sorted(set(mix) | set(counted))
                   if counted.get(name, 0) != mix.get(name, 0)]
            wrong_mix.append(f"{group}: " + ", ".join(off))
        ties = {f"{group}_low": "TIELO", f"{group}_high": "TIEHI"}
        for inst in insts:
            master = inst.getMaster().getName()
            flop = is_flop(inst)
            listed = listing is not None and inst.getName() in listing
            tie = master.startswith("TIE")
            if listing is not None and not tie and (listed or not tied(inst)):
                if flop:
                    clock = clock_port(inst)
                    clocks[clock] = clocks.get(clock, 0) + 1
                    if clock not in ("clk", "hclk"):
                        faults.append(f"{inst.getName()}/CLK is on no clock tree ({clock})")
                if listed and tied(inst):
                    listing_faults.append(f"{inst.getName()} ({master}) is listed but unused: its inputs are still "
                                          f"tied and its outputs open")
                elif not listed:
                    faults.append(f"{inst.getName()} ({master}) is in use but not listed in {listing_name}: "
                                  f"{wiring(inst, ties)}")
                continue
            if listed and not serves(inst, listing):
                listing_faults.append(f"{inst.getName()} ({master}) is listed but unused: its tie net feeds only "
                                      f"unused spares")
            if not flop and not listed and not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} ({master}) is not dont_touch")
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{mterm.getName()}"
                if flop and mterm.getName() == "CLK":
                    clock = clock_port(inst)
                    clocks[clock] = clocks.get(clock, 0) + 1
                    if clock not in ("clk", "hclk"):
                        faults.append(f"{pin} is on no clock tree ({clock})")
                elif iterm.isInputSignal():
                    if net is None or net.getName() not in ties:
                        faults.append(f"{pin} is not tied inside its group ({net.getName() if net else 'open'})")
                elif iterm.isOutputSignal() and not master.startswith("TIE"):
                    if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                        faults.append(f"{pin} drives {net.getName()}")
                elif iterm.isOutputSignal():
                    expected = [name for name, kind in ties.items() if master.startswith(kind)]
                    if net is None or net.getName() not in expected:
                        faults.append(f"{pin} does not drive its group's tie net")

    centers = []
    for insts in groups.values():
        boxes = [inst.getBBox() for inst in insts]
        centers.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))
    farthest, far_name, beyond = 0.0, None, []
    for inst in block.getInsts():
        if not is_flop(inst) or spare_group(inst):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centers), default=float("inf"))
        if distance > farthest:
            farthest, far_name = distance, inst.getName()
        if distance > reach:
            beyond.append(f"{inst.getName()} is {distance / dbu:.1f} um from the nearest group")

    cells = sum(len(insts) for insts in groups.values())
    report.item("spare mix", len(groups) >= least_groups and not wrong_mix,
                f"{len(groups)} groups (at least {least_groups}), {cells} cells, "
                f"{sum(mix.values())} a group; {len(wrong_mix)} groups off the mix")
    for text in wrong_mix[:20]:
        report.detail(text)
    exempt = f" (but the {len(listing)} listed in {listing_name})" if listing else ""
    report.item("spare wiring", not faults and clocks.get("hclk", 0) >= least_hclk,
                f"inputs tied in the group, outputs open, gates dont_touch{exempt}; flops on clk {clocks.get('clk', 0)}, "
                f"on hclk {clocks.get('hclk', 0)} (at least {least_hclk}); {len(faults)} faults")
    for text in faults[:20]:
        report.detail(text)

    # Spares used by a metal fix, by kind and by group
    if listing is not None:
        kinds = {}
        for insts in groups.values():
            for inst in insts:
                kinds.setdefault(inst.getMaster().getName(), [0, 0])[0] += 1
        used_groups = {}
        for inst in listing.values():
            kinds[inst.getMaster().getName()][1] += 1
            used_groups.setdefault(spare_group(inst), []).append(inst.getMaster().getName())
        report.item("spare use", not listing_faults,
                    f"{len(listing)} of {cells} spares used in {len(used_groups)} groups ({listing_name}); "
                    f"{len(listing_faults)} faults")
        for text in listing_faults[:20]:
            report.detail(text)
        for master, (total, used) in sorted(kinds.items()):
            report.detail(f"{short_name(master):<16} {used:>4} used, {total - used:>4} left")
        for group, masters in sorted(used_groups.items()):
            counted = {}
            for master in masters:
                counted[master] = counted.get(master, 0) + 1
            report.detail(f"{group}: {len(masters)} used (" + ", ".join(f"{short_name(master)} {count}"
                          for master, count in sorted(counted.items())) + f"), {len(groups[group]) - len(masters)} left")
    report.item("spare reach", bool(centers) and not beyond,
                f"farthest register {farthest / dbu:.1f} um from a group ({far_name}); limit {reach / dbu:g} um, "
                f"{len(beyond)} beyond it")
    for text in beyond[:20]:
        report.detail(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent.parent / "flow" / "config.mk"))
    parser.add_argument("--spares-used", metavar="FILE", help="spares that a metal fix used (instance,master,group,function)")
    args = parser.parse_args()

    settings = read_config(args.config)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        raise SystemExit(f"FAIL  database: {args.odb} could not be read")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    grid = tech.getManufacturingGrid()
    die, core = block.getDieArea(), block.getCoreArea()
    report = Report()
    print(f"database {args.odb}, config {args.config}")
    spares_used = (*read_listing(args.spares_used, block), Path(args.spares_used).name) if args.spares_used else None

    # Outline
    width, height = die.dx(), die.dy()
    report.item("die ratio", abs(width - 4 * height) <= grid,
                f"{width / dbu:.3f} x {height / dbu:.3f} um, {width / height:.5f}:1 (4.00 within {grid / dbu:g} um)")
    north, south = die.yMax() - core.yMax(), core.yMin() - die.yMin()
    west, east = core.xMin() - die.xMin(), die.xMax() - core.xMax()
    report.item("core margins", north == south and west == east and west == 4 * north,
                f"north {north / dbu:g}, south {south / dbu:g}, west {west / dbu:g}, east {east / dbu:g} um (east and west four times north and south)")

    # Utilization: standard cells, taps and macros over the core
    cell_area = macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += size
        elif master.getType() in ("CORE", "CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL") \
                and not master.isFiller():
            cell_area += size
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = float(setting(settings, "FHTX_UTILIZATION_MIN")), float(setting(settings, "FHTX_UTILIZATION_MAX"))
    report.item("utilization", low <= utilization <= high,
                f"{utilization:.2f}% ({cell_area / dbu ** 2:.0f} um2 cells and taps, {macro_area / dbu ** 2:.0f} um2 macros, "
                f"core {core_area / dbu ** 2:.0f} um2; band {low:g} to {high:g}%)")

    # Macros: keep-outs and planned orientation and band
    halo_x = round(float(setting(settings, "MACRO_ROWS_HALO_X")) * dbu)
    halo_y = round(float(setting(settings, "MACRO_ROWS_HALO_Y")) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [row.getBBox() for row in block.getRows()]
    intruders, wrong, unplanned = [], [], []
    middle = (core.yMin() + core.yMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        near = [row for row in rows if row.xMin() < box.xMax() + halo_x and box.xMin() - halo_x < row.xMax()
                and row.yMin() < box.yMax() + halo_y and box.yMin() - halo_y < row.yMax()]
        if near:
            intruders.append(inst.getName())
        plan = [entry for entry in MACRO_PLAN if re.search(entry[0], inst.getName()) and entry[1] == inst.getMaster().getName()]
        if not plan:
            unplanned.append(inst.getName())
            continue
        band = "north" if (box.yMin() + box.yMax()) / 2 > middle else "south"
        if inst.getOrient() != plan[0][2] or band != plan[0][3]:
            wrong.append(f"{inst.getName()} {inst.getOrient()} {band} (planned {plan[0][2]} {plan[0][3]})")
    report.item("macro keep-outs", bool(macros) and not intruders,
                f"{len(macros)} macros, rows kept {halo_x / dbu:g} um east-west and {halo_y / dbu:g} um north-south; "
                f"{len(intruders)} with rows inside")
    for name in intruders:
        report.detail(f"rows inside the keep-out of {name}")
    planned = sum(1 for entry in MACRO_PLAN for inst in macros if re.search(entry[0], inst.getName()))
    report.item("macro orientation", len(macros) == 10 and not wrong and not unplanned and planned == 10,
                f"{len(macros) - len(wrong) - len(unplanned)} of 10 planned macros turned and banded as planned")
    for text in wrong + [f"{name} is not in the plan" for name in unplanned]:
        report.detail(text)

    # Ports on their edges
    misplaced, counted = [], {}
    signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal_ports:
        name = bterm.getName()
        planned_edge = next((edge for pattern, edge in PORT_EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        box = bterm.getBBox()
        placed = bterm.getFirstPinPlacementStatus() not in ("NONE", "UNPLACED")
        edge = edge_of(box, die) if placed else "unplaced"
        counted[edge] = counted.get(edge, 0) + 1
        if edge != planned_edge:
            misplaced.append(f"{name} on {edge} (planned {planned_edge})")
    report.item("pin edges", not misplaced,
                ", ".join(f"{count} {edge}" for edge, count in sorted(counted.items())) + f"; {len(misplaced)} misplaced")
    for text in misplaced[:20]:
        report.detail(text)

    # Routing layers for signals
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    allowed = setting(settings, "MAX_ROUTING_LAYER")
    layer = tech.findLayer(allowed)
    high_pins = [bterm.getName() for bterm in signal_ports for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > top]
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT) \
                    and decoder.getLayer().getRoutingLevel() > top:
                high_wires.append(net.getName())
                break
    report.item("signal layers", layer is not None and layer.getRoutingLevel() <= top and not high_pins and not high_wires,
                f"MAX_ROUTING_LAYER {allowed} (at most {TOP_SIGNAL_LAYER}); {len(high_pins)} ports and {len(high_wires)} signal nets above it")

    # Scan chains
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    synchronizers = {inst.getId() for inst in flops if is_synchronizer(inst)}
    twins, originals = {}, {}
    for inst in flops:
        match = re.match(r"(.*)_clone_\d+$", inst.getName())
        original = block.findInst(match.group(1)) if match else None
        if original is not None:
            twins.setdefault(original.getId(), []).append(inst)
            originals[inst.getId()] = original
    # Spare flops in use, each behind the flop or port that decides its D while shifting
    spares = {inst.getId() for inst in flops if spare_group(inst)}
    in_use = [inst for inst in flops if inst.getId() in spares and not tied(inst)]
    selected, unselected = {}, {}
    cone = ShiftCone(block) if in_use else None
    for inst in in_use:
        data = inst.findITerm("D")
        try:
            found, reason = cone.select(data.getNet()) if data is not None and data.getNet() is not None \
                else (None, "is open")
        except CheckError as error:
            found, reason = None, f"cannot be evaluated ({error})"
        if found:
            selected.setdefault(found[0], []).append(inst)
        else:
            unselected[inst.getId()] = reason

    on_chain, lengths, faults = {}, [], []
    for chain in range(CHAINS):
        members, broken = trace_chain(block, chain, originals, twins, selected)
        lengths.append(len(members))
        if broken:
            faults.append(f"chain {chain} {broken}")
        for inst in members:
            if inst.getId() in on_chain:
                faults.append(f"{inst.getName()} is on chains {on_chain[inst.getId()]} and {chain}")
            on_chain[inst.getId()] = chain
            if inst.getId() in synchronizers:
                faults.append(f"synchronizer flop {inst.getName()} is on chain {chain}")
            clock = clock_port(inst)
            if clock != CLOCK_OF_CHAIN[chain]:
                faults.append(f"{inst.getName()} on chain {chain} is clocked from {clock}, not {CLOCK_OF_CHAIN[chain]}")
    # A clone from the fanout repair takes its scan input from the same flop as its original, or
    # from a clone of that flop, so it shifts the same bits without being on the chain.
    clones = set()
    for inst in flops:
        original = originals.get(inst.getId())
        if original is None or original.getId() not in on_chain:
            continue
        source = shift_source(inst, originals)
        if source is None or source != shift_source(original, originals):
            faults.append(f"clone {inst.getName()} does not share the scan input of {original.getName()}")
        clones.add(inst.getId())
    idle = spares - {inst.getId() for inst in in_use}
    left_out = [inst for inst in flops
                if inst.getId() not in on_chain and inst.getId() not in synchronizers and inst.getId() not in clones
                and inst.getId() not in idle]

    # Chains 0 to 6 are balanced in scan flops, and the spare flops of a fix come on top
    stitched = [0] * CHAINS
    for inst_id, chain in on_chain.items():
        stitched[chain] += inst_id in spares
    main = [length - extra for length, extra in zip(lengths[:7], stitched)]
    if max(main) - min(main) > 1:
        faults.append(f"chains 0 to 6 are unequal: {main}")
    if min(lengths) == 0:
        faults.append("a chain is missing")
    if in_use:
        spare_text = (f"{len(idle)} unused spare flops off them; {sum(stitched)} of {len(in_use)} spare flops in use "
                      f"on chains ({', '.join(f'chain {chain} {count}' for chain, count in enumerate(stitched) if count)})")
    else:
        spare_text = f"{len(spares)} spare flops off them"
    report.item("scan chains", not faults and not left_out,
                f"lengths {lengths}; {len(on_chain) - sum(stitched)} scan flops on chains, {len(clones)} clones beside them, "
                f"{len(synchronizers)} synchronizer flops and {spare_text}, "
                f"{len(left_out) - sum(1 for inst in left_out if inst.getId() in spares)} other flops left out")
    on_no_chain = [f"{inst.getName()} is on no chain" + (f" (its D {unselected[inst.getId()]})"
                                                          if inst.getId() in unselected else "")
                   for inst in left_out]
    for text in faults[:20] + on_no_chain[:20]:
        report.detail(text)

    check_spares(block, settings, report, spares_used)

    print(f"{'FAIL' if report.failed else 'PASS'}  floorplan check ({len(report.failed)} items failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
