# RELEASE 1.3: INTERRUPT MASK
# The ECO's sources are a copy of the frozen sources with eco/irq_mask.patch applied, in a build folder of
# their own. The copy's design.json names its files from the project's root.
ECO := irq_mask
ECO_OUT := build/$(ECO)
ECO_SRC := $(ECO_OUT)/src
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_LOGS := $(ECO_OUT)/logs
ECO_COPIED := design.json rtl tb tests/cases model doc/specification.rst

ECO_SRC_HASH := $(call hash_files,eco/$(ECO).patch eco/$(ECO).mk eco/source_copy.py $(shell find $(ECO_COPIED) -type f | sort))

.PHONY: eco-src eco-synth

# PATCHED SOURCES
$(ECO_STAMPS)/src.$(ECO_SRC_HASH):
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@rm -f $(ECO_STAMPS)/src.*
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/$(ECO).patch
	python3 eco/source_copy.py $(ECO_SRC)/design.json $(ECO_SRC)
	touch $@
eco-src: $(ECO_STAMPS)/src.$(ECO_SRC_HASH)

# EQUIVALENCE REFERENCE
# The patched RTL through the frozen synthesis script, only as the reference of the ECO's equivalence runs.
# Its cell count against release 1.2's synthesis is the change's own size.
ECO_SYNTH_HASH := $(call hash_chain,$(ECO_SRC_HASH),flow/pimc_func.sdc flow/config.mk $(SYNTH_SCRIPT) tools/tools.mk)
$(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH): $(ECO_STAMPS)/src.$(ECO_SRC_HASH) $(STAMPS)/synth.$(SYNTH_HASH)
	@rm -f $(ECO_STAMPS)/synth.*
	mkdir -p $(ECO_OUT)/synth
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' | \
	    xargs realpath > $(ECO_OUT)/synth/files.txt
	$(call synthesise,pimc,$(ECO_OUT)/synth/files.txt,flow/pimc_func.sdc,$(ECO_OUT)/synth,$(SYNTH_THREADS),$(SYNTH_PARAMETERS)) \
	    > $(ECO_LOGS)/synth.log 2>&1
	$(call check_log,$(ECO_LOGS)/synth.log)
	python3 eco/cell_delta.py $(OUT)/synth/pimc.v $(ECO_OUT)/synth/pimc.v | tee $(ECO_OUT)/synth/cell_delta.txt
	touch $@
eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)

# RELEASE 1.2 BASE
# The ECO starts from the rebuilt final layout of release 1.2, which must match the committed fingerprint of
# signoff-10's layout in every cell, pin shape and the die area.
ECO_BASE := eco/release_1_2_base.txt
ECO_BASE_HASH := $(call hash_files,$(wildcard $(BACKEND_OUT)/final.def) scripts/base_fingerprint.py $(ECO_BASE))
ECO_BASE_STAMP := $(ECO_STAMPS)/base.$(ECO_BASE_HASH)

.PHONY: eco-base eco-base-bad
$(ECO_BASE_STAMP): $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@rm -f $(ECO_STAMPS)/base.*
	python3 scripts/base_fingerprint.py $(BACKEND_OUT)/final.def --compare $(ECO_BASE) | tee $(ECO_LOGS)/base.log
	touch $@
eco-base: $(ECO_BASE_STAMP)

# A copy with one filler cell moved by a site, and one with a pin shape moved, must each fail.
eco-base-bad:
	@mkdir -p $(ECO_OUT)/bad
	status=0; \
	for kind in moved_filler:components moved_pin_shape:pin_shapes; do \
	    layout=$(ECO_OUT)/bad/$${kind%%:*}.def; \
	    python3 tests/checks/make_bad_inputs.py $${kind%%:*} $$layout --source $(BACKEND_OUT)/final.def; \
	    if python3 scripts/base_fingerprint.py $$layout --compare $(ECO_BASE) > $(ECO_LOGS)/base_$${kind%%:*}.log; then \
	        echo "CHECK eco-base-bad: FAIL the layout with a $${kind%%:*} passed"; status=1; \
	    elif grep -q "^eco-base: $${kind#*:}:" $(ECO_LOGS)/base_$${kind%%:*}.log; then \
	        grep -h '^eco-base\|^CHECK' $(ECO_LOGS)/base_$${kind%%:*}.log; \
	        echo "CHECK eco-base-bad: PASS the layout with a $${kind%%:*} was rejected on its $${kind#*:}"; \
	    else cat $(ECO_LOGS)/base_$${kind%%:*}.log; echo "CHECK eco-base-bad: FAIL the layout with a $${kind%%:*} failed elsewhere"; status=1; fi; \
	    rm -f $$layout; \
	done; exit $$status

