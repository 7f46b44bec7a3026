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
# The SRAMs need about 50 ps of hold at their inputs, which come from registers on the leaves, so each
# macro is clocked from the input net of the leaf buffer nearest its pin, a buffer delay earlier.
foreach entry $::fhtx_macro_clocks {
    lassign $entry inst_name root
    set pin [[$block findInst $inst_name] findITerm clk]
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
    $pin connect $feed
    puts [format "%s clk on %s, the input of %s (%.1f um away)" $inst_name [$feed getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}
