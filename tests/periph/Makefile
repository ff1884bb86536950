ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/periph
RTL   := $(ROOT)/rtl
JOBS  ?= 4

# The simulator's command line comes from tools/ and is left out when the include is absent.
-include $(ROOT)/tools/periph_sim.mk

MODELS := $(RTL)/models/ICGx1_ASAP7_75t_L.sv $(RTL)/models/fakeram7_256x32.sv $(RTL)/models/fakeregfile_64x64.sv

sram_FILES         := tb_sram.sv $(RTL)/pimc_sram_sp.sv $(RTL)/pimc_sram_rf.sv $(RTL)/pimc_clock_gate.sv $(MODELS)
sram_RUNS          := plain fault_sp fault_rf
sram_plain         :=
sram_fault_sp      := +bist_fault=u_sp +bist_fault_bit=7 +bist_fault_value=0
sram_fault_rf      := +bist_fault=u_rf +bist_fault_bit=40

basis_FILES        := tb_basis.sv $(RTL)/pimc_basis.sv $(RTL)/pimc_clock_gate.sv $(MODELS)
basis_RUNS         := plain
basis_plain        := +vectors=$(BUILD)/vectors

output_stage_FILES := tb_output_stage.sv $(RTL)/pimc_output_stage.sv
output_stage_RUNS  := plain
output_stage_plain := +vectors=$(BUILD)/vectors

stream_align_FILES := tb_stream_align.sv $(RTL)/pimc_stream_in.sv $(RTL)/pimc_align_line.sv \
                      $(RTL)/pimc_sram_sp.sv $(RTL)/pimc_clock_gate.sv $(MODELS)
stream_align_RUNS  := plain
stream_align_plain :=

clocking_FILES     := tb_clocking.sv $(RTL)/pimc_clock_gate.sv $(RTL)/pimc_clock_mux.sv $(RTL)/pimc_sync.sv \
                      $(RTL)/pimc_reset_sync.sv $(RTL)/models/ICGx1_ASAP7_75t_L.sv
clocking_RUNS      := plain
clocking_plain     :=

TESTS := clocking sram basis output_stage stream_align

LINT_MODULES := pimc_clock_gate pimc_clock_mux pimc_sync pimc_reset_sync pimc_sram_sp pimc_sram_rf \
                pimc_stream_in pimc_align_line pimc_basis pimc_output_stage

.PHONY: all lint vectors verilator simulator clean

all: lint verilator simulator

# LINT
lint:
	@for module in $(LINT_MODULES); do \
	    verilator --lint-only -Wall --top-module $$module $(RTL)/pimc_*.sv $(MODELS) > /dev/null || exit 1; \
	done
	@echo "lint: $(words $(LINT_MODULES)) modules clean"

# REFERENCE VECTORS
vectors: $(BUILD)/vectors/basis_out.hex

$(BUILD)/vectors/basis_out.hex: periph_ref.py
	python3 periph_ref.py $(BUILD)/vectors --count 2000 --seed 1

# VERILATOR
verilator: vectors
	@for test in $(TESTS); do \
	    $(MAKE) --no-print-directory TEST=$$test verilator-one || exit 1; \
	done

verilator-one:
	@mkdir -p $(BUILD)/$(TEST)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	    --top-module tb_$(TEST) -Mdir $(BUILD)/$(TEST)/verilator $($(TEST)_FILES) > $(BUILD)/$(TEST)/verilator.log 2>&1
	@$(foreach run,$($(TEST)_RUNS),echo "== $(TEST) $(run) (verilator)" && \
	    $(BUILD)/$(TEST)/verilator/Vtb_$(TEST) $($(TEST)_$(run)) > $(BUILD)/$(TEST)/verilator_$(run).log 2>&1; \
	    status=$$?; grep -E "passed|FAIL|fault:|rror" $(BUILD)/$(TEST)/verilator_$(run).log; test $$status -eq 0 &&) true

# SIMULATOR
simulator: vectors
ifdef SIM_RUN
	@for test in $(TESTS); do \
	    $(MAKE) --no-print-directory TEST=$$test simulator-one || exit 1; \
	done
else
	@echo "simulator: no command line in tools/periph_sim.mk"; exit 1
endif

simulator-one:
	@mkdir -p $(BUILD)/$(TEST)/simulator
	@$(foreach run,$($(TEST)_RUNS),echo "== $(TEST) $(run) (simulator)" && \
	    (cd $(BUILD)/$(TEST)/simulator && $(call SIM_RUN,$(abspath $($(TEST)_FILES)),tb_$(TEST)) $($(TEST)_$(run))) \
	    > $(BUILD)/$(TEST)/simulator_$(run).log 2>&1; \
	    status=$$?; grep -E "passed|FAIL|fault:|rror" $(BUILD)/$(TEST)/simulator_$(run).log; test $$status -eq 0 &&) true

clean:
	rm -rf $(addprefix $(BUILD)/,$(TESTS) vectors)
