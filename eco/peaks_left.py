#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
# PEAKS_LEFT from spare cells on release 1.1's database (specification, Spare cells)
import argparse
import csv
import itertools
import os
import random
import json
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from load_design import CheckError, load_parasitics, open_design, plain_name, run, tcl  # noqa: E402
from openroad import Design, Tech  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_c\d+$")
SPARE_NET = re.compile(r"^spare_g\d+_")
KINDS = {
    "NAND2": ["NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_SL"],
    "NOR2": ["NOR2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_SL"],
    "INV": ["INVx2_ASAP7_75t_L", "INVx1_ASAP7_75t_SL"],
    "INV2": ["INVx2_ASAP7_75t_L"],
    "XOR2": ["XOR2x2_ASAP7_75t_L"],
    "XNOR2": ["XNOR2x2_ASAP7_75t_L"],
    "AOI21": ["AOI21x1_ASAP7_75t_L"],
    "OAI21": ["OAI21x1_ASAP7_75t_L"],
    "AOI22": ["AOI22x1_ASAP7_75t_L"],
    "AO22": ["AO22x1_ASAP7_75t_L"],
    "BUF": ["BUFx2_ASAP7_75t_L"],
    "DFF": ["DFFHQNx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L"],
}
FUNCTIONS = {
    "NAND2": lambda p: not (p["A"] and p["B"]),
    "NOR2": lambda p: not (p["A"] or p["B"]),
    "INV": lambda p: not p["A"],
    "INV2": lambda p: not p["A"],
    "XOR2": lambda p: p["A"] != p["B"],
    "XNOR2": lambda p: p["A"] == p["B"],
    "AOI21": lambda p: not ((p["A1"] and p["A2"]) or p["B"]),
    "OAI21": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "AOI22": lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"])),
    "AO22": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
    "BUF": lambda p: p["A"],
}
OUTPUT = {"DFF": "QN"}
# A link through a select holds about 23 ps at FF with equal clocks; a receiver clocked up to
# 10 ps after its launch keeps 13 ps against the 6 ps goal.
LINK_LATE_NS = 0.010
# The counter's gates take an SLVT spare up to this many um further away than an LVT one
SLVT_BIAS = 8


class Signal:
    """A net of the fix: an existing net, a branch of a buffer tree, or a new net."""

    def __init__(self, name, net=None, tree=None):
        self.name = name
        self.net = net
        self.tree = tree
        self.driver = None


class Gate:
    def __init__(self, kind, pins, output, label, clock=None):
        self.kind = kind
        self.pins = pins
        self.output = output
        self.label = label
        self.clock = clock
        self.inst = None
        output.driver = self


class Fix:
    def __init__(self):
        self.gates = []
        self.count = itertools.count()

    def gate(self, kind, label, **pins):
        output = Signal(f"eco_peaks_left_{next(self.count)}")
        self.gates.append(Gate(kind, pins, output, label))
        return output

    def flop(self, label, clock, net_name):
        output = Signal(net_name)
        gate = Gate("DFF", {"D": None}, output, label, clock)
        self.gates.append(gate)
        return gate

    def nand(self, a, b, label):
        return self.gate("NAND2", label, A=a, B=b)

    def nor(self, a, b, label):
        return self.gate("NOR2", label, A=a, B=b)

    def inv(self, a, label):
        return self.gate("INV", label, A=a)


def bus_name(name, bit):
    return f"{name}\\[{bit}\\]"


def prefix_and(fix, leaves):
    """Signals of AND(leaves[0..i]) for i = 1 .. len - 1, each in the polarity that it reaches
    first, as (signal, True for the AND itself or False for its inverse)."""
    depth_memo = {}

    def split(lo, hi):
        return lo + (1 << ((hi - lo - 1).bit_length() - 1))

    def direct(lo, hi, positive):
        if hi - lo == 1:
            return 0 if positive == leaves[lo][1] else None
        m = split(lo, hi)
        return 1 + max(depth(lo, m, not positive), depth(m, hi, not positive))

    def depth(lo, hi, positive):
        key = (lo, hi, positive)
        if key not in depth_memo:
            options = [d for d in (direct(lo, hi, positive),) if d is not None]
            other = direct(lo, hi, not positive)
            if other is not None:
                options.append(other + 1)
            depth_memo[key] = min(options)
        return depth_memo[key]

    built = {}

    def build_node(lo, hi, positive):
        key = (lo, hi, positive)
        if key in built:
            return built[key]
        own = direct(lo, hi, positive)
        if own is not None and own == depth(lo, hi, positive):
            if hi - lo == 1:
                signal = leaves[lo][0]
            else:
                m = split(lo, hi)
                a = build_node(lo, m, not positive)
                b = build_node(m, hi, not positive)
                signal = fix.nor(a, b, "count prefix") if positive else fix.nand(a, b, "count prefix")
        else:
            signal = fix.inv(build_node(lo, hi, not positive), "count prefix")
        built[key] = signal
        return signal

    # The two bits of a pair share a group, which has one XOR2 and one XNOR2, so their toggles
    # come in opposite polarities, the pair's deeper one in the polarity that it reaches first.
    wanted = {}
    for first in range(0, len(leaves), 2):
        pair = [first + 1, first + 2]
        options = []
        for polarity in (True, False):
            depths = [depth(0, pair[0], polarity), depth(0, pair[1], not polarity)]
            options.append((max(depths), sum(depths), polarity))
        _, _, polarity = min(options)
        wanted[pair[0]], wanted[pair[1]] = polarity, not polarity
    toggles = []
    for i in range(1, len(leaves) + 1):
        positive = wanted[i]
        toggles.append((build_node(0, i, positive), positive, depth(0, i, positive)))
    return toggles


