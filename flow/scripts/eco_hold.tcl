# Hold round on the timing ECO's routed database
#
# The timing ECO repairs hold on the first routing's extraction, and routing its changes takes
# some of that margin away. This round reads the extraction of the ECO's routed database, repairs
# hold once more with FHTX_ECO_HOLD_MARGIN ps and unwires only its own changes for the router.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
read_sdc $::env(RESULTS_DIR)/6_0_eco_placed.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FHTX_FLOW_DIR)/scripts/final_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The ECO's routed extraction (flow/scripts/eco_extract.tcl)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
puts "FLW-0995 after the ECO, before the hold round"
report_worst_slack -max
report_worst_slack -min
report_tns

# Global routes for the estimates of the new nets
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FHTX_FLOW_DIR)/scripts/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -verbose

# Hold repair
source $::env(FHTX_FLOW_DIR)/scripts/eco_route.tcl
fhtx_eco_snapshot
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $::env(FHTX_ECO_HOLD_MARGIN) -verbose
fhtx_eco_legalize
global_route -end_incremental
fhtx_eco_unwire [fhtx_eco_dirty_nets]
puts "FLW-0995 hold round, estimated"
report_worst_slack -max
report_worst_slack -min

# Routed in a session of its own (flow/scripts/eco_detail_route.tcl)
write_db $::env(RESULTS_DIR)/6_0_hold_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
