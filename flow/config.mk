# CORE PERIOD
# The functional constraints take the core period in ps from PIMC_CORE_PERIOD. Synthesis and layout are built
# for the 983.04 MHz grade, and the one layout is signed off at both grades.
export PIMC_CORE_PERIOD := 1017

# SYNTHESIS
SYNTH_THREADS := 4
# Parameter overrides for the top as NAME=VALUE words. While it is empty, LANES keeps the RTL's own default.
SYNTH_PARAMETERS :=

# FLOORPLAN
# Die width and height, and the core's left and bottom offsets, width and height, in um (release 1.2's outline).
export PIMC_DIE := 196.776 140.554
export PIMC_CORE := 2.16 1.62 192.456 137.430

# PLACEMENT
export PLACE_DENSITY := 0.62

# ALL LAYOUT STAGES
export PIMC_THREADS := 8
