# Bad output: one instance moves by a site
read_db $env(ROUTE_CHECK)/routed.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "tamper: [$inst getName] moved by one site"
    break
}
write_db $env(ROUTE_CHECK)/instance_moved.odb
