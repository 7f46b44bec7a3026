# Window around a clk edge in which an rst_n edge acts at that edge or one edge later
#
# Usage: FHTX_ODB=... FHTX_SPEF=... FHTX_CORNER=SS|FF openroad -no_splash -exit reset_window.tcl
# (without FHTX_SPEF the wires have no parasitics)
# The fall is timed into the resample flop behind the synchronizer, through the clear arcs of
# the synchronizer flops, and the rise into the synchronizer's clear pins (recovery and removal).
# The clock is the ideal 904 ps edge at the clk pin with its tree propagated, rst_n changes at
# that pin, and no uncertainty or derate is applied.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FHTX_CORNER)
set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

read_db $::env(FHTX_ODB)
foreach vt {L SL R} {
  foreach {group stamp} $stamps {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}
  }
}
foreach macro {fakeram7_2048x39 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(FHTX_SPEF)]} {
  read_spef $::env(FHTX_SPEF)
}

set period 904
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports rst_n]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { error "no path for $args" }
  return [get_property [lindex $paths 0] slack]
}

set resample [get_pins -of_objects [get_cells -hierarchical *assert_sync_s1_q*] -filter "direction == input"]
set resample_d {}
foreach pin $resample {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend resample_d $pin }
}
set clears {}
foreach cell [get_cells -hierarchical *u_reset_sync*sync_s1_q*] {
  if {[string match *assert* [get_full_name $cell]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "RESETN"} { lappend clears $pin }
  }
}
if {[llength $resample_d] != 1 || [llength $clears] != 1} {
  error "expected one resample D pin and one synchronizer clear pin, found [llength $resample_d] and [llength $clears]"
}

set fall_setup [slack_of -fall_from [get_ports rst_n] -to $resample_d -path_delay max]
set fall_hold [slack_of -fall_from [get_ports rst_n] -to $resample_d -path_delay min]
set rise_recovery [slack_of -rise_from [get_ports rst_n] -to $clears -path_delay max]
set rise_removal [slack_of -rise_from [get_ports rst_n] -to $clears -path_delay min]

# A change x ps after the edge (negative before it) is taken at that edge up to x = setup
# slack - period, and at the next edge from x = -hold slack on.
foreach {edge setup hold} [list fall $fall_setup $fall_hold rise $rise_recovery $rise_removal] {
  set opens [expr {$period - $setup}]
  set closes [expr {-$hold}]
  puts [format "WINDOW %s %s opens %.1f ps before the edge, closes %.1f ps after it (slacks %.1f and %.1f ps)" \
          $corner $edge $opens $closes $setup $hold]
}