# LAYOUT ECO
# The edit runs on release 1.2's final database once its base layers match the fingerprint. The ECO's nets
# are then routed in rounds: each round routes them in a scratch session, splices them into the edited DEF,
# compares the frozen layers with the start and checks the routing of the whole layout. A violation beside an
# ECO wire makes its neighbour's segments longer in the next round; four rounds without a clean check fail.
export PIMC_ECO_OUT := $(abspath $(ECO_OUT))
ECO_LEFS := $(LEFS)
ECO_EDIT_HASH := $(call hash_chain,$(FINAL_HASH),eco/irq_mask.tcl flow/corners.tcl flow/region_cells.tcl)
ECO_ROUTE_HASH := $(call hash_chain,$(ECO_EDIT_HASH),eco/irq_mask_route.tcl eco/irq_mask_check.tcl eco/splice_def.py \
    eco/def_patches.py eco/drc_neighbours.py)
ECO_FINAL_HASH := $(call hash_chain,$(ECO_ROUTE_HASH),eco/irq_mask_final.tcl flow/corners.tcl flow/rc.tcl flow/pimc_func.sdc flow/pimc_shift.sdc)
ECO_GDS_HASH := $(call hash_chain,$(ECO_FINAL_HASH),flow/gds.py)
ECO_ROUNDS := 1 2 3 4

.PHONY: eco-edit eco-route eco-final eco-gds eco-start-drc

$(ECO_STAMPS)/edit.$(ECO_EDIT_HASH): $(BACKEND_STAMPS)/final.$(FINAL_HASH) $(ECO_BASE_STAMP)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@rm -f $(ECO_STAMPS)/edit.*
	$(call pnr,eco/irq_mask.tcl) > $(ECO_LOGS)/edit.log 2>&1 || { tail -20 $(ECO_LOGS)/edit.log; exit 1; }
	grep '^eco: [0-9]* nets changed' $(ECO_LOGS)/edit.log
	python3 eco/def_patches.py $(ECO_OUT)/edit.def $(ECO_OUT)/patches.txt
	touch $@
eco-edit: $(ECO_STAMPS)/edit.$(ECO_EDIT_HASH)

# The start's own routing check, against which the ECO's is read.
$(ECO_OUT)/start_drc.rpt: $(BACKEND_STAMPS)/final.$(FINAL_HASH) eco/irq_mask_check.tcl
	@mkdir -p $(ECO_LOGS)
	PIMC_ECO_CHECK_DEF=$(abspath $(BACKEND_OUT)/final.def) PIMC_ECO_CHECK_REPORT=$(abspath $@) \
	    $(call pnr,eco/irq_mask_check.tcl) > $(ECO_LOGS)/start_check.log 2>&1 || { tail -20 $(ECO_LOGS)/start_check.log; exit 1; }
eco-start-drc: $(ECO_OUT)/start_drc.rpt

$(ECO_STAMPS)/route.$(ECO_ROUTE_HASH): $(ECO_STAMPS)/edit.$(ECO_EDIT_HASH) $(ECO_OUT)/start_drc.rpt
	@rm -f $(ECO_STAMPS)/route.*
	: > $(ECO_OUT)/neighbour_nets.txt
	for round in $(ECO_ROUNDS); do \
	    $(call pnr,eco/irq_mask_route.tcl) > $(ECO_LOGS)/route_$$round.log 2>&1 || { tail -20 $(ECO_LOGS)/route_$$round.log; exit 1; }; \
	    grep '^eco_route:' $(ECO_LOGS)/route_$$round.log; \
	    python3 eco/splice_def.py $(ECO_OUT)/edit.def $(ECO_OUT)/scratch.def $(ECO_OUT)/eco_nets.txt $(BACKEND_OUT)/final.def \
	        $(ECO_OUT)/final.def $(ECO_LEFS) | tee $(ECO_LOGS)/splice_$$round.log || exit 1; \
	    PIMC_ECO_CHECK_DEF=$(PIMC_ECO_OUT)/final.def PIMC_ECO_CHECK_REPORT=$(PIMC_ECO_OUT)/final_drc.rpt \
	        $(call pnr,eco/irq_mask_check.tcl) > $(ECO_LOGS)/check_$$round.log 2>&1 || { tail -20 $(ECO_LOGS)/check_$$round.log; exit 1; }; \
	    status=0; python3 eco/drc_neighbours.py $(ECO_OUT)/final_drc.rpt $(ECO_OUT)/eco_nets.txt $(ECO_OUT)/start_drc.rpt \
	        $(ECO_OUT)/neighbour_nets.txt || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "eco: routed clean in round $$round"; touch $@; exit 0; fi; \
	    if [ $$status -ne 1 ]; then exit 1; fi; \
	done; echo "eco: FAIL violations beside the ECO's wires after $(words $(ECO_ROUNDS)) rounds"; exit 1
eco-route: $(ECO_STAMPS)/route.$(ECO_ROUTE_HASH)

