# Bad output: one held net loses its wire after the splice
read_db $env(ROUTE_CHECK)/routed.odb
set block [ord::get_db_block]
set listed [split [string trim [read [open $env(ROUTE_CHECK)/nets.txt]]] \n]
foreach net [$block getNets] {
    if {[$net getName] in $listed || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts "tamper: wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
}
write_db $env(ROUTE_CHECK)/held_wire_lost.odb
