# Clock tree balanced on the routed extraction, in the timing ECO
#
# The tree is balanced after clock tree synthesis on placement estimates. On flow-route-6's
# database, each register's clock arrival on that estimate, less the clock's median, differed from
# the same figure on the routed extraction by 7.7 ps (standard deviation), 19 ps at the 1st and 17
# ps at the 99th percentile, and by up to 34 ps at the SRAM clock pins, which hang on long feed
# wires. Global-route parasitics came no closer (9.2 ps). The routed figures are the ones that the
# check reads, so the last step of the balance reads them, with the extraction of each corner
# loaded and the SDC's derates in place (rising edge, late arrivals, slow corner). First, SRAM
# clock pins that come early get delay buffers after their clock buffer (the placement-estimate
# balance can only size that buffer, and in flow-route-7's tree five SRAMs sat 29 to 50 ps before
# the median on that estimate). Then, in rounds, every inner buffer from the top and then every buffer that drives
# registers or an SRAM takes, among a few sizes and threshold voltages, the one that brings the mean
# arrival of the sinks below it nearest the clock's median. A trial is kept only if no sink below
# the buffer is left with a clock slew above the bound. The registers below one leaf arrive within
# 1.5 ps of each other (99th percentile in flow-route-6), so the leaves are where the tree is tuned.
# The ECO then legalizes the changed cells and routes the nets that changed, clock nets among them.
#
# Uses fhtx_tree_nodes and fhtx_median from clock_balance.tcl.

set ::fhtx_leaf_masters {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set ::fhtx_inner_masters {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}

# Late rising arrival of a pin at the slow corner, or "" where it has none
proc fhtx_routed_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

# Sinks below each tree node: {node {pin ...}} for every buffer and gate of both trees, the pins
# being the register and SRAM clock pins of its subtree, up to the next gate
proc fhtx_routed_sinks {nodes} {
    set block [ord::get_db_block]
    set sinks [dict create]
    set direct [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^S?DF} [$master getName]]} {
            set pin [$inst findITerm CLK]
        } elseif {[$master getType] eq "BLOCK"} {
            set pin [$inst findITerm clk]
        } else {
            continue
        }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![dict exists $nodes $name]} continue
        dict lappend direct $name [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
    }
    dict for {name pins} $direct {
        while {[dict exists $nodes $name]} {
            dict lappend sinks $name {*}$pins
            set driver [[$block findNet [lindex [dict get $nodes $name] 0]] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set name [[$driver getInst] getName]
        }
    }
    return [list $direct $sinks]
}

# Median late arrival of each clock's registers
proc fhtx_routed_targets {nodes direct} {
    set arrivals [dict create]
    dict for {name pins} $direct {
        set port [lindex [dict get $nodes $name] 2]
        foreach pin $pins {
            if {![string match */CLK [get_full_name $pin]]} continue
            set arrival [fhtx_routed_arrival $pin]
            if {$arrival ne ""} { dict lappend arrivals $port $arrival }
        }
    }
    set targets [dict create]
    dict for {port values} $arrivals {
        dict set targets $port [fhtx_median $values]
    }
    return $targets
}

