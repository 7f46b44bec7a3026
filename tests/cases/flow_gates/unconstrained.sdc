# Bad input for the unconstrained-endpoint gate: clocks without any port delay
create_clock -name clk -period 904 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
