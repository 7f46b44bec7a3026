# After the tree: constraints again with the built tree, then setup and hold repair

# Port delays count from the tree's mean arrival once it exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
