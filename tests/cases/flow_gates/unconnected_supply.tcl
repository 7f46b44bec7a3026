# Bad input for the supply gate: the planned grid with one macro's VDD pin left off the net
source $::env(FHTX_FLOW_DIR)/scripts/pdn.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
