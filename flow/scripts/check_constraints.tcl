# Gate: no unconstrained endpoint, no port without a delay, no unclocked register, no loop

# With FHTX_ENDPOINTS_FILE set, unconstrained endpoints are written there for a check across
# modes, because a mode may leave untimed what the other mode times.
set across_modes [info exists ::env(FHTX_ENDPOINTS_FILE)]
if {$across_modes} { close [open $::env(FHTX_ENDPOINTS_FILE) w] }
set problems {}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    if {$across_modes && [string match "*unconstrained endpoint*" [lindex $problem 0]]} {
        set file [open $::env(FHTX_ENDPOINTS_FILE) w]
        puts $file [join [lrange $problem 1 end] \n]
        close $file
        puts "[lindex $problem 0] Written to $::env(FHTX_ENDPOINTS_FILE)."
        continue
    }
    lappend problems $problem
    puts [lindex $problem 0]
    foreach object [lrange $problem 1 20] { puts "  $object" }
}
if {[llength $problems]} {
    utl::error FLW 940 "the constraints leave [llength $problems] kinds of timing unchecked, listed above"
}
utl::info FLW 941 "constraints: every port is constrained"
