name,figure,value
pimc,bench_suppression_db,34.23
pimc,bench_update_cycles,110
pimc,bench_uplink_latency_cycles,3
pimc,bench_uplink_latency_spread_cycles,0
pimc,cell_area_um2,14793.3
pimc,core_area_um2,27931.6
pimc,die_area_um2,29181
pimc,excepted_endpoints,30804
pimc,exceptions,21
pimc,hold_slack_ns,0.004981
pimc,max_delays_ns,11.085
pimc,period_ns,1.085
pimc,power_mw,46.6383
pimc,setup_slack_ns,0.0454
pimc,synth_cells,89344
pimc,timed_endpoints,62502
pimc,uplink_latency_over_runs_spread_cycles,0
pimc,wire_length_um,621554
