# Macro placement: grid stack north-east, correction stack south-east, weight pair north-west

source $::env(FHTX_FLOW_DIR)/scripts/plan.tcl
set plan [fhtx_plan]
set block [ord::get_db_block]
set dbu [dict get $plan dbu]
set row [dict get $plan row]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Finds one macro by master and by its path, whatever the hierarchy separator
proc fhtx_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Offset that puts the pins of a turned macro on the M5 tracks (x = 0.012 + 0.048 k).
# All signal pins sit on the same 0.048 grid along the pin edge, so one pin decides.
proc fhtx_track_x {master x orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set along [expr {0.5 * ([$box yMin] + [$box yMax]) / double($dbu)}]
        break
    }
    set height [expr {[$master getHeight] / double($dbu)}]
    set pin [expr {$orient eq "R90" ? $height - $along : $along}]
    set shift [expr {fmod($x + $pin - 0.012, 0.048)}]
    return [expr {round(($x - $shift) * 1000) / 1000.0}]
}

# place_macro checks the unturned outline against the core, so the database places the macro
# (setLocation takes the lower-left corner of the turned outline)
proc fhtx_place {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [fhtx_track_x [$inst getMaster] $x $orient]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set grid_w [dict get $plan grid_w]
set grid_h [dict get $plan grid_h]
set gap_x [dict get $plan gap_x]
set gap_y [dict get $plan gap_y]
set stack_x [dict get $plan stack_x]
set east_x [expr {$stack_x + $grid_w + $gap_x}]

# Row-aligned heights, so that the halos cut whole rows
set north_outer_y [expr {$core_y0 + floor(($core_y1 - $grid_h - $core_y0) / $row) * $row}]
set north_inner_y [expr {$core_y0 + floor(($north_outer_y - $gap_y - $grid_h - $core_y0) / $row) * $row}]
set south_outer_y $core_y0
set south_inner_y [expr {$core_y0 + ceil(($grid_h + $gap_y) / $row) * $row}]

# Grid store: bank 0 (G0, G1) next to the logic band, bank 1 (G2, G3) behind it.
# Lane 0 reads G0 or G2 and lane 1 reads G1 or G3, so each lane's grid data comes from one column.
set g0 [fhtx_macro fakeram7_2048x39 {u_grid_store[./]u_g0[./]u_macro$}]
set g1 [fhtx_macro fakeram7_2048x39 {u_grid_store[./]u_g1[./]u_macro$}]
set g2 [fhtx_macro fakeram7_2048x39 {u_grid_store[./]u_g2[./]u_macro$}]
set g3 [fhtx_macro fakeram7_2048x39 {u_grid_store[./]u_g3[./]u_macro$}]
fhtx_place $g0 $stack_x $north_inner_y R90
fhtx_place $g1 $east_x $north_inner_y R90
fhtx_place $g2 $stack_x $north_outer_y R90
fhtx_place $g3 $east_x $north_outer_y R90

# Correction store, turned to face north
set c0 [fhtx_macro fakeram7_2048x39 {u_corr_store[./]u_c0[./]u_macro$}]
set c1 [fhtx_macro fakeram7_2048x39 {u_corr_store[./]u_c1[./]u_macro$}]
set c2 [fhtx_macro fakeram7_2048x39 {u_corr_store[./]u_c2[./]u_macro$}]
set c3 [fhtx_macro fakeram7_2048x39 {u_corr_store[./]u_c3[./]u_macro$}]
fhtx_place $c0 $stack_x $south_inner_y R270
fhtx_place $c1 $east_x $south_inner_y R270
fhtx_place $c2 $stack_x $south_outer_y R270
fhtx_place $c3 $east_x $south_outer_y R270

# Weight store, side by side in the north band
set weight_w [dict get $plan weight_w]
set weight_h [dict get $plan weight_h]
set weight_x [dict get $plan weight_x]
set weight_y [expr {$core_y0 + floor(($core_y1 - $weight_h - $core_y0) / $row) * $row}]
set w0 [fhtx_macro fakeram7_256x256 {u_weight_store[./]u_w0[./]u_macro$}]
set w1 [fhtx_macro fakeram7_256x256 {u_weight_store[./]u_w1[./]u_macro$}]
fhtx_place $w0 $weight_x $weight_y R90
fhtx_place $w1 [expr {$weight_x + $weight_w + [dict get $plan weight_gap]}] $weight_y R90

# Room for hold buffers along the pin edges: global placement fills these bands to half density at
# most. The detailed placer takes any blockage as hard, so the bands are removed after global placement.
set band 4.32
foreach {x_from x_to y_from y_to} [list \
    $stack_x $core_x1 [expr {$north_inner_y - $band}] $north_inner_y \
    $stack_x $core_x1 [expr {$south_inner_y + $grid_h}] [expr {$south_inner_y + $grid_h + $band}] \
    $weight_x [expr {$weight_x + 2 * $weight_w + [dict get $plan weight_gap]}] [expr {$weight_y - $band}] $weight_y] {
    set blockage [odb::dbBlockage_create $block [expr {round($x_from * $dbu)}] [expr {round($y_from * $dbu)}] \
        [expr {round($x_to * $dbu)}] [expr {round($y_to * $dbu)}]]
    $blockage setMaxDensity 50
}

# rtl_macro_placer checks the unturned outline against the core, so it refuses a fixed 166.6 um
# macro in a shorter core. With every macro placed here, the stage's macro placer is skipped.
proc find_macros {} { return "" }
