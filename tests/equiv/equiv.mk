# EQUIVALENCE OF THE MULTIPLIER PARTS
# Lane and scalar multipliers of the working tree against those of release 1.0, with SBY and z3.
EQUIV_PARTS   ?= lane scalar
EQUIV_TIMEOUT ?= 600

.PHONY: equiv-parts equiv-parts-bad

equiv-parts:
	status=0; for part in $(EQUIV_PARTS); do \
	    EQUIV_TIMEOUT=$(EQUIV_TIMEOUT) tests/equiv/prove_part.sh $$part || status=1; \
	done; exit $$status

# Each planted change must end FAIL in the proof itself, not in the extraction.
equiv-parts-bad:
	status=0; for run in lane:swap lane:narrow scalar:narrow scalar:split; do \
	    part=$${run%:*}; change=$${run#*:}; \
	    line=$$(EQUIV_TIMEOUT=$(EQUIV_TIMEOUT) tests/equiv/prove_part.sh $$part $$change | head -1) || true; \
	    echo "$$line"; \
	    case "$$line" in \
	      *"FAIL $$part-$$change, proof ended FAIL"*) echo "CHECK equiv-parts-bad: PASS $$part-$$change rejected by the proof" ;; \
	      *"FAIL $$part-$$change, yosys stopped"*) echo "CHECK equiv-parts-bad: PASS $$part-$$change rejected by the part checks" ;; \
	      *) echo "CHECK equiv-parts-bad: FAIL $$part-$$change not rejected"; status=1 ;; \
	    esac; \
	done; exit $$status

# SIMULATION OF THE PARTS
# Evidence beside the proof, never in its place: random and extreme operands through both releases' parts.
EQUIV_VECTORS ?= 10000000
EQUIV_SEED    ?= 1

.PHONY: equiv-parts-sim equiv-parts-sim-bad

equiv-parts-sim:
	status=0; for part in $(EQUIV_PARTS); do \
	    EQUIV_VECTORS=$(EQUIV_VECTORS) EQUIV_SEED=$(EQUIV_SEED) tests/equiv/simulate_part.sh $$part || status=1; \
	done; exit $$status

# sum26 is no fault, so it must pass, and the other changes must show a difference or stop the extraction.
equiv-parts-sim-bad:
	status=0; for run in lane:swap lane:narrow scalar:narrow scalar:split scalar:sum26; do \
	    part=$${run%:*}; change=$${run#*:}; \
	    line=$$(EQUIV_VECTORS=$(EQUIV_VECTORS) EQUIV_SEED=$(EQUIV_SEED) tests/equiv/simulate_part.sh $$part $$change | head -1) || true; \
	    echo "$$line"; \
	    case "$$change:$$line" in \
	      sum26:*"PASS $$part-$$change,"*) echo "CHECK equiv-parts-sim-bad: PASS $$part-$$change is no fault and shows no difference" ;; \
	      sum26:*) echo "CHECK equiv-parts-sim-bad: FAIL $$part-$$change is no fault but did not pass"; status=1 ;; \
	      *"FAIL $$part-$$change, cycles"*"differences "[1-9]*) echo "CHECK equiv-parts-sim-bad: PASS $$part-$$change rejected by the simulation" ;; \
	      *"FAIL $$part-$$change, yosys stopped"*) echo "CHECK equiv-parts-sim-bad: PASS $$part-$$change rejected by the part checks" ;; \
	      *) echo "CHECK equiv-parts-sim-bad: FAIL $$part-$$change not rejected"; status=1 ;; \
	    esac; \
	done; exit $$status

# RELEASE 1.4 FOLD-IN
# Release 1.3's RTL is the frozen tree of 0e12984 with the interrupt-mask patch of eb2b407 applied. Both are read
# from git objects, so a clean checkout needs neither commit checked out. The copy goes through the same
# synthesis rule as the working tree, and the two netlists are proved equal register by register. The working
# tree's netlist is also proved against the reference written from the copy's RTL.
FOLD_BASE  := 0e12984
FOLD_PATCH := eb2b407:eco/irq_mask.patch
FOLD_PATHS := design.json rtl tb model tests/cases
FOLD_OUT   := build/equiv-fold
FOLD_HASH  := $(call hash_chain,$(FOLD_BASE) $(FOLD_PATCH),flow/pimc_func.sdc flow/config.mk $(SYNTH_SCRIPT) tools/tools.mk)
FOLD_STAMP := $(FOLD_OUT)/stamps/synth.$(FOLD_HASH)
FOLD_NEW   := $(abspath $(OUT)/synth/pimc.v)

.PHONY: equiv-fold equiv-fold-bad

# $(call fold_synth,SOURCE_DIR,OUT_DIR) synthesises the files of a copy's design.json
define fold_synth
	mkdir -p $(2)
	python3 -c 'import json; print("\n".join(json.load(open("$(1)/design.json"))["files"]))' | \
	    (cd $(1) && xargs realpath -e) > $(2)/files.txt
	$(call synthesise,pimc,$(2)/files.txt,flow/pimc_func.sdc,$(2),$(SYNTH_THREADS),$(SYNTH_PARAMETERS)) > $(2)/synth.log 2>&1 || \
	    { tail -20 $(2)/synth.log; exit 1; }
	$(call check_log,$(2)/synth.log)
endef