def split_fanout(fix, limit=4):
    """A gate output with more than `limit` gate loads gets copies of its gate, each taking a
    share of the loads, since every spare is an x1 or x2 cell."""
    changed = True
    while changed:
        changed = False
        readers = {}
        for gate in fix.gates:
            for pin, signal in gate.pins.items():
                if signal is not None and signal.driver is not None and signal.driver.kind != "DFF":
                    readers.setdefault(id(signal), []).append((gate, pin, signal))
        for entries in readers.values():
            if len(entries) <= limit:
                continue
            signal = entries[0][2]
            gate = signal.driver
            copies = (len(entries) + limit - 1) // limit
            for index in range(1, copies):
                copy = fix.gate(gate.kind, gate.label + " copy", **gate.pins)
                for reader, pin, _ in entries[index::copies]:
                    reader.pins[pin] = copy
            changed = True
            break


# Existing nets

def find_register(block, rtl_name):
    """The register instance of an RTL name such as u_regs.index_q[0]; clones are not taken."""
    for inst in block.getInsts():
        name = plain_name(inst.getName())
        if name.split("$")[0] == rtl_name and "_clone_" not in name:
            return inst
    raise CheckError(f"no register {rtl_name} in the database")


def register_inverted(block, rtl_name):
    """The QN net of a register, which carries the register's value inverted."""
    inst = find_register(block, rtl_name)
    net = inst.findITerm("QN").getNet()
    if net is None:
        raise CheckError(f"{rtl_name}: QN has no net")
    return Signal(f"~{rtl_name}", net=net)


def buffer_tree(design, root):
    """Nets of a buffer tree from its root, each with its polarity against the root."""
    nets = [(root, True)]
    index = 0
    while index < len(nets):
        net, polarity = nets[index]
        index += 1
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            if not (design.isBuffer(master) or design.isInverter(master)):
                continue
            output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()]
            if not output or output[0].getNet() is None:
                continue
            nets.append((output[0].getNet(), polarity != design.isInverter(master)))
    return nets


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def net_points(net):
    return [center(iterm.getInst()) for iterm in net.getITerms()]


# Logic of the fix

