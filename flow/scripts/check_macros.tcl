# Gate: every macro placed inside the core, on the grids, turned as planned and clear of the others

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R90 R270}} {
        lappend faults "$name is placed [$inst getOrient], not turned"
    }

    # Signal pins on the M5 tracks (0.012 + k 0.048 um), where the escape vias land
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {($centre - 12) % 48} {
            lappend faults "$name/[[$iterm getMTerm] getName] is off the M5 tracks"
            break
        }
    }
}

# Overlaps between macros
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

foreach fault $faults { puts "  $fault" }
if {[llength $faults]} {
    utl::error FLW 960 "illegal macro placement: [llength $faults] faults, listed above"
}
utl::info FLW 961 "macros: [llength $macros] placed legally"
