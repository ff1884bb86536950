# SYNTHESIS
# $(call synthesise,TOP,FILE_LIST,SDC,OUT_DIR,THREADS,PARAMETERS)
SYNTH_SCRIPT := tools/synth.tcl
synthesise = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(6)
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
# $(call pnr,SCRIPT) runs one flow script and exits.
pnr = laypnr -exit $(1)
PNR_VERSION = laypnr -version

# Settings of the tool's own for a flow stage, sourced by the stage when the variable is set.
export PIMC_PLACE_HOOK := $(abspath tools/hooks/place.tcl)
# The same for the sessions that write the timing models.
export PIMC_VIEWS_HOOK := $(abspath tools/hooks/views.tcl)

# LOG CHECKS
# $(call check_log,LOG) fails on a constraint that matched nothing, in a synthesis or a layout log.
check_log = tclsh tools/check_log.tcl $(1)
