# Routing of an ECO's own nets on a routed block, every other wire held as it is

proc fhtx_route_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1300 "route_nets: $name is not set"
    }
    return $::env($name)
}

proc fhtx_route_names {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $file
    return [lsort -unique $names]
}

proc fhtx_route_write {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc fhtx_route_read {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set fhtx_paths [odb::dbWirePathItr]
set fhtx_path [odb::dbWirePath]
set fhtx_path_shape [odb::dbWirePathShape]
set fhtx_decoder [odb::dbWireDecoder]

# Shapes of a signal wire: {box layer x1 y1 x2 y2 length} for segments and patches, {via object x y}
# for vias. The path iterator leaves out the router's patches (RECT), so they are read from the
# wire's own data, relative to the point before them.
proc fhtx_wire_shapes {wire} {
    set shapes {}
    $::fhtx_paths begin $wire
    while {[$::fhtx_paths getNextPath $::fhtx_path]} {
        while {[$::fhtx_paths getNextShape $::fhtx_path_shape]} {
            set shape [$::fhtx_path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$::fhtx_path_shape cget -point]
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] [$shape getLength]]
            }
        }
    }

    set decoder $::fhtx_decoder
    $decoder begin $wire
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            set x1 [expr {$x + [$wire getData $index]}]
            set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
            set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
            set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
            lappend shapes [list box [$decoder getLayer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] 0]
        }
    }
    return $shapes
}

# Boxes of one shape, {layer x1 y1 x2 y2} each, vias with their cut and both metals
proc fhtx_shape_boxes {shape} {
    if {[lindex $shape 0] eq "box"} {
        lassign $shape kind layer x1 y1 x2 y2
        return [list [list [$layer getName] $x1 $y1 $x2 $y2]]
    }
    lassign $shape kind via x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

proc fhtx_wire_length {wire} {
    set length 0
    foreach shape [fhtx_wire_shapes $wire] {
        if {[lindex $shape 0] eq "box"} {
            incr length [lindex $shape 6]
        }
    }
    return $length
}

# Routing of a wire as text, with layers, vias and pins by name so that two databases compare
proc fhtx_wire_text {wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder $::fhtx_decoder
    $decoder begin $wire
    set text {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                lappend text path [[$decoder getLayer] getName] [$decoder getWireType]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend text junction [$decoder getJunctionValue] [$decoder getWireType]
            } $::odb::dbWireDecoder_SHORT {
                lappend text short [[$decoder getLayer] getName] [$decoder getJunctionValue] [$decoder getWireType]
            } $::odb::dbWireDecoder_VWIRE {
                lappend text virtual [[$decoder getLayer] getName] [$decoder getJunctionValue] [$decoder getWireType]
            } $::odb::dbWireDecoder_POINT {
                lappend text point {*}[$decoder getPoint]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend text point_ext {*}[$decoder getPoint]
            } $::odb::dbWireDecoder_VIA {
                lappend text via [[$decoder getVia] getName]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend text tech_via [[$decoder getTechVia] getName]
            } $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend text rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend text iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } $::odb::dbWireDecoder_BTERM {
                lappend text bterm [[$decoder getBTerm] getName]
            } $::odb::dbWireDecoder_RULE {
                lappend text rule [[[$decoder getRule] getNonDefaultRule] getName]
            } default {
                lappend text opcode $opcode
            }
    }
    return $text
}

proc fhtx_swire_text {net} {
    set text {}
    foreach swire [$net getSWires] {
        lappend text swire [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend text via [$via getName]
            } else {
                lappend text box [[$box getTechLayer] getName]
            }
            lappend text [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
        }
    }
    return $text
}

proc fhtx_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc fhtx_net_state {net} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set rule [$rule getName]
    }
    return [list [$net isSpecial] [$net getSigType] [$net getWireType] [$net isDoNotTouch] $rule \
        [fhtx_net_pins $net]]
}

proc fhtx_inst_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Violations of a router's report, each on one line
proc fhtx_violations {path} {
    set text [string map [list "violation type:" \x01] [fhtx_route_read $path]]
    set violations {}
    foreach violation [lrange [split $text \x01] 1 end] {
        lappend violations [regsub -all {\s+} [string trim $violation] { }]
    }
    return $violations
}