def build(block, fix):
    reg = lambda name: register_inverted(block, name)
    rst = Signal("rst", tree="rst")
    scan_en = Signal("scan_en", tree="scan_en")
    hreset = fix.inv(Signal("hresetn", tree="hresetn"), "host reset")

    # Increment: a commit decision at the pass limit with a peak flagged
    ne = [fix.gate("XOR2", "pass compare", A=reg(f"u_sequencer.read_pass_q[{k}]"),
                   B=reg(f"u_sequencer.pass_limit_q[{k}]")) for k in (0, 1)]
    eq2 = fix.gate("XNOR2", "pass compare", A=reg("u_sequencer.read_pass_q[2]"),
                   B=reg("u_sequencer.pass_limit_q[2]"))
    eq01 = fix.nor(ne[0], ne[1], "pass compare")
    decide = fix.nor(reg("u_lane0.valid_s4_q"), reg("u_lane0.tag_s4_q[1]"), "decision")
    flag_or_lane0 = fix.nand(reg("u_sequencer.peak_flag_q"), reg("u_lane0.peak_s4_q"), "peak")
    peak = fix.nand(fix.inv(flag_or_lane0, "peak"), reg("u_lane1.peak_s4_q"), "peak")
    decide_peak_n = fix.nand(decide, peak, "increment")
    at_limit_n = fix.nand(eq01, eq2, "increment")
    increment_next = fix.nor(decide_peak_n, at_limit_n, "increment")
    increment = fix.flop("u_sequencer.peaks_left_increment_q", "clk", "u_sequencer.peaks_left_increment_q_n")

    counter = [fix.flop(f"u_sequencer.peaks_left_q[{i}]", "clk", bus_name("u_sequencer.peaks_left_q_n", i))
               for i in range(16)]
    held = [fix.flop(f"u_snapshot.held_q[{80 + i}]", "clk", bus_name("u_snapshot.held_q_n", 80 + i))
            for i in range(16)]
    host = [fix.flop(f"u_snapshot.host_counters_q[{80 + i}]", "hclk",
                     bus_name("u_snapshot.host_counters_q_n", 80 + i)) for i in range(16)]
    count_n = [flop.output for flop in counter]

    # Each bit toggles on the AND of the increment and every bit below it. The ANDs form a prefix
    # tree over aligned blocks of powers of two, four or five gates deep, with the registered
    # increment as its first leaf.
    # The tree reads the counter bits through INVx2, so that each x1 QN drives only its own sum,
    # select and held copy.
    leaves = [(increment.output, False)] + [(fix.gate("INV2", "count prefix", A=bit), True) for bit in count_n[:15]]
    toggles = prefix_and(fix, leaves)

    # Sum, synchronous reset and scan select of each bit. Like every register of the synthesized
    # netlist, a new flop holds its register's value, so its QN carries the value inverted and
    # equivalence pairs it with its register.
    enable = {}

    def functional_enable(label):
        if label not in enable:
            enable[label] = fix.nor(rst, scan_en, "count enable")
        return enable[label]

    increment.function = ("AO22", functional_enable("increment"), increment_next)
    for i, flop in enumerate(counter):
        toggle, positive, _ = toggles[i]
        kind = "XNOR2" if positive else "XOR2"
        total = fix.gate(kind, f"sum {i}", A=count_n[i], B=toggle)
        flop.function = ("AO22", functional_enable(i // 2), total)

    # Held copies: loaded when the synchronized request differs from the acknowledge
    toggled_n = fix.gate("XNOR2", "snapshot load", A=reg("u_snapshot.u_request_sync.sync_s2_q"),
                         B=reg("u_snapshot.acknowledge_q"))
    linked_n = fix.inv(fix.nor(reg("u_link.engine_up_q"), rst, "snapshot load"), "snapshot load")
    load = fix.nor(toggled_n, linked_n, "snapshot load")
    for pair in range(8):
        load_n = fix.inv(load, f"held load {pair}")
        take = fix.nor(load_n, scan_en, f"held load {pair}")
        keep = fix.nor(load, scan_en, f"held keep {pair}")
        for i in (2 * pair, 2 * pair + 1):
            held[i].function = ("MUX", take, count_n[i], keep, held[i].output)

    # Host copies: loaded when the answer arrives, cleared by hresetn
    answer_equal = fix.gate("XNOR2", "answer", A=reg("u_snapshot.u_acknowledge_sync.sync_s2_q"),
                            B=reg("u_snapshot.request_q"))
    linked_sent = fix.nor(reg("u_link.host_link_q"), reg("u_snapshot.sent_q"), "answer")
    answered_once = fix.nand(answer_equal, linked_sent, "answer")
    answered = fix.gate("INV2", "answer", A=answered_once)
    answered_n = fix.gate("INV2", "answer", A=answered)
    for pair in range(8):
        running_n = fix.inv(fix.nor(hreset, scan_en, f"host {pair}"), f"host {pair}")
        for i in (2 * pair, 2 * pair + 1):
            # The held copies sit by the counter, far from the register port, so each drives
            # the crossing through a buffer of its own rather than from its x1 QN.
            crossing = fix.gate("BUF", f"held {i} to port", A=held[i].output)
            host[i].function = ("MUX_CLEAR", answered, crossing, answered_n, host[i].output, running_n)

    # Read of 0x054 in a data phase: access_q, !write_q and index_q = 0x015
    index = {k: reg(f"u_regs.index_q[{k}]") for k in range(10)}
    ones = [index[k] for k in (1, 3, 5, 6, 7, 8, 9)] + [reg("u_regs.write_q")]
    zeros = [index[0], index[2], index[4], reg("u_regs.access_q")]
    level = [fix.nand(ones[k], ones[k + 1], "read decode") for k in range(0, 8, 2)]
    level += [fix.nor(zeros[0], zeros[1], "read decode"), fix.nor(zeros[2], zeros[3], "read decode")]
    low_n = fix.nor(level[0], level[1], "read decode")
    high_n = fix.nor(level[2], level[3], "read decode")
    ones_n = fix.nand(low_n, high_n, "read decode")
    zero_n = fix.nand(level[4], level[5], "read decode")
    select_n = fix.inv(fix.nor(ones_n, zero_n, "read decode"), "read decode")
    reads = []
    for i in range(16):
        port = block.findBTerm(f"hrdata[{i}]")
        drivers = [iterm for iterm in port.getNet().getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            raise CheckError(f"hrdata[{i}] is not driven by a port buffer")
        buffer_input = drivers[0].getInst().findITerm("A")
        old = Signal(f"hrdata {i} before", net=buffer_input.getNet())
        merged = fix.gate("OAI21", f"read {i}", A1=select_n, A2=host[i].output, B=fix.inv(old, f"read {i}"))
        reads.append((i, old, merged, buffer_input))
    return increment, counter, held, host, reads, scan_en


def expand_selects(fix, flops, scan_en):
    """Scan select in front of each new flop's D; the scan input is filled in by the stitch."""
    for flop in flops:
        kind, *terms = flop.function
        scan_in = Signal(f"si {flop.label}")
        # Functional value when enabled, else 0, and the scan input while shifting
        if kind == "AO22":
            enable, total = terms
            data = fix.gate("AO22", f"{flop.label} select", A1=enable, A2=total, B1=scan_en, B2=scan_in)
            flop.scan_inverts = False
            flop.scan_gate, flop.scan_pin = data.driver, "B2"
        # Take or keep, from inverted values: the AO22 gives the next value inverted
        elif kind == "MUX":
            take, value_n, keep, own_n = terms
            merged_n = fix.gate("AO22", f"{flop.label} select", A1=take, A2=value_n, B1=keep, B2=own_n)
            data = fix.gate("AOI21", f"{flop.label} select", A1=scan_en, A2=scan_in, B=merged_n)
            data.driver.alternative = ("AOI22", {"A1": scan_en, "A2": scan_in, "B1": merged_n, "B2": merged_n})
            flop.scan_inverts = True
            flop.scan_gate, flop.scan_pin = data.driver, "A2"
        # The same with a clear: running_n is high in reset and while shifting, and the NAND2
        # passes the scan input when shifting
        else:
            take, value_n, keep, own_n, running_n = terms
            merged_n = fix.gate("AO22", f"{flop.label} select", A1=take, A2=value_n, B1=keep, B2=own_n)
            shift_n = fix.nand(scan_en, scan_in, f"{flop.label} select")
            data = fix.gate("OAI21", f"{flop.label} select", A1=merged_n, A2=running_n, B=shift_n)
            flop.scan_inverts = False
            flop.scan_gate, flop.scan_pin = shift_n.driver, "B"
        flop.pins["D"] = data


# Self-test of the logic against the RTL's next state, before anything is placed

def simulate(fix, values):
    cache = {}

    def value(signal):
        if signal.name in values:
            return values[signal.name]
        if signal.name in cache:
            return cache[signal.name]
        gate = signal.driver
        if gate is None:
            raise CheckError(f"signal {signal.name} has no value and no driver")
        if gate.kind == "DFF":
            raise CheckError(f"flop {gate.label} has no present value")
        pins = {pin: value(s) for pin, s in gate.pins.items()}
        cache[signal.name] = FUNCTIONS[gate.kind](pins)
        return cache[signal.name]

    return value


def self_test(fix, increment, counter, held, host, reads, trials=4000):
    rng = random.Random(1)
    for _ in range(trials):
        v = {}
        regs = {}
        for name in ["u_lane0.valid_s4_q", "u_lane0.tag_s4_q[1]", "u_sequencer.peak_flag_q",
                     "u_lane0.peak_s4_q", "u_lane1.peak_s4_q", "u_snapshot.u_request_sync.sync_s2_q",
                     "u_snapshot.acknowledge_q", "u_link.engine_up_q", "u_snapshot.u_acknowledge_sync.sync_s2_q",
                     "u_snapshot.request_q", "u_link.host_link_q", "u_snapshot.sent_q", "u_regs.write_q",
                     "u_regs.access_q"] + [f"u_sequencer.read_pass_q[{k}]" for k in range(3)] + \
                [f"u_sequencer.pass_limit_q[{k}]" for k in range(3)] + [f"u_regs.index_q[{k}]" for k in range(10)]:
            regs[name] = rng.random() < 0.5
        if rng.random() < 0.5:
            for k in range(3):
                regs[f"u_sequencer.read_pass_q[{k}]"] = regs[f"u_sequencer.pass_limit_q[{k}]"]
        if rng.random() < 0.3:
            for k, bit in enumerate([1, 0, 1, 0, 1, 0, 0, 0, 0, 0]):
                regs[f"u_regs.index_q[{k}]"] = bool(bit)
            regs["u_regs.access_q"], regs["u_regs.write_q"] = True, False
        for name, bit in regs.items():
            v[f"~{name}"] = not bit
        count = rng.getrandbits(16) if rng.random() < 0.5 else (1 << rng.randrange(17)) - 1
        count &= 0xFFFF
        held_value, host_value = rng.getrandbits(16), rng.getrandbits(16)
        increment_value = rng.random() < 0.5
        # A new flop's QN is its register's value inverted
        v[increment.output.name] = not increment_value
        for i in range(16):
            v[counter[i].output.name] = not count >> i & 1
            v[held[i].output.name] = not held_value >> i & 1
            v[host[i].output.name] = not host_value >> i & 1
        rst, hreset, scan = rng.random() < 0.2, rng.random() < 0.2, rng.random() < 0.2
        v["rst"], v["hresetn"], v["scan_en"] = rst, not hreset, scan
        scan_in = {}
        for flop in [increment] + counter + held + host:
            scan_in[flop.label] = rng.random() < 0.5
            v[f"si {flop.label}"] = scan_in[flop.label]
        value = simulate(fix, v)

        # RTL next state
        decide = regs["u_lane0.valid_s4_q"] and regs["u_lane0.tag_s4_q[1]"]
        peak = regs["u_sequencer.peak_flag_q"] or regs["u_lane0.peak_s4_q"] or regs["u_lane1.peak_s4_q"]
        at_limit = all(regs[f"u_sequencer.read_pass_q[{k}]"] == regs[f"u_sequencer.pass_limit_q[{k}]"]
                       for k in range(3))
        next_count = 0 if rst else (count + increment_value) & 0xFFFF
        next_increment = int(not rst and decide and peak and at_limit)
        load = (not rst and regs["u_link.engine_up_q"]
                and regs["u_snapshot.u_request_sync.sync_s2_q"] != regs["u_snapshot.acknowledge_q"])
        next_held = count if load else held_value
        answered = (regs["u_link.host_link_q"] and regs["u_snapshot.sent_q"]
                    and regs["u_snapshot.u_acknowledge_sync.sync_s2_q"] == regs["u_snapshot.request_q"])
        next_host = 0 if hreset else (held_value if answered else host_value)
        index = sum(regs[f"u_regs.index_q[{k}]"] << k for k in range(10))
        select = regs["u_regs.access_q"] and not regs["u_regs.write_q"] and index == 0x015

        for flops, word in (([increment], next_increment), (counter, next_count), (held, next_held),
                            (host, next_host)):
            for i, flop in enumerate(flops):
                if scan:
                    expected = scan_in[flop.label] != flop.scan_inverts
                else:
                    expected = bool(word >> i & 1)
                if value(flop.pins["D"]) != expected:
                    raise CheckError(f"self-test: {flop.label} takes the wrong value")
        old_values = rng.getrandbits(16)
        for i, old, merged, _ in reads:
            v[old.name] = bool(old_values >> i & 1)
        for i, old, merged, _ in reads:
            if value(merged) != bool((old_values >> i & 1) or (select and host_value >> i & 1)):
                raise CheckError(f"self-test: read bit {i} is wrong")
    return trials


# Spares

def spare_inventory(block):
    spares = []
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        inputs = [i for i in inst.getITerms() if i.getMTerm().getIoType() == "INPUT"
                  and i.getMTerm().getSigType() not in ("POWER", "GROUND")]
        outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
        master = inst.getMaster().getName()
        if master.startswith("TIE"):
            continue
        tied = all(i.getNet() is not None and i.getNet().getName().startswith(f"spare_g{match.group(1)}_")
                   for i in inputs if i.getMTerm().getName() != "CLK")
        if not tied or any(o.getNet() is not None for o in outputs):
            raise CheckError(f"spare {inst.getName()} is already in use")
        clock = None
        if master.startswith("DFF"):
            clock = clock_port(inst)
        spares.append({"inst": inst, "name": inst.getName(), "master": master, "group": int(match.group(1)),
                       "at": center(inst), "clock": clock})
    return spares


def pin_rects(inst, mterm, layer_name):
    """Shapes of a pin of an instance on one layer, in database units."""
    ox, oy = inst.getOrigin()
    orient = inst.getOrient()
    sx, sy = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[orient]
    rects = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() != layer_name:
                continue
            xs = sorted((ox + sx * box.xMin(), ox + sx * box.xMax()))
            ys = sorted((oy + sy * box.yMin(), oy + sy * box.yMax()))
            rects.append((xs[0], ys[0], xs[1], ys[1]))
    return rects


def wire_boxes(wire, layers):
    """Boxes of a routed wire on the named layers (segments and the metal and cut boxes of vias)."""
    boxes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                layer = item.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    boxes.append((layer.getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return boxes


# The router reaches a cell's M1 pin at one preferred access point, where a V1 and its M2 landing
# go. Another net's M2 or V1 on the same M2 track within this many nm of the point takes it (the
# landing reaches 14 nm either side, and M2 spacing is 18 nm).
ACCESS_REACH = 32
# A wire is looked for within this many nm of its pins' bounding box. A wire that strays further
# is not seen by this pass; the router's own check then stops the ECO.
DETOUR = 3000


def access_points(start, folder, threads):
    """The router's preferred access point of every signal pin of every spare, in a session of its
    own, with each open output joined to a net of its own so that the router gives it a point:
    {instance: {pin: [(x, y), ...]}}. The start database is not written."""
    path = os.path.join(folder, "access_points.json")
    if os.path.exists(path):
        os.remove(path)
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
               "--access-points", start, "--results", folder, "--threads", str(threads)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        sys.stdout.write(result.stdout[-4000:])
        raise CheckError(f"the access-point session failed (exit {result.returncode})")
    with open(path) as file:
        return json.load(file)


def access_points_session(start, folder, threads):
    tech = Tech()
    design = Design(tech)
    tcl(design, f"read_db {{{start}}}")
    block = design.getBlock()
    spares = spare_inventory(block)
    for spare in spares:
        inst = spare["inst"]
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is None:
                iterm.connect(odb.dbNet.create(block, f"eco_access_{inst.getName()}_{iterm.getMTerm().getName()}"))
    tcl(design, f"set_thread_count {threads}; set_routing_layers -signal M2-M7; pin_access")
    points = {}
    for spare in spares:
        inst = spare["inst"]
        box = inst.getBBox()
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() == "CLK":
                continue
            pins[iterm.getMTerm().getName()] = [
                (box.xMin() + ap.getPoint()[0], box.yMin() + ap.getPoint()[1], ap.getLayer().getName())
                for ap in iterm.getPrefAccessPoints()]
        points[inst.getName()] = pins
    with open(os.path.join(folder, "access_points.json"), "w") as file:
        json.dump(points, file, indent=0, sort_keys=True)


def mark_blocked(block, spares, points, lines):
    """Marks the spares with a signal pin whose access point another net's held wiring takes, since
    the ECO's router may not move that wiring (release 1.1's trial failed on four such pins), and
    those with a pin that has no access point. The group's tie nets do not count: the ECO
    reroutes them."""
    margin = 200
    area = []
    for spare in spares:
        box = spare["inst"].getBBox()
        area.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    x_lo, y_lo = min(a[0] for a in area), min(a[1] for a in area)
    cell = 5000
    buckets = {}
    for index, a in enumerate(area):
        for bx in range((a[0] - x_lo) // cell, (a[2] - x_lo) // cell + 1):
            for by in range((a[1] - y_lo) // cell, (a[3] - y_lo) // cell + 1):
                buckets.setdefault((bx, by), []).append(index)
    near = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if SPARE_NET.match(net.getName()):
            continue
        # The wire lies within its pins' box widened by the detour allowance
        pins = [i.getBBox() for i in net.getITerms()] + [p.getBBox() for t in net.getBTerms() for p in t.getBPins()]
        if not pins:
            continue
        bx1 = min(b.xMin() for b in pins) - DETOUR
        by1 = min(b.yMin() for b in pins) - DETOUR
        bx2 = max(b.xMax() for b in pins) + DETOUR
        by2 = max(b.yMax() for b in pins) + DETOUR
        hits = set()
        for bx in range(max(0, (bx1 - x_lo) // cell), max(0, (bx2 - x_lo) // cell) + 1):
            for by in range(max(0, (by1 - y_lo) // cell), max(0, (by2 - y_lo) // cell) + 1):
                hits.update(buckets.get((bx, by), []))
        hits = [i for i in hits if bx1 <= area[i][2] and area[i][0] <= bx2
                and by1 <= area[i][3] and area[i][1] <= by2]
        if not hits:
            continue
        for layer, x1, y1, x2, y2 in wire_boxes(net.getWire(), ("M2", "V1")):
            for i in hits:
                a = area[i]
                if x1 <= a[2] and a[0] <= x2 and y1 <= a[3] and a[1] <= y2:
                    near.setdefault(i, []).append((net.getName(), x1, y1, x2, y2))
    counts = {"taken": 0, "none": 0}
    for index, spare in enumerate(spares):
        spare["blocked"] = None
        pins = points.get(spare["inst"].getName())
        if pins is None:
            raise CheckError(f"no access points were read for {spare['inst'].getName()}")
        for pin, aps in sorted(pins.items()):
            if not aps:
                spare["blocked"] = f"{pin} has no access point"
                counts["none"] += 1
                break
            for x, y, layer in aps:
                for name, x1, y1, x2, y2 in near.get(index, []):
                    if x1 <= x + ACCESS_REACH and x - ACCESS_REACH <= x2 and y1 < y + 9 and y - 9 < y2:
                        spare["blocked"] = f"{pin} access point ({x}, {y}) under {name}"
                        break
                if spare["blocked"]:
                    break
            if spare["blocked"]:
                counts["taken"] += 1
                break
    lines.append(f"pin access: {counts['taken']} of {len(spares)} spares have a pin whose access point other "
                 f"nets' wiring takes, {counts['none']} a pin without one; none of them is used")
    return [s for s in spares if s["blocked"]]


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(40):
        if net is None:
            return None
        if net.getBTerms():
            return next(iter(net.getBTerms())).getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        pin = "CLK" if driver.getMaster().getName().startswith("ICG") else "A"
        iterm = driver.findITerm(pin)
        net = iterm.getNet() if iterm else None
    return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def place_counter(counter, held, spares, target, taken):
    """Two counter bits in each of the eight clk groups nearest the sequencer, since a group has
    one XOR2 and one XNOR2 for the sums, and their two held bits in the nearest of the next eight,
    since a group has one AOI21 and one AOI22 for the selects. Bits run along x, so that each
    block of four bits takes two neighbouring groups."""
    groups = {}
    for spare in spares:
        if spare["clock"] == "clk" and spare["master"] in KINDS["DFF"] and id(spare) not in taken:
            groups.setdefault(spare["group"], []).append(spare)
    full = [g for g, flops in groups.items() if len(flops) >= 4]
    middle = {g: centroid(s["at"] for s in groups[g]) for g in full}
    nearest = sorted(full, key=lambda g: (distance(middle[g], target), g))[:16]
    if len(nearest) < 16:
        raise CheckError("fewer than sixteen clk spare groups with four free flops")
    chosen = sorted(nearest[:8], key=lambda g: (middle[g][0], middle[g][1]))
    beside = nearest[8:]
    for index, group in enumerate(chosen):
        flops = sorted(groups[group], key=lambda s: s["inst"].getName())[:2]
        copy = min(beside, key=lambda g: (distance(middle[g], middle[group]), g))
        beside.remove(copy)
        flops += sorted(groups[copy], key=lambda s: s["inst"].getName())[:2]
        for flop, spare in zip([counter[2 * index], counter[2 * index + 1], held[2 * index], held[2 * index + 1]], flops):
            flop.spare = spare
            taken.add(id(spare))


def place_flops(flops, spares, clock, target, taken):
    free = [s for s in spares if s["clock"] == clock and s["master"] in KINDS["DFF"] and id(s) not in taken]
    free.sort(key=lambda s: (distance(s["at"], target), s["inst"].getName()))
    if len(free) < len(flops):
        raise CheckError(f"only {len(free)} spare flops on {clock}")
    for flop, spare in zip(flops, free):
        flop.spare = spare
        taken.add(id(spare))


def signal_points(signal, trees):
    if signal.net is not None:
        return net_points(signal.net)
    if signal.tree is not None:
        return []
    gate = signal.driver
    return [gate.at] if getattr(gate, "at", None) else []


def place_gates(fix, spares, taken, dbu):
    """Each gate on a free spare of its kind near the pins that it connects, improved in passes."""
    readers = {}
    for gate in fix.gates:
        for signal in gate.pins.values():
            readers.setdefault(signal.name, []).append(gate)
    for gate in fix.gates:
        gate.at = gate.spare["at"] if gate.kind == "DFF" else None

    def wanted(gate):
        points = []
        for signal in gate.pins.values():
            if signal.net is not None:
                points.append(centroid(net_points(signal.net)))
            elif signal.driver is not None and signal.driver.at is not None:
                points.append(signal.driver.at)
        for reader in readers.get(gate.output.name, []):
            if reader.at is not None:
                points.append(reader.at)
        return centroid(points) if points else None

    logic = [g for g in fix.gates if g.kind != "DFF"]
    for _ in range(30):
        for gate in logic:
            spot = wanted(gate)
            if spot is not None:
                gate.at = spot
    by_kind = {}
    for spare in spares:
        for kind, masters in KINDS.items():
            if spare["master"] in masters and id(spare) not in taken:
                by_kind.setdefault(kind, []).append(spare)
    used = set()
    for gate in sorted(logic, key=lambda g: g.label):
        gate.spare = None
    # A gate with an alternative (an AOI22 with both B inputs on one net for an AOI21) takes
    # whichever kind lies nearer.
    for gate in logic:
        gate.forms = [(gate.kind, dict(gate.pins))]
        if getattr(gate, "alternative", None):
            gate.forms.append(gate.alternative)
    # A flop's select gates first and beside the flop, so that each flop gets the select kinds of
    # its own group
    flop_at = {f"{g.label} select": g.at for g in fix.gates if g.kind == "DFF"}
    for index, gate in enumerate(g for g in fix.gates if g.kind == "DFF" and g.label.startswith("u_snapshot.held_q")):
        flop_at[f"held {index} to port"] = gate.at
    order = sorted(logic, key=lambda g: (g.label not in flop_at, g.label))
    for rounds in range(4):
        for gate in order:
            spot = flop_at.get(gate.label) or wanted(gate) or gate.at
            candidates = [(s, kind, pins) for kind, pins in gate.forms for s in by_kind.get(kind, [])
                          if id(s) not in used or s is gate.spare]
            if not candidates:
                raise CheckError(f"no spare {gate.kind} left for {gate.label}")
            fast = gate.label.startswith(("count prefix", "sum", "u_sequencer.peaks_left_q"))
            best, kind, pins = min(candidates, key=lambda c: (
                distance(c[0]["at"], spot) - (SLVT_BIAS * dbu if fast and c[0]["master"].endswith("_SL") else 0),
                c[0]["inst"].getName()))
            if gate.spare is not None:
                used.discard(id(gate.spare))
            gate.spare = best
            gate.kind = kind
            gate.pins.clear()
            gate.pins.update(pins)
            used.add(id(best))
            gate.at = best["at"]
    taken.update(used)


# Scan chains

def chain_links(design, block, clock):
    """Links of the existing chains on a clock: (source net, SI iterm of the receiving scan flop)."""
    links = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        si = inst.findITerm("SI")
        if si.getNet() is None or clock_port(inst) != clock:
            continue
        links.append((si.getNet(), si))
    return links


def stitch(flops, links, arrival, label):
    """One segment through the new flops, in at the link nearest its first flop and out to that
    link's receiver, ordered so that no receiver is clocked much later than its launch."""
    # Latest clock first, so that every receiver inside the segment is clocked no later than its
    # launch; flops within LINK_LATE_NS of each other are taken nearest first.
    order = []
    rest = sorted(flops, key=lambda f: (-arrival[f.label], f.label))
    while rest:
        if not order:
            current = rest[0]
        else:
            last = order[-1]
            latest = max(arrival[f.label] for f in rest)
            fits = [f for f in rest if arrival[f.label] >= latest - LINK_LATE_NS
                    and arrival[f.label] - arrival[last.label] <= LINK_LATE_NS]
            current = min(fits or rest[:1], key=lambda f: (distance(f.spare["at"], last.spare["at"]), f.label))
        order.append(current)
        rest.remove(current)
    first, last = order[0], order[-1]

    def cost(link):
        source, si = link
        receiver = si.getInst()
        late = arrival[receiver.getName()] - arrival[last.label]
        return (max(0.0, late - LINK_LATE_NS) * 1e6 + distance(centroid(net_points(source)), first.spare["at"])
                + distance(center(receiver), last.spare["at"]))
    best = min(links, key=lambda link: (cost(link), link[1].getInst().getName()))
    return order, best


# Edits

def pin_arrival(design, inst_name):
    value = tcl(design, f"get_property [get_pins {{{inst_name}/CLK}}] arrival_max_rise").strip()
    try:
        return float(value) / 1000.0 if float(value) > 10 else float(value)
    except ValueError:
        raise CheckError(f"no clock arrival at {inst_name}/CLK: {value!r}")


def resolve_trees(design, block, fix):
    roots = {}
    roots["scan_en"] = block.findBTerm("scan_en").getNet()
    roots["hresetn"] = block.findBTerm("hresetn").getNet()
    reset_flop = find_register(block, "u_reset_sync.logic_reset_n_q")
    gates = [i.getInst() for i in reset_flop.findITerm("QN").getNet().getITerms()
             if not i.isOutputSignal() and not i.getInst().getMaster().getName().startswith(("SDF", "DFF"))]
    if len(gates) != 1 or not gates[0].getMaster().getName().startswith("OR2"):
        raise CheckError("cannot find the gate that drives the domain reset rst")
    roots["rst"] = [i for i in gates[0].getITerms() if i.isOutputSignal()][0].getNet()
    branches = {}
    for tree, root in roots.items():
        nets = [net for net, polarity in buffer_tree(design, root) if polarity and not net.getBTerms()]
        if not nets:
            raise CheckError(f"the {tree} tree has no branch to tap")
        branches[tree] = [(net, net_points(net)) for net in nets]
    for gate in fix.gates:
        for pin, signal in list(gate.pins.items()):
            if signal.tree is None:
                continue
            net = min(branches[signal.tree],
                      key=lambda entry: (min(distance(gate.at, p) for p in entry[1]), entry[0].getName()))[0]
            gate.pins[pin] = Signal(signal.name, net=net)


def apply(block, fix, changed):
    created = {}

    def net_of(signal):
        if signal.net is not None:
            changed[signal.net.getName()] = "tapped"
            return signal.net
        if signal.name not in created:
            if block.findNet(signal.name) is not None:
                raise CheckError(f"net {signal.name} exists already")
            created[signal.name] = odb.dbNet_create(block, signal.name)
            changed[signal.name] = "new"
        return created[signal.name]

    for gate in fix.gates:
        inst = gate.spare["inst"]
        inst.setDoNotTouch(False)
        for pin, signal in gate.pins.items():
            iterm = inst.findITerm(pin)
            old = iterm.getNet()
            if old is not None:
                changed[old.getName()] = "spare tie"
                old.setDoNotTouch(False)
                iterm.disconnect()
                old.setDoNotTouch(True)
            iterm.connect(net_of(signal))
        inst.findITerm(OUTPUT.get(gate.kind, "Y")).connect(net_of(gate.output))
    return created


def write_outputs(folder, fix, spares, changed, lines):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "spares_used.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "master", "group", "function"])
        for gate in sorted(fix.gates, key=lambda g: g.spare["name"]):
            writer.writerow([gate.spare["name"], gate.spare["master"], gate.spare["group"], gate.label])
    with open(os.path.join(folder, "nets.txt"), "w") as out:
        for name in sorted(changed):
            out.write(name + "\n")
    used = {}
    for gate in fix.gates:
        used[gate.spare["master"]] = used.get(gate.spare["master"], 0) + 1
    total = {}
    for spare in spares:
        total[spare["master"]] = total.get(spare["master"], 0) + 1
    groups = sorted({gate.spare["group"] for gate in fix.gates})
    lines.append(f"spares used: {len(fix.gates)} of {len(spares)} in {len(groups)} groups")
    lines.append(f"{'master':<26} {'used':>5} {'left':>5}")
    for master in sorted(total):
        lines.append(f"{master:<26} {used.get(master, 0):>5} {total[master] - used.get(master, 0):>5}")
    kinds = {}
    for kind in changed.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    lines.append(f"nets new or changed: {len(changed)} ("
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    with open(os.path.join(folder, "eco_report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", help="release 1.1's database")
    parser.add_argument("--sdc", help="functional constraints, for the clock arrivals")
    parser.add_argument("--out", help="database to write, its changed nets unrouted")
    parser.add_argument("--results", required=True, help="folder for the spare list, net list and report")
    parser.add_argument("--spef", help="parasitics of the start database, else extracted here")
    parser.add_argument("--threads", type=int, default=4, help="threads of the access-point session")
    parser.add_argument("--access-points", metavar="DB",
                        help="only write the spares' access points of DB to RESULTS/access_points.json")
    args = parser.parse_args()
    if args.access_points:
        access_points_session(args.access_points, args.results, args.threads)
        return
    if not (args.start and args.sdc and args.out):
        parser.error("--start, --sdc and --out are required")
    os.makedirs(args.results, exist_ok=True)

    design = open_design(args.start, corners=("FF",))
    block = design.getBlock()
    tcl(design, f"read_sdc {{{args.sdc}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    parasitics = load_parasitics(design, args.start, args.spef)
    tcl(design, "report_worst_slack -min > /dev/null")
    lines = [f"start {args.start}", f"clock arrivals at FF, parasitics {parasitics}"]

    fix = Fix()
    increment, counter, held, host, reads, scan_en = build(block, fix)
    expand_selects(fix, [increment] + counter + held + host, scan_en)
    split_fanout(fix)
    lines.append(f"self-test: {self_test(fix, increment, counter, held, host, reads)} random states, "
                 "every next state and read bit as the RTL gives it")

    spares = spare_inventory(block)
    blocked = mark_blocked(block, spares, access_points(args.start, args.results, args.threads), lines)
    for spare in blocked:
        lines.append(f"  not used: {spare['inst'].getName()} ({spare['blocked']})")
    taken = {id(s) for s in spares if s["blocked"]}
    sequencer = centroid(center(find_register(block, name)) for name in
                         ["u_sequencer.peak_flag_q", "u_sequencer.read_pass_q[0]", "u_lane0.valid_s4_q"])
    port = centroid(center(find_register(block, f"u_snapshot.host_counters_q[{i}]")) for i in range(80))
    place_counter(counter, held, spares, sequencer, taken)
    place_flops([increment], spares, "clk", centroid(f.spare["at"] for f in counter[:4]), taken)
    place_flops(host, spares, "hclk", port, taken)
    place_gates(fix, spares, taken, block.getDbUnitsPerMicron())

    # Scan segments, one for each clock
    arrival = {}
    for flop in [increment] + counter + held + host:
        arrival[flop.label] = pin_arrival(design, flop.spare["inst"].getName())
    for clock, flops in (("clk", [increment] + counter + held), ("hclk", host)):
        middle = centroid(f.spare["at"] for f in flops)
        links = [link for link in chain_links(design, block, clock)
                 if distance(center(link[1].getInst()), middle) < 120 * block.getDbUnitsPerMicron()]
        for _, si in links:
            arrival[si.getInst().getName()] = pin_arrival(design, si.getInst().getName())
        order, (source, si) = stitch(flops, links, arrival, clock)
        order[0].scan_gate.pins[order[0].scan_pin] = Signal(source.getName(), net=source)
        for before, flop in zip(order, order[1:]):
            flop.scan_gate.pins[flop.scan_pin] = before.output
        exit_net = Signal(f"eco_peaks_left_scan_{clock}")
        delay = Gate("BUF", {"A": order[-1].output}, exit_net, f"scan exit {clock}")
        free = [s for s in spares if s["master"] in KINDS["BUF"] and id(s) not in taken]
        spot = centroid([order[-1].spare["at"], center(si.getInst())])
        delay.spare = min(free, key=lambda s: (distance(s["at"], spot), s["inst"].getName()))
        delay.at = delay.spare["at"]
        taken.add(id(delay.spare))
        fix.gates.append(delay)
        late = (arrival[si.getInst().getName()] - arrival[order[-1].label]) * 1000
        lines.append(f"scan {clock}: {len(order)} flops in from {source.getName()}, out through "
                     f"{delay.spare['inst'].getName()} to {plain_name(si.getInst().getName())}/SI, "
                     f"receiver clocked {late:+.1f} ps after the last new flop at FF")
        inner = max((arrival[b.label] - arrival[a.label]) * 1000 for a, b in zip(order, order[1:]))
        lines.append(f"scan {clock}: latest receiver inside the segment {inner:+.1f} ps after its launch at FF")
        fix.exits = getattr(fix, "exits", []) + [(si, exit_net)]

    resolve_trees(design, block, fix)
    changed = {}
    created = apply(block, fix, changed)
    for i, old, merged, buffer_input in reads:
        buffer_input.disconnect()
        buffer_input.connect(created[merged.name])
        changed[old.net.getName()] = "read path"
    for si, exit_net in fix.exits:
        changed[si.getNet().getName()] = "scan link"
        si.disconnect()
        si.connect(created[exit_net.name])
    write_outputs(args.results, fix, spares, changed, lines)
    odb.write_db(block.getDataBase(), args.out)


import odb  # noqa: E402

if __name__ == "__main__":
    run(main)
