# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The memories have typical views only, so hold at their inputs is checked with 10 ps more than elsewhere.
# Static timing takes a pin's uncertainty in place of its clock's for both checks at that pin, so the pins get
# setup uncertainty as well, the 33 ps of every other register.
set_clock_uncertainty -setup 33 [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 18 [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}]

# MODE
# In shift mode both clock muxes select clk_scan and the reset synchronisers pass the reset pins straight through.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is forced open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both functional clocks low while it shifts.
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_ports clk_ring]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory views are typical-only abstracts, so their arcs take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_ref [at_mean_arrival clk_scan]

# scan chains, south
set_input_delay {*}$scan_ref -max 4500 [get_ports scan_in*]
set_input_delay {*}$scan_ref -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_ref -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_ref -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Shifting uses only the scan ports, so the functional ports carry no budget in this mode and keep a bound of one scan period.
set functional_in [get_ports {rst_core_n rst_ring_n dl0_tdata* dl0_tvalid dl1_tdata* dl1_tvalid ul_in_tdata* ul_in_tvalid ul_out_tready ring_in_data* ring_in_frame}]
set functional_out [get_ports {dl0_tready dl1_tready ul_in_tready ul_out_tdata* ul_out_tvalid ring_out_data* ring_out_frame irq_divergence}]
set_max_delay 10000 -ignore_clock_latency -from $functional_in
set_max_delay 10000 -ignore_clock_latency -to $functional_out
# Nothing is captured from or launched to these ports while shifting, so they have no hold relation.
set_false_path -hold -from $functional_in
set_false_path -hold -to $functional_out