# The layout's database, netlist and parasitics, with timing, the ECO's paths and the two clock leaves, and
# the same report on the start.
$(ECO_STAMPS)/final.$(ECO_FINAL_HASH): $(ECO_STAMPS)/route.$(ECO_ROUTE_HASH)
	@rm -f $(ECO_STAMPS)/final.*
	PIMC_ECO_PHASE=start $(call pnr,eco/irq_mask_final.tcl) > $(ECO_LOGS)/final_start.log 2>&1 || { tail -20 $(ECO_LOGS)/final_start.log; exit 1; }
	PIMC_ECO_PHASE=eco $(call pnr,eco/irq_mask_final.tcl) > $(ECO_LOGS)/final.log 2>&1 || { tail -20 $(ECO_LOGS)/final.log; exit 1; }
	$(call check_log,$(ECO_LOGS)/final.log)
	grep -q 'Number of violations = 0\.' $(ECO_LOGS)/final.log || { echo "eco: FAIL the final layout's routing check found violations"; exit 1; }
	cat $(ECO_OUT)/timing_eco.txt
	touch $@
eco-final: $(ECO_STAMPS)/final.$(ECO_FINAL_HASH)

$(ECO_STAMPS)/gds.$(ECO_GDS_HASH): $(ECO_STAMPS)/final.$(ECO_FINAL_HASH)
	@rm -f $(ECO_STAMPS)/gds.*
	python3 flow/gds.py $(ECO_OUT)/final.def $(ECO_OUT)/pimc.gds > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	touch $@
eco-gds: $(ECO_STAMPS)/gds.$(ECO_GDS_HASH)

