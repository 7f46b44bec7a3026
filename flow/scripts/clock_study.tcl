# Clock tree study on the placed database (make clock-study)
#
# Builds the tree as the flow's clock tree step does (SRAM clock pins off the tree, the stock
# tree builder's arguments) and then takes the balancing steps of flow/scripts/cts_repair.tcl one
# at a time, printing after each the insertion delay and skew of both clocks at SS and FF as
# report_clock_latency gives them: placement parasitics with the clock wires at M5, no derates,
# rising edge. No database is written, and no timing repair runs.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FHTX_FLOW_DIR)/scripts/cts_prepare.tcl
repair_clock_inverters
set cts_args [list -sink_clustering_enable -repair_clock_nets]
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_BUF_LIST -buf_list 1
append_env_var cts_args CTS_LIB_NAME -library 1
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$cts_args
detailed_placement

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_timing_derate

proc study_skew {step} {
    estimate_parasitics -placement
    foreach clock {clk hclk} {
        foreach corner $::env(CORNERS) {
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $corner -digits 1
            set report [sta::redirect_string_end]
            if {![regexp {rise -> rise.*?-+\n\s*([\d.]+)\s+([\d.]+) latency\n\s*([\d.]+) skew} $report all low high skew]} {
                utl::error FLW 966 "clock study: cannot read report_clock_latency for $clock at $corner"
            }
            utl::info FLW 967 [format "clock study %-9s %-4s %-5s insertion %6.1f to %6.1f ps, skew %6.1f ps" $step $clock $corner $low $high $skew]
        }
    }
}

source $::env(FHTX_FLOW_DIR)/scripts/clock_trunks.tcl
source $::env(FHTX_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(FHTX_FLOW_DIR)/scripts/macro_clocks.tcl
study_skew tree
fhtx_clock_trunks
study_skew trunks
fhtx_balance_branches
study_skew branches
fhtx_macro_clocks
study_skew macros
fhtx_balance_tree 2 8 5
study_skew subtrees
fhtx_equalize_siblings 5 18
study_skew siblings
fhtx_balance_tree 0 3 5
study_skew leaves
fhtx_retune_macros
study_skew retune
