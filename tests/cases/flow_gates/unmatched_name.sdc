# Bad input for the unmatched-name gate: the flow constraints plus one misspelt port
source $::env(FHTX_FLOW_DIR)/constraints/fhtx_flow.sdc
set_false_path -to [get_ports fh_comit]
