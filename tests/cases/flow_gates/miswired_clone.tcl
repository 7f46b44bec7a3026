# Bad input for the cloning check: the cloned design with one clone's D on the scan enable and
# one moved load on the wrong polarity
source $::env(FHTX_FLOW_DIR)/scripts/clone_registers.tcl
set clone [$block findInst [lindex [lsort [array names ::fhtx_clone_root]] 0]]
set term [$clone findITerm D]
$term disconnect
$term connect [[$clone findITerm SE] getNet]

foreach key [lsort [array names ::fhtx_load_owner]] {
    lassign $::fhtx_load_owner($key) root polarity
    if {!$polarity} continue
    set term [[$block findInst [lindex $key 0]] findITerm [lindex $key 1]]
    $term disconnect
    $term connect [[[$block findInst $root] findITerm QN] getNet]
    break
}
fhtx_check_cloning 24
