# METAL ECO
# A metal-only ECO is made on its release's final layout with spare cells. Its own edit writes the edited DEF and
# the list of the nets whose pins changed into ECO_OUT, next to the table of the spares it used and its chain
# record. The rules here check the start against the release's fingerprint, route the ECO's nets alone and run
# the checks that read the table.
ECO_OUT := build/eco

# BASE FINGERPRINT
# The start must match the committed fingerprint of the deciding run's final DEF in every cell, pin shape and
# the die area. base-fingerprint writes that of build/backend/final.def to BASE_FINGERPRINT, with BASE_SOURCE on
# its first line.
ECO_BASE := eco/release_1_6_base.txt
BASE_FINGERPRINT :=
BASE_SOURCE = the final DEF in $(BACKEND_OUT)

.PHONY: base-fingerprint base-compare base-compare-bad
base-fingerprint: $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	@test -n "$(BASE_FINGERPRINT)" || { echo "base-fingerprint: FAIL give the file to write as BASE_FINGERPRINT"; exit 1; }
	python3 scripts/base_fingerprint.py $(BACKEND_OUT)/final.def --output $(BASE_FINGERPRINT) --source "$(BASE_SOURCE)"

base-compare: $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	@test -f $(ECO_BASE) || { echo "CHECK base-compare: FAIL no fingerprint $(ECO_BASE) to compare with"; exit 1; }
	python3 scripts/base_fingerprint.py $(BACKEND_OUT)/final.def --compare $(ECO_BASE)

# A copy with one filler cell moved by a site, and one with a pin shape moved by a track, must each fail on the
# fingerprint's line of components or of pin shapes alone. They are compared with the fingerprint of the layout
# they were made from, so that the comparison is shown to work before the release's fingerprint is committed.
BASE_BAD = $(ECO_OUT)/base_bad
base-compare-bad: $(BACKEND_STAMPS)/final.$(FINAL_HASH)
	rm -rf $(BASE_BAD) && mkdir -p $(BASE_BAD)
	python3 scripts/base_fingerprint.py $(BACKEND_OUT)/final.def --output $(BASE_BAD)/base.txt
	status=0; \
	for kind in moved_filler:components moved_pin_shape:pin_shapes; do \
	    layout=$(BASE_BAD)/$${kind%%:*}.def; log=$(BASE_BAD)/$${kind%%:*}.log; \
	    python3 tests/checks/make_bad_inputs.py $${kind%%:*} $$layout --source $(BACKEND_OUT)/final.def || { status=1; continue; }; \
	    if python3 scripts/base_fingerprint.py $$layout --compare $(BASE_BAD)/base.txt > $$log; then \
	        echo "CHECK base-compare-bad: FAIL the layout with a $${kind%%:*} passed"; status=1; \
	    elif [ "$$(grep -c '^base-compare: ' $$log)" = 1 ] && grep -q "^base-compare: $${kind#*:}: " $$log; then \
	        grep -h '^base-compare\|^CHECK' $$log | cut -c1-200; \
	        echo "CHECK base-compare-bad: PASS the layout with a $${kind%%:*} was rejected on its $${kind#*:} alone"; \
	    else cat $$log; echo "CHECK base-compare-bad: FAIL the layout with a $${kind%%:*} was not rejected on its $${kind#*:} alone"; status=1; fi; \
	    rm -f $$layout; \
	done; exit $$status

# ROUTING OF THE ECO'S NETS
# ECO_EDIT is the edited DEF and ECO_NETS lists the nets whose pins changed, one a line. Each round routes those
# nets alone in a scratch session between the two layers of ECO_LAYERS, splices them into the edited DEF,
# compares the layers of ECO_FROZEN with the start and checks the routing of the whole layout. A violation beside
# an ECO wire makes its neighbour's segments longer in the next round, and four rounds without a clean check fail.
ECO_EDIT = $(ECO_OUT)/edit.def
ECO_NETS = $(ECO_OUT)/eco_nets.txt
ECO_START := $(BACKEND_OUT)/final.def
ECO_LAYERS := M2 M6
ECO_FROZEN := M7 M8 M9 V6 V7 V8
ECO_ROUNDS := 1 2 3 4
ECO_ROUTED = $(ECO_OUT)/routed
ECO_ROUTE_SCRIPTS := eco/route_nets.tcl eco/route_check.tcl eco/splice_def.py eco/def_patches.py eco/drc_neighbours.py
eco_splice = python3 eco/splice_def.py $(1) --frozen "$(ECO_FROZEN)" --lef $(LEFS)
eco_route_check = PIMC_ECO_CHECK_DEF=$(abspath $(1)) PIMC_ECO_CHECK_REPORT=$(abspath $(2)) $(call pnr,eco/route_check.tcl)

