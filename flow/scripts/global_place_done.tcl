# After global placement: scan chains, pin-edge bands released, then the gates

source $::env(FHTX_FLOW_DIR)/scripts/scan_stitch.tcl

# The detailed placer takes the pin-edge bands as hard blockages and the taps inside them as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

source $::env(FHTX_FLOW_DIR)/scripts/check_constraints.tcl
source $::env(FHTX_FLOW_DIR)/scripts/check_supply.tcl
