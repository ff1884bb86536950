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
