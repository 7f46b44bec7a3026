# After the tree: registers off the trunks, gated branches, macro clock pins and leaves balanced,
# constraints again with the built tree, then slew, setup and hold repair

set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(FHTX_FLOW_DIR)/scripts/clock_trunks.tcl
fhtx_clock_trunks

# Balance
set_propagated_clock [all_clocks]
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance.tcl
fhtx_balance_branches
source $::env(FHTX_FLOW_DIR)/scripts/macro_clocks.tcl
fhtx_macro_clocks
fhtx_balance_tree 2 8 5
fhtx_equalize_siblings 5 18
fhtx_balance_tree 0 3 5
fhtx_retune_macros
detailed_placement
utl::info FLW 978 "registers on clock trunks after balancing: [fhtx_trunk_sinks]"

# Port delays count from the tree's mean arrival once it exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
