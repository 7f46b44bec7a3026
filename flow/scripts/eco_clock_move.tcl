# Move round of the timing ECO: tree buffers moved onto the box of their loads
#
# Tree buffers that stand away from the cells they drive, behind a slow output wire, move onto the
# edge of their loads' box (fhtx_relocate_far_buffers in flow/scripts/clock_balance_routed.tcl).
# The cells are legalized with the rest locked and the moved buffers' nets lose their wires. This
# round's router and extraction run before the timing ECO, so that the ECO's clock balance and
# repair read the moved buffers' new wires and not the old ones.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set from $::env(FHTX_ECO_FROM)
read_db $from/6_final.odb
read_sdc $from/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FHTX_FLOW_DIR)/scripts/final_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FHTX_FLOW_DIR)/scripts/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -verbose
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $from/6_final.spef
}

source $::env(FHTX_FLOW_DIR)/scripts/eco_route.tcl
fhtx_eco_snapshot
global_route -start_incremental

# Output wires of 15 ps or more at SS, buffers 10 um or more outside their loads' box
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance_routed.tcl
fhtx_relocate_far_buffers 15 10

fhtx_eco_legalize
global_route -end_incremental
fhtx_eco_unwire [fhtx_eco_dirty_nets]

# Routed in a session of its own (flow/scripts/eco_detail_route.tcl), then extracted
# (flow/scripts/eco_extract.tcl)
write_db $::env(RESULTS_DIR)/6_0_move_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_move_placed.sdc
