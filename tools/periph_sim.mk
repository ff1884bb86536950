# Simulator command for the peripheral unit tests: $(call SIM_RUN,FILES,TOP) followed by plusargs.
SIM_RUN = poppy sim $(1) --top $(2)