proc fhtx_master_text {master} {
    set text [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        lappend text [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $text
}

proc fhtx_via_text {via} {
    set text {}
    foreach box [$via getBoxes] {
        lappend text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $text
}

# A net's wire made special: one special box for each segment, patch and via. Special wiring
# carries no non-default rule, so a net with one (the clock trunks' double spacing) also gets
# each metal box widened by the rule's extra spacing, which keeps the new wires at the rule's
# distance. These boxes stay in the scratch session.
proc fhtx_hold_net {net} {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        foreach shape [fhtx_wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
                set boxes [fhtx_shape_boxes $shape]
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
                set boxes [list [list [$layer getName] $x1 $y1 $x2 $y2]]
            }
            if {$rule eq "NULL"} continue
            foreach box $boxes {
                lassign $box name x1 y1 x2 y2
                set layer [[[$net getBlock] getTech] findLayer $name]
                if {[$layer getType] ne "ROUTING"} continue
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} continue
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$extra <= 0} continue
                odb::dbSBox_create $swire $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                    [expr {$x2 + $extra}] [expr {$y2 + $extra}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# A block via of the scratch session, found or made in the patched database with the same boxes
proc fhtx_block_via {block source} {
    set name [$source getName]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set tech [$block getTech]
        foreach box [$source getBoxes] {
            odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    } elseif {[fhtx_via_text $via] ne [fhtx_via_text $source]} {
        utl::error FLW 1301 "route_nets: via $name differs between the scratch session and the database"
    }
    return $via
}

proc fhtx_layer_rule {block rule layer} {
    set name [[$rule getNonDefaultRule] getName]
    set ndr [$block findNonDefaultRule $name]
    if {$ndr eq "NULL"} {
        set ndr [[$block getTech] findNonDefaultRule $name]
    }
    if {$ndr eq "NULL"} {
        utl::error FLW 1302 "route_nets: non-default rule $name is not in the database"
    }
    return [$ndr getLayerRule $layer]
}

# The router writes paths of points, vias and patches only; anything else stops the copy
proc fhtx_copy_wire {source net} {
    set block [$net getBlock]
    set tech [$block getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set decoder $::fhtx_decoder
    $decoder begin $source
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    $encoder newPath $layer $type [fhtx_layer_rule $block [$decoder getRule] $layer]
                } else {
                    $encoder newPath $layer $type
                }
            } $::odb::dbWireDecoder_POINT {
                $encoder addPoint {*}[$decoder getPoint]
            } $::odb::dbWireDecoder_POINT_EXT {
                $encoder addPoint {*}[$decoder getPoint] 0
            } $::odb::dbWireDecoder_TECH_VIA {
                $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
            } $::odb::dbWireDecoder_VIA {
                $encoder addVia [fhtx_block_via $block [$decoder getVia]]
            } $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                $encoder addRect [$source getData $index] [$source getData [expr {$index + 1}]] \
                    [$source getData [expr {$index + 2}]] [$source getData [expr {$index + 3}]]
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            } $::odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            } $::odb::dbWireDecoder_RULE {
            } default {
                utl::error FLW 1303 "route_nets: net [$net getName] has wire opcode $opcode, which is not copied"
            }
    }
    $encoder end
}

# Pin shapes of a net, one entry per pin, each a list of {layer x1 y1 x2 y2}
proc fhtx_pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $boxes
    }
    return $pins
}

