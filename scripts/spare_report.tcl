# Spare cells of a routed database: count by master, area, and leakage at one corner beside the
# block's. A report, not a check: the floorplan check holds the spares' mix and reach.
#
#   FHTX_ODB=.../eco/6_final.odb FHTX_CORNER=TT openroad -no_splash -exit scripts/spare_report.tcl

foreach key {FHTX_ODB FHTX_CORNER FLOW_HOME} {
    if {![info exists ::env($key)]} {
        puts "ERROR: $key is not set"
        exit 1
    }
}
set corner $::env(FHTX_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stamp {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT SLVT RVT} {
    foreach {group date} $stamp {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            puts "ERROR: [llength $found] Liberty files for $group $vt $corner"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(FHTX_ODB)

# Leakage from the timer's power model (state-dependent tables at their default probabilities)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set counts [dict create]
set spare_area 0.0
set spare_leakage 0.0
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    set spare_leakage [expr {$spare_leakage + [lindex $power 2]}]
}
if {![dict size $counts]} {
    puts "ERROR: no spare cell in $::env(FHTX_ODB)"
    exit 1
}
set block_leakage [lindex [sta::design_power $scene] 2]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { incr cells }
}
puts "spare cells of $::env(FHTX_ODB), leakage at $corner"
dict for {name count} $counts {
    puts [format "  %-28s %5d" $name $count]
}
set spares [tcl::mathop::+ {*}[dict values $counts]]
puts [format "spares %d of %d cells (%.2f%%), %.1f um2, leakage %.2f uW of the block's %.3f mW (%.2f%%)" \
    $spares $cells [expr {100.0 * $spares / $cells}] $spare_area \
    [expr {$spare_leakage * 1e6}] [expr {$block_leakage * 1e3}] [expr {100.0 * $spare_leakage / $block_leakage}]]
