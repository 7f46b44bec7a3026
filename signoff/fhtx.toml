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