# DESIGN REVIEW FAULTS ON THE PATCHED COPY
# Release 1.2's fault patches name the frozen RTL; the ECO's sign-off plants them in the patched copy.
ECO_FAULTS := $(notdir $(wildcard tests/faults/*.patch))
.PHONY: eco-faults
eco-faults: $(addprefix $(ECO_OUT)/faults/,$(ECO_FAULTS))
$(ECO_OUT)/faults/%.patch: tests/faults/%.patch
	@mkdir -p $(dir $@)
	sed -e 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(ECO_SRC)/rtl/#' $< > $@

# SIGN-OFF OF THE ECO
ECO_SIGNOFF_OUT := $(ECO_OUT)/signoff
.PHONY: eco-signoff-run
eco-signoff-run: eco-gds eco-synth eco-src eco-faults libs bumps
	signoff run signoff/pimc_irq_mask.toml -D flow=$(OUT) -D backend=$(BACKEND_OUT) -D eco=$(ECO_OUT) \
	    --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS OF THE ECO
# Release 1.2's hand-off rules run on the ECO's folder in place of the back end's, with its checks. The ECO's
# final layout and GDS are the back end's results there, so those stamps are never made in that folder (make -o,
# which a sub-make does not inherit, so each one is given here). The spare list is written without the used
# spares, and the abstract must equal release 1.2's.
ECO_VIEWS_OUT := $(ECO_OUT)/handoff
ECO_VIEW_CHECKS := $(addprefix $(ECO_VIEWS_OUT)/pimc_,$(addsuffix .checks.txt,$(VIEW_MODELS)))
ECO_AS_BACKEND = $(MAKE) --no-print-directory BACKEND_OUT=$(ECO_OUT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    -o $(ECO_OUT)/stamps/final.$(FINAL_HASH) -o $(ECO_OUT)/stamps/gds.$(GDS_HASH) -o $(ECO_OUT)/stamps/route-m7.$(ECO_HASH)
.PHONY: eco-handoff
eco-handoff: eco-gds bumps
	rm -f $(ECO_VIEWS_OUT)/pimc_ir.txt $(ECO_VIEWS_OUT)/pimc_ir.png $(ECO_VIEWS_OUT)/pimc_mbist.txt
	status=0; \
	$(ECO_AS_BACKEND) handoff-views || status=1; \
	python3 scripts/spare_list.py $(ECO_OUT)/final.def $(ECO_VIEWS_OUT)/pimc_spares.csv \
	    --used-spares $(ECO_OUT)/spares_used.csv || status=1; \
	python3 scripts/check_abstract.py $(ECO_VIEWS_OUT)/pimc.lef $(ECO_OUT)/final.def $(ECO_VIEWS_OUT)/pimc_bumps.csv || status=1; \
	python3 eco/compare_abstract.py $(ECO_VIEWS_OUT)/pimc.lef $(VIEWS_OUT)/pimc.lef || status=1; \
	$(ECO_AS_BACKEND) -k -j $(MODEL_JOBS) handoff-models || status=1; \
	python3 scripts/check_model_sessions.py $(ECO_VIEW_CHECKS) || status=1; \
	python3 scripts/check_netlist_spef.py $(ECO_VIEWS_OUT)/pimc.v $(ECO_VIEWS_OUT)/pimc.spef $(ECO_OUT)/checks/equiv || status=1; \
	python3 scripts/ir_report.py $(ECO_SIGNOFF_OUT) $(SUPPLY_V) $(ECO_VIEWS_OUT)/pimc_ir.txt || status=1; \
	python3 scripts/ir_map.py $(ECO_SIGNOFF_OUT)/ir/VDD.voltage.csv $(ECO_SIGNOFF_OUT)/ir/VSS.voltage.csv $(SUPPLY_V) \
	    $(ECO_VIEWS_OUT)/pimc_ir.png || status=1; \
	python3 scripts/mbist_result.py $(ECO_SIGNOFF_OUT) . $(ECO_VIEWS_OUT)/pimc_mbist.txt || status=1; \
	ls -l $(ECO_VIEWS_OUT); exit $$status

# BAD INPUTS OF THE ECO'S OWN CHECKS
# The layer comparison, the abstract comparison, the window coverage and the reading of the routing check must
# each reject a doctored input.
ECO_BAD := $(ECO_OUT)/bad
.PHONY: eco-own-bad
eco-own-bad:
	@mkdir -p $(ECO_BAD)
	python3 eco/make_bad.py m7_wire $(ECO_BAD)/m7_wire.def --source $(ECO_OUT)/final.def
	python3 eco/make_bad.py moved_pin $(ECO_BAD)/moved_pin.lef --source $(ECO_VIEWS_OUT)/pimc.lef
	python3 eco/eco_shapes.py $(ECO_OUT)/final.def $(ECO_OUT)/eco_nets.txt $(ECO_OUT)/eco_shapes.txt
	python3 eco/make_bad.py far_shape $(ECO_BAD)/far_shape.txt --source $(ECO_OUT)/eco_shapes.txt
	python3 eco/make_bad.py new_violation $(ECO_BAD)/new_violation.rpt --source $(ECO_OUT)/final_drc.rpt
	status=0; \
	$(call reject,splice_def_m7_wire,python3 eco/splice_def.py --compare $(BACKEND_OUT)/final.def $(ECO_BAD)/m7_wire.def $(ECO_LEFS)); \
	$(call reject,abstract_1_2_moved_pin,python3 eco/compare_abstract.py $(ECO_BAD)/moved_pin.lef $(VIEWS_OUT)/pimc.lef); \
	$(call reject,drc_cover_far_shape,$(PYTHON_EXE) scripts/drc_windows.py --cover $(ECO_BAD)/far_shape.txt $(ECO_SIGNOFF_OUT)/drc); \
	cp $(ECO_OUT)/neighbour_nets.txt $(ECO_BAD)/neighbour_nets.txt; \
	$(call reject,drc_neighbours_new_violation,python3 eco/drc_neighbours.py $(ECO_BAD)/new_violation.rpt $(ECO_OUT)/eco_nets.txt \
	    $(ECO_OUT)/start_drc.rpt $(ECO_BAD)/neighbour_nets.txt); \
	exit $$status

# RELEASE 1.3 SIGN-OFF
# After release 1.2's sign-off: the ECO from the fingerprinted base, its whole sign-off, the project's checks on
# its layout and its hand-off views. All of them run, and any one failing fails the target.
.PHONY: eco-signoff
eco-signoff:
	status=0; $(MAKE) eco-gds || exit 1; \
	$(MAKE) eco-signoff-run || status=1; $(MAKE) -k eco-checks || status=1; $(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-own-bad || status=1; exit $$status

# PICTURE
# The ECO's layout with its nets and used spares highlighted, whole and around the register file, committed in
# runs/ with the records that show it.
.PHONY: eco-picture
eco-picture: eco-final
	tail -n +2 $(ECO_OUT)/spares_used.csv | cut -d, -f1 > $(ECO_OUT)/picture_cells.txt
	printf 'source %s\nexit\n' $(abspath eco/irq_mask_picture.tcl) > $(ECO_OUT)/picture.tcl
	QT_QPA_PLATFORM=offscreen PIMC_DEF=$(ECO_OUT)/final.def PIMC_ECO_NETS=$(ECO_OUT)/eco_nets.txt \
	    PIMC_ECO_CELLS=$(ECO_OUT)/picture_cells.txt PIMC_IMAGE=$(abspath runs/pimc_irq_mask.png) \
	    PIMC_IMAGE_DETAIL=$(abspath runs/pimc_irq_mask_detail.png) openroad -gui $(ECO_OUT)/picture.tcl \
	    > $(ECO_LOGS)/picture.log 2>&1
	! grep 'Failed to write image' $(ECO_LOGS)/picture.log

# RECORDS
# The table of changed nets and the ECO's table of used spares, committed in runs/ with the run that made them.
.PHONY: eco-records
eco-records: eco-final
	python3 eco/net_record.py $(BACKEND_OUT)/final.def $(ECO_OUT)/final.def $(ECO_OUT)/eco_nets.txt \
	    $(ECO_OUT)/spares_used.csv runs/release_1_3_nets.rst
	cp $(ECO_OUT)/spares_used.csv runs/release_1_3_spares.csv

# STAND-IN LAYOUT
# Until the ECO's layout exists, the checks that read its table run on a stand-in made from release 1.2's final
# database: two spare flops take over two registers of release 1.2, one in each phase, on one chain.
STAND_IN := $(ECO_OUT)/stand_in
STAND_IN_TRUE := u_regfile.cfg_adapt
STAND_IN_INVERTED := u_regfile.cfg_power_limit[9]
STAND_IN_GROUPS := spare_4_0 spare_3_0

.PHONY: eco-stand-in
eco-stand-in: $(STAND_IN)/final.def
$(STAND_IN)/final.def: $(BACKEND_STAMPS)/final.$(FINAL_HASH) tests/checks/eco_stand_in.tcl
	rm -rf $(STAND_IN) && mkdir -p $(STAND_IN)
	STAND_IN_DB=$(BACKEND_OUT)/final.odb STAND_IN_CHAINS=$(OUT)/reports/scan_chains.txt STAND_IN_OUT=$(STAND_IN) \
	    STAND_IN_TRUE='$(STAND_IN_TRUE)' STAND_IN_INVERTED='$(STAND_IN_INVERTED)' STAND_IN_GROUPS='$(STAND_IN_GROUPS)' \
	    $(call pnr,tests/checks/eco_stand_in.tcl) > $(STAND_IN)/stand_in.log 2>&1 || { tail -20 $(STAND_IN)/stand_in.log; exit 1; }
	grep '^stand_in:' $(STAND_IN)/stand_in.log

# CHECKS WITH THE TABLE OF USED SPARES
# ECO_LAYOUT is the folder of the ECO's layout: final.def, final.odb, spares_used.csv and scan_chains.txt. The
# checks read the table through PIMC_USED_SPARES (floorplan and scan check), USED_SPARES (tools/checks.mk) and
# --used-spares (spare count and spare list), and write into the folder's checks/.
ECO_LAYOUT := $(ECO_OUT)
ECO_TABLE = $(abspath $(ECO_LAYOUT))/spares_used.csv
ECO_CHECKS = $(abspath $(ECO_LAYOUT))/checks
ECO_MOST_SPARES := 40
ECO_CHECK_TARGETS := eco-check-floorplan eco-scan eco-spares eco-spare-list eco-equiv
ECO_BAD_TARGETS := $(addsuffix -bad,$(ECO_CHECK_TARGETS))
# Release 1.2's checks that need no table, run on the ECO's layout; their bad inputs are release 1.2's.
ECO_LAYOUT_CHECKS := eco-xcheck eco-figures eco-clock-slew eco-m7

# The proof's reference is the patched RTL, with the hints and register names of its synthesis.
ECO_EQUIV = EQUIV_DESIGN=$(abspath $(ECO_SRC))/design.json EQUIV_HINTS=$(abspath $(ECO_OUT))/synth/stages \
    EQUIV_NAMES=$(abspath $(ECO_OUT))/synth/pimc.v
ECO_EQUIV_NEEDS = $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
eco_checks_mk = $(MAKE) --no-print-directory -f tools/checks.mk $(1) CHECKS_OUT=$(ECO_CHECKS) \
    FLOW_LAYOUT_DEF=$(abspath $(ECO_LAYOUT))/final.def FLOW_SCAN_CHAINS=$(abspath $(ECO_LAYOUT))/scan_chains.txt \
    USED_SPARES=$(ECO_TABLE) $(ECO_EQUIV) $(2)

.PHONY: eco-checks eco-checks-bad $(ECO_CHECK_TARGETS) $(ECO_BAD_TARGETS) eco-stand-in-checks eco-stand-in-checks-bad
eco-checks:
	status=0; for check in $(ECO_CHECK_TARGETS) $(ECO_LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
eco-checks-bad:
	status=0; for check in $(ECO_BAD_TARGETS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# The stand-in's proof is against release 1.2's RTL, whose registers it holds.
STAND_IN_CHECKS := ECO_LAYOUT=$(STAND_IN) ECO_EQUIV_NEEDS= \
    ECO_EQUIV="EQUIV_DESIGN=$(abspath design.json) EQUIV_HINTS=$(abspath $(OUT))/synth/stages EQUIV_NAMES=$(abspath $(OUT))/synth/pimc.v"
eco-stand-in-checks: eco-stand-in
	$(MAKE) --no-print-directory eco-checks $(STAND_IN_CHECKS)
eco-stand-in-checks-bad: eco-stand-in
	$(MAKE) --no-print-directory eco-checks-bad $(STAND_IN_CHECKS)

eco_layout_given = @test -f $(ECO_LAYOUT)/final.def -a -f $(ECO_TABLE) || \
    { echo "CHECK $(1): FAIL no ECO layout or table of used spares in $(ECO_LAYOUT)"; exit 1; }

# FLOORPLAN AND SCAN CHECK
# The check was written for the placement. Release 1.2's final layout already fails its fence lines, on the
# memories' tie cells and the scalar gate's copies that later stages add, so the ECO's layout may fail only what
# release 1.2's final layout fails, line for line.
ECO_BASE_CHECK := $(ECO_OUT)/checks/base_check.log
$(ECO_BASE_CHECK): $(ECO_BASE_STAMP) flow/check.tcl
	@mkdir -p $(dir $@)
	PIMC_DEF=$(BACKEND_OUT)/final.def openroad -exit flow/check.tcl > $@.part 2>&1 || true
	grep -q '^check: \(PASS\|FAIL (\)' $@.part || { echo "CHECK eco-check-floorplan: FAIL the check of release 1.2's final layout did not finish"; exit 1; }
	mv $@.part $@

# $(call eco_floorplan,NAME,DEF,LOG)
define eco_floorplan
	@mkdir -p $(dir $(3))
	PIMC_DEF=$(2) PIMC_USED_SPARES=$(ECO_TABLE) openroad -exit flow/check.tcl > $(3) 2>&1 || true
	grep '^check: FAIL  ' $(3) | grep -vxF -f <(grep '^check: FAIL  ' $(ECO_BASE_CHECK)) > $(3).new || true
	grep '^check:       spare_\|^check: .*table of used spares\|^check: .*DFFHQN flops left' $(3) || true
	if ! grep -q '^check: \(PASS\|FAIL (\)' $(3); then echo "CHECK $(1): FAIL the check did not finish, see $(3)"; exit 1; \
	elif [ -s $(3).new ]; then cat $(3).new; \
	    echo "CHECK $(1): FAIL $$(grep -c . $(3).new) lines fail that pass on release 1.2's final layout"; exit 1; \
	else echo "CHECK $(1): PASS $(notdir $(2)) with its table fails nothing that passes on release 1.2's final layout"; fi
endef

eco-check-floorplan: $(ECO_BASE_CHECK)
	$(call eco_layout_given,eco-check-floorplan)
	$(call eco_floorplan,eco-check-floorplan,$(ECO_LAYOUT)/final.def,$(ECO_CHECKS)/check.log)

# A listed AO22 whose A2 is moved to a tie net, and a scan input no longer taken from a listed flop's QN, must
# each leave a listed flop without scan.
eco-check-floorplan-bad: $(ECO_BASE_CHECK)
	status=0; \
	for kind in mux_off_chain scan_input_bypassed; do \
	    rm -rf $(ECO_CHECKS)/bad/$$kind; \
	    python3 tests/checks/make_bad_inputs.py $$kind $(ECO_CHECKS)/bad/$$kind --source $(ECO_LAYOUT) || { status=1; continue; }; \
	    log=$(ECO_CHECKS)/bad/$$kind.log; \
	    if $(MAKE) --no-print-directory eco-check-floorplan ECO_LAYOUT=$(ECO_CHECKS)/bad/$$kind > $$log 2>&1; then \
	        echo "CHECK eco-check-floorplan-bad: FAIL the layout with $$kind passed"; status=1; \
	    elif grep -q '^check: FAIL  [1-9][0-9]* DFFHQN flops left without scan' $$log && \
	         grep -q '^check:       spare_\S* (.*) is a listed spare flop on no chain' $$log; then \
	        grep -h '^check: FAIL  \|^check:       spare_' $$log | awk '!seen[$$0]++'; \
	        echo "CHECK eco-check-floorplan-bad: PASS the layout with $$kind was rejected for a listed flop without scan"; \
	    else grep '^check\|^CHECK' $$log | tail -20; \
	        echo "CHECK eco-check-floorplan-bad: FAIL the layout with $$kind failed, but not for a listed flop"; status=1; fi; \
	    rm -f $(ECO_CHECKS)/bad/$$kind/final.def; \
	done; exit $$status

# SCAN SHIFT
# The bench reads the lengths from the ECO's chain record, and every element inverts once, so the record gives
# the inversion as well. With release 1.2's record the grown chain must fail.
eco-scan:
	$(call eco_layout_given,eco-scan)
	$(call eco_checks_mk,scan)

eco-scan-bad:
	$(call eco_layout_given,eco-scan-bad)
	mkdir -p $(ECO_CHECKS)/scan; status=0; $(call eco_checks_mk,scan-bad) || status=1; \
	if $(call eco_checks_mk,scan,FLOW_SCAN_CHAINS=$(abspath $(OUT))/reports/scan_chains.txt SCAN_LOG=release_record) \
	    > $(ECO_CHECKS)/scan/release_record.make.log 2>&1; then \
	    echo "CHECK eco-scan-bad: FAIL the ECO's netlist passed with release 1.2's chain record"; status=1; \
	elif grep -q '^scan: chain [0-9]* is [0-9]* flops long, the stitch reports' $(ECO_CHECKS)/scan/release_record.log; then \
	    grep -h '^scan: chain [0-9]* is\|^CHECK' $(ECO_CHECKS)/scan/release_record.log; \
	    echo "CHECK eco-scan-bad: PASS the ECO's netlist was rejected with release 1.2's chain record"; \
	else tail -5 $(ECO_CHECKS)/scan/release_record.make.log; \
	    echo "CHECK eco-scan-bad: FAIL the ECO's netlist failed with release 1.2's record, but not on a length"; status=1; fi; \
	exit $$status

# SPARE COUNT
# Release 1.2's placement and final layout, then the ECO's final database, which the table is read against.
ECO_SPARE_LISTS = $(ECO_CHECKS)/spares/place.txt $(ECO_CHECKS)/spares/final.txt $(ECO_CHECKS)/spares/eco_final.txt
eco-spares:
	$(call eco_layout_given,eco-spares)
	@test -f $(ECO_LAYOUT)/final.odb || { echo "CHECK spares: FAIL no ECO database $(ECO_LAYOUT)/final.odb"; exit 1; }
	mkdir -p $(ECO_CHECKS)/spares && rm -f $(ECO_SPARE_LISTS)
	for stage in place:$(OUT)/place.odb final:$(BACKEND_OUT)/final.odb eco_final:$(ECO_LAYOUT)/final.odb; do \
	    PIMC_SPARE_DB=$${stage#*:} PIMC_SPARE_LIST=$(ECO_CHECKS)/spares/$${stage%%:*}.txt \
	        $(call pnr,flow/spare_count.tcl) > $(ECO_CHECKS)/spares/$${stage%%:*}.log 2>&1 || \
	        { tail -5 $(ECO_CHECKS)/spares/$${stage%%:*}.log; exit 1; }; \
	done
	python3 scripts/check_spares.py $(ECO_SPARE_LISTS) --used-spares $(ECO_TABLE) --most-used $(ECO_MOST_SPARES)

# A used spare left out of the table, a listed spare that the layout lacks, and 41 used spares must each fail.
eco-spares-bad:
	mkdir -p $(ECO_CHECKS)/bad
	status=0; \
	for kind in unlisted_used_spare:'used and not listed' absent_used_spare:'listed and not found'; do \
	    python3 tests/checks/make_bad_inputs.py $${kind%%:*} $(ECO_CHECKS)/bad/$${kind%%:*}.csv --source $(ECO_TABLE); \
	    if python3 scripts/check_spares.py $(ECO_SPARE_LISTS) --used-spares $(ECO_CHECKS)/bad/$${kind%%:*}.csv \
	        > $(ECO_CHECKS)/bad/$${kind%%:*}.log; then \
	        echo "CHECK eco-spares-bad: FAIL the table with $${kind%%:*} passed"; status=1; \
	    elif grep -q "^spares:   $${kind#*:}: " $(ECO_CHECKS)/bad/$${kind%%:*}.log; then \
	        grep -h "^spares:   $${kind#*:}: \|^CHECK" $(ECO_CHECKS)/bad/$${kind%%:*}.log | cut -c1-200; \
	        echo "CHECK eco-spares-bad: PASS the table with $${kind%%:*} was rejected"; \
	    else cat $(ECO_CHECKS)/bad/$${kind%%:*}.log; echo "CHECK eco-spares-bad: FAIL the table with $${kind%%:*} failed elsewhere"; status=1; fi; \
	done; \
	rm -rf $(ECO_CHECKS)/bad/overused && mkdir -p $(ECO_CHECKS)/bad/overused_source && \
	cp $(ECO_CHECKS)/spares/eco_final.txt $(ECO_CHECKS)/bad/overused_source/final.txt && \
	cp $(ECO_TABLE) $(ECO_CHECKS)/bad/overused_source/ && \
	python3 tests/checks/make_bad_inputs.py overused_spares $(ECO_CHECKS)/bad/overused --source $(ECO_CHECKS)/bad/overused_source; \
	if python3 scripts/check_spares.py $(ECO_CHECKS)/spares/place.txt $(ECO_CHECKS)/spares/final.txt $(ECO_CHECKS)/bad/overused/final.txt \
	    --used-spares $(ECO_CHECKS)/bad/overused/spares_used.csv --most-used $(ECO_MOST_SPARES) > $(ECO_CHECKS)/bad/overused.log; then \
	    echo "CHECK eco-spares-bad: FAIL 41 used spares passed"; status=1; \
	elif grep -q '^CHECK spares_used: FAIL 41 ' $(ECO_CHECKS)/bad/overused.log; then \
	    grep -h '^CHECK' $(ECO_CHECKS)/bad/overused.log; echo "CHECK eco-spares-bad: PASS 41 used spares were rejected"; \
	else cat $(ECO_CHECKS)/bad/overused.log; echo "CHECK eco-spares-bad: FAIL 41 used spares failed elsewhere"; status=1; fi; \
	exit $$status

# HAND-OFF SPARE LIST
eco-spare-list:
	$(call eco_layout_given,eco-spare-list)
	mkdir -p $(ECO_CHECKS)
	python3 scripts/spare_list.py $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/pimc_spares.csv --used-spares $(ECO_TABLE)
	! grep -qf <(tail -n +2 $(ECO_TABLE) | cut -d, -f1 | sed 's/.*/,&,/') $(ECO_CHECKS)/pimc_spares.csv || \
	    { echo "spare_list: FAIL a used spare is still on the list"; exit 1; }

eco-spare-list-bad:
	mkdir -p $(ECO_CHECKS)/bad
	python3 tests/checks/make_bad_inputs.py wrong_master_used_spare $(ECO_CHECKS)/bad/wrong_master_used_spare.csv --source $(ECO_TABLE)
	if python3 scripts/spare_list.py $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/bad/pimc_spares.csv \
	    --used-spares $(ECO_CHECKS)/bad/wrong_master_used_spare.csv; \
	    then echo "CHECK eco-spare-list-bad: FAIL the table with a wrong master passed"; exit 1; \
	    else echo "CHECK eco-spare-list-bad: PASS the table with a wrong master was rejected"; fi

# EQUIVALENCE
# A flop whose phase is given wrongly must leave the proof without a pass, as a difference (1) or no answer (2).
eco-equiv: $(ECO_EQUIV_NEEDS)
	$(call eco_layout_given,eco-equiv)
	$(call eco_checks_mk,equiv)

eco-equiv-bad: $(ECO_EQUIV_NEEDS)
	mkdir -p $(ECO_CHECKS)/bad
	python3 tests/checks/make_bad_inputs.py phase_flipped $(ECO_CHECKS)/bad/phase_flipped.csv --source $(ECO_TABLE)
	rm -f $(ECO_CHECKS)/equiv_bad/status
	if $(call eco_checks_mk,equiv,USED_SPARES=$(ECO_CHECKS)/bad/phase_flipped.csv EQUIV_DIR=$(ECO_CHECKS)/equiv_bad); \
	    then echo "CHECK eco-equiv-bad: FAIL the table with a flipped phase passed"; exit 1; fi; \
	case "$$(cat $(ECO_CHECKS)/equiv_bad/status 2>/dev/null)" in \
	    1) echo "CHECK eco-equiv-bad: PASS the table with a flipped phase was rejected, a difference was found";; \
	    2) echo "CHECK eco-equiv-bad: PASS the table with a flipped phase was rejected, with no answer";; \
	    *) echo "CHECK eco-equiv-bad: FAIL the table with a flipped phase was not judged"; exit 1;; \
	esac

