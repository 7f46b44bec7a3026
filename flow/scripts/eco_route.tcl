# Incremental routing for the ECO rounds: only the nets that a round changed lose their wires
#
# An ECO round takes a snapshot of every net's pins and every instance's place before it edits the
# database. After the edits, global routing is updated for the nets that changed, and those nets
# and the nets of every instance that was added, moved or resized are unwired. The detailed router
# then routes them on the kept wiring of the rest, in a session of its own
# (flow/scripts/eco_detail_route.tcl), which leaves out the timer's 5 GB.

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

proc fhtx_inst_place {inst} {
    return "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

proc fhtx_eco_snapshot {} {
    set block [ord::get_db_block]
    set ::fhtx_pins_before [dict create]
    foreach net [$block getNets] {
        dict set ::fhtx_pins_before [$net getName] [fhtx_net_pins $net]
    }
    set ::fhtx_places_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::fhtx_places_before [$inst getName] [fhtx_inst_place $inst]
    }
}

# Cells that the round left alone are locked while the detailed placer legalizes the new and
# resized ones, so that their neighbours keep their wires
proc fhtx_eco_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $::fhtx_places_before $name] && [dict get $::fhtx_places_before $name] eq [fhtx_inst_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc fhtx_eco_dirty_nets {} {
    set block [ord::get_db_block]
    set dirty [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $::fhtx_pins_before $name] || [dict get $::fhtx_pins_before $name] ne [fhtx_net_pins $net]} {
            dict set dirty $name 1
        }
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::fhtx_places_before $name] && [dict get $::fhtx_places_before $name] eq [fhtx_inst_place $inst]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
        }
    }
    utl::info FLW 996 "ECO: $changed instances added, moved or resized; [dict size $dirty] nets touched"
    return [dict keys $dirty]
}

proc fhtx_unwire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    return 1
}

proc fhtx_eco_unwire {nets} {
    set block [ord::get_db_block]
    set unwired 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { incr unwired [fhtx_unwire $net] }
    }
    set open 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    utl::info FLW 999 "ECO: $unwired nets unwired here, $open signal nets without wires to be routed (global routing unwires the nets it updates)"
}

# The router can stop with DRT-1231 on a pin of a net that the round did not touch, once it has
# ripped that net up beside a change (flow-route-6, and 22 minutes into flow-route-8's hold round).
# That net is then listed in the round's unwire file and the make target starts a new session,
# which unwires the listed nets as well. A second attempt in the same session started from the
# first one's state and kept 196 violations through 64 iterations (flow-route-8). Each stop costs
# about 20 minutes, so the last attempt unwires every signal net, as release 1.0's ECO did.
proc fhtx_eco_route {drc_report unwire_file} {
    set block [ord::get_db_block]
    set attempt $::env(FHTX_ROUTE_ATTEMPT)
    set attempts $::env(FHTX_ECO_ROUTE_ATTEMPTS)
    if {$attempt >= $attempts} {
        set unwired 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} { incr unwired [fhtx_unwire $net] }
        }
        utl::warn FLW 989 "ECO: routing attempt $attempt of $attempts, all $unwired wired signal nets unwired"
    } elseif {[file exists $unwire_file]} {
        set file [open $unwire_file]
        set names [split [string trim [read $file]] \n]
        close $file
        set unwired 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 988 "ECO: listed net $name is not in the database"
            }
            incr unwired [fhtx_unwire $net]
        }
        utl::info FLW 987 "ECO: routing attempt $attempt of $attempts, $unwired listed nets unwired as well"
    }

    set route_log ""
    set command [list detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1]
    if {[catch {tee -variable route_log $command} message]} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
            utl::error FLW 993 "ECO: detailed routing failed: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 992 "ECO: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set file [open $unwire_file a]
        puts $file [$net getName]
        close $file
        utl::error FLW 994 "ECO: routing attempt $attempt stopped at pin $pin; net [$net getName] listed for the next attempt"
    }
    if {![design_is_routed]} {
        utl::error FLW 997 "ECO: nets left unrouted"
    }
}
