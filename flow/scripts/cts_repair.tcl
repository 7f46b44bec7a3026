# After the tree: macro clock pins, constraints again with the built tree, then setup and hold repair

set_wire_rc -clock -layer M5

source $::env(FHTX_FLOW_DIR)/scripts/macro_clocks.tcl

# Port delays count from the tree's mean arrival once it exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
