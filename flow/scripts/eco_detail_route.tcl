# Detailed routing of an ECO round's changes, then fill and supplies
#
# The round's own session holds the timer and the global router as well, which the router's
# peak of about 40 GB cannot share on a 48 GB machine, so the routing runs here on the saved
# database alone.

read_db $::env(RESULTS_DIR)/$::env(FHTX_ROUTE_FROM).odb
source $::env(FHTX_FLOW_DIR)/scripts/eco_route.tcl
fhtx_eco_route $::env(REPORTS_DIR)/$::env(FHTX_ROUTE_FROM)_drc.rpt $::env(RESULTS_DIR)/$::env(FHTX_ROUTE_FROM).unwire

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(FHTX_ROUTE_TO).odb
