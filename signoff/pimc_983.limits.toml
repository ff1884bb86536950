kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 x peak-workload power; static drop is linear in current

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]                        # memory power for IR analysis at one access per cycle, scaled to 983.04 MHz and rounded up
macro_mw.fakeregfile_64x64 = 1.28
macro_mw.fakeram7_256x32 = 0.854

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.017              # 983.04 MHz grade, 128 cycles per 7.68 MSPS sample
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "dl*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.480]       # tready takes the uplink output budget

[[timing.port]]
name = "ul_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "irq_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]                # test ports take the ring budget at the same 100 MHz
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]                       # one full update per uplink sample at 7.68 MSPS
figure = "bench_max_update_cycles"
max = 120

[[goal]]                       # uplink in to out, fixed
figure = "bench_max_uplink_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_uplink_latency_spread_cycles"
max = 0

[[goal]]
figure = "uplink_latency_over_runs_spread_cycles"
value = "bench_max_uplink_latency_cycles - bench_min_uplink_latency_cycles"
max = 0

[[goal]]                       # outline held from release 1.4: die 196.776 x 140.554 um
figure = "die_area_um2"
max = 27660
