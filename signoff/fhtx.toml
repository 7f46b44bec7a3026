# fhtx sign-off configuration: the implementation's part
include = "signoff/fhtx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fhtx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fhtx/base/6_final.odb"
gds = "build/flow/results/asap7/fhtx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fhtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fhtx_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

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

# Scan ports in functional mode: held by case analysis or unused, but driven and loaded.
[[timing.port]]
name = "scan_*"
modes = ["func"]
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
