# Spare cells for metal-only fixes (specification, Floorplan, Spare cells)
#
# Groups of FHTX_SPARE_MIX sit on a grid of FHTX_SPARE_PITCH over the rows, which already keep
# clear of the macros and their halos. The register port's area gets a grid of half that pitch,
# and its groups hang their flops on hclk, the others on clk. A register further than
# FHTX_SPARE_DISTANCE (Manhattan) from every group gets a group of its own beside it. Gate and
# flop inputs are tied inside the group, outputs stay open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(FHTX_SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set reach [expr {round($::env(FHTX_SPARE_DISTANCE) * $dbu)}]

# Group footprint: the mix in rows of about a quarter of its width
set mix {}
set footprint 0
foreach entry $::env(FHTX_SPARE_MIX) {
    lassign [split $entry :] name count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 902 "spare cells: no master $name"
    }
    if {[string match TIE* $name] && $count != 1} {
        utl::error FLW 906 "spare cells: a group has one tie cell of each kind, which every input of the group shares"
    }
    lappend mix $master $count
    incr footprint [expr {$count * ([$master getWidth] + 2 * [[$master getSite] getWidth])}]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set group_width [expr {$footprint / 4}]
set group_height [expr {5 * $row_height}]

# Legal group places: the whole footprint inside rows
set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes [$row getBBox]
}
proc fhtx_in_rows {x y} {
    foreach box $::fhtx_row_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}
proc fhtx_group_fits {x y} {
    set half_width [expr {$::fhtx_group_width / 2}]
    set half_height [expr {$::fhtx_group_height / 2}]
    foreach dx [list -$half_width 0 $half_width] {
        foreach dy [list -$half_height 0 $half_height] {
            if {![fhtx_in_rows [expr {$x + $dx}] [expr {$y + $dy}]]} { return 0 }
        }
    }
    return 1
}
# Nearest legal place within a given reach (Manhattan), searched in 1 um steps
proc fhtx_group_place {x y limit} {
    if {[fhtx_group_fits $x $y]} { return [list $x $y] }
    set step $::fhtx_dbu
    for {set ring $step} {$ring <= $limit} {incr ring $step} {
        for {set dx -$ring} {$dx <= $ring} {incr dx $step} {
            set rest [expr {$ring - abs($dx)}]
            foreach dy [lsort -unique -integer [list -$rest $rest]] {
                if {[fhtx_group_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    return {}
}
set ::fhtx_row_boxes $row_boxes
set ::fhtx_group_width $group_width
set ::fhtx_group_height $group_height
set ::fhtx_dbu $dbu

# Registers and their clock ports, through the clock gates
proc fhtx_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}
set registers {}
set port_box {}
foreach inst [$block getInsts] {
    if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend registers [list [$inst getName] $x $y]
    if {[fhtx_clock_port $inst] eq "hclk"} {
        if {$port_box eq ""} {
            set port_box [list $x $y $x $y]
        } else {
            lassign $port_box x0 y0 x1 y1
            set port_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
}
if {$port_box eq ""} {
    utl::error FLW 903 "spare cells: no register on hclk"
}
lassign $port_box port_x0 port_y0 port_x1 port_y1

# Grid places: full pitch over the core, half pitch over the register port's registers
set core [$block getCoreArea]
proc fhtx_add_center {x y limit} {
    set place [fhtx_group_place $x $y $limit]
    if {$place eq ""} { return {} }
    lassign $place px py
    foreach center $::fhtx_centers {
        lassign $center cx cy
        if {abs($cx - $px) + abs($cy - $py) < $::fhtx_group_width} { return {} }
    }
    lappend ::fhtx_centers [list $px $py]
    return $place
}
set ::fhtx_centers {}
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
        if {$x >= $port_x0 && $x <= $port_x1 && $y >= $port_y0 && $y <= $port_y1} continue
        fhtx_add_center $x $y [expr {min($pitch_x, $pitch_y) / 2}]
    }
}
set grid_groups [llength $::fhtx_centers]
for {set x [expr {$port_x0 + $pitch_x / 4}]} {$x <= $port_x1} {incr x [expr {$pitch_x / 2}]} {
    for {set y [expr {$port_y0 + $pitch_y / 4}]} {$y <= $port_y1} {incr y [expr {$pitch_y / 2}]} {
        fhtx_add_center $x $y [expr {min($pitch_x, $pitch_y) / 4}]
    }
}
set port_groups [expr {[llength $::fhtx_centers] - $grid_groups}]

# Registers out of reach get a group beside them. The reach keeps 5 um for the group's own
# extent and for legalization, since registers of the global placement can still overlap a macro.
set reach [expr {$reach - 5 * $dbu}]
set added 0
foreach register $registers {
    lassign $register name x y
    set covered 0
    foreach center $::fhtx_centers {
        lassign $center cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $reach} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set place [fhtx_group_place $x $y $reach]
    if {$place eq ""} {
        utl::error FLW 904 "spare cells: no legal group place within reach of register $name"
    }
    lappend ::fhtx_centers $place
    incr added
}

# Cells, ties and clocks
set clk_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set vt_site [[lindex [$block getRows] 0] getSite]
set site_width [$vt_site getWidth]
set group 0
set cells 0
foreach center $::fhtx_centers {
    lassign $center cx cy
    set prefix [format "spare_g%02d" $group]
    set in_port_area [expr {$cx >= $port_x0 && $cx <= $port_x1 && $cy >= $port_y0 && $cy <= $port_y1}]
    set clock_net [expr {$in_port_area ? $hclk_net : $clk_net}]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]

    set x0 [expr {$cx - $group_width / 2}]
    set x $x0
    set y [expr {$cy - $group_height / 2}]
    set index 0
    foreach {master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master [format "%s_c%02d" $prefix $index]]
            incr index
            set width [expr {[$master getWidth] + 2 * $site_width}]
            if {$x + $width > $x0 + $group_width} {
                set x $x0
                incr y $row_height
            }
            $inst setLocation [expr {$x + $site_width}] $y
            $inst setPlacementStatus PLACED
            incr x $width

            set name [$master getName]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin in {RESETN SETN}} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            if {[string match TIELO* $name]} { [$inst findITerm L] connect $low }
            if {[string match TIEHI* $name]} { [$inst findITerm H] connect $high }
            incr cells
        }
    }
    incr group
}

# Supplies first, since global_connect skips dont_touch cells. Flops stay free for the tree
# builder, which stops on a dont_touch sink.
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    if {![regexp {^S?DF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} { $net setDoNotTouch 1 }
}
utl::info FLW 905 "spare cells: $cells cells in $group groups ($grid_groups on the grid, $port_groups in the register port's area on hclk, $added beside registers out of reach)"
