# A small ECO on the kit's gcd example: three gates each take their first input from a nearby
# gate's output. Writes $env(ROUTE_CHECK)/patched.odb and the changed nets to nets.txt; the first
# changed net keeps its old wire and the others are unwired.
set folder $env(ROUTE_CHECK)
read_db $env(ROUTE_CHECK_IN)
set block [ord::get_db_block]
set changed {}
set done 0
foreach inst [$block getInsts] {
    if {$done >= 3} break
    set master [[$inst getMaster] getName]
    if {![regexp {^(NAND2|NOR2|AND2|OR2|XOR2|INV)} $master]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm A1]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set old [$input getNet]
    if {[llength [$old getITerms]] < 3} continue

    # A net driven by another gate 3 to 10 um away
    lassign [$inst getLocation] x y
    set new ""
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance > 10000 || $distance < 3000} continue
        foreach iterm [$other getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old && ![[$iterm getNet] isSpecial]} {
                set new [$iterm getNet]
                break
            }
        }
        if {$new ne ""} break
    }
    if {$new eq ""} continue
    $input disconnect
    $input connect $new
    puts "mock: [$inst getName] ($master) [[$input getMTerm] getName] from [$old getName] to [$new getName]"
    lappend changed [$old getName] [$new getName]
    incr done
}
if {$done < 3} {
    error "mock: only $done gates changed"
}
set changed [lsort -unique $changed]
foreach name [lrange $changed 1 end] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set file [open $folder/nets.txt w]
puts $file [join $changed \n]
close $file
write_db $folder/patched.odb
