# Pins by edge: symbol stream north, compressed stream south, AHB-Lite and scan west

source $::env(FHTX_FLOW_DIR)/scripts/plan.tcl
set plan [fhtx_plan]
set die [[ord::get_db_block] getDieArea]
set dbu [dict get $plan dbu]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# Spreads the ports over a span of one edge, centred, on the layer's tracks. The pins are left
# fixed, because the flow's pin placer runs again before global placement and moves placed ones.
proc fhtx_place_edge {names edge layer from to offset pitch_max} {
    upvar die_w die_w die_h die_h
    set count [llength $names]
    set track 0.048
    set pitch [expr {min(($to - $from) / ($count + 1), $pitch_max)}]
    set pitch [expr {max(4, floor($pitch / $track)) * $track}]
    set start [expr {0.5 * ($from + $to) - 0.5 * $pitch * ($count - 1)}]
    set start [expr {$offset + round(($start - $offset) / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            north { place_pin -pin_name $name -layer $layer -location [list $along $die_h] -pin_size {0.024 0.4} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size {0.024 0.4} -force_to_die_boundary }
            west { place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {0.4 0.024} -force_to_die_boundary }
        }
        incr index
    }
}

proc fhtx_bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# North: over the loader, between the weight pair and the grid stack
set north [concat sym_valid sym_ready sym_last sym_strobe [fhtx_bus sym_data 64] rst_n clk]
lassign [dict get $plan loader] from to
fhtx_place_edge $north north M5 $from $to 0.012 1.0

# South: over the compressor, west of the correction stack
set south [concat fh_valid fh_ready fh_last fh_commit [fhtx_bus fh_data 64]]
lassign [dict get $plan compressor] from to
fhtx_place_edge $south south M5 $from $to 0.012 1.0

# West, from the top: register port, then the scan ports
set west [concat hclk hresetn hsel hwrite hmastlock hready hreadyout hresp \
    [fhtx_bus htrans 2] [fhtx_bus hsize 3] [fhtx_bus hburst 3] [fhtx_bus hprot 4] \
    [fhtx_bus haddr 12] [fhtx_bus hwdata 32] [fhtx_bus hrdata 32] \
    scan_en scan_mode [fhtx_bus scan_in 8] [fhtx_bus scan_out 8]]
lassign [dict get $plan core] x0 y0 x1 y1
fhtx_place_edge [lreverse $west] west M4 $y0 $y1 0.012 1.2

# Every port must have been placed here
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 901 "ports without a planned edge: $unplaced"
}
