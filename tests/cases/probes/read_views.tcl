# Hand-off views read back: netlist, SPEF and one mode's SDC, timed at one corner
#
# Usage: FHTX_VIEWS=.../views FHTX_CORNER=SS|FF FHTX_MODE=func|shift [FHTX_SHIFT_LIBERTY=...]
#        sta -no_splash -exit read_views.tcl
# Prints the worst setup and hold slack and what check_setup finds, for comparison with the
# sign-off report of the same database. The shift mode needs FHTX_SHIFT_LIBERTY, the folder of
# flop libraries whose clock gates time GCLK with scan_en held at 1 (build/flow/objects/asap7/
# fhtx/eco/liberty_shift, written with the shift views).
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(FHTX_VIEWS)
set corner $::env(FHTX_CORNER)
set mode $::env(FHTX_MODE)
set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

foreach file [list $views/fhtx.v $views/fhtx.spef $views/fhtx_$mode.sdc] {
  if {![file exists $file]} { error "view $file not found" }
}

# Libraries of the corner
set seq_dir $platform/lib/NLDM
if {$mode eq "shift"} {
  if {![info exists ::env(FHTX_SHIFT_LIBERTY)]} { error "the shift mode needs FHTX_SHIFT_LIBERTY" }
  set seq_dir $::env(FHTX_SHIFT_LIBERTY)
}
foreach vt {L SL R} {
  foreach {group stamp} $stamps {
    set dir [expr {$group eq "SEQ" ? $seq_dir : "$platform/lib/NLDM"}]
    read_liberty $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}
  }
}
foreach macro {fakeram7_2048x39 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Views
read_verilog $views/fhtx.v
link_design fhtx
read_spef $views/fhtx.spef
read_sdc $views/fhtx_$mode.sdc

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "VIEWS %s %s cells %d setup %.1f ps hold %.1f ps" $corner $mode \
  [llength [get_cells *]] $setup $hold]
proc port_slack {direction delay} {
  set ports [expr {$direction eq "to" ? [all_outputs] : [all_inputs -no_clocks]}]
  set paths [find_timing_paths -$direction $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no path $direction the ports ($delay)" }
  return [format %.1f $worst]
}
puts [format "PORTS %s %s output setup %s hold %s ps, input setup %s hold %s ps" $corner $mode \
  [port_slack to max] [port_slack to min] [port_slack from max] [port_slack from min]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
