CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT      := $(shell mkdir -p $(CHECKS_ROOT)/build/checks && realpath $(CHECKS_ROOT)/build/checks)
ifeq ($(CHECKS_OUT),)
$(error cannot make the build folder $(CHECKS_ROOT)/build/checks)
endif
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_PYTHON   ?= python3
CHECKS_OPENROAD ?= openroad
CHECK_THREADS   ?= 4

# FLOW RESULTS
# The root Makefile may set these before it includes this file.
FLOW_DIR           ?= $(CHECKS_ROOT)/build/flow
FLOW_SYNTH_NETLIST ?= $(FLOW_DIR)/synth/pimc.v
FLOW_SYNTH_STAGES  ?= $(FLOW_DIR)/synth/stages
FLOW_LAYOUT_DEF    ?= $(firstword $(wildcard $(FLOW_DIR)/final.def $(FLOW_DIR)/route.def $(FLOW_DIR)/place.def))
FLOW_SCAN_CHAINS   ?= $(FLOW_DIR)/reports/scan_chains.txt
FLOW_ROUTED_DEF    ?= $(firstword $(wildcard $(FLOW_DIR)/final.def $(FLOW_DIR)/route.def))
FLOW_SPEF_slow     ?= $(FLOW_DIR)/route_slow.spef
FLOW_SPEF_typical  ?= $(FLOW_DIR)/route_typical.spef
FLOW_SPEF_fast     ?= $(FLOW_DIR)/route_fast.spef
FLOW_SDC_func      ?= $(CHECKS_ROOT)/flow/pimc_func.sdc
FLOW_SDC_shift     ?= $(CHECKS_ROOT)/flow/pimc_shift.sdc

