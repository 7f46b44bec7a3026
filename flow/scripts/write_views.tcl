# Hand-off views of the routed block. Each Liberty view is written in a session with its corner alone
# loaded, since with both loaded the fast view took the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(RESULTS_DIR)/views
file mkdir $views
set view $::env(FHTX_VIEW_NAME)

# Liberty of the view's corners
if {$view in {shift_ss shift_ff shift}} {
    # The kit's clock gates time their falling CLK to GCLK arc only when (ENA) + (!ENA * SE). With scan_en
    # held at 1 the registers behind the gates then lost their checks (no arc on scan_in[0] to scan_in[6] or on
    # any scan_out) and their clock, which also moved the mean arrival that the shift SDC's port budgets refer
    # to. So every shift view reads copies of the flop libraries without that condition, like sign-off's.
    define_corners {*}$::env(CORNERS)
    file mkdir $::env(OBJECTS_DIR)/liberty_shift
    set conditions 0
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            if {[string match *_SEQ_* [file tail $lib]]} {
                set file [open $lib]
                set text [read $file]
                close $file
                incr conditions [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                    $text {\1} text]
                set lib $::env(OBJECTS_DIR)/liberty_shift/[file tail $lib]
                set file [open $lib w]
                puts -nonewline $file $text
                close $file
            }
            read_liberty -corner $corner $lib
        }
    }
    if {$conditions == 0} {
        error "no clock gate arc with the (ENA) + (!ENA * SE) condition in the flop libraries"
    }
} else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# Constraints of each mode as the chip's timing reads them, with the port budgets resolved
# against this database's tree. ASAP7 has one set of extraction rules, so one SPEF serves every corner.
if {$view in {func shift}} {
    # The SDC refers each port budget to the register nearest the mean clock arrival at every loaded corner.
    # Both corners are loaded and extracted before it is read, so that the register it picks serves SS and
    # FF alike. Its set_load calls need the SPEF read again afterwards.
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_$view.sdc
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/fhtx_$view.sdc

    # Each corner's SRAM library matches the SDC's macro derates, so write_sdc repeats those lines once a corner.
    set file [open $views/fhtx_$view.sdc]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set kept {}
    set seen {}
    foreach line $lines {
        if {[string match "set_timing_derate -cell_delay *" $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
    }
    set file [open $views/fhtx_$view.sdc w]
    puts $file [join $kept "\n"]
    close $file
    report_checks -path_delay min_max -format summary
} else {
    # Functional models as ss and ff, shift-mode models as shift_ss and shift_ff
    if {$view in {shift_ss shift_ff}} {
        # fhtx_shift.sdc sets its input driver unconditionally, so set_driving_cell does nothing while it is
        # read. The shift models then leave the driver out of the arcs and the mean arrival, as the functional ones do.
        rename ::set_driving_cell ::fhtx_set_driving_cell
        proc ::set_driving_cell {args} {}
        read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_shift.sdc
        rename ::set_driving_cell {}
        rename ::fhtx_set_driving_cell ::set_driving_cell
    } else {
        read_sdc $::env(FHTX_FLOW_DIR)/constraints/fhtx_views.sdc
    }
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]

    # The model holds the tree's insertion delay, and no source latency.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $::env(CORNERS) $views/fhtx_$view.lib
    report_checks -path_delay min_max -format summary

    # Views that do not depend on the corner
    if {$view eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $views/fhtx.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/fhtx.v
        file copy -force $::env(RESULTS_DIR)/6_final.spef $views/fhtx.spef
        file copy -force $::env(RESULTS_DIR)/6_final.gds $views/fhtx.gds
    }
}
