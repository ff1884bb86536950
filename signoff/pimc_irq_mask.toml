include = "signoff/pimc.limits.toml"
name = "pimc_irq_mask"
design = "build/irq_mask/src/design.json"
patience = 3

# The flow's build folders and the ECO's; make passes its own with -D.
[vars]
flow = "build/flow"
backend = "build/backend"
eco = "build/irq_mask"

# The patched RTL's synthesis is the equivalence reference; the layout is release 1.2's with the ECO on metal.
[files]
synth = "$eco/synth/pimc.v"
def = "$eco/final.def"
gds = "$eco/pimc.gds"

[[mode]]
name = "func"
sdc = ["flow/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pimc_shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement; the ECO's two registers join chain 3 through AO22 multiplexers of spare gates"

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
# The line register is the spare flop spare_3_0_flop of the spare table, stored inverted, so its QN is the
# line and reaches the synchroniser through the synchroniser's own reset gate alone.
[[crossing]]
scheme = "synchroniser"
from = ["spare_3_0_flop"]
stages = 2
reason = "the line register (IRQ[0] and not irq_mask) into clk_ring as irq_divergence"

# RELEASE 1.2 BASE
# Only metal and vias change: every cell, pin and the outline stay as in the rebuilt release 1.2 layout,
# whose match with signoff-10's is checked by make before the ECO, and so do the top three metals and their cuts.
[frozen]
start = "$backend/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["spare_3_0_flop", "spare_4_0_flop"]
reason = "the spare flops that hold the line register and irq_mask join the clk_core leaves clknet_leaf_86__0938_ and clknet_leaf_60__0938_, so the clock tree gains them as sinks"

# CORE AT RTL FREEZE
# The specification's limits hold the die area as a ceiling; the core of release 1.1's frozen RTL is
# 192.456 x 137.430 um, and a later layout may not grow it.
[[goal]]
figure = "core_area_um2"
max = 26450

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Release 1.2 (signoff-10) ended at +35.1 ps setup at SS and +4.3 ps hold at FF.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0341

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0033

# DESIGN REVIEW FAULTS
# Each patch puts back the failing case of one serious finding, and the run named is the one that covers it.
# Release 1.2's patches are planted in the patched copy (make eco-faults). The ring run holds the directed checks
# of the mask, since sign-off takes twelve runs at most.
[[fault]]
patch = "eco/faults/irq_mask_plain_bit.patch"
fails = "bench:run/test=ring,seed=9"

[[fault]]
patch = "$eco/faults/lane_link_missing.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "$eco/faults/rollback_keeps_window.patch"
fails = "bench:run/test=rollback,case=rollback,repeat,drift,replay,seed=4"

[[fault]]
patch = "$eco/faults/rollback_keeps_gain.patch"
fails = "bench:run/test=rollback,case=rollback,repeat,drift,replay,seed=4"

[[fault]]
patch = "$eco/faults/power_trip_rolls_back.patch"
fails = "bench:run/test=windows,case=power_window,muted,seed=5"

[[fault]]
patch = "$eco/faults/no_excitation_check.patch"
fails = "bench:run/test=windows,case=power_window,muted,seed=5"

[[fault]]
patch = "$eco/faults/underrun_stalls_uplink.patch"
fails = "bench:run/test=stopped,replay,seed=7"

[[fault]]
patch = "$eco/faults/tready_open_in_reset.patch"
fails = "bench:run/test=resets,case=back_to_back,samples=160,seed=10,verilator+rand+reset+2,verilator+seed+10"

[[fault]]
patch = "$eco/faults/overrun_relatches_pairing.patch"
fails = "bench:run/test=overrun,case=overrun,exact_basis,negative_shift,seed=8"

[[fault]]
patch = "$eco/faults/reinit_keeps_window.patch"
fails = "bench:run/test=windows,case=power_window,muted,seed=5"

[[fault]]
patch = "$eco/faults/underrun_skips_update.patch"
fails = "bench:run/test=stopped,replay,seed=7"

[[fault]]
patch = "$eco/faults/pairing_one_late.patch"
fails = "bench:run/test=delay_limits,seed=3"

[[fault]]
patch = "$eco/faults/drift_rollback_without_reinit.patch"
fails = "bench:run/test=rollback,case=rollback,repeat,drift,replay,seed=4"

# The bench runs pass without the reset term of a clock gate, so the four-state reset check on the RTL
# is the test that covers the gate half of DR-6.
[[fault]]
name = "ckpt_gate_without_reset"
patch = "$eco/faults/ckpt_gate_without_reset.patch"
command = "make -f tools/checks.mk xcheck-rtl CHECKS_DESIGN=build/irq_mask/src/design.json"
says = "CHECK xcheck: FAIL clock gate u_engine.u_ckpt_gate.u_icg closed in reset"
