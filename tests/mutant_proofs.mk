# MUTANT PROOFS
# Survivors of a sign-off mutants run, proved against the original design with Yosys and ABC.
MUTANT_RUN    ?= build/signoff/pimc/mutants
MUTANT_OUT    ?= build/mutant_proofs
MUTANT_LIST   ?= 18 20 29 30 32 99
MUTANT_BUDGET ?= 900
MUTANT_JOBS   ?= 4

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	python3 scripts/prove_mutant.py --run $(MUTANT_RUN) --out $(MUTANT_OUT) \
	    --budget $(MUTANT_BUDGET) --jobs $(MUTANT_JOBS) $(MUTANT_LIST)

# Mutant 6 (u_line0.s_valid stuck at 0) is caught by the bench, so the proof must fail on it with a difference.
mutant-proofs-bad:
	mkdir -p $(dir $(MUTANT_OUT))
	python3 scripts/prove_mutant.py --run $(MUTANT_RUN) --out $(MUTANT_OUT)-bad --budget $(MUTANT_BUDGET) --jobs 1 6 \
	    > $(MUTANT_OUT)-bad.log 2>&1 && status=0 || status=$$?; \
	cat $(MUTANT_OUT)-bad.log; \
	test $$status -eq 1 && grep -q '^MUTANT 6: differs' $(MUTANT_OUT)-bad.log
