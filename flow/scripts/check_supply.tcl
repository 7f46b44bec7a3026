# Gate: every supply pin of every instance on a supply net of its kind

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    utl::error FLW 950 "[llength $unconnected] supply pins are on no supply net of their kind: [lrange $unconnected 0 19]"
}
utl::info FLW 951 "supply pins: all connected"
