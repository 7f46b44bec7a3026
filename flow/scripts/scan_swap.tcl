# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt, synchronizers aside.
# scan_replace crashes on asap7, so the swap is done on the database.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay plain flops and off the chains. A first stage is found by its name,
# a second stage by the first stage that drives it through buffers and inverters, because
# synthesis names the second stage after the wrapper's output.
proc fhtx_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return ""
}

proc fhtx_follows_first_stage {inst} {
    set driver [fhtx_driver [$inst findITerm D]]
    while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set input $term }
        }
        set driver [fhtx_driver $input]
    }
    return [expr {$driver ne "" && [regexp {sync_s1_q} [$driver getName]]}]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[regexp {sync_s[12]_q} $name] || [fhtx_follows_first_stage $inst]} {
        lappend kept $name
        continue
    }

    set nets [dict create]
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach term {CLK D QN} { [$scan_flop findITerm $term] connect [dict get $nets $term] }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 920 "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept: $kept"
if {$swapped == 0} {
    utl::error FLW 921 "scan swap found no DFFHQN flop"
}
