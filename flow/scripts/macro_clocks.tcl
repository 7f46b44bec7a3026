# SRAM clock pins back on the register tree

# Leaf nets of a clock: nets inside the buffer tree under the root that reach a register, so never
# the net of a clock gate or of another macro
proc clock_leaf_nets {block root} {
    set leaves {}
    set pending [list [$block findNet $root]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match "BUF*" [$master getName]] && [$master getType] eq "CORE"} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^S?DF} [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0 && [$net getName] ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc fhtx_input_net {buffer} {
    return [[$buffer findITerm A] getNet]
}

proc fhtx_driver {net} {
    set output [$net getFirstOutput]
    return [expr {$output eq "NULL" ? "" : [$output getInst]}]
}

# Macro clock pins on a buffer of their own, fed from the tree above the nearest leaf
# The SRAMs need about 50 ps of hold at their inputs, which come from registers on the leaves. Each
# macro gets a clock buffer beside its pin, fed from a net above the nearest leaf buffer, so that
# it is clocked about with the registers and not late by a long leaf wire (the east correction
# macros lie over 100 um from the nearest leaf).
proc fhtx_macro_clocks {} {
    set block [ord::get_db_block]
    set macro_count 0
    set ::fhtx_macro_buffers {}
    foreach entry $::fhtx_macro_clocks {
        lassign $entry inst_name root
        set macro [$block findInst $inst_name]
        set pin [$macro findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach net [clock_leaf_nets $block $root] {
            set driver [fhtx_driver $net]
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "FLW-0970: no leaf of the $root tree for the clock pin of $inst_name"
        }

        # Feeds from one to four levels above the leaf
        set feeds [list [fhtx_input_net $best]]
        for {set level 1} {$level < 4} {incr level} {
            set upper [fhtx_driver [lindex $feeds end]]
            if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
            lappend feeds [fhtx_input_net $upper]
        }

        # The buffer stands in the row band outside the pin edge.
        set box [$macro getBBox]
        set offset 3000
        if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
            set buffer_y [expr {[$box yMax] + $offset}]
        } else {
            set buffer_y [expr {[$box yMin] - $offset - 1000}]
        }
        incr macro_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_macro_$macro_count]
        set net [odb::dbNet_create $block clknet_macro_$macro_count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [lindex $feeds 0]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [expr {int($pin_x)}] [expr {int($buffer_y)}]
        $buffer setPlacementStatus PLACED
        lappend ::fhtx_macro_buffers [list $macro $buffer $feeds [[$best findITerm Y] getNet] $best_distance]
    }

    # Feed and size for each macro buffer
    # The leaf's input net alone left the macros 30 to 90 ps after the registers, the more the longer
    # the wire from the feed, and the east correction macros were still 80 ps late two levels up.
    # Every macro buffer is tried on each feed with the smallest and the largest tree buffer, and
    # each macro keeps the choice that clocks it nearest the mean of its clock's registers
    # (fhtx_clock_registers, from clock_balance.tcl).
    set_propagated_clock [all_clocks]
    set trials {}
    foreach level {0 1 2 3} {
        foreach size {4 12} {
            foreach item $::fhtx_macro_buffers {
                lassign $item macro buffer feeds
                set feed [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $feed
                $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
            }
            estimate_parasitics -placement
            set clock_means [dict create]
            dict for {key pins} [lindex [fhtx_clock_registers] 0] {
                dict lappend clock_means [lindex $key 0] {*}$pins
            }
            dict for {port pins} $clock_means {
                dict set clock_means $port [fhtx_mean [lsearch -all -inline -not [lmap pin $pins {fhtx_arrival $pin}] {}]]
            }
            set index 0
            foreach item $::fhtx_macro_buffers {
                lassign $item macro buffer feeds leaf
                set arrival [fhtx_arrival "[$macro getName]/clk"]
                set port [lindex [fhtx_walk_clock [$macro findITerm clk]] 0]
                if {$arrival ne "" && [dict exists $clock_means $port]} {
                    set target [dict get $clock_means $port]
                    dict lappend trials $index [list [expr {abs($arrival - $target)}] $level $size $arrival $target]
                }
                incr index
            }
        }
    }
    set index 0
    foreach item $::fhtx_macro_buffers {
        lassign $item macro buffer feeds leaf distance
        if {![dict exists $trials $index]} {
            utl::warn FLW 974 "no clock arrival at [$macro getName]/clk; it keeps the leaf's input net and a BUFx4"
            dict set trials $index [list [list 0 0 4 0 0]]
        }
        lassign [lindex [lsort -real -index 0 [dict get $trials $index]] 0] gap level size arrival target
        set feed [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
        puts [format "%s clk on %s (BUFx%d), fed from %s, %d above leaf %s (%.1f um away): %.1f ps against %.1f ps at the registers" \
            [$macro getName] [$buffer getName] $size [$feed getName] [expr {$level + 1}] [$leaf getName] \
            [expr {$distance / 1000.0}] $arrival $target]
        incr index
    }
    global_connect
    detailed_placement
}

# Macro buffers sized again once the tree below them is balanced: each keeps its feed and takes the
# size among BUFx4, BUFx8 and BUFx12 that clocks its macro nearest the median of its clock's
# registers.
proc fhtx_retune_macros {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set gaps [dict create]
    foreach size {4 8 12} {
        foreach item $::fhtx_macro_buffers {
            [lindex $item 1] swapMaster [$db findMaster BUFx${size}_ASAP7_75t_L]
        }
        estimate_parasitics -placement
        set arrivals [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            set arrival [fhtx_arrival "[$inst getName]/CLK"]
            if {$arrival ne ""} { dict lappend arrivals [lindex [fhtx_walk_clock $pin] 0] $arrival }
        }
        set index 0
        foreach item $::fhtx_macro_buffers {
            set macro [lindex $item 0]
            set arrival [fhtx_arrival "[$macro getName]/clk"]
            set port [lindex [fhtx_walk_clock [$macro findITerm clk]] 0]
            if {$arrival ne "" && [dict exists $arrivals $port]} {
                set target [fhtx_median [dict get $arrivals $port]]
                dict lappend gaps $index [list [expr {abs($arrival - $target)}] $size $arrival $target]
            }
            incr index
        }
    }
    set index 0
    foreach item $::fhtx_macro_buffers {
        lassign $item macro buffer
        if {![dict exists $gaps $index]} {
            utl::warn FLW 962 "no clock arrival at [$macro getName]/clk; its buffer stays a BUFx12"
            incr index
            continue
        }
        lassign [lindex [lsort -real -index 0 [dict get $gaps $index]] 0] gap size arrival target
        $buffer swapMaster [$db findMaster BUFx${size}_ASAP7_75t_L]
        utl::info FLW 963 [format "%s clk on BUFx%d: %.1f ps against a median of %.1f ps" [$macro getName] $size $arrival $target]
        incr index
    }
}
