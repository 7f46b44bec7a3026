# Timing ECO on the routed database
#
# Repair runs on the routed extraction of the move round's database
# (flow/scripts/eco_clock_move.tcl). Cells that it adds, resizes or moves are legalized with the
# rest locked, global routing is updated for the nets that changed, and those nets lose their
# wires (flow/scripts/eco_route.tcl). The detailed router then routes them on the kept wiring of the
# others, and the hold round (flow/scripts/eco_hold.tcl) starts from that database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The move round's routed database and its extraction (flow/scripts/eco_clock_move.tcl)
read_db $::env(RESULTS_DIR)/6_0_move_routed.odb
read_sdc $::env(RESULTS_DIR)/6_0_move_placed.sdc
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
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_move.spef
}
puts "FLW-0995 before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Global routing follows every change from here on
source $::env(FHTX_FLOW_DIR)/scripts/eco_route.tcl
fhtx_eco_snapshot
global_route -start_incremental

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
# (flow/scripts/clock_balance_routed.tcl): three rounds, 2 ps tolerance, 65 ps slew bound at SS
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance_routed.tcl
fhtx_balance_routed 3 2 65

# Slew and capacitance, then setup and hold. Sign-off read slews up to 5% above the repair's own
# figures on the same extraction, so slew and capacitance keep a 10% margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper
fhtx_eco_legalize
global_route -end_incremental
fhtx_eco_unwire [fhtx_eco_dirty_nets]

# Routed in a session of its own (flow/scripts/eco_detail_route.tcl)
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_placed.sdc
