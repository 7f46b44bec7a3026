# fhtx constraints for the flow: functional timing with the scan controls left free
#
# The flow repairs against one set of constraints. With scan_en and scan_mode free, the shift paths
# (QN to SI) stay in the timing graph at functional skew and get hold repair, and the clock gates'
# test pins do not stop the clock in OpenSTA. Sign-off holds the controls by case analysis in
# fhtx_func.sdc and fhtx_shift.sdc.

source $::env(FHTX_FLOW_DIR)/scripts/strict_names.tcl
set ::fhtx_scan_free 1
source $::env(FHTX_FLOW_DIR)/constraints/fhtx_func.sdc

# Scan controls
# scan_en settles over several slow shift cycles before a capture, so its paths to the scan flops
# and clock gates get ten main periods. scan_mode is static in both modes.
set_input_delay {*}$clk_outside 0 [get_ports {scan_en scan_mode}]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
set_false_path -from [get_ports scan_mode]

# Reset bypass
# With scan_mode free, rst_n reaches every reset flop and clock gate through the test bypass of the reset
# synchronizer, and the one-period bound on rst_n would have the flow buffer that tree. Function mode cuts
# the bypass by case analysis, and shift mode times it at the shift period, so the flow keeps rst_n only on
# the synchronizer's clear pins.
set_false_path -from [get_ports rst_n] -to [all_registers -data_pins]
set_false_path -from [get_ports rst_n] -to [get_pins */ENA]

# Scan ports
# Shift leaves 6 ns for these paths at 10 ns, so the flow keeps only their hold side.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside 0 $clk_scan_in
set_output_delay {*}$clk_outside 0 $clk_scan_out
set_input_delay {*}$hclk_outside 0 [get_ports scan_in[7]]
set_output_delay {*}$hclk_outside 0 [get_ports scan_out[7]]
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