proc fhtx_touch {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc fhtx_find {parents node} {
    while {[lindex $parents $node] != $node} {
        set node [lindex $parents $node]
    }
    return $node
}

# Pins of a net that its wire does not join: the pin count less one for a connected net
proc fhtx_net_opens {net} {
    set pins [fhtx_pin_boxes $net]
    set nodes $pins
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [fhtx_wire_shapes $wire] {
            lappend nodes [fhtx_shape_boxes $shape]
        }
    }
    set count [llength $nodes]
    set parents {}
    for {set node 0} {$node < $count} {incr node} {
        lappend parents $node
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set root_first [fhtx_find $parents $first]
            set root_second [fhtx_find $parents $second]
            if {$root_first == $root_second} continue
            set joined 0
            foreach a [lindex $nodes $first] {
                foreach b [lindex $nodes $second] {
                    if {[fhtx_touch $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                lset parents $root_second $root_first
            }
        }
    }
    set roots {}
    for {set pin 0} {$pin < [llength $pins]} {incr pin} {
        lappend roots [fhtx_find $parents $pin]
    }
    return [expr {max(0, [llength [lsort -unique $roots]] - 1)}]
}

# This file runs as three sessions: main, and from it scratch (the routers) and compare (the
# output against the input, both read from disk)
set step main
if {[info exists ::env(FHTX_ROUTE_STEP)]} {
    set step $::env(FHTX_ROUTE_STEP)
}
set work [fhtx_route_env FHTX_ROUTE_WORK]
set listed [fhtx_route_names [fhtx_route_env FHTX_ROUTE_NETS]]
set script [file normalize [info script]]

switch $step {
main {

set input [file normalize [fhtx_route_env FHTX_ROUTE_IN]]
set output [file normalize [fhtx_route_env FHTX_ROUTE_OUT]]
set threads [fhtx_route_env FHTX_ROUTE_THREADS]
file mkdir $work
file delete -force $output [file rootname $output].def
foreach name {scratch.def routed.odb route_drc.rpt route_time.txt route_status.txt check_drc.rpt compare_status.txt} {
    file delete -force $work/$name
}

# Patched database and net list
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[llength $listed] == 0} {
    utl::error FLW 1304 "route_nets: the net list [fhtx_route_env FHTX_ROUTE_NETS] is empty"
}
set length_before 0
set pin_nets 0
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1305 "route_nets: listed net $name is not in $input"
    }
    if {[$net isSpecial]} {
        utl::error FLW 1306 "route_nets: listed net $name is special wiring"
    }
    if {[$net getWire] ne "NULL"} {
        incr length_before [fhtx_wire_length [$net getWire]]
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    if {[llength [fhtx_net_pins $net]] > 1} {
        incr pin_nets
    }
}
utl::info FLW 1307 "route_nets: [llength $listed] listed nets ($pin_nets with two pins or more), old wiring [format %.1f [expr {double($length_before) / $dbu}]] um discarded"

# LEFs of the database's libraries
# The macro LEFs are the run-time copies in the build's macros folder, found from the database's
# path upwards, so that the scratch session sees the same abstracts as the database.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set lef_dirs {}
if {[info exists ::env(FHTX_MACRO_LEF_DIR)]} {
    lappend lef_dirs $::env(FHTX_MACRO_LEF_DIR)
}
for {set folder [file dirname $input]} {$folder ne [file dirname $folder]} {set folder [file dirname $folder]} {
    lappend lef_dirs $folder/macros $folder/build/macros
}
lappend lef_dirs $platform_dir/lef
set lefs {}
foreach name [concat [list [$tech getName]] [lmap lib [$db getLibs] {$lib getName}]] {
    set found ""
    foreach folder $lef_dirs {
        if {[file exists $folder/$name.lef]} {
            set found $folder/$name.lef
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 1308 "route_nets: no LEF for library $name in $lef_dirs"
    }
    lappend lefs $found
}
fhtx_route_write $work/lefs.txt [join $lefs \n]\n
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] [fhtx_master_text $master]
}
fhtx_route_write $work/masters.txt $masters

write_def $work/scratch.def

# Routing in a scratch session
# The router, run on the whole database, also reroutes the neighbours of a change and the clock
# trunks, and it has crashed on nets made special in a session read from the .odb. So it runs in a
# session read from the DEF, in which every other net is special with its shapes as special wires,
# and only the listed nets' new wiring comes back.
set ::env(FHTX_ROUTE_STEP) scratch
set ::env(FHTX_ROUTE_THREADS) $threads
if {[catch {exec /usr/bin/time -v -o $work/route_time.txt openroad -no_splash -exit $script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 1309 "route_nets: the scratch routing session failed ($message), see its log above and $work"
}
set route_time [fhtx_route_read $work/route_time.txt]
if {![regexp {Elapsed \(wall clock\) time \([^)]*\): ([0-9:.]+)} $route_time -> route_wall] ||
    ![regexp {Maximum resident set size \(kbytes\): ([0-9]+)} $route_time -> route_kbytes]} {
    utl::error FLW 1310 "route_nets: no time or memory in $work/route_time.txt"
}
set status [fhtx_route_read $work/route_status.txt]

# New wiring copied from the scratch database
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $work/routed.odb
set scratch_block [[$scratch_db getChip] getBlock]
set length_after 0
set unrouted {}
foreach name $listed {
    set net [$block findNet $name]
    set source [[$scratch_block findNet $name] getWire]
    if {$source eq "NULL"} {
        if {[llength [fhtx_net_pins $net]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    fhtx_copy_wire $source $net
    if {[fhtx_wire_text [$net getWire]] ne [fhtx_wire_text $source]} {
        utl::error FLW 1311 "route_nets: the wiring of $name changed in the copy"
    }
    incr length_after [fhtx_wire_length [$net getWire]]
}
odb::dbDatabase_destroy $scratch_db
if {[llength $unrouted] > 0} {
    utl::error FLW 1312 "route_nets: [llength $unrouted] listed nets left without wires: [lrange $unrouted 0 19]"
}

# Opens of the listed nets
set open_nets {}
foreach name $listed {
    if {[fhtx_net_opens [$block findNet $name]] > 0} {
        lappend open_nets $name
    }
}
if {[llength $open_nets] > 0} {
    utl::error FLW 1313 "route_nets: [llength $open_nets] listed nets are open: [lrange $open_nets 0 19]"
}

# Output database, checked in a session of its own: held wiring, attributes and placement against
# the input
write_db $output
write_def [file rootname $output].def
set ::env(FHTX_ROUTE_STEP) compare
if {[catch {exec openroad -no_splash -exit $script >@ stdout 2>@ stderr} message]} {
    file rename -force $output [file rootname $output].failed.odb
    file rename -force [file rootname $output].def [file rootname $output].failed.def
    utl::error FLW 1315 "route_nets: the output check failed ($message), output kept as [file rootname $output].failed.odb"
}
set compared [fhtx_route_read $work/compare_status.txt]

# Summary
regexp {VmHWM:\s+([0-9]+)} [fhtx_route_read /proc/self/status] -> main_kbytes
utl::info FLW 1316 "route_nets: routed [llength $listed] nets ($pin_nets with two pins or more) into $output"
utl::info FLW 1317 "route_nets: wire length [format %.1f [expr {double($length_after) / $dbu}]] um, [format %+.1f [expr {double($length_after - $length_before) / $dbu}]] um against the input"
utl::info FLW 1318 "route_nets: router [dict get $status violations] violations, [dict get $status antenna_nets] nets over the antenna ratio, opens 0"
utl::info FLW 1319 "route_nets: router session $route_wall wall, peak [format %.2f [expr {$route_kbytes / 1048576.0}]] GB; this session peak [format %.2f [expr {$main_kbytes / 1048576.0}]] GB"
utl::info FLW 1320 "route_nets: held wiring unchanged on [dict get $compared nets] nets, [dict get $compared special] special nets and [dict get $compared insts] instances"

}
scratch {

set_thread_count [fhtx_route_env FHTX_ROUTE_THREADS]
foreach lef [split [string trim [fhtx_route_read $work/lefs.txt]] \n] {
    read_lef $lef
}
read_def $work/scratch.def
set block [ord::get_db_block]
dict for {name text} [fhtx_route_read $work/masters.txt] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [fhtx_master_text $master] ne $text} {
        utl::error FLW 1321 "route_nets: the LEF of $name does not match the database"
    }
}

# Every net but the listed ones held as special wiring
set listed_set [dict create]
foreach name $listed {
    dict set listed_set $name 1
}
set held 0
set held_rules 0
foreach net [$block getNets] {
    if {[dict exists $listed_set [$net getName]] || [$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr held_rules
    }
    fhtx_hold_net $net
    incr held
}
utl::info FLW 1322 "route_nets: $held nets held as special wiring ($held_rules with their non-default spacing), [llength $listed] left to route"

# Routing layers and global-route adjustments as in the flow
foreach {name layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
    if {![info exists ::env($name)]} {
        set ::env($name) $layer
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
if {[llength [$block getTrackGrids]] == 0} {
    source $platform_dir/openRoad/make_tracks.tcl
}
source $platform_dir/fastroute.tcl
source [file dirname $script]/../flow/scripts/grt_layers.tcl

# The held wires take tracks the guides cannot count on, so the global router may report overflow
# where the detailed router still finds room. The detailed router's violations decide.
global_route -congestion_report_file $work/congestion.rpt -allow_congestion -verbose

set arguments [list -output_drc $work/route_drc.rpt -output_maze $work/route_maze.log -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
# A pin whose access the held wires cover leaves violations that no later iteration clears, so a
# lower last iteration (FHTX_ROUTE_END_ITERATION) shows them sooner while an ECO is worked out.
if {[info exists ::env(FHTX_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(FHTX_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

if {![file exists $work/route_drc.rpt]} {
    utl::error FLW 1323 "route_nets: the router wrote no violation report"
}
set violations [fhtx_violations $work/route_drc.rpt]
set antenna_nets [check_antennas -report_file $work/antenna.rpt]
write_db $work/routed.odb
fhtx_route_write $work/route_status.txt [list violations [llength $violations] antenna_nets $antenna_nets held $held]
if {[llength $violations] > 0} {
    foreach violation [lrange $violations 0 19] {
        utl::report "  $violation"
    }
    utl::error FLW 1324 "route_nets: the router left [llength $violations] violations, listed above (at most 20) and in $work/route_drc.rpt"
}

}
compare {

set_thread_count [fhtx_route_env FHTX_ROUTE_THREADS]
read_db [fhtx_route_env FHTX_ROUTE_OUT]
set output [ord::get_db_block]
set input_db [odb::dbDatabase_create]
odb::read_db $input_db [fhtx_route_env FHTX_ROUTE_IN]
set input [[$input_db getChip] getBlock]
set listed_set [dict create]
foreach name $listed {
    dict set listed_set $name 1
}

# Held wiring, attributes and placement
set differences {}
foreach via [$input getVias] {
    set other [$output findVia [$via getName]]
    if {$other eq "NULL" || [fhtx_via_text $other] ne [fhtx_via_text $via]} {
        lappend differences "via [$via getName]"
    }
}
set nets 0
set special 0
foreach net [$input getNets] {
    set name [$net getName]
    set other [$output findNet $name]
    if {$other eq "NULL"} {
        lappend differences "net $name missing"
        continue
    }
    if {[fhtx_net_state $net] ne [fhtx_net_state $other]} {
        lappend differences "net $name attributes or pins"
    }
    if {[dict exists $listed_set $name]} continue
    if {[fhtx_wire_text [$net getWire]] ne [fhtx_wire_text [$other getWire]] ||
        [fhtx_swire_text $net] ne [fhtx_swire_text $other]} {
        lappend differences "net $name wiring"
    }
    if {[$net isSpecial]} {
        incr special
    } else {
        incr nets
    }
}
if {[llength [$output getNets]] != [llength [$input getNets]]} {
    lappend differences "net count [llength [$input getNets]] in, [llength [$output getNets]] out"
}
set insts 0
foreach inst [$input getInsts] {
    set other [$output findInst [$inst getName]]
    if {$other eq "NULL" || [fhtx_inst_state $inst] ne [fhtx_inst_state $other]} {
        lappend differences "instance [$inst getName]"
    }
    incr insts
}
if {[llength [$output getInsts]] != $insts} {
    lappend differences "instance count $insts in, [llength [$output getInsts]] out"
}
if {[llength $differences] > 0} {
    utl::error FLW 1325 "route_nets: [llength $differences] differences outside the listed nets: [lrange $differences 0 19]"
}
utl::info FLW 1326 "route_nets: $nets signal nets, $special special nets and $insts instances unchanged"
odb::dbDatabase_destroy $input_db

# The scratch router checked the new wiring against every held shape, so the output is not put
# through check_drc on the whole block (about 42 GB), which sign-off's routing check repeats.
# Two rule kinds escape the scratch router: corner spacing, which the flow's own router also
# leaves behind (57 of release 1.1's check_drc findings, passed by sign-off), and a held net's
# non-default spacing, which the widened boxes of fhtx_hold_net stand in for.
fhtx_route_write $work/compare_status.txt [list nets $nets special $special insts $insts]

}
default {
    utl::error FLW 1327 "route_nets: unknown step $step"
}
}
