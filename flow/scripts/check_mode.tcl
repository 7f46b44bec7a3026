# Gate: one sign-off mode's constraints on the placed database, with every name matched
# and nothing left unconstrained

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
source $::env(FHTX_FLOW_DIR)/scripts/strict_names.tcl
read_sdc $::env(FHTX_SDC)

source $::env(FHTX_FLOW_DIR)/scripts/check_constraints.tcl