.PHONY: eco-start-drc eco-route eco-route-bad

# The start's own routing check, against which the ECO's is read.
$(ECO_ROUTED)/start_drc.rpt: $(ECO_START) eco/route_check.tcl
	@mkdir -p $(ECO_ROUTED)/logs
	$(call eco_route_check,$(ECO_START),$@) > $(ECO_ROUTED)/logs/start_check.log 2>&1 || { tail -20 $(ECO_ROUTED)/logs/start_check.log; exit 1; }
eco-start-drc: $(ECO_ROUTED)/start_drc.rpt

$(ECO_ROUTED)/routed.done: $(ECO_EDIT) $(ECO_NETS) $(ECO_ROUTED)/start_drc.rpt $(ECO_ROUTE_SCRIPTS)
	rm -f $@ $(ECO_ROUTED)/final.def
	python3 eco/def_patches.py $(ECO_EDIT) $(ECO_ROUTED)/patches.txt
	: > $(ECO_ROUTED)/neighbour_nets.txt
	export PIMC_ECO_EDIT=$(abspath $(ECO_EDIT)) PIMC_ECO_NETS=$(abspath $(ECO_NETS)) \
	    PIMC_ECO_PATCHES=$(abspath $(ECO_ROUTED))/patches.txt PIMC_ECO_NEIGHBOURS=$(abspath $(ECO_ROUTED))/neighbour_nets.txt \
	    PIMC_ECO_LAYERS="$(ECO_LAYERS)" PIMC_ECO_SCRATCH=$(abspath $(ECO_ROUTED))/scratch.def \
	    PIMC_ECO_ROUTE_DRC=$(abspath $(ECO_ROUTED))/route_drc.rpt; \
	for round in $(ECO_ROUNDS); do \
	    log=$(ECO_ROUTED)/logs/route_$$round.log; \
	    $(call pnr,eco/route_nets.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^eco_route:' $$log; \
	    $(call eco_splice,$(ECO_EDIT) $(ECO_ROUTED)/scratch.def $(ECO_NETS) $(ECO_START) $(ECO_ROUTED)/final.def) \
	        | tee $(ECO_ROUTED)/logs/splice_$$round.log || exit 1; \
	    $(call eco_route_check,$(ECO_ROUTED)/final.def,$(ECO_ROUTED)/final_drc.rpt) > $(ECO_ROUTED)/logs/check_$$round.log 2>&1 || \
	        { tail -20 $(ECO_ROUTED)/logs/check_$$round.log; exit 1; }; \
	    status=0; python3 eco/drc_neighbours.py $(ECO_ROUTED)/final_drc.rpt $(ECO_NETS) $(ECO_ROUTED)/start_drc.rpt \
	        $(ECO_ROUTED)/neighbour_nets.txt || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "eco_route: routed clean in round $$round"; touch $@; exit 0; fi; \
	    if [ $$status -ne 1 ]; then exit 1; fi; \
	done; echo "eco_route: FAIL violations beside the ECO's wires after $(words $(ECO_ROUNDS)) rounds"; exit 1
eco-route: $(ECO_ROUTED)/routed.done

# A frozen-layer segment added to a routed net must fail the comparison, and a violation between two held nets
# that the start lacks must fail the reading of the routing check.
eco-route-bad: $(ECO_ROUTED)/routed.done
	mkdir -p $(ECO_ROUTED)/bad
	python3 eco/make_bad.py frozen_wire $(ECO_ROUTED)/bad/frozen_wire.def --source $(ECO_ROUTED)/final.def \
	    --layer $(firstword $(filter M%,$(ECO_FROZEN)))
	python3 eco/make_bad.py new_violation $(ECO_ROUTED)/bad/new_violation.rpt --source $(ECO_ROUTED)/final_drc.rpt
	cp $(ECO_ROUTED)/neighbour_nets.txt $(ECO_ROUTED)/bad/neighbour_nets.txt
	status=0; \
	$(call reject,eco_route_frozen_wire,$(call eco_splice,--compare $(ECO_START) $(ECO_ROUTED)/bad/frozen_wire.def)); \
	$(call reject,eco_route_new_violation,python3 eco/drc_neighbours.py $(ECO_ROUTED)/bad/new_violation.rpt $(ECO_NETS) \
	    $(ECO_ROUTED)/start_drc.rpt $(ECO_ROUTED)/bad/neighbour_nets.txt); \
	rm -f $(ECO_ROUTED)/bad/frozen_wire.def; exit $$status

# CHECKS WITH THE TABLE OF USED SPARES
# ECO_LAYOUT is the folder of the ECO's layout: final.def, final.odb, spares_used.csv and scan_chains.txt. The
# checks read the table through PIMC_USED_SPARES (floorplan and scan check), USED_SPARES (tools/checks.mk) and
# --used-spares (spare count and spare list), and write into the folder's checks/. The proof's reference is
# the RTL of ECO_EQUIV with the hints and register names of its synthesis.
ECO_LAYOUT = $(ECO_OUT)
ECO_TABLE = $(abspath $(ECO_LAYOUT))/spares_used.csv
ECO_CHECKS = $(abspath $(ECO_LAYOUT))/checks
ECO_MOST_SPARES := 40
ECO_EQUIV = EQUIV_DESIGN=$(abspath design.json) EQUIV_HINTS=$(abspath $(OUT))/synth/stages EQUIV_NAMES=$(abspath $(OUT))/synth/pimc.v
ECO_EQUIV_NEEDS = $(STAMPS)/synth.$(SYNTH_HASH)
ECO_CHECK_TARGETS := eco-check-floorplan eco-scan eco-spares eco-spare-list eco-equiv
ECO_BAD_TARGETS := $(addsuffix -bad,$(ECO_CHECK_TARGETS))
eco_checks_mk = $(MAKE) --no-print-directory -f tools/checks.mk $(1) CHECKS_OUT=$(ECO_CHECKS) \
    FLOW_LAYOUT_DEF=$(abspath $(ECO_LAYOUT))/final.def FLOW_SCAN_CHAINS=$(abspath $(ECO_LAYOUT))/scan_chains.txt \
    USED_SPARES=$(ECO_TABLE) $(ECO_EQUIV) $(2)
eco_layout_given = @test -f $(ECO_LAYOUT)/final.def -a -f $(ECO_TABLE) -a -f $(ECO_LAYOUT)/scan_chains.txt || \
    { echo "CHECK $(1): FAIL no layout, table of used spares or chain record in $(ECO_LAYOUT)"; exit 1; }

.PHONY: eco-checks eco-checks-bad $(ECO_CHECK_TARGETS) $(ECO_BAD_TARGETS)
eco-checks:
	status=0; for check in $(ECO_CHECK_TARGETS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
eco-checks-bad:
	status=0; for check in $(ECO_BAD_TARGETS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# A copy of the layout folder with the scan input of a listed flop moved to a tie net.
ECO_OFF_CHAIN = $(ECO_CHECKS)/bad/used_flop_off_chain
$(ECO_OFF_CHAIN)/final.def: $(ECO_LAYOUT)/final.def $(ECO_TABLE)
	rm -rf $(dir $@)
	python3 tests/checks/make_bad_inputs.py used_flop_off_chain $(dir $@) --source $(ECO_LAYOUT)

# FLOORPLAN AND SCAN CHECK
# A listed flop of the doctored copy must be found without scan.
# $(call eco_floorplan,NAME,LAYOUT_FOLDER,LOG)
eco_floorplan = PIMC_DEF=$(2)/final.def PIMC_USED_SPARES=$(abspath $(2))/spares_used.csv openroad -exit flow/check.tcl > $(3) 2>&1 || true; \
    grep '^check: FAIL\|^check:       spare_\|^check:.*table of used spares\|^check:.*flops of the logic left' $(3) || true; \
    grep -q '^check: \(PASS\|FAIL (\)' $(3) || { echo "CHECK $(1): FAIL the check did not finish, see $(3)"; exit 1; }

eco-check-floorplan:
	$(call eco_layout_given,eco-check-floorplan)
	mkdir -p $(ECO_CHECKS)
	$(call eco_floorplan,eco-check-floorplan,$(ECO_LAYOUT),$(ECO_CHECKS)/check.log); \
	if grep -q '^check: PASS' $(ECO_CHECKS)/check.log; then echo "CHECK eco-check-floorplan: PASS with the table of used spares"; \
	else echo "CHECK eco-check-floorplan: FAIL with the table of used spares"; exit 1; fi

eco-check-floorplan-bad: $(ECO_OFF_CHAIN)/final.def
	$(call eco_floorplan,eco-check-floorplan-bad,$(ECO_OFF_CHAIN),$(ECO_CHECKS)/bad/check_off_chain.log); \
	if grep -q '^check: PASS' $(ECO_CHECKS)/bad/check_off_chain.log; then \
	    echo "CHECK eco-check-floorplan-bad: FAIL the layout with a listed flop off its chain passed"; exit 1; \
	elif grep -q '^check:       spare_\S* (listed spare flop) without scan: its SI is tied' $(ECO_CHECKS)/bad/check_off_chain.log; then \
	    echo "CHECK eco-check-floorplan-bad: PASS the layout with a listed flop off its chain was rejected for that flop"; \
	else echo "CHECK eco-check-floorplan-bad: FAIL the layout with a listed flop off its chain failed, but not for that flop"; exit 1; fi

# SCAN SHIFT
# The bench reads the lengths from the ECO's chain record, and every element inverts once, so the record gives
# the inversion as well. The doctored copy's netlist must fail to shift, and so must the ECO's netlist with the
# chain record of the start.
eco-scan:
	$(call eco_layout_given,eco-scan)
	$(call eco_checks_mk,scan)

eco-scan-bad: $(ECO_OFF_CHAIN)/final.def
	status=0; \
	if $(MAKE) --no-print-directory -f tools/checks.mk scan CHECKS_OUT=$(ECO_CHECKS)/bad FLOW_LAYOUT_DEF=$(ECO_OFF_CHAIN)/final.def \
	    FLOW_SCAN_CHAINS=$(ECO_OFF_CHAIN)/scan_chains.txt USED_SPARES=$(ECO_OFF_CHAIN)/spares_used.csv SCAN_LOG=off_chain \
	    > $(ECO_CHECKS)/bad/scan_off_chain.make.log 2>&1; then \
	    echo "CHECK eco-scan-bad: FAIL the netlist with a listed flop off its chain shifted"; status=1; \
	elif grep -q '^CHECK scan: FAIL' $(ECO_CHECKS)/bad/scan/off_chain.log 2>/dev/null; then \
	    grep -h '^scan: chain [0-9]* \(is\|has\|output\|marker\)\|^CHECK' $(ECO_CHECKS)/bad/scan/off_chain.log | head -4; \
	    echo "CHECK eco-scan-bad: PASS the netlist with a listed flop off its chain was rejected"; \
	else tail -5 $(ECO_CHECKS)/bad/scan_off_chain.make.log; \
	    echo "CHECK eco-scan-bad: FAIL the shift of the netlist with a listed flop off its chain did not finish"; status=1; fi; \
	if $(call eco_checks_mk,scan,FLOW_SCAN_CHAINS=$(abspath $(OUT))/reports/scan_chains.txt SCAN_LOG=start_record) \
	    > $(ECO_CHECKS)/scan_start_record.make.log 2>&1; then \
	    echo "CHECK eco-scan-bad: FAIL the ECO's netlist passed with the start's chain record"; status=1; \
	elif grep -q '^scan: chain [0-9]* is [0-9]* flops long, the stitch reports' $(ECO_CHECKS)/scan/start_record.log; then \
	    grep -h '^scan: chain [0-9]* is\|^CHECK' $(ECO_CHECKS)/scan/start_record.log; \
	    echo "CHECK eco-scan-bad: PASS the ECO's netlist was rejected with the start's chain record"; \
	else tail -5 $(ECO_CHECKS)/scan_start_record.make.log; \
	    echo "CHECK eco-scan-bad: FAIL the ECO's netlist failed with the start's record, but not on a length"; status=1; fi; \
	exit $$status

# SPARE COUNT
# The placement and final layout of the start, then the ECO's database, which the table is read against.
ECO_SPARE_LISTS = $(ECO_CHECKS)/spares/place.txt $(ECO_CHECKS)/spares/start.txt $(ECO_CHECKS)/spares/eco.txt
eco-spares:
	$(call eco_layout_given,eco-spares)
	@test -f $(ECO_LAYOUT)/final.odb || { echo "CHECK spares: FAIL no ECO database $(ECO_LAYOUT)/final.odb"; exit 1; }
	mkdir -p $(ECO_CHECKS)/spares && rm -f $(ECO_SPARE_LISTS)
	for stage in place:$(OUT)/place.odb start:$(BACKEND_OUT)/final.odb eco:$(ECO_LAYOUT)/final.odb; do \
	    PIMC_SPARE_DB=$${stage#*:} PIMC_SPARE_LIST=$(ECO_CHECKS)/spares/$${stage%%:*}.txt \
	        $(call pnr,flow/spare_count.tcl) > $(ECO_CHECKS)/spares/$${stage%%:*}.log 2>&1 || \
	        { tail -5 $(ECO_CHECKS)/spares/$${stage%%:*}.log; exit 1; }; \
	done
	python3 scripts/check_spares.py $(ECO_SPARE_LISTS) --used-spares $(ECO_TABLE) --most-used $(ECO_MOST_SPARES)

# An unused spare flop listed as used, a used gate left out of the table and 41 used spares must each fail.
eco-spares-bad:
	mkdir -p $(ECO_CHECKS)/bad
	status=0; \
	for kind in unused_spare_listed:'listed and still tied' unlisted_used_spare:'used and not listed'; do \
	    table=$(ECO_CHECKS)/bad/$${kind%%:*}.csv; log=$(ECO_CHECKS)/bad/$${kind%%:*}.log; \
	    if [ $${kind%%:*} = unused_spare_listed ]; then \
	        rm -rf $(ECO_CHECKS)/bad/unused_spare_listed; \
	        python3 tests/checks/make_bad_inputs.py unused_spare_listed $(ECO_CHECKS)/bad/unused_spare_listed --source $(ECO_LAYOUT) && \
	        cp $(ECO_CHECKS)/bad/unused_spare_listed/spares_used.csv $$table || { status=1; continue; }; \
	    else python3 tests/checks/make_bad_inputs.py $${kind%%:*} $$table --source $(ECO_TABLE) || { status=1; continue; }; fi; \
	    if python3 scripts/check_spares.py $(ECO_SPARE_LISTS) --used-spares $$table > $$log; then \
	        echo "CHECK eco-spares-bad: FAIL the table with $${kind%%:*} passed"; status=1; \
	    elif grep -q "^spares:   $${kind#*:}: " $$log; then \
	        grep -h "^spares:   $${kind#*:}: \|^CHECK" $$log | cut -c1-200; \
	        echo "CHECK eco-spares-bad: PASS the table with $${kind%%:*} was rejected"; \
	    else cat $$log; echo "CHECK eco-spares-bad: FAIL the table with $${kind%%:*} failed elsewhere"; status=1; fi; \
	done; \
	rm -rf $(ECO_CHECKS)/bad/overused $(ECO_CHECKS)/bad/overused_source && mkdir -p $(ECO_CHECKS)/bad/overused_source && \
	cp $(ECO_CHECKS)/spares/eco.txt $(ECO_CHECKS)/bad/overused_source/final.txt && \
	cp $(ECO_TABLE) $(ECO_CHECKS)/bad/overused_source/ && \
	python3 tests/checks/make_bad_inputs.py overused_spares $(ECO_CHECKS)/bad/overused --source $(ECO_CHECKS)/bad/overused_source; \
	if python3 scripts/check_spares.py $(ECO_CHECKS)/spares/place.txt $(ECO_CHECKS)/spares/start.txt $(ECO_CHECKS)/bad/overused/final.txt \
	    --used-spares $(ECO_CHECKS)/bad/overused/spares_used.csv --most-used $(ECO_MOST_SPARES) > $(ECO_CHECKS)/bad/overused.log; then \
	    echo "CHECK eco-spares-bad: FAIL 41 used spares passed"; status=1; \
	elif grep -q '^CHECK spares_used: FAIL 41 ' $(ECO_CHECKS)/bad/overused.log; then \
	    grep -h '^CHECK' $(ECO_CHECKS)/bad/overused.log; echo "CHECK eco-spares-bad: PASS 41 used spares were rejected"; \
	else cat $(ECO_CHECKS)/bad/overused.log; echo "CHECK eco-spares-bad: FAIL 41 used spares failed elsewhere"; status=1; fi; \
	exit $$status

# HAND-OFF SPARE LIST
# The list leaves the listed spares out, and a spare wired into the logic must not stand on it.
eco-spare-list:
	$(call eco_layout_given,eco-spare-list)
	mkdir -p $(ECO_CHECKS)
	python3 scripts/spare_list.py $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/pimc_spares.csv --used-spares $(ECO_TABLE)

eco-spare-list-bad:
	mkdir -p $(ECO_CHECKS)/bad
	python3 tests/checks/make_bad_inputs.py unlisted_used_spare $(ECO_CHECKS)/bad/unlisted_used_spare.csv --source $(ECO_TABLE)
	if python3 scripts/spare_list.py $(ECO_LAYOUT)/final.def $(ECO_CHECKS)/bad/pimc_spares.csv \
	    --used-spares $(ECO_CHECKS)/bad/unlisted_used_spare.csv > $(ECO_CHECKS)/bad/spare_list.log; then \
	    echo "CHECK eco-spare-list-bad: FAIL a used spare left out of the table stood on the list"; exit 1; \
	elif grep -q '^spare_list:   used and not listed: ' $(ECO_CHECKS)/bad/spare_list.log; then \
	    grep -h '^spare_list' $(ECO_CHECKS)/bad/spare_list.log; \
	    echo "CHECK eco-spare-list-bad: PASS a used spare left out of the table was kept off the list"; \
	else cat $(ECO_CHECKS)/bad/spare_list.log; echo "CHECK eco-spare-list-bad: FAIL the list failed, but not on the used spare"; exit 1; fi

# EQUIVALENCE
# A flop whose phase is given wrongly must leave the proof without a pass, as a difference (1) or no answer (2).
eco-equiv: $(ECO_EQUIV_NEEDS)
	$(call eco_layout_given,eco-equiv)
	$(call eco_checks_mk,equiv)

eco-equiv-bad: $(ECO_EQUIV_NEEDS)
	$(call eco_layout_given,eco-equiv-bad)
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

# STAND-IN
# Until an ECO's layout exists, the checks run on a stand-in made from the final database by connections alone:
# two spare flops take over two neighbouring registers of one chain, one in each phase, and are stitched between
# them (eco/stand_in.tcl). The proof is against the project's RTL, whose registers the stand-in holds. Its nets
# can also be routed as an ECO's, which the checks do not need.
STAND_IN := $(ECO_OUT)/stand_in

.PHONY: eco-stand-in eco-stand-in-checks eco-stand-in-checks-bad eco-stand-in-route
eco-stand-in: $(STAND_IN)/final.def
$(STAND_IN)/final.def: $(BACKEND_STAMPS)/final.$(FINAL_HASH) eco/stand_in.tcl flow/scan_lib.tcl eco/eco.mk
	rm -rf $(STAND_IN) && mkdir -p $(STAND_IN)
	STAND_IN_DB=$(BACKEND_OUT)/final.odb STAND_IN_CHAINS=$(OUT)/reports/scan_chains.txt STAND_IN_TOP=$(lastword $(ECO_LAYERS)) \
	    STAND_IN_OUT=$(STAND_IN) \
	    $(call pnr,eco/stand_in.tcl) > $(STAND_IN)/stand_in.log 2>&1 || { tail -20 $(STAND_IN)/stand_in.log; exit 1; }
	grep '^stand_in:' $(STAND_IN)/stand_in.log

eco-stand-in-checks: eco-stand-in
	$(MAKE) --no-print-directory eco-checks ECO_LAYOUT=$(STAND_IN)
eco-stand-in-checks-bad: eco-stand-in
	$(MAKE) --no-print-directory eco-checks-bad ECO_LAYOUT=$(STAND_IN)
eco-stand-in-route: eco-stand-in
	$(MAKE) --no-print-directory eco-route eco-route-bad ECO_EDIT=$(STAND_IN)/final.def ECO_NETS=$(STAND_IN)/eco_nets.txt \
	    ECO_ROUTED=$(STAND_IN)/routed
