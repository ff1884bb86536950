ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/engine
RTL   := $(ROOT)/rtl
JOBS  ?= 4
LANES ?= 3 4 5

# The simulator's command line comes from tools/ and is left out when the include is absent.
-include $(ROOT)/tools/engine_sim.mk

MODELS := $(RTL)/models/ICGx1_ASAP7_75t_L.sv $(RTL)/models/fakeregfile_64x64.sv
DESIGN := $(RTL)/pimc_engine_map.sv $(RTL)/pimc_engine.sv $(RTL)/pimc_sequencer.sv \
          $(RTL)/pimc_engine_program.sv $(RTL)/pimc_regressor.sv $(RTL)/pimc_scalar.sv \
          $(RTL)/pimc_scalar_norm.sv $(RTL)/pimc_scalar_norm2.sv $(RTL)/pimc_scalar_shift.sv \
          $(RTL)/pimc_scalar_round.sv $(RTL)/pimc_recip.sv $(RTL)/pimc_lane.sv \
          $(RTL)/pimc_sram_rf.sv $(RTL)/pimc_clock_gate.sv
FILES  := $(abspath tb_engine.sv) $(DESIGN) $(MODELS)

.PHONY: all lint program vectors verilator simulator clean

all: lint program verilator simulator

# LINT
lint:
	@for lanes in $(LANES); do \
	    verilator --lint-only -Wall -GLANES=$$lanes --top-module pimc_engine $(DESIGN) $(MODELS) > /dev/null || exit 1; \
	done
	@echo "lint: pimc_engine clean at LANES $(LANES)"

# PROGRAM ROM
# The committed ROM and register map must equal the ones the schedule generates.
program:
	@mkdir -p $(BUILD)/program
	@python3 $(ROOT)/model/schedule.py --rtl $(BUILD)/program/pimc_engine_program.sv > $(BUILD)/program/schedule.txt
	@for file in pimc_engine_program.sv pimc_engine_map.sv; do \
	    cmp -s $(BUILD)/program/$$file $(RTL)/$$file || \
	        (echo "program: rtl/$$file differs from model/schedule.py --rtl"; exit 1) || exit 1; \
	done
	@echo "program: ROM and register map equal to the schedule"

# VECTORS
# Each LANES has two sets: "vectors" with the configuration held, and "writes", in which LAMBDA, INIT_ENERGY and
# GAMMA_MIN are written before commands and in cycles while they run, cold starts and re-inits among them.
SETS := vectors writes
vectors: $(foreach lanes,$(LANES),$(foreach set,$(SETS),$(BUILD)/$(set)_l$(lanes)/results.hex))

$(BUILD)/vectors_l%/results.hex: gen_vectors.py $(ROOT)/model/ftf.py $(ROOT)/model/basis.py
	python3 gen_vectors.py --lanes $* --out $(BUILD)/vectors_l$*

$(BUILD)/writes_l%/results.hex: gen_vectors.py $(ROOT)/model/ftf.py $(ROOT)/model/basis.py
	python3 gen_vectors.py --lanes $* --writes --out $(BUILD)/writes_l$*

# VERILATOR
verilator: vectors
	@for lanes in $(LANES); do \
	    mkdir -p $(BUILD)/verilator_l$$lanes; \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) -GLANES=$$lanes \
	        --top-module tb_engine -Mdir $(BUILD)/verilator_l$$lanes $(FILES) > $(BUILD)/verilator_l$$lanes/build.log 2>&1 || exit 1; \
	    for set in $(SETS); do \
	        echo "== engine LANES $$lanes, $$set (verilator)"; \
	        $(BUILD)/verilator_l$$lanes/Vtb_engine +vectors=$(BUILD)/$${set}_l$$lanes > $(BUILD)/verilator_l$$lanes/run_$$set.log 2>&1; \
	        status=$$?; grep -E "PASS|MISMATCH|FIGURE|rror" $(BUILD)/verilator_l$$lanes/run_$$set.log; \
	        test $$status -eq 0 && grep -q PASS $(BUILD)/verilator_l$$lanes/run_$$set.log || exit 1; \
	    done; \
	done

# SIMULATOR
simulator: vectors
ifdef SIM_RUN
	@for lanes in $(LANES); do \
	    mkdir -p $(BUILD)/simulator_l$$lanes; \
	    for set in $(SETS); do \
	        echo "== engine LANES $$lanes, $$set (simulator)"; \
	        (cd $(BUILD)/simulator_l$$lanes && $(call SIM_RUN,$(FILES),tb_engine,$$lanes) +vectors=$(BUILD)/$${set}_l$$lanes) \
	            > $(BUILD)/simulator_l$$lanes/run_$$set.log 2>&1; \
	        status=$$?; grep -E "PASS|MISMATCH|FIGURE|rror" $(BUILD)/simulator_l$$lanes/run_$$set.log; \
	        test $$status -eq 0 && grep -q PASS $(BUILD)/simulator_l$$lanes/run_$$set.log || exit 1; \
	    done; \
	done
else
	@echo "simulator: no command line in tools/engine_sim.mk"; exit 1
endif

clean:
	rm -rf $(addprefix $(BUILD)/,$(foreach lanes,$(LANES),$(addsuffix _l$(lanes),$(SETS)) verilator_l$(lanes) simulator_l$(lanes)))
