# Timing ECO on the routed database
#
# Repair runs on the routed extraction. Cells that it adds, resizes or moves are legalized, global
# routing is updated for the nets that changed, and the detailed router then routes every signal net
# again on those global routes. The result is the fill stage of the ECO variant, which the final
# report and the GDS merge then take as they take the base flow's.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set from $::env(FHTX_ECO_FROM)
read_db $from/6_final.odb
read_sdc $from/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FHTX_FLOW_DIR)/scripts/final_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Global routes first, which the repair uses to estimate the nets that it changes, then the
# routed extraction at each corner for every other net
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FHTX_FLOW_DIR)/scripts/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -verbose
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $from/6_final.spef
}
puts "FLW-0995 before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins of every net and the place of every instance, to find what the repair touched
proc fhtx_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [fhtx_net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

# Flops hung on a trunk net of a tree, one buffer short of their neighbours and with a slow edge
# at the end of a long wire, move to the output of the nearest leaf buffer on that net. Dummy loads
# and the SRAM clock buffers drive no flop and are not leaves.
proc fhtx_drives_flops {buffer} {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set rehung 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && [$master getType] eq "CORE"} {
            if {[fhtx_drives_flops $inst]} { lappend leaves $inst }
        } elseif {[regexp {^S?DF} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    if {![llength $leaves] || ![llength $sinks]} continue
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set leaf_net [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        incr rehung
        utl::info FLW 998 "ECO: [[$iterm getInst] getName] moved from trunk [$net getName] to [$leaf_net getName]"
    }
}

# The clock trees balanced on the routed extraction, before any repair reads their arrivals
# (flow/scripts/clock_balance_routed.tcl): three rounds, 2 ps tolerance, 65 ps slew bound at SS.
# Global routing follows the resized buffers from here on.
global_route -start_incremental
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance_routed.tcl
fhtx_balance_routed 3 2 65

# Slew and capacitance, then setup and hold. Sign-off read slews up to 5% above the repair's own
# figures on the same extraction, so slew and capacitance keep a 10% margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Nets whose pins changed, and nets of every instance that moved or changed master
set dirty [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [fhtx_net_pins $net]} {
        dict set dirty $name 1
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set dirty [$net getName] 1 }
    }
}

utl::info FLW 996 "ECO: $moved instances added, moved or resized; [dict size $dirty] nets touched"

# Every signal net is routed again on the new global routes. The router kept the untouched wires
# at first, and in flow-route-6 it stopped twice, 8 and 12 minutes in, with DRT-1231 (a pin without an
# access point) on the scan enable pin of a flop that the ECO had not moved and whose nets it had
# not touched, once the router had ripped that net up to clear a violation nearby. Unwiring the
# nets of every cell within 1 um of a changed one did not help. Routing every net costs about as
# long as the first detailed route.
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
utl::info FLW 999 "ECO: $unwired nets unwired, to be routed again"

# The router needs about 40 GB here, so the repaired placement is saved first.
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
    utl::error FLW 997 "ECO: nets left unrouted"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
puts "FLW-0995 after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
