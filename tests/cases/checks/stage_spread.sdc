# Main clock alone, for the stage spread case (ps)
create_clock -name clk -period 904 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports y]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
