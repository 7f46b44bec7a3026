"""A small metal-only change on a placed database, made as the PEAKS_LEFT ECO makes its flops: two
clk spare flops (the second with reset and set left tied high) stitched into chain 0 and one hclk
spare flop into chain 7, each behind a scan select of its group's spare gates, and the list of the
spares used. With --fault unlisted the list leaves out the hclk group's inverter, and with
--fault unstitched the second clk flop keeps its select but takes its scan data from the tie net
while the chain passes it by.

Run: openroad -no_splash -exit -python spare_scan_select.py IN.odb OUT.odb LIST.csv [--fault unlisted|unstitched]"""

import argparse
import csv
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("listing")
parser.add_argument("--fault", choices=("unlisted", "unstitched"))
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.source)
block = db.getChip().getBlock()


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        cell = driver(net).getInst()
        net = cell.findITerm("CLK" if cell.getMaster().getName().startswith("ICG") else "A").getNet()
    return None


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Links of a chain: each scan flop with the SI pin that its output reaches through buffers
def chain_links(chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    links, previous = [], None
    while True:
        pins, nets = [], [net]
        while nets:
            current = nets.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName()):
                    nets.append(driver_output(iterm.getInst()).getNet())
                elif iterm.getMTerm().getName() == "SI":
                    pins.append(iterm)
        pins = [pin for pin in pins if not re.search(r"_clone_\d+$", pin.getInst().getName())]
        if len(pins) != 1:
            return links
        if previous is not None:
            links.append((previous, pins[0]))
        previous = pins[0].getInst()
        net = previous.findITerm("QN").getNet()


def driver_output(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


groups = {}
for inst in block.getInsts():
    found = re.match(r"^spare_g(\d+)_c\d+$", inst.getName())
    if found:
        groups.setdefault(int(found.group(1)), []).append(inst)


def group_clock(number):
    flops = [inst for inst in groups[number] if inst.getMaster().getName().startswith("DFFHQN")]
    return clock_of(flops[0])


# The link and the group nearest each other on a chain of the clock
def nearest(chain, clock):
    best = None
    candidates = [number for number in groups if group_clock(number) == clock]
    for source, scan_input in chain_links(chain):
        x, y = center(source.getBBox())
        for number in candidates:
            boxes = [inst.getBBox() for inst in groups[number]]
            gx, gy = center(odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                                     max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)))
            distance = abs(x - gx) + abs(y - gy)
            if best is None or distance < best[0]:
                best = (distance, source, scan_input, number)
    return best[1:]


used = []


def take(number, kind, function):
    inst = next(inst for inst in sorted(groups[number], key=lambda i: i.getName())
                if inst.getMaster().getName().startswith(kind) and inst not in [entry[0] for entry in used])
    inst.setDoNotTouch(False)
    used.append((inst, number, function))
    return inst


def wire(inst, pin, net):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


def new_net(name):
    return odb.dbNet.create(block, name)


ties = [net for net in block.getNets() if re.match(r"^spare_g\d+_(low|high)$", net.getName())]
for net in ties:
    net.setDoNotTouch(False)

# Chain 0: flop 0 behind an AOI22 with a gated enable, reset flop 1 behind an AOI21 with a gated term,
# then a spare buffer as hold delay into the SI pin that the link fed
source, scan_input, number = nearest(0, "clk")
scan_enable = source.findITerm("SE").getNet()
scan_data = scan_input.getNet()
later = scan_input.getInst()
scan_input.disconnect()

first = take(number, "DFFHQNx1", "mock_q[0]")
enable = take(number, "NOR2x1_ASAP7_75t_L", "enable of mock_q[0]")
wire(enable, "A", scan_enable)
wire(enable, "B", later.findITerm("D").getNet())
enable_net = new_net("mock_enable_0")
driver_output(enable).connect(enable_net)
select = take(number, "AOI22x1", "scan select")
wire(select, "A1", enable_net)
wire(select, "A2", source.findITerm("D").getNet())
wire(select, "B1", scan_enable)
wire(select, "B2", scan_data)
select_net = new_net("mock_select_0")
select.findITerm("Y").connect(select_net)
wire(first, "D", select_net)
first_output = new_net("mock_q_0")
first.findITerm("QN").connect(first_output)

second = take(number, "DFFASRHQNx1", "mock_q[1]")
term = take(number, "NOR2x1_ASAP7_75t_L", "term of mock_q[1]")
wire(term, "A", scan_enable)
wire(term, "B", later.findITerm("D").getNet())
term_net = new_net("mock_term_1")
driver_output(term).connect(term_net)
select = take(number, "AOI21x1", "scan select")
wire(select, "A1", scan_enable)
wire(select, "A2", first_output)
wire(select, "B", term_net)
select_net = new_net("mock_select_1")
select.findITerm("Y").connect(select_net)
wire(second, "D", select_net)
second_output = new_net("mock_q_1")
second.findITerm("QN").connect(second_output)

delay = take(number, "BUFx2", "hold delay")
link = new_net("mock_scan_link_0")
delay.findITerm("Y").connect(link)
scan_input.connect(link)
if args.fault == "unstitched":
    wire(delay, "A", first_output)
    wire(select, "A2", block.findNet(f"spare_g{number:02d}_low"))
else:
    wire(delay, "A", second_output)
clock_group = number

# Chain 7: an hclk flop behind NOR2(gated term, INV(NAND2(scan_en, scan data)))
source, scan_input, number = nearest(7, "hclk")
scan_enable = source.findITerm("SE").getNet()
scan_data = scan_input.getNet()
scan_input.disconnect()
host = take(number, "DFFHQNx1", "mock_host_q[0]")
nand = take(number, "NAND2x1_ASAP7_75t_L", "scan select")
wire(nand, "A", scan_enable)
wire(nand, "B", scan_data)
nand_net = new_net("mock_host_nand_0")
nand.findITerm("Y").connect(nand_net)
inverter = take(number, "INVx2", "scan select")
wire(inverter, "A", nand_net)
inverter_net = new_net("mock_host_scan_0")
inverter.findITerm("Y").connect(inverter_net)
term = take(number, "NOR2x1_ASAP7_75t_L", "term of mock_host_q[0]")
wire(term, "A", scan_enable)
wire(term, "B", source.findITerm("D").getNet())
term_net = new_net("mock_host_term_0")
term.findITerm("Y").connect(term_net)
select = take(number, "NOR2x1_ASAP7_75t_L", "scan select")
wire(select, "A", term_net)
wire(select, "B", inverter_net)
select_net = new_net("mock_host_select_0")
select.findITerm("Y").connect(select_net)
wire(host, "D", select_net)
host_output = new_net("mock_host_q_0")
host.findITerm("QN").connect(host_output)
scan_input.connect(host_output)

for net in ties:
    net.setDoNotTouch(True)

with open(args.listing, "w", newline="") as listing:
    writer = csv.writer(listing)
    writer.writerow(["instance", "master", "group", "function"])
    for inst, group, function in used:
        if args.fault == "unlisted" and inst is inverter:
            continue
        writer.writerow([inst.getName(), inst.getMaster().getName(), group, function])

odb.write_db(db, args.target)
print(f"chain 0 at group {clock_group}, chain 7 at group {number}: {len(used)} spares used"
      f"{', fault ' + args.fault if args.fault else ''}")
sys.exit(0)
