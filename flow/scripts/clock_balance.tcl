# Clock branches, subtrees and leaves balanced within each clock
#
# The tree builder clocks each gate early by an estimate of its branch's depth and pads the
# branches by whole buffers, so a branch's registers came out up to 30 ps before or after the free
# ones. Each branch root (a gate, or the first buffer of the free registers' tree) is tried on its
# own net and one level up, behind up to three buffers, and then takes the feed that brings its
# branch's mean nearest the latest branch. Moving a gate up gained only a few ps, while a buffer
# adds 20 to 30, so the branches are delayed to the latest one rather than the other way round.
# Inside each branch the inner buffers and then the leaves are sized towards the clock's median
# arrival (fhtx_balance_tree), sibling subtrees that are still early get delay buffers where the
# tree branches (fhtx_equalize_siblings), and the leaves are sized once more. Arrivals are the
# tool's own, on placement parasitics with the clock wires at M5, and every trial is scored on the
# rising edge at the slow corner.

proc fhtx_walk_clock {iterm} {
    set gate ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate] }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} break
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [$driver getName] }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gate]
}

proc fhtx_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc fhtx_mean {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers by clock and gate, and by leaf net
proc fhtx_clock_registers {} {
    set groups [dict create]
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lassign [fhtx_walk_clock $pin] port gate
        if {$port eq ""} continue
        dict lappend groups [list $port $gate] "[$inst getName]/CLK"
        dict lappend leaves [[$pin getNet] getName] [list $port "[$inst getName]/CLK"]
    }
    return [list $groups $leaves]
}

proc fhtx_group_means {groups} {
    set means [dict create]
    dict for {key pins} $groups {
        dict set means $key [fhtx_mean [lsearch -all -inline -not [lmap pin $pins {fhtx_arrival $pin}] {}]]
    }
    return $means
}

# A branch's root pin fed from a net through a number of buffers placed beside it
proc fhtx_feed_root {inst pin_name feed count master} {
    set block [ord::get_db_block]
    set pin [$inst findITerm $pin_name]
    set key [$inst getName]
    $pin disconnect
    set nets {}
    foreach buffer [dict get $::fhtx_root_buffers $key] {
        lappend nets [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
    }
    foreach net $nets {
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    dict set ::fhtx_root_buffers $key {}
    set net $feed
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        incr ::fhtx_root_buffer_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_balance_$::fhtx_root_buffer_count]
        set output [odb::dbNet_create $block clknet_balance_$::fhtx_root_buffer_count]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x [expr {$y + ($index + 1) * 270}]
        $buffer setPlacementStatus PLACED
        dict lappend ::fhtx_root_buffers $key $buffer
        set net $output
    }
    $pin connect $net
}

# Branch roots of each clock: every gate, on its own net or the one above, and the first buffer
# of the free registers' tree on the port net
proc fhtx_branch_roots {groups} {
    set block [ord::get_db_block]
    set roots {}
    dict for {key pins} $groups {
        lassign $key port gate_name
        if {$gate_name ne ""} {
            set gate [$block findInst $gate_name]
            set own [[$gate findITerm CLK] getNet]
            set feeds [list $own]
            set driver [$own getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend feeds [[[$driver getInst] findITerm A] getNet]
            }
            lappend roots [list $key $gate CLK $feeds]
            continue
        }
        set port_net [[$block findBTerm $port] getNet]
        set register [$block findInst [string range [lindex $pins 0] 0 end-4]]
        set net [[$register findITerm CLK] getNet]
        set root ""
        for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $port_net} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set root [$driver getInst]
            set net [[$root findITerm A] getNet]
        }
        if {$root ne "" && $net eq $port_net} {
            lappend roots [list $key $root A [list $port_net]]
        }
    }
    return $roots
}

