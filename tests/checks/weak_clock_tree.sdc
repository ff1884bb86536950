create_clock -name clk_core -period 1085 [get_ports clk_core]
