# BACK END
# Clock trees, routing, final views and GDS, from the placement under $(OUT). Stamps follow the same hash
# chain as the stages through placement.
BACKEND_OUT := build/backend
BACKEND_STAMPS := $(BACKEND_OUT)/stamps
BACKEND_LOGS := $(BACKEND_OUT)/logs
export PIMC_BACKEND_OUT := $(abspath $(BACKEND_OUT))

# The tool setup's own settings for these stages, sourced by each stage when its variable is set.
export PIMC_CTS_HOOK := $(abspath tools/hooks/cts.tcl)
export PIMC_ROUTE_HOOK := $(abspath tools/hooks/route.tcl)
export PIMC_ECO_HOOK := $(abspath tools/hooks/eco.tcl)

BACKEND_SETUP := flow/corners.tcl flow/region_cells.tcl flow/rc.tcl flow/pimc_func.sdc
CTS_HASH := $(call hash_chain,$(PLACE_HASH),$(BACKEND_SETUP) flow/cts.tcl flow/scan_lib.tcl flow/scan_reorder.tcl flow/report.tcl tools/hooks/cts.tcl)
ROUTE_HASH := $(call hash_chain,$(CTS_HASH),$(BACKEND_SETUP) flow/route.tcl tools/hooks/route.tcl)
ECO_HASH := $(call hash_chain,$(ROUTE_HASH),$(BACKEND_SETUP) flow/eco.tcl tools/hooks/eco.tcl)
FINAL_HASH := $(call hash_chain,$(ECO_HASH),$(BACKEND_SETUP) flow/finish.tcl)
GDS_HASH := $(call hash_chain,$(FINAL_HASH),flow/gds.py)

.PHONY: cts route eco final gds signoff-run signoff-checks route-picture

# $(call backend_stage,NAME,SCRIPT,HASH,PREVIOUS_STAMP)
define backend_stage
$(BACKEND_STAMPS)/$(1).$(3): $(4)
	@mkdir -p $(BACKEND_STAMPS) $(BACKEND_LOGS) $(BACKEND_OUT)/reports
	@rm -f $(BACKEND_STAMPS)/$(1).*
	flock $(BACKEND_OUT)/.lock $$(call pnr,flow/$(2).tcl) > $(BACKEND_LOGS)/$(1).log 2>&1 || { tail -20 $(BACKEND_LOGS)/$(1).log; exit 1; }
	$$(call check_log,$(BACKEND_LOGS)/$(1).log)
	touch $$@
$(1): $(BACKEND_STAMPS)/$(1).$(3)
endef
$(eval $(call backend_stage,cts,cts,$(CTS_HASH),$(STAMPS)/place.$(PLACE_HASH)))
$(eval $(call backend_stage,route,route,$(ROUTE_HASH),$(BACKEND_STAMPS)/cts.$(CTS_HASH)))
# The ECO stage mends the last misses on the routed database.
$(eval $(call backend_stage,eco,eco,$(ECO_HASH),$(BACKEND_STAMPS)/route.$(ROUTE_HASH)))
$(eval $(call backend_stage,final,finish,$(FINAL_HASH),$(BACKEND_STAMPS)/eco.$(ECO_HASH)))

# The reserved M7 tracks must stay empty after routing and the ECO too.
$(BACKEND_STAMPS)/route-m7.$(ECO_HASH): $(BACKEND_STAMPS)/eco.$(ECO_HASH)
	@rm -f $(BACKEND_STAMPS)/route-m7.*
	python3 flow/check_m7.py $(BACKEND_OUT)/eco.def $(LEFS) | tee $(BACKEND_LOGS)/check_m7.log
	touch $@
final: $(BACKEND_STAMPS)/route-m7.$(ECO_HASH)

# GDS
gds: $(BACKEND_STAMPS)/gds.$(GDS_HASH)
$(BACKEND_STAMPS)/gds.$(GDS_HASH): $(BACKEND_STAMPS)/final.$(FINAL_HASH) $(BACKEND_STAMPS)/route-m7.$(ECO_HASH)
	@rm -f $(BACKEND_STAMPS)/gds.*
	python3 flow/gds.py $(BACKEND_OUT)/final.def $(BACKEND_OUT)/pimc.gds > $(BACKEND_LOGS)/gds.log 2>&1 || { tail -20 $(BACKEND_LOGS)/gds.log; exit 1; }
	touch $@

# ROUTED PICTURE
# The picture is committed in runs/ with the records that show it.
route-picture: $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	QT_QPA_PLATFORM=offscreen PIMC_DEF=$(BACKEND_OUT)/final.def PIMC_IMAGE=$(abspath runs/pimc_route.png) \
	    openroad -exit flow/route_picture.tcl > $(BACKEND_LOGS)/route_picture.log 2>&1

# FLOORPLAN AND SCAN CHECK OF THE FINAL LAYOUT
# The placement's check again on the final layout, where every cell that a later stage added must stand in its
# unit's fence too. No line may be left open on a pending key.
.PHONY: check-final
check-final: $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	PIMC_DEF=$(BACKEND_OUT)/final.def openroad -exit flow/check.tcl 2>&1 | tee $(BACKEND_LOGS)/check_final.log | grep '^check:'
	grep -q '^check: PASS' $(BACKEND_LOGS)/check_final.log
	if grep -q '^check: open' $(BACKEND_LOGS)/check_final.log; then echo "CHECK check-final: FAIL a line is left open"; exit 1; fi

# SPARE CELLS
# Every spare cell of the placement must reach the final layout with its master and its dont_touch.
SPARES_OUT := $(BACKEND_OUT)/checks/spares
SPARE_STAGES := $(OUT)/place $(BACKEND_OUT)/cts $(BACKEND_OUT)/groute $(BACKEND_OUT)/route $(BACKEND_OUT)/eco $(BACKEND_OUT)/final
.PHONY: spares-check spares-check-bad
spares-check: $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	mkdir -p $(SPARES_OUT)
	rm -f $(SPARES_OUT)/*.txt
	for stage in $(SPARE_STAGES); do \
	    PIMC_SPARE_DB=$$stage.odb PIMC_SPARE_LIST=$(SPARES_OUT)/$$(basename $$stage).txt \
	        $(call pnr,flow/spare_count.tcl) > $(SPARES_OUT)/$$(basename $$stage).log 2>&1 || \
	        { tail -5 $(SPARES_OUT)/$$(basename $$stage).log; exit 1; }; \
	done
	python3 scripts/check_spares.py $(addprefix $(SPARES_OUT)/,$(addsuffix .txt,$(notdir $(SPARE_STAGES))))

spares-check-bad:
	python3 tests/checks/make_bad_inputs.py lost_spare $(SPARES_OUT)/bad/final.txt --source $(SPARES_OUT)/final.txt
	if python3 scripts/check_spares.py $(SPARES_OUT)/place.txt $(SPARES_OUT)/bad/final.txt; \
	    then echo "CHECK spares-bad: FAIL the doctored list passed"; exit 1; \
	    else echo "CHECK spares-bad: PASS the doctored list was rejected"; fi

# SIGN-OFF
# One layout is signed off at both speed grades: 921.6 MHz in signoff/pimc.toml, the specification's clock, and
# 983.04 MHz in signoff/pimc_983.toml. A whole run empties its own folder, so each grade gets one of its own,
# and the two runs go one after the other.
GRADES := 921 983
GRADE_CONFIG_921 := pimc
GRADE_CONFIG_983 := pimc_983
GRADE_PERIOD_921 := 1085
GRADE_PERIOD_983 := 1017
SIGNOFF_OUT := $(BACKEND_OUT)/signoff
SIGNOFF_983_OUT := $(BACKEND_OUT)/signoff_983
GRADE_SIGNOFF_921 := $(SIGNOFF_OUT)
GRADE_SIGNOFF_983 := $(SIGNOFF_983_OUT)
SIGNOFF_JOBS := 4
# SIGNOFF_FLAGS=--record renews each grade's rows of runs/signoff.csv from its run.
SIGNOFF_FLAGS :=
.PHONY: $(addprefix signoff-run-,$(GRADES))
signoff-run:
	status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-run-$$grade || status=1; done; exit $$status
$(addprefix signoff-run-,$(GRADES)): signoff-run-%: gds libs bumps
	signoff run signoff/$(GRADE_CONFIG_$*).toml -D flow=$(OUT) -D backend=$(BACKEND_OUT) --out $(GRADE_SIGNOFF_$*) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks on the final layout, each run to its end.
signoff-checks: final
	$(MAKE) -k -f tools/checks.mk checks CHECKS_OUT=$(abspath $(BACKEND_OUT)/checks) FLOW_DIR=$(abspath $(OUT)) FLOW_LAYOUT_DEF=$(abspath $(BACKEND_OUT)/final.def) \
	    FLOW_ROUTED_DEF=$(abspath $(BACKEND_OUT)/final.def) FLOW_SPEF_slow=$(abspath $(BACKEND_OUT)/final.spef) \
	    FLOW_SPEF_typical=$(abspath $(BACKEND_OUT)/final.spef) FLOW_SPEF_fast=$(abspath $(BACKEND_OUT)/final.spef)

# HAND-OFF VIEWS
# GDS, DEF, abstract, timing models per mode and corner, netlist, parasitics, constraints and the bump map, with the
# IR report and the MBIST result, in one folder. Each timing model is written in a session of its own.
VIEWS_OUT := $(BACKEND_OUT)/handoff
export PIMC_VIEWS_OUT := $(abspath $(VIEWS_OUT))
# Shift is timed at the two corners that bound it. A shift model at TT was optimistic by 8.7 ps on the earliest
# clock-to-output of scan_out[7] against the routed block, so it is not handed off. The functional views, their
# constraints and their sessions depend on the core period and are written for each grade, named MODE_CORNER_GRADE.
VIEW_MODELS := $(foreach grade,$(GRADES),func_slow_$(grade) func_typical_$(grade) func_fast_$(grade)) shift_slow shift_fast
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_grade = $(word 3,$(subst _, ,$(1)))
view_sdc = $(VIEWS_OUT)/pimc_views_$(call view_mode,$(1))$(addprefix _,$(call view_grade,$(1))).sdc
VIEW_SDCS := $(foreach grade,$(GRADES),$(VIEWS_OUT)/pimc_views_func_$(grade).sdc $(VIEWS_OUT)/pimc_func_$(grade).sdc) \
    $(VIEWS_OUT)/pimc_views_shift.sdc
VIEW_LIBS := $(addprefix $(VIEWS_OUT)/pimc_,$(addsuffix .lib,$(VIEW_MODELS)))
VIEW_CHECKS := $(addprefix $(VIEWS_OUT)/pimc_,$(addsuffix .checks.txt,$(VIEW_MODELS)))
SUPPLY_V := 0.7

.PHONY: handoff handoff-views handoff-models handoff-bad $(addprefix handoff-model-,$(VIEW_MODELS))

# The checks all run, and any one of them failing fails the target. Reports of an earlier run are removed
# first, so a check that cannot run leaves none behind. The chip holds the pins, so the abstract's size and pins
# must equal release 1.3's (views/abstract_pins_1_3.txt, written by scripts/abstract_pins.py from signoff-11's
# hand-off abstract).
handoff: handoff-views
	rm -f $(VIEWS_OUT)/pimc_ir_*.txt $(VIEWS_OUT)/pimc_ir_*.png $(VIEWS_OUT)/pimc_mbist.txt
	status=0; \
	python3 scripts/check_abstract.py $(VIEWS_OUT)/pimc.lef $(BACKEND_OUT)/final.def $(VIEWS_OUT)/pimc_bumps.csv || status=1; \
	python3 scripts/abstract_pins.py $(VIEWS_OUT)/pimc.lef --compare views/abstract_pins_1_3.txt || status=1; \
	$(MAKE) --no-print-directory -k -j $(MODEL_JOBS) handoff-models || status=1; \
	python3 scripts/check_model_sessions.py $(VIEW_CHECKS) || status=1; \
	python3 scripts/check_netlist_spef.py $(VIEWS_OUT)/pimc.v $(VIEWS_OUT)/pimc.spef $(BACKEND_OUT)/checks/equiv || status=1; \
	$(foreach grade,$(GRADES),python3 scripts/ir_report.py $(GRADE_SIGNOFF_$(grade)) $(SUPPLY_V) $(VIEWS_OUT)/pimc_ir_$(grade).txt \
	    pimc_ir_$(grade).png || status=1; \
	python3 scripts/ir_map.py $(GRADE_SIGNOFF_$(grade))/ir/VDD.voltage.csv $(GRADE_SIGNOFF_$(grade))/ir/VSS.voltage.csv $(SUPPLY_V) \
	    $(VIEWS_OUT)/pimc_ir_$(grade).png || status=1; )\
	python3 scripts/mbist_result.py $(SIGNOFF_OUT) . $(VIEWS_OUT)/pimc_mbist.txt || status=1; \
	ls -l $(VIEWS_OUT); exit $$status

handoff-views: $(VIEW_LIBS) $(VIEW_SDCS) gds bumps
	cp $(BACKEND_OUT)/pimc.gds flow/pimc_shift.sdc $(OUT)/pimc_bumps.csv $(VIEWS_OUT)/
	cp $(BACKEND_OUT)/final.v $(VIEWS_OUT)/pimc.v
	cp $(BACKEND_OUT)/final.def $(VIEWS_OUT)/pimc.def
	python3 flow/abstract_m7.py $(VIEWS_OUT)/pimc_blocked.lef $(VIEWS_OUT)/pimc.lef
	python3 scripts/spare_list.py $(BACKEND_OUT)/final.def $(VIEWS_OUT)/pimc_spares.csv
# Each grade's functional constraints are handed off with its core period written in.
$(VIEWS_OUT)/pimc_func_%.sdc: flow/pimc_func.sdc
	@mkdir -p $(VIEWS_OUT)
	test -n "$(GRADE_PERIOD_$*)" || { echo "views: no core period for grade $*"; exit 1; }
	sed 's/\$$::env(PIMC_CORE_PERIOD)/$(GRADE_PERIOD_$*)/' $< > $@
	! grep -n 'PIMC_CORE_PERIOD' $@
$(VIEWS_OUT)/pimc_views_func_%.sdc: $(VIEWS_OUT)/pimc_func_%.sdc
	grep -v '^set_driving_cell' $< > $@
$(VIEWS_OUT)/pimc_views_shift.sdc: flow/pimc_shift.sdc
	@mkdir -p $(VIEWS_OUT)
	grep -v '^set_driving_cell' $< > $@
# The hand-off parasitics are extracted in OpenROAD as sign-off extracts them, one file for every corner.
$(VIEWS_OUT)/pimc.spef: $(BACKEND_STAMPS)/final.$(FINAL_HASH) flow/extract.tcl
	@mkdir -p $(VIEWS_OUT)
	PIMC_DEF=$(abspath $(BACKEND_OUT)/final.def) PIMC_SPEF=$(abspath $@) openroad -no_splash -no_init -exit flow/extract.tcl \
	    > $(BACKEND_LOGS)/extract.log 2>&1 || { tail -20 $(BACKEND_LOGS)/extract.log; exit 1; }
# The abstract is written once, by the functional slow session of the grade that the layout is built for.
$(VIEWS_OUT)/pimc_%.lib: $(BACKEND_STAMPS)/final.$(FINAL_HASH) $(VIEW_SDCS) \
                         $(VIEWS_OUT)/pimc.spef flow/views.tcl flow/rc.tcl flow/abstract_m7.py $(PIMC_VIEWS_HOOK)
	PIMC_VIEW_CORNER=$(call view_corner,$*) PIMC_VIEW_SDC=$(call view_sdc,$*) PIMC_VIEW_NAME=pimc_$* \
	    PIMC_VIEW_ABSTRACT=$(if $(filter func_slow_983,$*),1,0) \
	    $(call pnr,flow/views.tcl) > $(BACKEND_LOGS)/views_$*.log 2>&1 || { tail -20 $(BACKEND_LOGS)/views_$*.log; exit 1; }
	$(call check_log,$(BACKEND_LOGS)/views_$*.log)

# TIMING MODEL CHECK
# Each model is timed as one cell between flops in a small harness, and the routed block from the hand-off
# netlist, SPEF and the same constraints at the same corner. Both sessions run in OpenSTA.
MODELS_OUT := $(BACKEND_OUT)/checks/timing_models
# A model may be at most this much optimistic, or pessimistic, against the routed block on any port.
MODELS_OPTIMISTIC_PS := 6
MODELS_PESSIMISTIC_PS := 20
MODEL_JOBS := 3

# $(call model_check,MODEL,LIBERTY,WORK_DIR)
define model_check
	rm -rf $(3) && mkdir -p $(3)
	export MODELS_NAME=$(1) MODELS_MODE=$(call view_mode,$(1)) MODELS_CORNER=$(call view_corner,$(1)) MODELS_WORK=$(abspath $(3)) \
	    MODELS_OPTIMISTIC_PS=$(MODELS_OPTIMISTIC_PS) MODELS_PESSIMISTIC_PS=$(MODELS_PESSIMISTIC_PS) MODELS_LIB=$(abspath $(2)) \
	    MODELS_SDC=$(abspath $(call view_sdc,$(1))) \
	    MODELS_NETLIST=$(abspath $(VIEWS_OUT)/pimc.v) MODELS_SPEF=$(abspath $(VIEWS_OUT)/pimc.spef); \
	MODELS_ROLE=harness sta -no_splash -exit scripts/check_timing_models.tcl > $(3)/harness.log 2>&1 && \
	MODELS_ROLE=block sta -no_splash -exit scripts/check_timing_models.tcl > $(3)/block.log 2>&1 && status=0 || status=1; \
	grep -h '^timing_model: [a-z]*_\(in\|out\) ' $(3)/block.log 2>/dev/null || true; \
	grep -h '^CHECK' $(3)/harness.log $(3)/block.log 2>/dev/null || \
	    echo "CHECK timing_model_$(1): FAIL the timer did not finish, see $(3)"; \
	exit $$status
endef

handoff-models: $(addprefix handoff-model-,$(VIEW_MODELS))
$(addprefix handoff-model-,$(VIEW_MODELS)): handoff-model-%: $(VIEWS_OUT)/pimc_%.lib
	$(call model_check,$*,$<,$(MODELS_OUT)/$*)

# MODEL GAP
# The worst core setup end of the functional SS model session is timed again with sign-off's inputs and
# settings taken over one at a time, each step in a session of its own, and last in OpenSTA as sign-off runs
# it. The last step must give sign-off's slack. TRACE_SIGNOFF names the whole sign-off run to compare with.
# A session that fails leaves no trace line, which the table then reports.
GAP_OUT := $(BACKEND_OUT)/checks/model_gap
TRACE_SIGNOFF := $(SIGNOFF_983_OUT)
GAP_STEPS := model parasitics memories cells driver order analysis def
GAP_END = awk '/^max_delay\/setup group clk_core/ { found = 1 } found && / \((MET|VIOLATED)\)$$/ { print $$1; exit }' \
    $(VIEWS_OUT)/pimc_func_slow_983.checks.txt
GAP_TIMER = openroad -no_splash -no_init -threads $(PIMC_THREADS) -exit scripts/trace_model_gap.tcl
GAP_ASIDES := --aside model_unhooked model --aside model_router_rc model --aside def_underated def --aside timer_underated timer

.PHONY: model-gap model-gap-bad
model-gap: $(VIEWS_OUT)/pimc_func_slow_983.lib
	rm -rf $(GAP_OUT) && mkdir -p $(GAP_OUT)
	end=$$($(GAP_END)); test -n "$$end" || { echo "CHECK model_gap: FAIL no core setup end in the model session's report"; exit 1; }; \
	export TRACE_END="$$end" TRACE_SIGNOFF=$(abspath $(TRACE_SIGNOFF)) TRACE_WORK=$(abspath $(GAP_OUT)); \
	steps=""; \
	for step in $(GAP_STEPS); do \
	    steps="$$steps $$step"; TRACE_STEPS="$$steps" $(call pnr,scripts/trace_model_gap.tcl) > $(GAP_OUT)/$$step.log 2>&1 || true; \
	done; \
	TRACE_STEPS="$$steps nohook timer" $(GAP_TIMER) > $(GAP_OUT)/timer.log 2>&1 || true; \
	TRACE_STEPS="model nohook" TRACE_LABEL=model_unhooked $(call pnr,scripts/trace_model_gap.tcl) > $(GAP_OUT)/model_unhooked.log 2>&1 || true; \
	TRACE_STEPS="model router_rc" TRACE_LABEL=model_router_rc $(call pnr,scripts/trace_model_gap.tcl) > $(GAP_OUT)/model_router_rc.log 2>&1 || true; \
	TRACE_STEPS="$$steps underated" TRACE_LABEL=def_underated $(call pnr,scripts/trace_model_gap.tcl) > $(GAP_OUT)/def_underated.log 2>&1 || true; \
	TRACE_STEPS="$$steps nohook timer underated" TRACE_LABEL=timer_underated $(GAP_TIMER) > $(GAP_OUT)/timer_underated.log 2>&1 || true; \
	python3 scripts/model_gap_table.py $(GAP_OUT) $(TRACE_SIGNOFF) "$$end" $(GAP_STEPS) timer $(GAP_ASIDES) | tee $(GAP_OUT)/table.txt

# The same table against a sign-off report whose slack on the end was moved by 5 ps must fail.
model-gap-bad:
	rm -rf $(BAD_OUT)/moved_signoff_slack
	python3 tests/checks/make_bad_inputs.py moved_signoff_slack $(BAD_OUT)/moved_signoff_slack --source $(TRACE_SIGNOFF)
	end=$$($(GAP_END)); \
	if python3 scripts/model_gap_table.py $(GAP_OUT) $(BAD_OUT)/moved_signoff_slack "$$end" $(GAP_STEPS) timer; then \
	    echo "CHECK model_gap-bad: FAIL the doctored input passed"; exit 1; \
	else echo "CHECK model_gap-bad: PASS the doctored input was rejected"; fi

# RESTORE AND CHECKPOINT PAIRS
# Every restore and checkpoint pair of the scalar unit's file and the regressor's window on a final database with
# its SPEF: the gate, leaf and clock arrival of each end at FF, where the two clock paths part, the distances and
# the hold cells on the data path, with a table per group and a summary. PAIRS_DB and PAIRS_SPEF name another
# layout. Fails when it finds no pairs, or a pair without a clock path.
PAIRS_OUT := $(BACKEND_OUT)/checks/restore_pairs
PAIRS_DB := $(BACKEND_OUT)/final.odb
PAIRS_SPEF := $(BACKEND_OUT)/final.spef
PAIRS_LAYOUT := $(if $(filter $(BACKEND_OUT)/final.odb,$(PAIRS_DB)),$(BACKEND_STAMPS)/final.$(FINAL_HASH))
# $(call pairs_run,DB,FOLDER), both absolute
pairs_run = PAIRS_DB=$(1) PAIRS_SPEF=$(abspath $(PAIRS_SPEF)) PAIRS_OUT=$(2) \
    $(call pnr,scripts/restore_pairs.tcl) > $(2)/restore_pairs.log 2>&1

.PHONY: restore-pairs restore-pairs-bad
restore-pairs: $(PAIRS_LAYOUT)
	rm -rf $(PAIRS_OUT) && mkdir -p $(PAIRS_OUT)
	$(call pairs_run,$(abspath $(PAIRS_DB)),$(abspath $(PAIRS_OUT))) || { grep '^restore_pairs:' $(PAIRS_OUT)/restore_pairs.log; tail -5 $(PAIRS_OUT)/restore_pairs.log; exit 1; }
	grep '^restore_pairs:' $(PAIRS_OUT)/restore_pairs.log
	python3 scripts/restore_pairs_summary.py $(PAIRS_OUT) --title "$(PAIRS_DB) with $(PAIRS_SPEF)"

# The same run on a database whose checked copies were renamed must find no pairs, and on one whose first checked
# copy lost its clock net must stop at that copy.
restore-pairs-bad: $(PAIRS_LAYOUT)
	rm -rf $(PAIRS_OUT)/bad
	status=0; \
	for case in "renamed_copies:no scalar restore pairs found" "unclocked_copy:checked.* has no clock net"; do \
	    kind=$${case%%:*}; folder=$(abspath $(PAIRS_OUT))/bad/$$kind; mkdir -p $$folder; \
	    BAD_DB=$(abspath $(PAIRS_DB)) BAD_KIND=$$kind BAD_OUT=$$folder/final.odb \
	        $(call pnr,tests/checks/restore_pairs_bad.tcl) > $$folder/doctor.log 2>&1 || { tail -5 $$folder/doctor.log; exit 1; }; \
	    if $(call pairs_run,$$folder/final.odb,$$folder); then \
	        echo "CHECK restore_pairs-bad $$kind: FAIL the doctored database passed"; status=1; \
	    elif grep "^restore_pairs: FAIL .*$${case#*:}" $$folder/restore_pairs.log; then \
	        echo "CHECK restore_pairs-bad $$kind: PASS the doctored database was rejected"; \
	    else tail -3 $$folder/restore_pairs.log; echo "CHECK restore_pairs-bad $$kind: FAIL rejected for another reason"; status=1; fi; \
	done; exit $$status

# EXTRACTION GAP
# Hold slack at every end in each scene of the flow, from a session that reads the final database and extracts
# as the ECO stage does, against a sign-off run's slack on the same ends (GAP_SIGNOFF). A second session times
# the same database on sign-off's own parasitics, which splits the gap into extraction and timer.
EXTRACTION_OUT := $(BACKEND_OUT)/checks/extraction_gap
GAP_DB := $(BACKEND_OUT)/final.odb
GAP_SIGNOFF := $(SIGNOFF_OUT)
GAP_ENDS := 300
# $(call gap_session,FOLDER,SPEF)
gap_session = mkdir -p $(1) && GAP_DB=$(abspath $(GAP_DB)) GAP_OUT=$(abspath $(1)) GAP_SPEF=$(2) \
    $(call pnr,scripts/extraction_gap.tcl) > $(1)/session.log 2>&1 || { tail -5 $(1)/session.log; exit 1; }

.PHONY: extraction-gap extraction-gap-bad
extraction-gap: $(if $(filter $(BACKEND_OUT)/final.odb,$(GAP_DB)),$(BACKEND_STAMPS)/final.$(FINAL_HASH))
	rm -rf $(EXTRACTION_OUT)/flow $(EXTRACTION_OUT)/timer
	$(call gap_session,$(EXTRACTION_OUT)/flow,)
	$(call gap_session,$(EXTRACTION_OUT)/timer,$(abspath $(GAP_SIGNOFF))/parasitics/FF.spef)
	grep -h '^extraction_gap:' $(EXTRACTION_OUT)/flow/session.log $(EXTRACTION_OUT)/timer/session.log
	python3 scripts/extraction_gap.py $(EXTRACTION_OUT)/flow/hold.tsv $(GAP_SIGNOFF) --timer $(EXTRACTION_OUT)/timer/hold.tsv \
	    --count $(GAP_ENDS) | tee $(EXTRACTION_OUT)/table.txt

# The comparer must reject a sign-off report with a hold line it cannot read, and one whose FF ends it cannot match.
extraction-gap-bad:
	test -f $(EXTRACTION_OUT)/flow/hold.tsv || { echo "CHECK extraction_gap-bad: FAIL no flow slacks, run make extraction-gap"; exit 1; }
	status=0; \
	for kind in unreadable_signoff_hold renamed_signoff_ends; do \
	    rm -rf $(EXTRACTION_OUT)/bad/$$kind; \
	    python3 tests/checks/make_bad_inputs.py $$kind $(EXTRACTION_OUT)/bad/$$kind --source $(GAP_SIGNOFF); \
	    if python3 scripts/extraction_gap.py $(EXTRACTION_OUT)/flow/hold.tsv $(EXTRACTION_OUT)/bad/$$kind --count $(GAP_ENDS) \
	        > $(EXTRACTION_OUT)/bad/$$kind.txt; then \
	        echo "CHECK extraction_gap-bad $$kind: FAIL the doctored report passed"; status=1; \
	    else grep '^CHECK' $(EXTRACTION_OUT)/bad/$$kind.txt; echo "CHECK extraction_gap-bad $$kind: PASS the doctored report was rejected"; fi; \
	done; exit $$status

# SETUP PATH COMPARISON
# The worst setup paths at SS of two routed layouts, each timed on its own sign-off run's parasitics: one named
# path cell by cell (COMPARE_FROM to COMPARE_TO, and again through each pin of COMPARE_THROUGH), the worst paths
# of each layout with their slack in the other, and the change of every near-critical end split into clock and
# data. COMPARE_BEFORE and COMPARE_AFTER are build folders (flow/lib and backend/final.def), and each
# COMPARE_*_SIGNOFF the sign-off output made on that layout.
COMPARE_OUT := $(BACKEND_OUT)/checks/path_compare
COMPARE_BEFORE :=
COMPARE_BEFORE_SIGNOFF = $(COMPARE_BEFORE)/backend/signoff
COMPARE_AFTER := build
COMPARE_AFTER_SIGNOFF := $(SIGNOFF_OUT)
COMPARE_NAMES := before,after
COMPARE_FROM := u_engine.u_scalar.u_recip.t1_g[1]$$_SDFF_PP0_
COMPARE_TO := u_engine.u_scalar.u_recip.y2_low_h[20]$$_SDFF_PP0_
COMPARE_THROUGH :=
# $(call compare_report,FOLDER,BUILD,SIGNOFF)
compare_report = mkdir -p $(1) && PATHS_OUT=$(abspath $(1)) PATHS_DEF=$(abspath $(2))/backend/final.def \
    PATHS_SPEF=$(abspath $(3))/parasitics/SS.spef PATHS_MACRO_LIBS=$(abspath $(2))/flow/lib \
    PATHS_SEQ_DIR=$(abspath $(3))/liberty$(PLATFORM)/lib/NLDM PATHS_FROM='$(COMPARE_FROM)' PATHS_TO='$(COMPARE_TO)' \
    PATHS_THROUGH='$(COMPARE_THROUGH)' openroad -exit scripts/path_report.tcl > $(1)/session.log 2>&1 \
    || { tail -5 $(1)/session.log; exit 1; }
compare_table = python3 scripts/path_compare.py --before $(1) --after $(2) --before-def $(COMPARE_BEFORE)/backend/final.def \
    --after-def $(COMPARE_AFTER)/backend/final.def --names $(COMPARE_NAMES) $(if $(COMPARE_THROUGH),--through $(COMPARE_THROUGH))

.PHONY: path-compare path-compare-bad
path-compare:
	test -n "$(COMPARE_BEFORE)" || { echo "path_compare: COMPARE_BEFORE names no build folder"; exit 1; }
	rm -rf $(COMPARE_OUT)/before $(COMPARE_OUT)/after
	$(call compare_report,$(COMPARE_OUT)/before,$(COMPARE_BEFORE),$(COMPARE_BEFORE_SIGNOFF))
	$(call compare_report,$(COMPARE_OUT)/after,$(COMPARE_AFTER),$(COMPARE_AFTER_SIGNOFF))
	$(call compare_table,$(COMPARE_OUT)/before,$(COMPARE_OUT)/after) > $(COMPARE_OUT)/table.txt
	cat $(COMPARE_OUT)/table.txt

# The comparer must stop on a report without the named path, and on a list of end slacks with a line it cannot read.
path-compare-bad:
	test -f $(COMPARE_OUT)/after/endpoints.tsv || { echo "CHECK path_compare-bad: FAIL no reports, run make path-compare"; exit 1; }
	status=0; \
	for case in "unreported_named_path:named path must be reported once" "unread_end_slack:is no end and slack"; do \
	    kind=$${case%%:*}; folder=$(COMPARE_OUT)/bad/$$kind; rm -rf $$folder; \
	    python3 tests/checks/make_bad_inputs.py $$kind $$folder --source $(COMPARE_OUT)/after; \
	    if $(call compare_table,$(COMPARE_OUT)/before,$$folder) > $$folder.txt 2>&1; then \
	        echo "CHECK path_compare-bad $$kind: FAIL the doctored report passed"; status=1; \
	    elif grep "^path_compare: .*$${case#*:}" $$folder.txt; then \
	        echo "CHECK path_compare-bad $$kind: PASS the doctored report was rejected"; \
	    else tail -3 $$folder.txt; echo "CHECK path_compare-bad $$kind: FAIL rejected for another reason"; status=1; fi; \
	done; exit $$status

# BAD INPUTS
# Every hand-off check must reject a doctored copy of its input. Passes only when each one is rejected, and the
# timing model only when the miss is found on the doctored port.
BAD_OUT := $(BACKEND_OUT)/checks/handoff_bad
bad_make = python3 tests/checks/make_bad_inputs.py $(1) $(BAD_OUT)/$(2) --source $(3)
reject = if $(2); then echo "CHECK $(1)-bad: FAIL the doctored input passed"; status=1; \
         else echo "CHECK $(1)-bad: PASS the doctored input was rejected"; fi

handoff-bad:
	rm -rf $(BAD_OUT) && mkdir -p $(BAD_OUT)
	$(call bad_make,blocked_m7_track,blocked_m7_track.lef,$(VIEWS_OUT)/pimc.lef)
	$(call bad_make,moved_pin,moved_pin.lef,$(VIEWS_OUT)/pimc.lef)
	$(call bad_make,flipped_gate,flipped_gate.v,$(VIEWS_OUT)/pimc.v)
	$(call bad_make,dropped_spef_net,dropped_spef_net.spef,$(VIEWS_OUT)/pimc.spef)
	$(call bad_make,skewed_model,pimc_func_slow_983.lib,$(VIEWS_OUT)/pimc_func_slow_983.lib)
	$(call bad_make,early_output_model,early/pimc_func_slow_983.lib,$(VIEWS_OUT)/pimc_func_slow_983.lib)
	$(call bad_make,violated_session,pimc_func_slow_983.checks.txt,$(VIEWS_OUT)/pimc_func_slow_983.checks.txt)
	$(call bad_make,ir_unreadable,ir_unreadable,$(SIGNOFF_OUT))
	$(call bad_make,ir_deep_drop,ir_deep_drop,$(SIGNOFF_OUT))
	$(call bad_make,mbist_silent_fault,mbist_silent_fault,$(SIGNOFF_OUT))
	status=0; \
	for kind in blocked_m7_track moved_pin; do \
	    $(call reject,abstract_$$kind,python3 scripts/check_abstract.py $(BAD_OUT)/$$kind.lef $(BACKEND_OUT)/final.def $(VIEWS_OUT)/pimc_bumps.csv); \
	done; \
	$(call reject,abstract_pins_moved_pin,python3 scripts/abstract_pins.py $(BAD_OUT)/moved_pin.lef --compare views/abstract_pins_1_3.txt); \
	$(call reject,netlist_flipped_gate,python3 scripts/check_netlist_spef.py $(BAD_OUT)/flipped_gate.v $(VIEWS_OUT)/pimc.spef $(BACKEND_OUT)/checks/equiv); \
	$(call reject,spef_dropped_net,python3 scripts/check_netlist_spef.py $(VIEWS_OUT)/pimc.v $(BAD_OUT)/dropped_spef_net.spef $(BACKEND_OUT)/checks/equiv); \
	$(call reject,timing_model_skewed,$(MAKE) --no-print-directory handoff-model-bad || \
	    ! grep -q 'latest_in .* to *+[1-9][0-9.]* (dl0_tvalid) ps' $(BAD_OUT)/timing_model/block.log); \
	$(call reject,timing_model_early_output,$(MAKE) --no-print-directory handoff-model-bad-output || \
	    ! grep -q 'clock_to_out_max .* to *+[1-9][0-9.]* (ul_out_tvalid) ps' $(BAD_OUT)/timing_model_output/block.log); \
	$(call reject,model_session_violated,python3 scripts/check_model_sessions.py $(BAD_OUT)/pimc_func_slow_983.checks.txt); \
	for kind in ir_unreadable ir_deep_drop; do \
	    $(call reject,$$kind,python3 scripts/ir_report.py $(BAD_OUT)/$$kind $(SUPPLY_V) $(BAD_OUT)/$$kind.txt); \
	done; \
	$(call reject,mbist_silent_fault,python3 scripts/mbist_result.py $(BAD_OUT)/mbist_silent_fault . $(BAD_OUT)/mbist.txt); \
	exit $$status

.PHONY: handoff-model-bad handoff-model-bad-output
handoff-model-bad:
	$(call model_check,func_slow_983,$(BAD_OUT)/pimc_func_slow_983.lib,$(BAD_OUT)/timing_model)
handoff-model-bad-output:
	$(call model_check,func_slow_983,$(BAD_OUT)/early/pimc_func_slow_983.lib,$(BAD_OUT)/timing_model_output)

# IR MAP
# The static drop of both rails from the whole sign-off's IR run, as the picture committed in runs/.
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv 0.7 runs/pimc_ir.png

# SETUP DEFICIT BY KIND
# The failing setup ends of a sign-off run's func mode at SS by unit and kind, with the worst path of each kind split
# into clock, cell and wire delay from a path report of the same layout on the run's parasitics at the grade's
# period. DEFICIT_SIGNOFF names the run and DEFICIT_BUILD the build folder (flow/lib and backend/final.def) of the
# layout that it timed.
DEFICIT_OUT := $(BACKEND_OUT)/checks/deficit
DEFICIT_SIGNOFF := $(SIGNOFF_983_OUT)
DEFICIT_BUILD := build
DEFICIT_PERIOD := $(GRADE_PERIOD_983)

.PHONY: deficit deficit-bad area-classes area-classes-bad
deficit:
	rm -rf $(DEFICIT_OUT)/paths && mkdir -p $(DEFICIT_OUT)/paths
	PIMC_CORE_PERIOD=$(DEFICIT_PERIOD) PATHS_OUT=$(abspath $(DEFICIT_OUT))/paths \
	    PATHS_DEF=$(abspath $(DEFICIT_BUILD))/backend/final.def PATHS_SPEF=$(abspath $(DEFICIT_SIGNOFF))/parasitics/SS.spef \
	    PATHS_MACRO_LIBS=$(abspath $(DEFICIT_BUILD))/flow/lib PATHS_SEQ_DIR=$(abspath $(DEFICIT_SIGNOFF))/liberty$(PLATFORM)/lib/NLDM \
	    openroad -exit scripts/path_report.tcl > $(DEFICIT_OUT)/paths.log 2>&1 || { tail -5 $(DEFICIT_OUT)/paths.log; exit 1; }
	python3 scripts/deficit_table.py $(DEFICIT_SIGNOFF) $(DEFICIT_OUT)/paths $(LEFS) | tee $(DEFICIT_OUT)/table.txt

# The table must stop on a sign-off report with a slack it cannot read.
deficit-bad:
	rm -rf $(DEFICIT_OUT)/bad && mkdir -p $(DEFICIT_OUT)/bad/timing/func/SS
	sed '0,/^slack\tmax\tsetup\t/s/^\(slack\tmax\tsetup\t[^\t]*\t\)[^\t]*/\1unread/' $(DEFICIT_SIGNOFF)/timing/func/SS/sta.tsv \
	    > $(DEFICIT_OUT)/bad/timing/func/SS/sta.tsv
	if python3 scripts/deficit_table.py $(DEFICIT_OUT)/bad $(DEFICIT_OUT)/paths $(LEFS) > $(DEFICIT_OUT)/bad.txt; then \
	    echo "CHECK deficit-bad: FAIL the doctored report passed"; exit 1; \
	elif grep '^deficit_table: FAIL .*unread slack line' $(DEFICIT_OUT)/bad.txt; then \
	    echo "CHECK deficit-bad: PASS the doctored report was rejected"; \
	else cat $(DEFICIT_OUT)/bad.txt; echo "CHECK deficit-bad: FAIL rejected for another reason"; exit 1; fi

