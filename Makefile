include flow/config.mk
include tools/tools.mk
include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

OUT := build/flow
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
export PIMC_OUT := $(abspath $(OUT))
export PIMC_NETLIST := $(abspath $(OUT)/synth/pimc.v)

PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
        $(PLATFORM)/lef/fakeregfile_64x64.lef

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(DESIGN_FILES),)
$(error design.json lists no RTL files)
endif

# STAGE HASHES
# A stage re-runs when the content of its inputs changes, because its stamp is named after a hash of its inputs
# and of the stage before it. Every stage holds a lock on the build folder, so two make runs in one
# checkout never write a stage's files at once.
hash_files = $(shell cat $(1) | sha256sum | cut -c1-16)
hash_chain = $(shell echo $(1) $(call hash_files,$(2)) | sha256sum | cut -c1-16)

SETUP := flow/setup.tcl flow/rc.tcl flow/config.mk
SYNTH_HASH := $(call hash_files,$(DESIGN_FILES) flow/pimc_func.sdc flow/config.mk $(SYNTH_SCRIPT) tools/tools.mk)
FLOORPLAN_HASH := $(call hash_chain,$(SYNTH_HASH),$(SETUP) flow/floorplan.tcl flow/m7_tracks.tcl flow/macros.tcl flow/pins.tcl flow/held_outline.txt flow/pimc_func.sdc)
PDN_HASH := $(call hash_chain,$(FLOORPLAN_HASH),$(SETUP) flow/pdn.tcl flow/bumps.tcl)
DFT_HASH := $(call hash_chain,$(PDN_HASH),$(SETUP) flow/dft.tcl flow/scan_swap.tcl)
PLACE_HASH := $(call hash_chain,$(DFT_HASH),$(SETUP) flow/place.tcl flow/restore_pairs.tcl flow/regions.tcl flow/region_cells.tcl flow/scan_lib.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl flow/pimc_func.sdc tools/hooks/place.tcl)

.PHONY: handoff-bumps ci ci-bench ci-units all synth floorplan pdn dft place libs bumps picture units-picture net-lengths check check-floorplan \
        check-outline check-outline-bad check-floorplan-bad check-floorplan-region-bad check-floorplan-scan-bad check-m7 check-uncertainty check-uncertainty-bad \
        early ci-flow cts route gds signoff clean versions

all: place libs bumps check picture

# SYNTHESIS
$(STAMPS)/synth.$(SYNTH_HASH):
	@mkdir -p $(STAMPS) $(LOGS) $(OUT)/synth
	@rm -f $(STAMPS)/synth.*
	printf '%s\n' $(abspath $(DESIGN_FILES)) > $(OUT)/synth/files.txt
	flock $(OUT)/.lock $(call synthesise,pimc,$(OUT)/synth/files.txt,flow/pimc_func.sdc,$(OUT)/synth,$(SYNTH_THREADS),$(SYNTH_PARAMETERS)) > $(LOGS)/synth.log 2>&1
	$(call check_log,$(LOGS)/synth.log)
	tclsh flow/unit_counts.tcl $(OUT)/synth/pimc.v > $(OUT)/synth/unit_counts.txt
	cat $(OUT)/synth/unit_counts.txt
	touch $@
synth: $(STAMPS)/synth.$(SYNTH_HASH)

