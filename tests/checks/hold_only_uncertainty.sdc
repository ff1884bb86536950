# A bad input for scripts/check_uncertainty.py: the memory clock pins get hold uncertainty alone, as both
# modes' constraints did up to release 1.6, so a timer checks setup at them with no uncertainty.
create_clock -name clk_core -period 1085 [get_ports clk_core]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -hold 18 [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
