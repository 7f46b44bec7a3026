# SRAM clock pins back on the register tree

set block [ord::get_db_block]

# Leaf nets of a clock: nets inside the buffer tree under the root that reach a register or a clock gate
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
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 && [$net getName] ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Macro clock pins one buffer ahead of the nearest leaf of their clock's tree
# The SRAMs need about 50 ps of hold at their inputs, which come from registers on the leaves. Each
# macro gets a clock buffer of its own beside its pin, fed from the input net of the nearest leaf
# buffer, so that it is clocked about with the registers and not late by a long leaf wire (the
# east correction macros lie over 100 um from the nearest leaf).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_count 0
foreach entry $::fhtx_macro_clocks {
    lassign $entry inst_name root
    set macro [$block findInst $inst_name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [clock_leaf_nets $block $root] {
        set driver [[$net getFirstOutput] getInst]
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
    set feed [[$best findITerm A] getNet]

    # The buffer stands in the row band outside the pin edge.
    set box [$macro getBBox]
    set offset 3000
    if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
        set buffer_y [expr {[$box yMax] + $offset}]
    } else {
        set buffer_y [expr {[$box yMin] - $offset - 1000}]
    }
    incr macro_count
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_count]
    set net [odb::dbNet_create $block clknet_macro_$macro_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($buffer_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s clk on %s, fed from %s, the input of %s (%.1f um away)" $inst_name [$buffer getName] \
        [$feed getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement
