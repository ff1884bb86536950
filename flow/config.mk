# SYNTHESIS
SYNTH_THREADS := 4
# Parameter overrides for the top as NAME=VALUE words. While it is empty, LANES keeps the RTL's own default.
SYNTH_PARAMETERS :=

# FLOORPLAN
export CORE_UTILISATION := 0.54
export CORE_ASPECT := 1.4

# PLACEMENT
export PLACE_DENSITY := 0.62

# ALL LAYOUT STAGES
export PIMC_THREADS := 8