proc fhtx_balance_branches {} {
    lassign [fhtx_clock_registers] groups leaves
    set roots [fhtx_branch_roots $groups]
    set ::fhtx_root_buffers [dict create]
    if {![info exists ::fhtx_root_buffer_count]} { set ::fhtx_root_buffer_count 0 }
    foreach root $roots {
        dict set ::fhtx_root_buffers [[lindex $root 1] getName] {}
    }

    # Trials: {feed level, buffer count, buffer master}
    set trials {
        {0 0 BUFx2_ASAP7_75t_L} {0 1 BUFx2_ASAP7_75t_L} {0 2 BUFx2_ASAP7_75t_L} {0 3 BUFx2_ASAP7_75t_L}
        {0 1 BUFx4_ASAP7_75t_L} {0 2 BUFx4_ASAP7_75t_L} {1 0 BUFx2_ASAP7_75t_L} {1 1 BUFx2_ASAP7_75t_L}
    }
    set results [dict create]
    foreach trial $trials {
        lassign $trial level count master
        foreach root $roots {
            lassign $root key inst pin feeds
            fhtx_feed_root $inst $pin [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]] $count $master
        }
        estimate_parasitics -placement
        set means [fhtx_group_means $groups]
        foreach root $roots {
            set key [lindex $root 0]
            set mean [dict get $means $key]
            if {$mean ne ""} { dict lappend results $key [list $mean $trial] }
        }
    }

    # Each clock's target is the latest of its branches at their earliest, and every branch takes
    # the trial nearest that target.
    set targets [dict create]
    dict for {key trials_done} $results {
        set port [lindex $key 0]
        set earliest [lindex [lsort -real -index 0 $trials_done] 0 0]
        if {![dict exists $targets $port] || $earliest > [dict get $targets $port]} {
            dict set targets $port $earliest
        }
    }
    foreach root $roots {
        lassign $root key inst pin feeds
        if {![dict exists $results $key]} {
            utl::warn FLW 975 "no arrivals behind [$inst getName]; it stays on its own net"
            fhtx_feed_root $inst $pin [lindex $feeds 0] 0 BUFx2_ASAP7_75t_L
            continue
        }
        set target [dict get $targets [lindex $key 0]]
        set scored [lmap result [dict get $results $key] {
            list [expr {abs([lindex $result 0] - $target)}] {*}$result
        }]
        lassign [lindex [lsort -real -index 0 $scored] 0] gap mean trial
        lassign $trial level count master
        fhtx_feed_root $inst $pin [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]] $count $master
        utl::info FLW 976 [format "%s branch %s: feed %d level(s) up, %d x %s; mean %.1f ps against %.1f ps (was %.1f)" \
            [lindex $key 0] [expr {[lindex $key 1] eq "" ? "(free)" : [lindex $key 1]}] $level $count $master \
            $mean $target [lindex [dict get $results $key] 0 0]]
    }
}

# Clock buffers and gates of the trees, each with the net that feeds it and its depth below the port
proc fhtx_tree_nodes {} {
    set block [ord::get_db_block]
    set nodes [dict create]
    foreach port {clk hclk} {
        set pending [list [list [[$block findBTerm $port] getNet] 0]]
        while {[llength $pending] > 0} {
            lassign [lindex $pending 0] net depth
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [$inst findITerm Y]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                } else {
                    continue
                }
                if {[$output getNet] eq "NULL"} continue
                dict set nodes [$inst getName] [list [$net getName] $depth $port]
                lappend pending [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $nodes
}

proc fhtx_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Arrivals of the registers by leaf buffer and by subtree, and each clock's median
# Returns {nodes leaf_arrivals subtree targets}. A leaf buffer drives registers; a subtree holds the
# registers of every leaf below a buffer, up to the first gate.
proc fhtx_tree_arrivals {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set nodes [fhtx_tree_nodes]
    set leaf_arrivals [dict create]
    set port_arrivals [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [[$driver getInst] getName]
        if {![dict exists $nodes $leaf]} continue
        set arrival [fhtx_arrival "[$inst getName]/CLK"]
        if {$arrival eq ""} continue
        dict lappend leaf_arrivals $leaf $arrival
        dict lappend port_arrivals [lindex [dict get $nodes $leaf] 2] $arrival
    }
    set targets [dict create]
    dict for {port values} $port_arrivals {
        dict set targets $port [fhtx_median $values]
    }
    set subtree [dict create]
    dict for {leaf values} $leaf_arrivals {
        set name $leaf
        while {[dict exists $nodes $name]} {
            dict lappend subtree $name {*}$values
            set driver [[$block findNet [lindex [dict get $nodes $name] 0]] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set name [[$driver getInst] getName]
        }
    }
    return [list $nodes $leaf_arrivals $subtree $targets]
}

# The tree within a window around the median arrival of each clock
# First the inner buffers, level by level from the top: a subtree whose registers are late or early
# on average by more than two tolerances steps its root one size up or down (BUFx8 to BUFx24).
# Then the leaves, in rounds: one size up or down (BUFx4 to BUFx12) when off by more than a
# tolerance, and a delay buffer in front of one still early by three at BUFx4. An earlier version
# also moved late buffers up the tree; that loaded the upper nets of every other subtree (one net
# took 35 leaf buffers and its whole subtree came out 60 ps late), so nothing moves now, and
# fhtx_equalize_siblings delays the early subtrees instead.
proc fhtx_balance_tree {sweeps rounds tolerance} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set inner_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    if {![info exists ::fhtx_delay_count]} { set ::fhtx_delay_count 0 }

    # Inner buffers, a level at a time
    for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        set depth 0
        set stale 1
        while {1} {
            # Arrivals again only after a change above
            if {$stale} {
                lassign [fhtx_tree_arrivals] nodes leaf_arrivals subtree targets
            }
            set level {}
            set deeper 0
            dict for {name entry} $nodes {
                if {[dict exists $leaf_arrivals $name] || ![dict exists $subtree $name]} continue
                if {[lindex $entry 1] > $depth} { set deeper 1 }
                if {[lindex $entry 1] == $depth} { lappend level $name }
            }
            set resized 0
            foreach name $level {
                set inst [$block findInst $name]
                set size [lsearch -exact $inner_sizes [[$inst getMaster] getName]]
                if {$size < 0} continue
                set port [lindex [dict get $nodes $name] 2]
                set offset [expr {[fhtx_mean [dict get $subtree $name]] - [dict get $targets $port]}]
                if {$offset > 2 * $tolerance && $size < [llength $inner_sizes] - 1} {
                    $inst swapMaster [$db findMaster [lindex $inner_sizes [expr {$size + 1}]]]
                    incr resized
                } elseif {$offset < -2 * $tolerance && $size > 0} {
                    $inst swapMaster [$db findMaster [lindex $inner_sizes [expr {$size - 1}]]]
                    incr resized
                }
            }
            utl::info FLW 979 "tree balance sweep $sweep, depth $depth: [llength $level] inner buffers, $resized resized"
            set stale [expr {$resized > 0}]
            if {!$deeper} break
            incr depth
        }
    }

    # Leaves
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [fhtx_tree_arrivals] nodes leaf_arrivals subtree targets
        set resized 0
        set padded 0
        dict for {leaf values} $leaf_arrivals {
            set buffer [$block findInst $leaf]
            set size [lsearch -exact $leaf_sizes [[$buffer getMaster] getName]]
            if {$size < 0} continue
            set port [lindex [dict get $nodes $leaf] 2]
            set offset [expr {[fhtx_mean $values] - [dict get $targets $port]}]
            if {$offset > $tolerance && $size < [llength $leaf_sizes] - 1} {
                $buffer swapMaster [$db findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
                incr resized
            } elseif {$offset < -$tolerance && $size > 0} {
                $buffer swapMaster [$db findMaster [lindex $leaf_sizes [expr {$size - 1}]]]
                incr resized
            } elseif {$offset < -3 * $tolerance} {
                fhtx_insert_delays $buffer A 1
                incr padded
            }
        }
        set medians {}
        dict for {port target} $targets { lappend medians "$port [format %.1f $target]" }
        utl::info FLW 965 "leaf balance round $round (median [join $medians {, }] ps): $resized resized, $padded delay buffers"
        if {$resized + $padded == 0} break
    }
}

# Delay buffers in front of a tree node, placed beside it
proc fhtx_insert_delays {inst pin_name count} {
    if {![info exists ::fhtx_delay_count]} { set ::fhtx_delay_count 0 }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    $pin disconnect
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        incr ::fhtx_delay_count
        set delay [odb::dbInst_create $block $master clkbuf_delay_$::fhtx_delay_count]
        set output [odb::dbNet_create $block clknet_delay_$::fhtx_delay_count]
        $output setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $output
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net $output
    }
    $pin connect $net
}

