ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/control
RTL   := $(ROOT)/rtl
JOBS  ?= 2
SEEDS ?= 1 2 3 4

# The simulator's command line comes from tools/ and is left out when the include is absent.
-include $(ROOT)/tools/periph_sim.mk

ring_FILES  := tb_ring.sv $(RTL)/pimc_ring_node.sv $(RTL)/pimc_ring_cdc.sv $(RTL)/pimc_regfile.sv \
               $(RTL)/pimc_sync.sv $(RTL)/pimc_reset_sync.sv
ring_TOP    := tb_ring

# The same bench with synchronisers that resolve a changing input one edge late at random.
ring_late_FILES := tb_ring.sv $(RTL)/pimc_ring_node.sv $(RTL)/pimc_ring_cdc.sv $(RTL)/pimc_regfile.sv \
                   pimc_sync_metastable.sv $(RTL)/pimc_reset_sync.sv
ring_late_TOP   := tb_ring

mbist_FILES := tb_mbist.sv bist_macro_standin.sv $(RTL)/pimc_mbist.sv $(RTL)/pimc_clock_gate.sv \
               $(RTL)/models/ICGx1_ASAP7_75t_L.sv
mbist_TOP   := tb_mbist

mbist_wrappers_FILES := tb_mbist_wrappers.sv $(RTL)/pimc_mbist.sv $(RTL)/pimc_sram_sp.sv $(RTL)/pimc_sram_rf.sv \
                        $(RTL)/pimc_clock_gate.sv $(RTL)/models/ICGx1_ASAP7_75t_L.sv $(RTL)/models/fakeram7_256x32.sv \
                        $(RTL)/models/fakeregfile_64x64.sv
mbist_wrappers_TOP   := tb_mbist_wrappers

TESTS := ring ring_late mbist mbist_wrappers

LINT_MODULES := pimc_ring_node pimc_ring_cdc pimc_regfile pimc_mbist
LINT_FILES   := $(RTL)/pimc_ring_node.sv $(RTL)/pimc_ring_cdc.sv $(RTL)/pimc_regfile.sv $(RTL)/pimc_mbist.sv \
                $(RTL)/pimc_sync.sv $(RTL)/pimc_clock_gate.sv $(RTL)/models/ICGx1_ASAP7_75t_L.sv

.PHONY: all lint verilator simulator clean

all: lint verilator simulator

# LINT
lint:
	@for module in $(LINT_MODULES); do \
	    verilator --lint-only -Wall --top-module $$module $(LINT_FILES) > /dev/null || exit 1; \
	done
	@echo "lint: $(words $(LINT_MODULES)) modules clean"

# VERILATOR
# Flops start from random values, so the first reset is taken from an arbitrary state.
verilator:
	@for test in $(TESTS); do \
	    $(MAKE) --no-print-directory TEST=$$test verilator-one || exit 1; \
	done

verilator-one:
	@mkdir -p $(BUILD)/$(TEST)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --assert \
	    -j $(JOBS) --top-module $($(TEST)_TOP) -Mdir $(BUILD)/$(TEST)/verilator $($(TEST)_FILES) > $(BUILD)/$(TEST)/verilator.log 2>&1
	@$(foreach seed,$(SEEDS),echo "== $(TEST) seed $(seed) (verilator)" && \
	    $(BUILD)/$(TEST)/verilator/V$($(TEST)_TOP) +seed=$(seed) +verilator+seed+$(seed) +verilator+rand+reset+2 \
	    > $(BUILD)/$(TEST)/verilator_$(seed).log 2>&1; \
	    status=$$?; grep -E "passed|FAIL|latency|cycles from|rror" $(BUILD)/$(TEST)/verilator_$(seed).log; test $$status -eq 0 &&) true

# SIMULATOR
simulator:
ifdef SIM_RUN
	@for test in $(TESTS); do \
	    $(MAKE) --no-print-directory TEST=$$test simulator-one || exit 1; \
	done
else
	@echo "simulator: no command line in tools/periph_sim.mk"; exit 1
endif

simulator-one:
	@mkdir -p $(BUILD)/$(TEST)/simulator
	@$(foreach seed,$(SEEDS),echo "== $(TEST) seed $(seed) (simulator)" && \
	    (cd $(BUILD)/$(TEST)/simulator && $(call SIM_RUN,$(abspath $($(TEST)_FILES)),$($(TEST)_TOP)) +seed=$(seed)) \
	    > $(BUILD)/$(TEST)/simulator_$(seed).log 2>&1; \
	    status=$$?; grep -E "passed|FAIL|latency|cycles from|rror" $(BUILD)/$(TEST)/simulator_$(seed).log; test $$status -eq 0 &&) true

clean:
	rm -rf $(addprefix $(BUILD)/,$(TESTS))
