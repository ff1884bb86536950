# Simulator command for the engine unit bench: $(call SIM_RUN,FILES,TOP,LANES) followed by plusargs.
SIM_RUN = poppy sim $(1) --top $(2) -G LANES=$(3) --timescale 1ns/1ps
