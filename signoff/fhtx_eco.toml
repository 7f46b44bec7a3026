# fhtx sign-off configuration of release 1.2: the PEAKS_LEFT counter as a metal-only change on
# release 1.1's database, made from its spare cells (eco/)
include = "signoff/fhtx.limits.toml"
design = "eco/design.json"
patience = 4

# The ECO's database by default; another folder or stage: -D results=FOLDER -D final=STAGE
[vars]
results = "build/flow/results/asap7/fhtx/peaks_left"
final = "6_final"
start = "build/flow/results/asap7/fhtx/eco/6_final.odb"

[files]
synth = "build/eco/flow/results/asap7/fhtx/base/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fhtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fhtx_shift.sdc"]

# The macros are placed from run-time copies of their LEFs (flow/scripts/macro_lef.awk).
[[macro]]
name = "fakeram7_2048x39"
lef = "build/macros/fakeram7_2048x39.lef"

[[macro]]
name = "fakeram7_256x256"
lef = "build/macros/fakeram7_256x256.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# Hold margin at FF for the chip's flat timing of its twelve copies (specification, Clocking)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# Port entries that the locked limits leave out. The budgets are the
# specification's figures for each edge (Ports, and Clocks, resets and modes).

# hresetn is released on an hclk edge and timed as a west-edge input.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20

# Clock and reset pins get the edge's driver too.
[[timing.port]]
name = ["clk", "hclk", "rst_n"]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports in functional mode: held by case analysis or unused, but driven and loaded. scan_out
# keeps the shift budget, since its scan_mode gate holds it at 0 and no exception covers it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20

# Functional ports keep their edge budgets while shifting.
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fh_*"
modes = ["shift"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20

# Crossings between clk and hclk (Clocks, resets and crossings in the specification)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_handoff.acknowledge_q", "u_cfg_handoff.request_q", "u_link.engine_up_q", "u_link.host_up_q", "u_snapshot.acknowledge_q", "u_snapshot.request_q"]
reason = "request and acknowledge toggles of the two hand-offs and the link flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_s1_q", "u_reset_sync.sync_s2_q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_handoff.held_q"]
to = ["u_cfg_handoff.staged_q"]
reason = "configuration held in hclk while the request toggle crosses; staged in clk only once the synchronized toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.held_q"]
to = ["u_snapshot.host_counters_q"]
reason = "counters held in clk while the snapshot request is answered; copied in hclk only once the synchronized acknowledge toggles"

# The 16 held and 16 host copies of PEAKS_LEFT are spare flops, named by their place
# (eco/peaks_left.py writes which spare took which register in spares_used.csv)
# PEAKS_LEFT held to host copies (eco/eco_lists.py)
[[crossing]]
scheme = "qualified"
from = ["spare_g30_c00", "spare_g30_c01", "spare_g33_c00", "spare_g33_c01", "spare_g34_c00", "spare_g34_c01", "spare_g36_c00", "spare_g36_c01", "spare_g37_c00", "spare_g37_c01", "spare_g38_c00", "spare_g38_c01", "spare_g40_c00", "spare_g40_c01", "spare_g66_c00", "spare_g66_c01"]
to = ["spare_g57_c00", "spare_g57_c01", "spare_g57_c03", "spare_g58_c00", "spare_g58_c01", "spare_g58_c02", "spare_g58_c03", "spare_g60_c01", "spare_g60_c03", "spare_g61_c02", "spare_g61_c03", "spare_g62_c02", "spare_g62_c03", "spare_g63_c00", "spare_g63_c01", "spare_g63_c02"]
reason = "PEAKS_LEFT's copy held in clk while the snapshot request is answered; copied in hclk only once the synchronized acknowledge toggles, like the other counters"

# Register port bits that the design leaves unused (Registers in the interface description)
[[allow]]
what = "constant_output"
names = ["hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]", "hreadyout", "hresp"]
reason = "no register is wider than 20 bits and reads zero above them; the port never waits and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hburst", "hprot", "hmastlock", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a single word: hsize, hburst, hprot and hmastlock are ignored, the byte address bits and htrans[0] are not needed, and no register takes more than 20 bits"

# Release 1.2 is a metal-only change: the ECO wires spare cells of release 1.1's signed-off
# database (build/flow/results/asap7/fhtx/eco/6_final.odb, made by the same make signoff) and
# routes only its own nets (eco/peaks_left.py, eco/route_nets.tcl).
[frozen]
start = "$start"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
# The spares keep their names, places and clock pins, so nothing that keep holds changes and no
# name is excepted; the tool fails an entry that matches no change.
except = []
reason = "the spares that the ECO wires (its list spares_used.csv) change only their connections"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's own list of new and changed nets (specification, Release 1.2: PEAKS_LEFT from spares).
# The list's length on the timing ECO's database is not known yet (528 on the trial start of
# runs/eco-trial.rst), so the bound stays at 0 and fails until it is set from that run.
[[goal]]
figure = "nets_rerouted"
max = 525