proc fhtx_routed_mean {pins} {
    set values {}
    foreach pin $pins {
        set arrival [fhtx_routed_arrival $pin]
        if {$arrival ne ""} { lappend values $arrival }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc fhtx_routed_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

# One node to the master that brings its sinks' mean nearest the target, slew within the bound
proc fhtx_routed_tune {inst masters pins target max_slew} {
    set db [ord::get_db]
    set start [[$inst getMaster] getName]
    set best $start
    set best_gap [expr {abs([fhtx_routed_mean $pins] - $target)}]
    foreach name $masters {
        if {$name eq $start} continue
        set master [$db findMaster $name]
        if {$master eq "NULL"} { utl::error FLW 958 "no master $name for the routed clock balance" }
        $inst swapMaster $master
        set mean [fhtx_routed_mean $pins]
        if {$mean eq "" || [fhtx_routed_slew $pins] > $max_slew} continue
        set gap [expr {abs($mean - $target)}]
        if {$gap < $best_gap - 0.2} {
            set best $name
            set best_gap $gap
        }
    }
    $inst swapMaster [$db findMaster $best]
    return [expr {$best ne $start}]
}

# Skew of each clock as report_clock_latency gives it at each corner (the check's definition)
proc fhtx_routed_skew {label} {
    set figures {}
    foreach port {clk hclk} {
        foreach corner $::env(CORNERS) {
            sta::redirect_string_begin
            report_clock_latency -clocks $port -scenes $corner -digits 1
            set report [sta::redirect_string_end]
            if {![regexp {rise -> rise.*?-+\n\s*([\d.]+)\s+([\d.]+) latency\n\s*([\d.]+) skew} $report all low high skew]} {
                utl::error FLW 957 "cannot read report_clock_latency for $port at $corner"
            }
            lappend figures "$port $corner $skew ps ($low to $high)"
        }
    }
    utl::info FLW 956 "clock skew $label: [join $figures {, }]"
}

# A delay buffer and its output net under names that the database does not hold yet (the tree's
# own delay buffers took clkbuf_delay_N before this session)
proc fhtx_routed_delay {master x y} {
    set block [ord::get_db_block]
    if {![info exists ::fhtx_routed_delay_count]} { set ::fhtx_routed_delay_count 0 }
    while {1} {
        incr ::fhtx_routed_delay_count
        set name clkbuf_routed_delay_$::fhtx_routed_delay_count
        set net_name clknet_routed_delay_$::fhtx_routed_delay_count
        if {[$block findInst $name] eq "NULL" && [$block findNet $net_name] eq "NULL"} break
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    [$delay findITerm Y] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    return $delay
}

# Delay buffers in front of a leaf, beside it
proc fhtx_routed_insert_delays {leaf count} {
    set pin [$leaf findITerm A]
    set net [$pin getNet]
    $pin disconnect
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set delay [fhtx_routed_delay BUFx2_ASAP7_75t_L $x $y]
        [$delay findITerm A] connect $net
        set net [[$delay findITerm Y] getNet]
    }
    $pin connect $net
}

# SRAM clock pins that come early by more than three tolerances get up to three BUFx4 delay
# buffers between their clock buffer and the pin, as many as bring the pin nearest the median.
# The buffers go beside the clock buffer, which stands 3 um from the pin, so the wire that the
# extraction no longer describes (buffer to pin) is short; the new nets have no extraction and
# count as ideal until routed.
proc fhtx_pad_macro {buffer macro count} {
    set block [ord::get_db_block]
    set pin [$macro findITerm clk]
    set net [$pin getNet]
    $pin disconnect
    lassign [$buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set delay [fhtx_routed_delay BUFx4_ASAP7_75t_L $x $y]
        [$delay findITerm A] connect $net
        set net [[$delay findITerm Y] getNet]
    }
    $pin connect $net
}

proc fhtx_unpad_macro {macro count} {
    set pin [$macro findITerm clk]
    for {set index 0} {$index < $count} {incr index} {
        set net [$pin getNet]
        set delay [[$net getFirstOutput] getInst]
        set upper [[$delay findITerm A] getNet]
        $pin disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $pin connect $upper
    }
}

proc fhtx_pad_macros {tolerance max_slew} {
    set block [ord::get_db_block]
    set nodes [fhtx_tree_nodes]
    lassign [fhtx_routed_sinks $nodes] direct sinks
    set targets [fhtx_routed_targets $nodes $direct]
    set padded 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getType] ne "BLOCK"} continue
        set net [[$macro findITerm clk] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set buffer [[$net getFirstOutput] getInst]
        if {![dict exists $nodes [$buffer getName]]} continue
        set target [dict get $targets [lindex [dict get $nodes [$buffer getName]] 2]]
        set name "[$macro getName]/clk"
        set arrival [fhtx_routed_arrival [get_pins $name]]
        if {$arrival eq "" || $arrival > $target - 3 * $tolerance} continue
        set best 0
        set best_gap [expr {$target - $arrival}]
        for {set count 1} {$count <= 3} {incr count} {
            fhtx_pad_macro $buffer $macro $count
            set pin [get_pins $name]
            set trial [fhtx_routed_arrival $pin]
            if {$trial ne "" && [fhtx_routed_slew [list $pin]] <= $max_slew && abs($trial - $target) < $best_gap} {
                set best $count
                set best_gap [expr {abs($trial - $target)}]
            }
            fhtx_unpad_macro $macro $count
        }
        if {$best} {
            fhtx_pad_macro $buffer $macro $best
            incr padded $best
        }
        utl::info FLW 954 [format "%s clk: %.1f ps against a median of %.1f ps, %d delay buffers" \
            [$macro getName] $arrival $target $best]
    }
    return $padded
}