# AREA BY CLASS
# The cell area of a layout split by what placed each cell, against the synthesised netlist it was built from.
AREA_DEF := $(BACKEND_OUT)/final.def
AREA_NETLIST := $(OUT)/synth/pimc.v
area-classes:
	python3 scripts/area_classes.py $(AREA_DEF) $(AREA_NETLIST) $(LEFS)

# The split must stop on a layout with a cell of a master that no LEF sizes.
area-classes-bad:
	mkdir -p $(BACKEND_OUT)/checks/bad
	sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_NOT_A_CELL /' $(AREA_DEF) > $(BACKEND_OUT)/checks/bad/unknown_master.def
	if python3 scripts/area_classes.py $(BACKEND_OUT)/checks/bad/unknown_master.def $(AREA_NETLIST) $(LEFS) \
	    > $(BACKEND_OUT)/checks/bad/unknown_master.txt; then echo "CHECK area-classes-bad: FAIL the doctored layout passed"; exit 1; \
	elif grep '^area_classes: FAIL no size for BUFx2_NOT_A_CELL' $(BACKEND_OUT)/checks/bad/unknown_master.txt; then \
	    echo "CHECK area-classes-bad: PASS the doctored layout was rejected"; \
	else cat $(BACKEND_OUT)/checks/bad/unknown_master.txt; echo "CHECK area-classes-bad: FAIL rejected for another reason"; exit 1; fi