# LAYOUT STAGES
# $(call layout_stage,NAME,HASH,PREVIOUS_STAMP)
define layout_stage
$(STAMPS)/$(1).$(2): $(3)
	@mkdir -p $(STAMPS) $(LOGS) $(OUT)/reports
	@rm -f $(STAMPS)/$(1).*
	flock $(OUT)/.lock $$(call pnr,flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	$$(call check_log,$(LOGS)/$(1).log)
	touch $$@
$(1): $(STAMPS)/$(1).$(2)
endef
$(eval $(call layout_stage,floorplan,$(FLOORPLAN_HASH),$(STAMPS)/synth.$(SYNTH_HASH)))
$(eval $(call layout_stage,pdn,$(PDN_HASH),$(STAMPS)/floorplan.$(FLOORPLAN_HASH)))
$(eval $(call layout_stage,dft,$(DFT_HASH),$(STAMPS)/pdn.$(PDN_HASH)))
$(eval $(call layout_stage,place,$(PLACE_HASH),$(STAMPS)/dft.$(DFT_HASH)))

# MACRO LIBERTY FOR SIGN-OFF
LIBS_HASH := $(call hash_files,flow/macro_lib.tcl $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib)
libs: $(STAMPS)/libs.$(LIBS_HASH)
$(STAMPS)/libs.$(LIBS_HASH):
	@mkdir -p $(STAMPS) $(OUT)/lib
	@rm -f $(STAMPS)/libs.*
	for macro in fakeram7_256x32 fakeregfile_64x64; do \
	    tclsh flow/macro_lib.tcl $(PLATFORM)/lib/NLDM/$$macro.lib $(OUT)/lib/$$macro.lib; \
	done
	touch $@

# BUMP MAP
BUMPS_HASH := $(call hash_chain,$(FLOORPLAN_HASH),flow/bump_map.tcl flow/bumps.tcl)
bumps: $(STAMPS)/bumps.$(BUMPS_HASH)
$(STAMPS)/bumps.$(BUMPS_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	@rm -f $(STAMPS)/bumps.*
	tclsh flow/bump_map.tcl $(OUT)/floorplan.def $(OUT)/pimc_bumps.csv
	touch $@

# HAND-OFF VIEWS
# The committed bump map must equal the one built from the current outline.
handoff-bumps: $(STAMPS)/bumps.$(BUMPS_HASH)
	cmp $(OUT)/pimc_bumps.csv views/pimc_bumps.csv

# LAYOUT PICTURE
# The picture is committed in runs/ with the records that show it.
PICTURE_HASH := $(call hash_chain,$(PLACE_HASH),flow/picture.tcl)
picture: $(STAMPS)/picture.$(PICTURE_HASH)
$(STAMPS)/picture.$(PICTURE_HASH): $(STAMPS)/place.$(PLACE_HASH)
	@rm -f $(STAMPS)/picture.*
	QT_QPA_PLATFORM=offscreen PIMC_DEF=$(OUT)/place.def PIMC_IMAGE=$(abspath runs/pimc_place.png) \
	    openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	touch $@

# UNIT PICTURE
# The placement with every cell coloured by its unit. UNITS_DEF and UNITS_TITLE draw another placed DEF,
# named in the picture by the run that made it, without building this one.
UNITS_DEF := $(OUT)/place.def
UNITS_TITLE := placement in $(OUT)
units-picture: $(if $(filter $(OUT)/place.def,$(UNITS_DEF)),$(STAMPS)/place.$(PLACE_HASH))
	python3 flow/units_picture.py $(UNITS_DEF) runs/pimc_units.png "$(UNITS_TITLE)" $(LEFS)

# NET LENGTHS
# Half-perimeter length of the gather and broadcast nets and of all nets, on the placement or another DEF.
NET_LENGTHS_DEF := $(OUT)/place.def
net-lengths: $(if $(filter $(OUT)/place.def,$(NET_LENGTHS_DEF)),$(STAMPS)/place.$(PLACE_HASH))
	PIMC_DEF=$(NET_LENGTHS_DEF) openroad -exit flow/net_lengths.tcl 2>&1 | grep '^net_lengths:'

# POWER SHARE
# Power at TT of the register file and of the whole block in two placed or routed DEFs, with the workload activity
# of one sign-off power run. The first reading takes the activity file by pin name. Synthesis numbers its cells
# afresh in every netlist, so in a netlist other than the simulated one most of those names stand on other gates.
# The second reading gives each net of either layout the activity of the simulated netlist's net with the same
# logic function, found by simulating both on random patterns, and propagates the rest, so both layouts are read
# alike. SHARE_BEFORE_DEF has no default, and SHARE_ACTIVITY defaults to this build's own sign-off activity. The
# four sessions run side by side on one thread each, about three minutes.
SHARE_OUT := $(OUT)/power_share
SHARE_BEFORE_DEF :=
SHARE_AFTER_DEF := $(OUT)/place.def
SHARE_ACTIVITY = $(SIGNOFF_OUT)/activity/activity.tcl
SHARE_LIBS := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*)
SHARE_INPUTS = $(abspath $(SHARE_BEFORE_DEF)) $(abspath $(SHARE_AFTER_DEF)) $(abspath $(SHARE_ACTIVITY))
# $(call share_session,DEF,ACTIVITY,NAME)
share_session = PIMC_DEF=$(1) PIMC_ACTIVITY=$(2) PIMC_MACRO_LIBS=$(abspath $(OUT)/lib) \
    PIMC_POWER_REPORT=$(abspath $(SHARE_OUT))/$(3).txt PIMC_POWER_TABLE=$(abspath $(SHARE_OUT))/$(3).tsv \
    PIMC_ACTIVITY_PINS=$(abspath $(SHARE_OUT))/$(3)_pins.tsv \
    openroad -no_splash -no_init -threads 1 -exit flow/placed_power.tcl > $(SHARE_OUT)/$(3).log 2>&1

.PHONY: power-share power-share-bad
power-share: libs $(if $(filter $(OUT)/place.def,$(SHARE_AFTER_DEF)),$(STAMPS)/place.$(PLACE_HASH))
	test -n "$(SHARE_BEFORE_DEF)" || { echo "power_share: FAIL SHARE_BEFORE_DEF names no layout"; exit 1; }
	rm -rf $(SHARE_OUT) && mkdir -p $(SHARE_OUT)
	python3 scripts/power_share.py inputs $(SHARE_INPUTS) --out $(SHARE_OUT) --lef $(LEFS) --lib $(SHARE_LIBS)
	pids=""; \
	for side in before after; do \
	    if [ $$side = before ]; then layout=$(abspath $(SHARE_BEFORE_DEF)); else layout=$(abspath $(SHARE_AFTER_DEF)); fi; \
	    $(call share_session,$$layout,$(abspath $(SHARE_ACTIVITY)),$${side}_whole) & pids="$$pids $$!"; \
	    $(call share_session,$$layout,$(abspath $(SHARE_OUT))/activity_$$side.tcl,$${side}_matched) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 3 $(SHARE_OUT)/*.log; echo "power_share: FAIL a power session stopped"; exit 1; fi
	python3 scripts/power_share.py table $(SHARE_INPUTS) --out $(SHARE_OUT) | tee $(SHARE_OUT)/table.txt

# The target must stop without an activity file, without a DEF, and on a layout whose register file was renamed;
# the table must stop on a power table that lost its last rows, as a session that crashed would leave it.
power-share-bad: libs
	rm -rf $(SHARE_OUT)/bad && mkdir -p $(SHARE_OUT)/bad
	test -f $(SHARE_OUT)/after_matched.tsv || { echo "CHECK power_share-bad: FAIL no power tables, run make power-share"; exit 1; }
	python3 tests/checks/make_bad_inputs.py renamed_register_file $(SHARE_OUT)/bad/renamed.def --source $(SHARE_AFTER_DEF)
	mkdir -p $(SHARE_OUT)/bad/truncated
	cp $(SHARE_OUT)/*.tsv $(SHARE_OUT)/bad/truncated/
	head -n 1000 $(SHARE_OUT)/after_matched.tsv > $(SHARE_OUT)/bad/truncated/after_matched.tsv
	status=0; \
	for case in "no_activity:SHARE_ACTIVITY=$(SHARE_OUT)/bad/none.tcl:none.tcl: missing" \
	            "no_layout:SHARE_BEFORE_DEF=$(SHARE_OUT)/bad/none.def:none.def: missing" \
	            "renamed_register_file:SHARE_AFTER_DEF=$(SHARE_OUT)/bad/renamed.def:no u_regfile cell"; do \
	    kind=$${case%%:*}; rest=$${case#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; \
	    if $(MAKE) --no-print-directory power-share SHARE_BEFORE_DEF=$(SHARE_BEFORE_DEF) $$setting \
	        SHARE_OUT=$(SHARE_OUT)/bad/$$kind > $(SHARE_OUT)/bad/$$kind.log 2>&1; then \
	        echo "CHECK power_share-bad $$kind: FAIL the bad input passed"; status=1; \
	    elif grep "^power_share: FAIL .*$$expected" $(SHARE_OUT)/bad/$$kind.log; then \
	        echo "CHECK power_share-bad $$kind: PASS the bad input was rejected"; \
	    else tail -n 3 $(SHARE_OUT)/bad/$$kind.log; echo "CHECK power_share-bad $$kind: FAIL rejected for another reason"; status=1; fi; \
	done; \
	if python3 scripts/power_share.py table $(SHARE_INPUTS) --out $(SHARE_OUT)/bad/truncated \
	    > $(SHARE_OUT)/bad/truncated.log; then echo "CHECK power_share-bad truncated_table: FAIL the bad input passed"; status=1; \
	elif grep '^power_share: FAIL .*instances against' $(SHARE_OUT)/bad/truncated.log; then \
	    echo "CHECK power_share-bad truncated_table: PASS the bad input was rejected"; \
	else tail -n 3 $(SHARE_OUT)/bad/truncated.log; echo "CHECK power_share-bad truncated_table: FAIL rejected for another reason"; status=1; fi; \
	exit $$status

# CHECKS
check: check-outline check-outline-bad check-floorplan check-floorplan-bad check-m7 check-uncertainty check-uncertainty-bad
# Every uncertainty set on pins in both modes' constraints must give setup and hold, since a timer takes it in
# place of the clock's at those pins, and constraints with hold alone on the memory clock pins must fail.
check-uncertainty:
	python3 scripts/check_uncertainty.py flow/pimc_func.sdc flow/pimc_shift.sdc
check-uncertainty-bad:
	if python3 scripts/check_uncertainty.py tests/checks/hold_only_uncertainty.sdc; \
	    then echo "CHECK check-uncertainty-bad: FAIL the constraints with hold alone on the memory clock pins passed"; exit 1; \
	    else echo "CHECK check-uncertainty-bad: PASS the constraints with hold alone on the memory clock pins were rejected"; fi
# The die, the rows and every signal pin must equal the outline the chip holds (flow/held_outline.txt, written by
# scripts/held_outline.py from release 1.2's floorplan), and a placement with one pin moved a track must fail.
check-outline: $(STAMPS)/place.$(PLACE_HASH)
	python3 scripts/held_outline.py $(OUT)/place.def --compare flow/held_outline.txt
check-outline-bad: $(STAMPS)/place.$(PLACE_HASH)
	@mkdir -p $(OUT)/bad
	python3 tests/checks/make_bad_inputs.py moved_signal_pin $(OUT)/bad/moved_signal_pin.def --source $(OUT)/place.def
	if python3 scripts/held_outline.py $(OUT)/bad/moved_signal_pin.def --compare flow/held_outline.txt; \
	    then echo "CHECK check-outline-bad: FAIL the layout with a moved pin passed"; exit 1; \
	    else echo "CHECK check-outline-bad: PASS the layout with a moved pin was rejected"; fi
check-floorplan: $(STAMPS)/place.$(PLACE_HASH)
	PIMC_DEF=$(OUT)/place.def openroad -exit flow/check.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep '^check:'
	grep -q '^check: PASS' $(LOGS)/check_floorplan.log
# The same check must fail on a placement with one scalar unit cell moved out of its fence, and on one with a
# flop of the logic left without scan.
check-floorplan-bad: check-floorplan-region-bad check-floorplan-scan-bad
check-floorplan-region-bad: $(STAMPS)/place.$(PLACE_HASH)
	python3 tests/checks/make_bad_inputs.py unit_outside_region $(OUT)/bad/unit_outside_region.def --source $(OUT)/place.def
	if PIMC_DEF=$(OUT)/bad/unit_outside_region.def openroad -exit flow/check.tcl 2>&1 | tee $(LOGS)/check_floorplan_region_bad.log | grep -q '^check: PASS'; \
	    then echo "CHECK check-floorplan-region-bad: FAIL the doctored placement passed"; exit 1; \
	    else grep '^check: FAIL  unit' $(LOGS)/check_floorplan_region_bad.log; echo "CHECK check-floorplan-region-bad: PASS the doctored placement was rejected"; fi
# The doctored layout renames a spare flop, so it counts as a flop of the logic.
check-floorplan-scan-bad: $(STAMPS)/place.$(PLACE_HASH)
	mkdir -p $(OUT)/bad
	python3 tests/checks/make_bad_inputs.py unscanned_flop $(OUT)/bad/unscanned_flop.def --source $(OUT)/place.def
	PIMC_DEF=$(OUT)/bad/unscanned_flop.def openroad -exit flow/check.tcl > $(LOGS)/check_floorplan_scan_bad.log 2>&1 || true
	grep '^check: FAIL' $(LOGS)/check_floorplan_scan_bad.log || true
	if grep -q '^check: FAIL  1 flops of the logic left without scan' $(LOGS)/check_floorplan_scan_bad.log && \
	    grep -q '^check: FAIL (' $(LOGS)/check_floorplan_scan_bad.log; \
	    then echo "CHECK check-floorplan-scan-bad: PASS the doctored layout was rejected for its flop without scan"; \
	    else echo "CHECK check-floorplan-scan-bad: FAIL the doctored layout was not rejected for its flop without scan"; exit 1; fi
check-m7: $(STAMPS)/place.$(PLACE_HASH)
	python3 flow/check_m7.py $(OUT)/place.def $(LEFS)
# Both grades judge the same placement, each against its own limits.
early: $(STAMPS)/place.$(PLACE_HASH) libs
	status=0; \
	for config in pimc pimc_983; do \
	    signoff run signoff/$$config.toml --early $(OUT)/place.def --out $(OUT)/so-early-$$config -j 4 || status=1; \
	done; exit $$status

# Synthesis and the flow through placement, with the checks that gate a landing.
ci-flow: place check libs early

# The grade runs the same RTL and bench at its own clock, so coverage and mutants run once.
ci-bench:
	status=0; \
	signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench -j 8 || status=1; \
	signoff run signoff/pimc_983.toml --only lock,design,bench --out build/signoff/ci-bench-983 -j 8 || status=1; \
	exit $$status

# Project checks whose misses stand in signoff/pending under a key without a colon.
ci-checks: place
	scripts/listed_check.sh equiv $(MAKE) equiv

# The engine unit bench, both vector sets, at the built LANES and at 5, in Verilator.
ci-units:
	$(MAKE) -C tests/engine lint program verilator LANES="3 5"

ci: ci-bench ci-flow ci-checks ci-units

# CLOCK TREES TO GDS
include flow/backend.mk
include tests/mutant_proofs.mk
include tests/equiv/equiv.mk
include eco/eco.mk

# SIGN-OFF
# From a clean checkout this builds the layout to GDS, then runs its whole sign-off and the project's own
# checks on the final layout with the spare count of every stage, and writes the hand-off views. All of them
# always run, and any one failing fails the target.
signoff: gds libs bumps
	status=0; $(MAKE) signoff-run || status=1; $(MAKE) signoff-checks || status=1; $(MAKE) check-final || status=1; \
	    $(MAKE) spares-check || status=1; $(MAKE) handoff || status=1; exit $$status

versions:
	$(SYNTH_VERSION); $(PNR_VERSION)

clean:
	rm -rf $(OUT)