# Leaves whose registers still come early by more than three tolerances after the sizing get one
# to three BUFx2 delay buffers in front, beside the leaf. The extraction has no node for the new input
# pin on the feeding net, so it drops that net's wire delay to the leaf; each trial adds the drop
# (the leaf input's arrival before, less the delay buffer input's after) back to its registers'
# mean. The routed wire to the delay buffer then takes the place of the wire to the leaf.
# Once a trial has changed the pins of a net, the other leaves on that net read earlier than
# before (in trial flow-route-9b the earliest register arrival fell by 20 ps at SS in this step).
# There, leaves at the far end of clknet_5_26_0_precoder_clk, whose wire took 64 ps, were padded
# and came out up to 35 ps after the median at SS on the routed ECO. The early leaves are
# therefore chosen from the arrivals before any trial, and only the earliest leaf on each net is
# padded.
proc fhtx_pad_leaves {tolerance max_slew} {
    set block [ord::get_db_block]
    set nodes [fhtx_tree_nodes]
    lassign [fhtx_routed_sinks $nodes] direct sinks
    set targets [fhtx_routed_targets $nodes $direct]
    set padded 0
    set earliest [dict create]
    dict for {name pins} $direct {
        set leaf [$block findInst $name]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        if {![string match */CLK [get_full_name [lindex $pins 0]]]} continue
        set target [dict get $targets [lindex [dict get $nodes $name] 2]]
        set mean [fhtx_routed_mean $pins]
        if {$mean eq "" || $mean > $target - 3 * $tolerance} continue
        set net [[[$leaf findITerm A] getNet] getName]
        if {![dict exists $earliest $net] || $mean < [lindex [dict get $earliest $net] 1]} {
            dict set earliest $net [list $name $mean $target]
        }
    }
    dict for {net entry} $earliest {
        lassign $entry name mean target
        set leaf [$block findInst $name]
        set pins [dict get $direct $name]
        set before [fhtx_routed_arrival [get_pins $name/A]]
        set best 0
        set best_gap [expr {$target - $mean}]
        for {set count 1} {$count <= 3} {incr count} {
            fhtx_routed_insert_delays $leaf $count
            set head [lindex [fhtx_leaf_delays $leaf $count] end]
            set drop [expr {$before - [fhtx_routed_arrival [get_pins [$head getName]/A]]}]
            set trial [fhtx_routed_mean $pins]
            if {$trial ne "" && [fhtx_routed_slew $pins] <= $max_slew} {
                set gap [expr {abs($trial + max($drop, 0.0) - $target)}]
                if {$gap < $best_gap} {
                    set best $count
                    set best_gap $gap
                }
            }
            fhtx_remove_delays $leaf $count
        }
        if {$best} {
            fhtx_routed_insert_delays $leaf $best
            incr padded $best
        }
    }
    utl::info FLW 953 "routed clock balance: $padded delay buffers in front of early leaves"
    return $padded
}

# The delay buffers in front of a leaf, nearest first
proc fhtx_leaf_delays {leaf count} {
    set delays {}
    set inst $leaf
    for {set index 0} {$index < $count} {incr index} {
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        lappend delays $inst
    }
    return $delays
}

proc fhtx_remove_delays {leaf count} {
    set pin [$leaf findITerm A]
    foreach delay [fhtx_leaf_delays $leaf $count] {
        set upper [[$delay findITerm A] getNet]
        set net [$pin getNet]
        $pin disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        $pin connect $upper
    }
}

