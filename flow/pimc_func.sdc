# CLOCKS
# Each speed grade sets the core period in ps: 1085 for 921.6 MHz, 1017 for 983.04 MHz.
set core_period $::env(PIMC_CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The memories have typical views only, so hold at their inputs is checked with 10 ps more than elsewhere.
# Static timing takes a pin's uncertainty in place of its clock's for both checks at that pin, so the pins get
# setup uncertainty as well, the 33 ps of every other register.
set_clock_uncertainty -setup 33 [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 18 [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}]

# MODE
# In functional mode the clock muxes pass clk_core and clk_ring and the reset synchronisers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so the clock gates follow their functional enables and the scan data inputs are idle.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clock low in functional mode.
set_case_analysis 0 [get_ports clk_scan]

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
set core_ref [at_mean_arrival clk_core]
set ring_ref [at_mean_arrival clk_ring]

# downlink carriers, west
set downlink_in [get_ports {dl0_tdata* dl0_tvalid dl1_tdata* dl1_tvalid}]
set_input_delay {*}$core_ref -max 540 $downlink_in
set_input_delay {*}$core_ref -min 0 $downlink_in
set downlink_out [get_ports {dl0_tready dl1_tready}]
set_output_delay {*}$core_ref -max 480 $downlink_out
set_output_delay {*}$core_ref -min 0 $downlink_out

# uplink, east
set uplink_in [get_ports {ul_in_tdata* ul_in_tvalid ul_out_tready}]
set_input_delay {*}$core_ref -max 430 $uplink_in
set_input_delay {*}$core_ref -min 0 $uplink_in
set uplink_out [get_ports {ul_in_tready ul_out_tdata* ul_out_tvalid}]
set_output_delay {*}$core_ref -max 480 $uplink_out
set_output_delay {*}$core_ref -min 0 $uplink_out

# register ring and interrupt, south
set ring_in [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_ref -max 4500 $ring_in
set_input_delay {*}$ring_ref -min 0 $ring_in
set ring_out [get_ports {ring_out_data* ring_out_frame irq_divergence}]
set_output_delay {*}$ring_ref -max 4500 $ring_out
set_output_delay {*}$ring_ref -min 0 $ring_out

# RESETS
# Both resets assert asynchronously and only reach the reset synchronisers, so they get a bound from the pin instead of a budget against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The synchronisers release the reset on their own clock, so no hold relation to the pin exists.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CORE AND RING CROSSINGS
# clk_core and clk_ring are asynchronous. Every crossing is a synchronised request, acknowledge or interrupt, or ring data held stable while the request is high, so one core period bounds each path and keeps the held data settled before the three-stage request synchroniser can see the request. The clocks get no clock groups, which would drop these bounds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The captured value is resolved by the synchroniser stages, not by a hold check between unrelated edges.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# SCAN PORTS
# The chains only shift in shift mode, so in functional mode scan_in and scan_out carry no budget and keep a bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# No functional capture depends on these ports, so they have no hold relation.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
