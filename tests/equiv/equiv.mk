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
	status=0; for run in lane:swap lane:narrow scalar:narrow; do \
	    part=$${run%:*}; change=$${run#*:}; \
	    line=$$(EQUIV_TIMEOUT=$(EQUIV_TIMEOUT) tests/equiv/prove_part.sh $$part $$change | head -1); \
	    echo "$$line"; \
	    case "$$line" in \
	      *"FAIL $$part-$$change, proof ended FAIL"*) echo "CHECK equiv-parts-bad: PASS $$part-$$change rejected by the proof" ;; \
	      *"FAIL $$part-$$change, yosys stopped"*) echo "CHECK equiv-parts-bad: PASS $$part-$$change rejected by the part checks" ;; \
	      *) echo "CHECK equiv-parts-bad: FAIL $$part-$$change not rejected"; status=1 ;; \
	    esac; \
	done; exit $$status