# CHECKS_DESIGN names another design.json whose files are named from the project's root, such as an ECO's
# patched copy.
CHECKS_DESIGN ?= $(CHECKS_ROOT)/design.json
CHECKS_RTL_FILES := $(addprefix $(CHECKS_ROOT)/,$(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECKS_DESIGN)'))['files']))"))

.PHONY: checks checks-bad equiv equiv-bad gate-copies-bad xcheck xcheck-rtl xcheck-bad xcheck-gate-bad scan scan-bad figures figures-bad clock-slew clock-slew-bad

checks: equiv xcheck scan figures clock-slew
checks-bad: equiv-bad gate-copies-bad xcheck-bad xcheck-gate-bad scan-bad figures-bad clock-slew-bad

# NETLIST UNDER CHECK
# The latest layout is turned back into a netlist. Before the first layout the synthesised netlist stands in.
# Each layout gets its own netlist file, named by a hash of its path, so a change of FLOW_DIR never reuses another.
LAYOUT_NETLIST := $(CHECKS_OUT)/netlist/layout_$(shell echo $(abspath $(FLOW_LAYOUT_DEF)) | sha256sum | cut -c1-12).v

$(LAYOUT_NETLIST): $(FLOW_LAYOUT_DEF) $(CHECKS_ROOT)/scripts/def_to_verilog.tcl
	@test -n "$(FLOW_LAYOUT_DEF)" || { echo "CHECK netlist: FAIL no placed layout under $(FLOW_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	DEF_FILE=$(FLOW_LAYOUT_DEF) NETLIST_FILE=$@ $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/def_to_verilog.tcl > $@.log 2>&1

CHECK_NETLIST ?= $(if $(FLOW_LAYOUT_DEF),$(LAYOUT_NETLIST),$(FLOW_SYNTH_NETLIST))
# Spare flops are of the scan kind too, so a netlist counts as scanned by its other scan flops. One awk
# reads the file: a pipe into grep -q would end the first grep early, which pipefail in the root Makefile
# takes for a failure.
CHECK_SCANNED  = $(shell awk '$$1 ~ /^SDFH/ && $$2 !~ /^spare_/ { found = 1; exit } END { if (found) print 1 }' $(CHECK_NETLIST) 2>/dev/null)

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a link, so everything is copied one
# folder down under the real build path. A scanned netlist runs with scan_en held at 0 and without scan_out.
# The copies of a clock gate that the clock tree stage makes have no partner in the RTL: each is shown to have
# the same CLK, ENA and SE sources as its original and then stands in the proof as a buffer from the
# original's output (scripts/merge_gate_copies.py), so the proof covers the registers behind it.
EQUIV_DIR  := $(CHECKS_OUT)/equiv
EQUIV_LIBS := $(shell sed -n "s/^  - 'in\/lib\/\(.*\)'/\1/p" $(CHECKS_ROOT)/tools/eqcheck/pimc_synth.yaml)

# The reference is written from the RTL of design.json. EQUIV_RTL_COMMIT takes design.json and rtl/ from a
# commit instead, for a layout whose RTL has moved on since synthesis. EQUIV_DESIGN names another design.json,
# whose files are named from the project's root (the ECO's patched copy), and EQUIV_HINTS the stage folder of
# the synthesis of that RTL.
EQUIV_RTL_COMMIT ?=
EQUIV_DESIGN ?= $(CHECKS_ROOT)/design.json
EQUIV_RTL_FILES ?= $(addprefix $(CHECKS_ROOT)/,$(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('$(EQUIV_DESIGN)'))['files']))"))
EQUIV_HINTS ?= $(FLOW_SYNTH_STAGES)

# USED SPARES
# USED_SPARES names an ECO's table of used spares. The proof then gives each listed flop the name of its register
# in EQUIV_NAMES, the netlist synthesised from the reference RTL, with inverters for a flop of phase inverted
# (scripts/name_used_spares.py).
USED_SPARES ?=
EQUIV_NAMES ?= $(FLOW_SYNTH_NETLIST)
EQUIV_RTL_LIST = $(CHECKS_PYTHON) -c "import json; print(' '.join('rtl/' + f for f in json.load(open('rtl/design.json'))['files']))"

# The hints must come from the synthesis run that made the netlist under check, so a missing stage
# folder fails the check instead of running without them.
define equiv_run
	@test -f $(1) || { echo "CHECK $(3): FAIL netlist $(1) is missing"; exit 1; }
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "CHECK $(3): FAIL no synthesis hints in $(EQUIV_HINTS)"; exit 1; }
	$(if $(USED_SPARES),@test -f $(USED_SPARES) -a -f $(EQUIV_NAMES) || \
	    { echo "CHECK $(3): FAIL no table $(USED_SPARES) or no netlist $(EQUIV_NAMES) to name its flops"; exit 1; })
	rm -rf $(2) && mkdir -p $(2)/in/lib
	cp $(addprefix $(CHECKS_PLATFORM)/lib/NLDM/,$(EQUIV_LIBS)) $(2)/in/lib/
	cp -r $(EQUIV_HINTS) $(2)/in/stages
	$(if $(EQUIV_RTL_COMMIT),mkdir $(2)/rtl && git -C $(CHECKS_ROOT) archive $(EQUIV_RTL_COMMIT) design.json rtl | tar -x -C $(2)/rtl)
	cd $$(realpath $(2)) && gatesyn ref --top pimc $(addprefix --lib in/lib/,$(EQUIV_LIBS)) \
	    $(if $(4),--remove-port scan_out) --findings in/ref.findings -o in/ref.v \
	    $(if $(EQUIV_RTL_COMMIT),$$($(EQUIV_RTL_LIST)),$(EQUIV_RTL_FILES)) > ref.log 2>&1 || \
	    { echo "CHECK $(3): FAIL the reference could not be written, see $(2)/ref.log"; exit 1; }
	$(if $(4),$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/strip_ports.py $(1) $(2)/in/layout.v --port scan_out,cp $(1) $(2)/in/layout.v)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/merge_gate_copies.py $(2)/in/layout.v $(2)/in/$(if $(USED_SPARES),merged,net).v > $(2)/gate_copies.log || \
	    { cat $(2)/gate_copies.log; echo "CHECK $(3): FAIL the gate copies of $(notdir $(1)) do not match their originals"; exit 1; }
	cut -c1-300 $(2)/gate_copies.log
	$(if $(USED_SPARES),$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/name_used_spares.py $(2)/in/merged.v $(2)/in/net.v \
	    --used-spares $(USED_SPARES) --names $(EQUIV_NAMES) || \
	    { echo "CHECK $(3): FAIL the used spares of $(notdir $(1)) do not match $(notdir $(USED_SPARES))"; exit 1; })
	sed 's/^threads: .*/threads: $(CHECK_THREADS)/' $(CHECKS_ROOT)/tools/eqcheck/pimc_$(if $(4),scan,synth).yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; } && echo $$status > status && \
	    sed -n '/Verdict/p' run.log | tail -1 && \
	    if [ $$status -eq 0 ]; then echo "CHECK $(3): PASS $(notdir $(1)) equal to the RTL ($(if $(4),scan_en held at 0,functional))"; \
	    else sed -n '/diagnosis: registers without partner/p;/diagnosis: points that differ/p' run.log | cut -c1-300; \
	    echo "CHECK $(3): FAIL $(notdir $(1)) exit $$status, see $(2)/run.log"; exit 1; fi
