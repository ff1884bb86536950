# The flow's build folders; make passes its own with -D.
[vars]
flow = "build/flow"
backend = "build/backend"

[files]
synth = "$flow/synth/pimc.v"
def = "$backend/final.def"
gds = "$backend/pimc.gds"

# The kit ships one typical view of each memory; these copies drop its placeholder internal power and keep every arc.
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "$flow/lib/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "$flow/lib/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[rebuilt]]
committed = "views/pimc_bumps.csv"
built = "$flow/pimc_bumps.csv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin reaches only its domain's three-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronisers are bypassed and the tester drives both domains' resets from the pins"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cdc_req"]
stages = 3
reason = "ring request into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.cdc_ack"]
stages = 2
reason = "core acknowledge into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cdc_write", "u_ring_node.cdc_addr", "u_ring_node.cdc_wdata"]
reason = "held stable by the ring side while its request is high, and sampled only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.cdc_rdata", "u_ring_cdc.cdc_status"]
reason = "held stable by the core side while its acknowledge is high, and sampled only after the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.chain"]
stages = 2
reason = "the core domain's synchronised reset tells the ring side that the core is in reset"

# INTERRUPT
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq_line"]
stages = 2
reason = "the line register (IRQ[0] and not irq_mask) into clk_ring as irq_divergence"

# CORE AT RTL FREEZE
# The specification's limits hold the die area as a ceiling; the core of release 1.1's frozen RTL is
# 192.456 x 137.430 um, and a later layout may not grow it.
[[goal]]
figure = "core_area_um2"
max = 26450

# HOLD
# Flat timing at the chip level can take 4 to 6 ps from a block's hold, so every hold path keeps +6 ps in both
# modes at every corner, the worst of them and the two FF figures each. Hold does not depend on the period.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# DESIGN REVIEW FAULTS
# Each patch puts back the failing case of one serious finding, and the run named is the one that covers it.
[[fault]]
patch = "tests/faults/irq_mask_plain_bit.patch"
fails = "bench:run/test=ring,seed=9"

[[fault]]
patch = "tests/faults/lane_link_missing.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/rollback_keeps_window.patch"
fails = "bench:run/test=rollback,case=rollback,repeat,drift,replay,seed=4"

[[fault]]
patch = "tests/faults/rollback_keeps_gain.patch"
fails = "bench:run/test=rollback,case=rollback,repeat,drift,replay,seed=4"

[[fault]]
patch = "tests/faults/power_trip_rolls_back.patch"
fails = "bench:run/test=windows,case=power_window,muted,seed=5"

[[fault]]
patch = "tests/faults/no_excitation_check.patch"
fails = "bench:run/test=windows,case=power_window,muted,seed=5"

[[fault]]
patch = "tests/faults/underrun_stalls_uplink.patch"
fails = "bench:run/test=stopped,replay,seed=7"

[[fault]]
patch = "tests/faults/tready_open_in_reset.patch"
fails = "bench:run/test=resets,case=back_to_back,samples=160,seed=10,verilator+rand+reset+2,verilator+seed+10"

[[fault]]
patch = "tests/faults/overrun_relatches_pairing.patch"
fails = "bench:run/test=overrun,case=overrun,exact_basis,negative_shift,seed=8"

[[fault]]
patch = "tests/faults/reinit_keeps_window.patch"
fails = "bench:run/test=windows,case=power_window,muted,seed=5"

[[fault]]
patch = "tests/faults/underrun_skips_update.patch"
fails = "bench:run/test=stopped,replay,seed=7"

[[fault]]
patch = "tests/faults/pairing_one_late.patch"
fails = "bench:run/test=delay_limits,seed=3"

[[fault]]
patch = "tests/faults/drift_rollback_without_reinit.patch"
fails = "bench:run/test=rollback,case=rollback,repeat,drift,replay,seed=4"

# The bench runs pass without the reset term of a clock gate, so the four-state reset check on the RTL
# is the test that covers the gate half of DR-6.
[[fault]]
name = "ckpt_gate_without_reset"
patch = "tests/faults/ckpt_gate_without_reset.patch"
command = "make -f tools/checks.mk xcheck-rtl"
says = "CHECK xcheck: FAIL clock gate u_engine.u_ckpt_gate.u_icg closed in reset"