# Sibling subtrees equalized from the bottom of the tree up
# Sizing cannot pull in a subtree that is late by more than a buffer's delay, and moving it up the
# tree loads the upper nets of every other subtree. So at each buffer or gate whose loads are all
# tree nodes, from the deepest up, every child subtree whose registers' mid-range lies more than
# two tolerances before the latest child's gets delay buffers in front of it (about 18 ps each at
# SS), as many as bring it nearest. Delay goes where the tree branches, so a few buffers move many
# registers.
proc fhtx_equalize_siblings {tolerance step} {
    set block [ord::get_db_block]
    if {![info exists ::fhtx_delay_count]} { set ::fhtx_delay_count 0 }
    lassign [fhtx_tree_arrivals] nodes leaf_arrivals subtree targets
    set max_depth 0
    dict for {name entry} $nodes { set max_depth [expr {max($max_depth, [lindex $entry 1])}] }
    set stale 0
    set total 0
    for {set depth $max_depth} {$depth >= 0} {incr depth -1} {
        if {$stale} {
            lassign [fhtx_tree_arrivals] nodes leaf_arrivals subtree targets
        }
        set added 0
        dict for {name entry} $nodes {
            if {[lindex $entry 1] != $depth || [dict exists $leaf_arrivals $name]} continue
            set inst [$block findInst $name]
            set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            set children {}
            set pure 1
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set child [[$iterm getInst] getName]
                if {[dict exists $subtree $child]} {
                    set values [lsort -real [dict get $subtree $child]]
                    lappend children [list $child [$iterm getMTerm] [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]]
                } elseif {[regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
                    set pure 0
                }
            }
            if {!$pure || [llength $children] < 2} continue
            set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 2}]]
            foreach child $children {
                lassign $child child_name mterm mid
                set gap [expr {$latest - $mid}]
                if {$gap <= 2 * $tolerance} continue
                set count [expr {int($gap / $step + 0.5)}]
                if {$count < 1} continue
                fhtx_insert_delays [$block findInst $child_name] [$mterm getName] $count
                incr added $count
            }
        }
        set stale [expr {$added > 0}]
        incr total $added
        if {$added} {
            utl::info FLW 964 "sibling balance at depth $depth: $added delay buffers"
        }
    }
    utl::info FLW 964 "sibling balance: $total delay buffers"
}