endef

equiv: $(CHECK_NETLIST)
	$(call equiv_run,$(CHECK_NETLIST),$(EQUIV_DIR),equiv,$(CHECK_SCANNED))

# A copy whose enable is moved to its scan enable's net must stop the check before the proof.
gate-copies-bad: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_OUT)/bad
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py copy_gate_enable $(CHECKS_OUT)/bad/copy_gate_enable.v --source $<
	if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/merge_gate_copies.py $(CHECKS_OUT)/bad/copy_gate_enable.v $(CHECKS_OUT)/bad/copy_gate_enable_merged.v; \
	    then echo "CHECK gate-copies-bad: FAIL the doctored netlist passed"; exit 1; \
	    else echo "CHECK gate-copies-bad: PASS the doctored netlist was rejected"; fi

# A found difference (1) and no answer (2) both reject the doctored netlist, and the line tells which. An exit
# of 3 and up means the checker refused the job or did not run, so nothing was judged.
equiv-bad: $(CHECK_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py flipped_gate $(CHECKS_OUT)/bad/flipped_gate.v --source $<
	rm -f $(CHECKS_OUT)/equiv_bad/status
	if $(MAKE) -f $(CHECKS_ROOT)/tools/checks.mk equiv CHECK_NETLIST=$(CHECKS_OUT)/bad/flipped_gate.v EQUIV_DIR=$(CHECKS_OUT)/equiv_bad; \
	    then echo "CHECK equiv-bad: FAIL the doctored netlist passed"; exit 1; fi; \
	status=$$(cat $(CHECKS_OUT)/equiv_bad/status 2>/dev/null); \
	case "$$status" in \
	    1) echo "CHECK equiv-bad: PASS the doctored netlist was rejected, a difference was found";; \
	    2) echo "CHECK equiv-bad: PASS the doctored netlist was rejected, with no answer";; \
	    *) echo "CHECK equiv-bad: FAIL the doctored netlist was not judged (exit $${status:-none})"; exit 1;; \
	esac

# NETLIST AGAINST NETLIST
# Two netlists synthesised by the same script from RTL that should be equal, such as a release's patched copy
# and the tree it was folded into. Registers are paired by name with every pin equal, so no hints are needed.
# The status file keeps the exit for the bad-input targets, which must see a difference (1).
EQUIV_GOLD_NETLIST  ?=
EQUIV_NETLISTS_DIR  ?= $(CHECKS_OUT)/equiv_netlists
EQUIV_NETLISTS_NAME ?= equiv-netlists

.PHONY: equiv-netlists

equiv-netlists:
	@test -f "$(EQUIV_GOLD_NETLIST)" || { echo "CHECK $(EQUIV_NETLISTS_NAME): FAIL golden netlist '$(EQUIV_GOLD_NETLIST)' is missing"; exit 1; }
	@test -f "$(CHECK_NETLIST)" || { echo "CHECK $(EQUIV_NETLISTS_NAME): FAIL netlist '$(CHECK_NETLIST)' is missing"; exit 1; }
	rm -rf $(EQUIV_NETLISTS_DIR) && mkdir -p $(EQUIV_NETLISTS_DIR)/in/lib
	cp $(addprefix $(CHECKS_PLATFORM)/lib/NLDM/,$(EQUIV_LIBS)) $(EQUIV_NETLISTS_DIR)/in/lib/
	cp $(EQUIV_GOLD_NETLIST) $(EQUIV_NETLISTS_DIR)/in/gold.v
	cp $(CHECK_NETLIST) $(EQUIV_NETLISTS_DIR)/in/net.v
	sed 's/^threads: .*/threads: $(CHECK_THREADS)/' $(CHECKS_ROOT)/tools/eqcheck/pimc_netlists.yaml > $(EQUIV_NETLISTS_DIR)/job.yaml
	cd $$(realpath $(EQUIV_NETLISTS_DIR)) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; } && \
	    echo $$status > status && sed -n '/Verdict/p' run.log | tail -1 && \
	    if [ $$status -eq 0 ]; then echo "CHECK $(EQUIV_NETLISTS_NAME): PASS $(CHECK_NETLIST) equal to $(EQUIV_GOLD_NETLIST), register by register"; \
	    else sed -n '/diagnosis: points that differ/p;/diagnosis: suspect/p' run.log | cut -c1-300; \
	    echo "CHECK $(EQUIV_NETLISTS_NAME): FAIL $(CHECK_NETLIST) against $(EQUIV_GOLD_NETLIST) exit $$status, see $(EQUIV_NETLISTS_DIR)/run.log"; exit 1; fi

