include = ["signoff/pimc.limits.toml", "signoff/pimc_common.toml"]
design = "design.json"
patience = 3

# 921.6 MHz, the specification's core clock
[[mode]]
name = "func"
sdc = ["flow/pimc_func.sdc"]
vars = { PIMC_CORE_PERIOD = "1085" }

[[mode]]
name = "shift"
sdc = ["flow/pimc_shift.sdc"]

# SETUP
# Setup at SS in func stays at least release 1.2's +35.1 ps (signoff-10).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0351
