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
