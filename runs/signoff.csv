name,figure,value
pimc,bench_suppression_db,34.23
pimc,bench_update_cycles,110
pimc,bench_uplink_latency_cycles,3
pimc,bench_uplink_latency_spread_cycles,0
pimc,cell_area_um2,14084.2
pimc,core_area_um2,26449.2
pimc,die_area_um2,27657.7
pimc,excepted_endpoints,31182
pimc,exceptions,21
pimc,hold_slack_ns,0.008171
pimc,max_delays_ns,11.085
pimc,period_ns,1.085
pimc,power_mw,41.145
pimc,setup_slack_ns,0.096325
pimc,synth_cells,84262
pimc,timed_endpoints,62892
pimc,uplink_latency_over_runs_spread_cycles,0
pimc,wire_length_um,662473
pimc_983,bench_suppression_db,34.23
pimc_983,bench_update_cycles,110
pimc_983,bench_uplink_latency_cycles,3
pimc_983,bench_uplink_latency_spread_cycles,0
pimc_983,cell_area_um2,14084.2
pimc_983,core_area_um2,26449.2
pimc_983,die_area_um2,27657.7
pimc_983,excepted_endpoints,31182
pimc_983,exceptions,21
pimc_983,hold_slack_ns,0.008171
pimc_983,max_delays_ns,11.017
pimc_983,period_ns,1.017
pimc_983,power_mw,43.817
pimc_983,setup_slack_ns,0.028325
pimc_983,synth_cells,84262
pimc_983,timed_endpoints,62892
pimc_983,uplink_latency_over_runs_spread_cycles,0
pimc_983,wire_length_um,662473
pimc_irq_mask,bench_suppression_db,34.23
pimc_irq_mask,bench_update_cycles,110
pimc_irq_mask,bench_uplink_latency_cycles,3
pimc_irq_mask,bench_uplink_latency_spread_cycles,0
pimc_irq_mask,cell_area_um2,14060.7
pimc_irq_mask,core_area_um2,26449.2
pimc_irq_mask,die_area_um2,27657.7
pimc_irq_mask,excepted_endpoints,31038
pimc_irq_mask,exceptions,21
pimc_irq_mask,hold_slack_ns,0.004267
pimc_irq_mask,max_delays_ns,11.085
pimc_irq_mask,period_ns,1.085
pimc_irq_mask,power_mw,40.9389
pimc_irq_mask,setup_slack_ns,0.035119
pimc_irq_mask,synth_cells,83762
pimc_irq_mask,timed_endpoints,62738
pimc_irq_mask,uplink_latency_over_runs_spread_cycles,0
pimc_irq_mask,wire_length_um,643519