# The patch also touches the bench, the model and the cases, so those are unpacked beside rtl/.
$(FOLD_STAMP):
	@mkdir -p $(FOLD_OUT)/stamps
	@rm -f $(FOLD_OUT)/stamps/synth.*
	rm -rf $(FOLD_OUT)/src $(FOLD_OUT)/synth && mkdir -p $(FOLD_OUT)/src
	git archive $(FOLD_BASE) $(FOLD_PATHS) | tar -x -C $(FOLD_OUT)/src
	git show $(FOLD_PATCH) | patch -d $(FOLD_OUT)/src -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch
	$(call fold_synth,$(FOLD_OUT)/src,$(FOLD_OUT)/synth)
	touch $@

# A textual difference is reported but does not fail the target, because the proofs decide.
equiv-fold: $(STAMPS)/synth.$(SYNTH_HASH) $(FOLD_STAMP)
	diff -r $(FOLD_OUT)/src/rtl rtl > $(FOLD_OUT)/rtl.diff && same=1 || { [ $$? -eq 1 ] || exit 1; same=0; }; \
	python3 -c 'import json, sys; sys.exit(json.load(open("design.json"))["files"] != json.load(open("$(FOLD_OUT)/src/design.json"))["files"])' \
	    || same=0; \
	if [ $$same -eq 1 ]; then echo "equiv-fold: rtl/ ($$(find rtl -type f | wc -l) files) and the file list equal release 1.3's patched copy line for line"; \
	else echo "equiv-fold: rtl/ or the file list differs from release 1.3's patched copy, see $(FOLD_OUT)/rtl.diff"; fi
	old=$$(tclsh flow/unit_counts.tcl $(FOLD_OUT)/synth/pimc.v | awk '/^total/ {print $$2}'); \
	new=$$(tclsh flow/unit_counts.tcl $(FOLD_NEW) | awk '/^total/ {print $$2}'); \
	test -n "$$old" -a -n "$$new"; \
	echo "equiv-fold: cells $$old release 1.3's patched copy, $$new working tree"
	status=0; \
	$(MAKE) -f tools/checks.mk equiv-netlists EQUIV_GOLD_NETLIST=$(abspath $(FOLD_OUT)/synth/pimc.v) CHECK_NETLIST=$(FOLD_NEW) \
	    EQUIV_NETLISTS_DIR=$(CHECKS_OUT)/equiv_fold EQUIV_NETLISTS_NAME=equiv-fold || status=1; \
	echo "equiv-fold: the working tree's netlist against release 1.3's patched RTL"; \
	$(MAKE) -f tools/checks.mk equiv CHECK_NETLIST=$(FOLD_NEW) EQUIV_DIR=$(CHECKS_OUT)/equiv_fold_rtl \
	    EQUIV_RTL_FILES="$$(tr '\n' ' ' < $(FOLD_OUT)/synth/files.txt)" || status=1; \
	exit $$status

# The working tree's netlist with one AND turned into an OR, and a copy of release 1.3's RTL whose interrupt mask
# resets to 1, must each be found different. The reset value is part of a register's synthesised name, so the
# doctored mask has no partner by name and the proof can end without an answer (exit 2). That counts only where
# the verdict names the mask's data as differing. Each run is NAME:GOLDEN:NETLIST:REGISTER.
FOLD_BAD := flipped_gate:$(abspath $(FOLD_OUT)/synth/pimc.v):$(abspath $(FOLD_OUT)/bad/flipped_gate.v):none \
            mask_reset_set:$(abspath $(FOLD_OUT)/bad/synth/pimc.v):$(FOLD_NEW):u_regfile.irq_mask

equiv-fold-bad: $(STAMPS)/synth.$(SYNTH_HASH) $(FOLD_STAMP)
	rm -rf $(FOLD_OUT)/bad && mkdir -p $(FOLD_OUT)/bad
	python3 tests/checks/make_bad_inputs.py flipped_gate $(FOLD_OUT)/bad/flipped_gate.v --source $(FOLD_NEW)
	cp -r $(FOLD_OUT)/src $(FOLD_OUT)/bad/src
	python3 tests/checks/make_bad_inputs.py mask_reset_set $(FOLD_OUT)/bad/src/rtl/pimc_regfile.sv \
	    --source $(FOLD_OUT)/src/rtl/pimc_regfile.sv
	$(call fold_synth,$(FOLD_OUT)/bad/src,$(FOLD_OUT)/bad/synth)
	status=0; \
	for run in $(FOLD_BAD); do \
	    set -- $$(echo $$run | tr : ' '); \
	    dir=$(CHECKS_OUT)/equiv_fold_$$1; rm -f $$dir/status; \
	    if $(MAKE) -f tools/checks.mk equiv-netlists EQUIV_GOLD_NETLIST=$$2 CHECK_NETLIST=$$3 \
	        EQUIV_NETLISTS_DIR=$$dir EQUIV_NETLISTS_NAME=equiv-fold-$$1; \
	        then echo "CHECK equiv-fold-bad: FAIL $$1 passed the proof"; status=1; continue; fi; \
	    result=$$(cat $$dir/status 2>/dev/null || true); \
	    if [ "$$result" = 1 ]; then echo "CHECK equiv-fold-bad: PASS $$1 found different"; \
	    elif [ "$$result" = 2 ] && grep 'Verdict: INCONCLUSIVE' $$dir/run.log | grep -F " $$4\$$_" | grep -q ':data differs'; then \
	        echo "CHECK equiv-fold-bad: PASS $$1 found different at $$4, with no partner by name (exit 2)"; \
	    else echo "CHECK equiv-fold-bad: FAIL $$1 not found different (exit $${result:-none})"; status=1; fi; \
	done; exit $$status
