# After global placement: scan chains, pin-edge bands and placement regions released, register
# cloning, repair and the unit stages' sizing, spare cells, then the gates

source $::env(FHTX_FLOW_DIR)/scripts/scan_stitch.tcl

# The detailed placer takes the pin-edge bands as hard blockages and the taps inside them as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Repair and clock buffers join no group, and the detailed placer would keep them out of
# the fences, so the regions serve global placement only
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Register cloning
if {$::env(FHTX_CLONE_REGISTERS)} {
    source $::env(FHTX_FLOW_DIR)/scripts/clone_registers.tcl
}

# Slew, capacitance and long-wire repair of the clones' nets, and of every net when the placement
# regions undo the placer's own repairs (without buffers the reset tree alone read 2 ns here)
estimate_parasitics -placement
repair_design_helper

# Precoder and lane stages sized towards each other
source $::env(FHTX_FLOW_DIR)/scripts/unit_repair.tcl
global_connect
estimate_parasitics -placement

# Spare cells, placed after the repairs so that no repair step sees them
source $::env(FHTX_FLOW_DIR)/scripts/spare_cells.tcl

source $::env(FHTX_FLOW_DIR)/scripts/check_constraints.tcl
source $::env(FHTX_FLOW_DIR)/scripts/check_supply.tcl
