# Extraction of an ECO round's routed database, in a session that writes no database, because
# the extractor drops the router's patches from the database it reads. A hold round that wrote
# its database after extracting in its own session met 2.5 million violations in the router.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FHTX_EXTRACT_FROM).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(FHTX_EXTRACT_TO).spef
