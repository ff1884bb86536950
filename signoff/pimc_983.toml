include = ["signoff/pimc_983.limits.toml", "signoff/pimc_common.toml"]
design = "designs/pimc_983.json"
patience = 3

# 983.04 MHz grade, on the same layout
[[mode]]
name = "func"
sdc = ["flow/pimc_func.sdc"]
vars = { PIMC_CORE_PERIOD = "1017" }

[[mode]]
name = "shift"
sdc = ["flow/pimc_shift.sdc"]

# SETUP
# The grade keeps 6 ps at SS for flat timing at the chip level.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.006