# CELL MODELS
# The kit ships RVT models only, so run-time copies are renamed to the LVT and SLVT cell names the netlist uses.
CELL_MODELS := $(CHECKS_OUT)/models/cells.f

$(CELL_MODELS):
	mkdir -p $(dir $@)
	rm -f $@
	for vt in L SL; do \
	    for model in $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(dir $@)$${vt}_$$(basename $$model); \
	        echo $(dir $@)$${vt}_$$(basename $$model) >> $@; \
	    done; \
	done

# FOUR-STATE RESET
CHECKS_SIM ?= poppy sim --threads $(CHECK_THREADS)

# $(call sim_check,NAME,LOG,ARGUMENTS): passes only when the bench printed its PASS line and the simulator exited 0.
define sim_check
	mkdir -p $(dir $(2))
	$(CHECKS_SIM) $(3) > $(2) 2>&1 && status=0 || status=$$?; \
	    sed -n '/^$(1):/p;/^CHECK/p' $(2); \
	    if grep -q '^CHECK $(1): PASS' $(2) && [ $$status -eq 0 ]; then exit 0; fi; \
	    grep -q '^CHECK $(1)' $(2) || echo "CHECK $(1): FAIL the simulation did not finish (exit $$status), see $(2)"; \
	    exit 1
endef

# The bench must find as many clock gates as the netlist holds kit gate cells. Spare cells (spare_*) drive no
# port and no gate, so a spare flop that stays X in reset is not a finding, and they are only counted.
xcheck: $(CHECK_NETLIST) $(CELL_MODELS)
	@test -f $(CHECK_NETLIST) || { echo "CHECK xcheck: FAIL netlist $(CHECK_NETLIST) is missing"; exit 1; }
	@echo "xcheck: $$(grep -cE '^\s*\w+_ASAP7_75t_S?L\s+spare_' $(CHECK_NETLIST) || true) spare cells in $(notdir $(CHECK_NETLIST))"
	$(call sim_check,xcheck,$(CHECKS_OUT)/xcheck/$(XCHECK_LOG).log,-f $(CELL_MODELS) $(CHECK_NETLIST) -F $(CHECKS_ROOT)/tools/sim/xcheck.f \
	    +gates=$$(grep -cE '^\s*ICG\w+_ASAP7_75t_S?L\s' $(CHECK_NETLIST)))

XCHECK_LOG ?= netlist

# The same bench on the RTL, so that a netlist-only X stands out.
xcheck-rtl: $(CELL_MODELS)
	$(call sim_check,xcheck,$(CHECKS_OUT)/xcheck/rtl.log,-f $(CELL_MODELS) $(CHECKS_RTL_FILES) -F $(CHECKS_ROOT)/tools/sim/xcheck.f)

