# Hold round on the timing ECO's routed extraction
#
# The timing ECO repairs hold on the first routing's extraction, and the nets that it routes again
# then take some of that margin away. This round repairs hold once more on the ECO's own
# extraction, with FHTX_ECO_HOLD_MARGIN ps, and routes only its own changes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
read_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FHTX_FLOW_DIR)/scripts/final_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Global routes for the estimates of new nets, the ECO's extraction for the rest
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FHTX_FLOW_DIR)/scripts/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -verbose
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
puts "FLW-0995 before the hold round"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold repair
source $::env(FHTX_FLOW_DIR)/scripts/eco_route.tcl
fhtx_eco_snapshot
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $::env(FHTX_ECO_HOLD_MARGIN) -verbose
fhtx_eco_legalize
global_route -end_incremental

# Routing of the round's own nets
fhtx_eco_route [fhtx_eco_dirty_nets] $::env(REPORTS_DIR)/eco_hold_route_drc.rpt

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_hold.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_hold.spef
}
puts "FLW-0995 after the hold round"
report_worst_slack -max
report_worst_slack -min
report_tns
