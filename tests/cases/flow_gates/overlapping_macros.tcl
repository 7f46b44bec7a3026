# Bad input for the macro gate: the planned placement with G1 moved onto G0
source $::env(FHTX_FLOW_DIR)/scripts/macros.tcl
$g1 setPlacementStatus PLACED
$g1 setLocation [[$g0 getBBox] xMin] [[$g0 getBBox] yMin]
$g1 setPlacementStatus FIRM