# FOUR-STATE RESET, FIGURES, CLOCK SLEW AND M7 RESERVATION ON THE ECO'S LAYOUT
.PHONY: $(ECO_LAYOUT_CHECKS)
eco-xcheck:
	$(call eco_layout_given,eco-xcheck)
	$(call eco_checks_mk,xcheck)
eco-figures:
	$(call eco_layout_given,eco-figures)
	$(call eco_checks_mk,figures)
eco-clock-slew:
	$(call eco_layout_given,eco-clock-slew)
	$(call eco_checks_mk,clock-slew,FLOW_ROUTED_DEF=$(abspath $(ECO_LAYOUT))/final.def \
	    FLOW_SPEF_slow=$(abspath $(ECO_LAYOUT))/final.spef FLOW_SPEF_typical=$(abspath $(ECO_LAYOUT))/final.spef \
	    FLOW_SPEF_fast=$(abspath $(ECO_LAYOUT))/final.spef)
eco-m7:
	$(call eco_layout_given,eco-m7)
	python3 flow/check_m7.py $(ECO_LAYOUT)/final.def $(LEFS)

# DRC DRAWS OVER THE ECO'S WIRES
# Sign-off's DRC checks a fifth of the die's windows a draw. These further draws, each in a folder of its own,
# together with the sign-off run's hold every wire and via of the ECO's nets (make eco-drc-cover). They take
# about ten minutes each and are not part of make signoff.
ECO_DRC_SEEDS := 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26
.PHONY: eco-drc-draws eco-drc-cover
eco-drc-draws: eco-gds
	for seed in $(ECO_DRC_SEEDS); do \
	    signoff run signoff/pimc_irq_mask.toml -D flow=$(OUT) -D backend=$(BACKEND_OUT) -D eco=$(ECO_OUT) --only drc \
	        --seed $$seed --out $(ECO_OUT)/drc-seed$$seed -j $(SIGNOFF_JOBS) | tail -4 || exit 1; \
	done
eco-drc-cover: eco-final
	python3 eco/eco_shapes.py $(ECO_OUT)/final.def $(ECO_OUT)/eco_nets.txt $(ECO_OUT)/eco_shapes.txt
	$(PYTHON_EXE) scripts/drc_windows.py --cover $(ECO_OUT)/eco_shapes.txt $(wildcard $(ECO_SIGNOFF_OUT)/drc) \
	    $(foreach seed,$(ECO_DRC_SEEDS),$(ECO_OUT)/drc-seed$(seed)/drc)