# Tree buffers that stand away from the cells they drive, moved to the edge of those cells' box
#
# The tree builder places each buffer at a branch point of its geometric tree, which can lie
# outside the box of the cells that the buffer came to drive. The wire from the buffer to that box
# is then a trunk that carries every input pin of the net. On flow-route-8's routed extraction,
# clknet_6_30_0_clk_regs ran 84 um from its buffer, 16 um west of the box of its twelve leaf
# buffers, and its wire delay (last input's arrival less the buffer's output) was 36 ps at SS and
# 39 ps at FF. A wire's delay hardly changes from SS to FF while a buffer's falls by about 40%, so
# that branch was 19 ps after the median at SS and 48 ps after it at FF, and sizing scored at SS
# cannot mend both corners: clk skew at FF was 69.5 ps. A buffer whose output wire delay is at
# least min_wire ps at the slow corner, whose loads are all standard cells and which stands at
# least min_distance um outside their box is moved onto the nearest point of the box, so that the
# trunk carries one input pin instead. A buffer inside its box stays: there the balance after the
# tree (flow/scripts/clock_balance.tcl) has already evened out the distances with delay buffers in
# front of the nearer loads, and moving clknet_5_26_0_precoder_clk's buffer to the middle of its
# box in trial flow-route-9 left those nearer loads 60 ps late at SS. The ECO's move round (flow/scripts/eco_clock_move.tcl)
# routes the moved buffers' nets and extracts them before the balance below reads any arrival.
proc fhtx_relocate_far_buffers {min_wire min_distance} {
    set block [ord::get_db_block]
    set nodes [fhtx_tree_nodes]
    set moved 0
    dict for {name entry} $nodes {
        set inst [$block findInst $name]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set output [fhtx_routed_arrival [get_pins $name/Y]]
        if {$output eq ""} continue
        set wire 0.0
        set boxes {}
        set standard 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {[[$sink getMaster] getType] ne "CORE"} { set standard 0; break }
            set arrival [fhtx_routed_arrival [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]]
            if {$arrival ne ""} { set wire [expr {max($wire, $arrival - $output)}] }
            lappend boxes [$sink getBBox]
        }
        if {!$standard || ![llength $boxes] || $wire < $min_wire} continue
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set box [$inst getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set cx [expr {min(max($px, $x0), $x1)}]
        set cy [expr {min(max($py, $y0), $y1)}]
        set distance [expr {(abs($cx - $px) + abs($cy - $py)) / 1000.0}]
        if {$distance < $min_distance} continue
        $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
        incr moved
        utl::info FLW 952 [format "clock move: %s moved %.1f um onto the box of its %d loads (output wire %.1f ps at SS)" \
            $name $distance [llength $boxes] $wire]
    }
    utl::info FLW 959 "clock move: $moved tree buffers moved onto the box of their loads"
    return $moved
}

# tolerance: a node whose sinks' mean lies within it of the median is left alone (ps)
# max_slew: bound on the clock slew at any sink below a changed node (ps, slow corner)
proc fhtx_balance_routed {rounds tolerance max_slew} {
    set block [ord::get_db_block]
    fhtx_routed_skew "before the routed balance"
    fhtx_pad_macros $tolerance $max_slew
    for {set round 1} {$round <= $rounds} {incr round} {
        set nodes [fhtx_tree_nodes]
        lassign [fhtx_routed_sinks $nodes] direct sinks
        set max_depth 0
        dict for {name entry} $nodes { set max_depth [expr {max($max_depth, [lindex $entry 1])}] }
        set changed 0
        # Inner buffers from the top, then the buffers that drive registers or an SRAM
        for {set depth 0} {$depth <= $max_depth + 1} {incr depth} {
            set targets [fhtx_routed_targets $nodes $direct]
            set tried 0
            set resized 0
            dict for {name entry} $nodes {
                set inst [$block findInst $name]
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master] || ![dict exists $sinks $name]} continue
                set leaf [dict exists $direct $name]
                # Leaves take their turn after every inner level
                if {$leaf && $depth <= $max_depth} continue
                if {!$leaf && [lindex $entry 1] != $depth} continue
                set pins [dict get $sinks $name]
                set target [dict get $targets [lindex $entry 2]]
                set mean [fhtx_routed_mean $pins]
                if {$mean eq "" || abs($mean - $target) <= $tolerance} continue
                set masters [expr {$leaf ? $::fhtx_leaf_masters : $::fhtx_inner_masters}]
                if {[lsearch -exact $masters $master] < 0} continue
                incr tried
                incr resized [fhtx_routed_tune $inst $masters $pins $target $max_slew]
            }
            if {$tried} {
                utl::info FLW 955 [format "routed clock balance round %d, %s: %d tried, %d resized" \
                    $round [expr {$depth <= $max_depth ? "inner depth $depth" : "leaves"}] $tried $resized]
            }
            incr changed $resized
        }
        fhtx_routed_skew "after round $round"
        if {!$changed} break
    }
    if {[fhtx_pad_leaves $tolerance $max_slew]} {
        fhtx_routed_skew "after the delay buffers"
    }
}
