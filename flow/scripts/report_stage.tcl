# Stage report at SS in functional mode: slack, worst path, cells and Vt mix

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(FLOW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Sign-off's functional constraints in place of the flow's
read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set placed [expr {[[lindex [$block getInsts] 0] isPlaced]}]
if {$placed} { estimate_parasitics -placement }

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# Cells by kind and Vt
set cells 0
set area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
array set by_vt {L 0 SL 0 R 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}]; continue }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + $size}]
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { incr by_vt($vt) }
    if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
}
set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "FLOW %s cells %d area_um2 %.1f macro_area_um2 %.1f flops %d scan_flops %d lvt_pct %.1f slvt_pct %.1f rvt_pct %.1f wns_ps %.1f tns_ps %.1f" \
    $stage $cells $area $macro_area $flops $scan_flops \
    [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(SL) / $cells}] [expr {100.0 * $by_vt(R) / $cells}] $slack $tns]
