# Insertion delay of clk on a routed database, in the four settings that the hand-off views,
# sign-off and the project's clock tree check differ by: with or without the SDC's input driver,
# and with or without its 5% OCV derates. It is a report, not a check: it passes or fails nothing.
#
#   FHTX_ODB=.../eco/6_final.odb FHTX_SPEF=.../eco/6_final.spef FHTX_CORNER=SS \
#     openroad -no_splash -exit scripts/clock_view_latency.tcl
#
# The Liberty views (flow/scripts/write_views.tcl) are written from flow/constraints/fhtx_views.sdc,
# which sets ::fhtx_views so that fhtx_func.sdc leaves the input driver out.

foreach key {FHTX_ODB FHTX_SPEF FHTX_CORNER FLOW_HOME} {
    if {![info exists ::env($key)]} {
        puts "ERROR: $key is not set"
        exit 1
    }
}
set corner $::env(FHTX_CORNER)
if {$corner ni {SS FF}} {
    puts "ERROR: FHTX_CORNER must be SS or FF, not $corner"
    exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The same files as the flow's lists (the platform's *_NLDM_LIB_FILES_T): one per group and Vt.
set stamp {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach {group date} $stamp {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $found] != 1} {
            puts "ERROR: [llength $found] Liberty files for $group $vt $corner"
            exit 1
        }
        lappend libs {*}$found
    }
}
# The SRAM macros have a typical view only.
lappend libs $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x256.lib
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FHTX_ODB)
set ::clock_tree_built 1

foreach setting {views func} {
    if {$setting eq "views"} {
        set ::fhtx_views 1
    } else {
        unset -nocomplain ::fhtx_views
    }
    read_sdc $root/flow/constraints/fhtx_func.sdc
    read_spef $::env(FHTX_SPEF)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    puts "=== $corner, [expr {$setting eq {views} ? {no input driver} : {SDC input driver}}], derates on"
    report_clock_latency -clock clk
    unset_timing_derate
    puts "=== $corner, [expr {$setting eq {views} ? {no input driver} : {SDC input driver}}], derates off"
    report_clock_latency -clock clk
}