xcheck-bad: $(CHECK_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py reset_never_asserts $(CHECKS_OUT)/bad/reset_never_asserts.v --source $<
	if $(MAKE) -f $(CHECKS_ROOT)/tools/checks.mk xcheck CHECK_NETLIST=$(CHECKS_OUT)/bad/reset_never_asserts.v XCHECK_LOG=bad; \
	    then echo "CHECK xcheck-bad: FAIL the doctored netlist passed"; exit 1; \
	    else echo "CHECK xcheck-bad: PASS the doctored netlist was rejected"; fi

# Only a rejection that names the closed gate counts.
xcheck-gate-bad: $(CHECK_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py closed_clock_gate $(CHECKS_OUT)/bad/closed_clock_gate.v --source $<
	rm -f $(CHECKS_OUT)/xcheck/gate_bad.log
	if $(MAKE) -f $(CHECKS_ROOT)/tools/checks.mk xcheck CHECK_NETLIST=$(CHECKS_OUT)/bad/closed_clock_gate.v XCHECK_LOG=gate_bad; \
	    then echo "CHECK xcheck-gate-bad: FAIL the doctored netlist passed"; exit 1; \
	elif grep -q '^CHECK xcheck: FAIL clock gate [^ ]*g_lane_gate\[1\]\.u_gate\.u_icg closed in reset' $(CHECKS_OUT)/xcheck/gate_bad.log; \
	    then echo "CHECK xcheck-gate-bad: PASS the doctored netlist was rejected at the gate of lane 1"; \
	else echo "CHECK xcheck-gate-bad: FAIL the doctored netlist failed, but not at the gate of lane 1"; exit 1; fi

# SCAN SHIFT
# With an ECO's table (USED_SPARES) the chain record of the ECO's layout must be given.
SCAN_LOG ?= netlist

scan: $(CHECK_NETLIST) $(CELL_MODELS)
	@test -n "$(CHECK_SCANNED)" || { echo "CHECK scan: FAIL $(CHECK_NETLIST) holds no scan flops"; exit 1; }
	$(if $(USED_SPARES),@test -f "$(FLOW_SCAN_CHAINS)" || { echo "CHECK scan: FAIL no chain record $(FLOW_SCAN_CHAINS)"; exit 1; })
	$(call sim_check,scan,$(CHECKS_OUT)/scan/$(SCAN_LOG).log,-f $(CELL_MODELS) $(CHECK_NETLIST) -F $(CHECKS_ROOT)/tools/sim/scan.f \
	    $(if $(wildcard $(FLOW_SCAN_CHAINS)),+chains=$(FLOW_SCAN_CHAINS)))

scan-bad: $(CHECK_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py broken_chain $(CHECKS_OUT)/bad/broken_chain.v --source $<
	if $(MAKE) -f $(CHECKS_ROOT)/tools/checks.mk scan CHECK_NETLIST=$(CHECKS_OUT)/bad/broken_chain.v SCAN_LOG=bad; \
	    then echo "CHECK scan-bad: FAIL the doctored netlist passed"; exit 1; \
	    else echo "CHECK scan-bad: PASS the doctored netlist was rejected"; fi

# LAYOUT FIGURES
figures:
	@test -n "$(FLOW_LAYOUT_DEF)" || { echo "CHECK figures: FAIL no placed layout under $(FLOW_DIR)"; exit 1; }
	status=0; \
	for check in utilisation vt_share size; do \
	    $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_$$check.py $(FLOW_LAYOUT_DEF) || status=1; \
	done; exit $$status

figures-bad:
	status=0; \
	for pair in utilisation:crowded_core vt_share:slvt_heavy size:oversized; do \
	    check=$${pair%%:*}; layout=$(CHECKS_OUT)/bad/$${pair#*:}.def; \
	    $(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py $${pair#*:} $$layout; \
	    if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_$$check.py $$layout; \
	    then echo "CHECK $$check-bad: FAIL the doctored layout passed"; status=1; \
	    else echo "CHECK $$check-bad: PASS the doctored layout was rejected"; fi; \
	done; exit $$status

# CLOCK-TREE SLEW
# One run per mode and corner, from the routed layout and the SPEF of that corner.
SLEW_CORNERS := slow typical fast
SLEW_MODES   := func shift

clock-slew:
	@test -n "$(FLOW_ROUTED_DEF)" || { echo "CHECK clock_slew: FAIL no routed layout under $(FLOW_DIR)"; exit 1; }
	mkdir -p $(CHECKS_OUT)/clock_slew
	status=0; \
	for mode in $(SLEW_MODES); do \
	    for corner in $(SLEW_CORNERS); do \
	        case $$mode in func) sdc=$(FLOW_SDC_func);; shift) sdc=$(FLOW_SDC_shift);; esac; \
	        case $$corner in slow) spef=$(FLOW_SPEF_slow);; typical) spef=$(FLOW_SPEF_typical);; fast) spef=$(FLOW_SPEF_fast);; esac; \
	        CLOCK_SLEW_DESIGN=$(FLOW_ROUTED_DEF) CLOCK_SLEW_SDC=$$sdc CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner \
	        CLOCK_SLEW_SPEF=$$spef $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/check_clock_slew.tcl \
	            > $(CHECKS_OUT)/clock_slew/$${mode}_$${corner}.log 2>&1 || status=1; \
	        grep -h '^CHECK' $(CHECKS_OUT)/clock_slew/$${mode}_$${corner}.log || \
	            { echo "CHECK clock_slew_$${mode}_$$corner: FAIL the timer did not finish"; status=1; }; \
	    done; \
	done; exit $$status

clock-slew-bad:
	mkdir -p $(CHECKS_OUT)/bad
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/checks/make_bad_inputs.py weak_clock_tree $(CHECKS_OUT)/bad/weak_clock_tree.def
	if CLOCK_SLEW_DESIGN=$(CHECKS_OUT)/bad/weak_clock_tree.def CLOCK_SLEW_SDC=$(CHECKS_ROOT)/tests/checks/weak_clock_tree.sdc \
	    CLOCK_SLEW_MODE=func CLOCK_SLEW_ESTIMATE=1 $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/check_clock_slew.tcl \
	    > $(CHECKS_OUT)/bad/weak_clock_tree.log 2>&1; \
	    then grep -h '^CHECK' $(CHECKS_OUT)/bad/weak_clock_tree.log; echo "CHECK clock_slew-bad: FAIL the doctored layout passed"; exit 1; \
	    else grep -h '^CHECK' $(CHECKS_OUT)/bad/weak_clock_tree.log; echo "CHECK clock_slew-bad: PASS the doctored layout was rejected"; fi

# MULTIPLIER PARTS
# The parts come from make equiv-parts-sim, release 1.0 as the reference and the synthesised new part as
# the netlist. Only exit 0 passes, and exit 2 (no answer) fails like a difference.
EQUIV_PART     ?= lane
EQUIV_PART_DIR := $(CHECKS_OUT)/equiv-part-$(EQUIV_PART)
EQUIV_PART_SRC := $(CHECKS_ROOT)/build/equiv-sim/$(EQUIV_PART)

.PHONY: equiv-part-checker

equiv-part-checker:
	@test -f $(EQUIV_PART_SRC)/parts_new.v || { echo "CHECK equiv-part-checker: FAIL no parts in $(EQUIV_PART_SRC), run make equiv-parts-sim"; exit 1; }
	rm -rf $(EQUIV_PART_DIR) && mkdir -p $(EQUIV_PART_DIR)/in/lib
	cp $(addprefix $(CHECKS_PLATFORM)/lib/NLDM/,$(EQUIV_LIBS)) $(EQUIV_PART_DIR)/in/lib/
	cp $(EQUIV_PART_SRC)/parts_old.v $(EQUIV_PART_SRC)/parts_new.v $(EQUIV_PART_DIR)/in/
	cd $(EQUIV_PART_DIR) && gatesyn ref --top gold -o in/ref.v in/parts_old.v > ref.log 2>&1 && \
	    gatesyn --top gate $(addprefix --lib in/lib/,$(EQUIV_LIBS)) -o in/net.v in/parts_new.v > synth.log 2>&1 || \
	    { echo "CHECK equiv-part-checker: FAIL $(EQUIV_PART) could not be prepared, see $(EQUIV_PART_DIR)"; exit 1; }
	sed 's/^threads: .*/threads: $(CHECK_THREADS)/' $(CHECKS_ROOT)/tools/eqcheck/pimc_part.yaml > $(EQUIV_PART_DIR)/job.yaml
	cd $(EQUIV_PART_DIR) && { timeout 900 eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; } && \
	    sed -n '/Verdict/p' run.log | tail -1 && \
	    if [ $$status -eq 0 ]; then echo "CHECK equiv-part-checker: PASS $(EQUIV_PART) equal to release 1.0"; \
	    else echo "CHECK equiv-part-checker: FAIL $(EQUIV_PART) exit $$status, see $(EQUIV_PART_DIR)/run.log"; exit 1; fi
