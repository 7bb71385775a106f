# ==========================================================================
# mutants.mk    Equivalence proofs of sign-off mutant survivors
# ==========================================================================

MUTANT_DIR  := $(BUILD)/mutants
MUTANTS     ?= 5 7
MUTANT_WALL ?= 600

.PHONY: mutant-proofs

# --------------------------------------------------------------------------
# Survivors of the sign-off mutants check: gatesyn and eqcheck
# --------------------------------------------------------------------------

# Each survivor runs after a failure of another, and the rule fails unless
# every proof ends in exit 0.
mutant-proofs:
	@status=0; \
	for mutant in $(MUTANTS); do \
	    echo "=== mutant $$mutant"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory mutant-proof-$$mutant; then \
	        echo "--- PASS mutant $$mutant ($$((SECONDS - start)) s)"; \
	    else \
	        echo "--- FAIL mutant $$mutant ($$((SECONDS - start)) s)"; status=1; \
	    fi; \
	done; \
	exit $$status

# The mutated copy is synthesized like the design and proved against the
# frozen RTL in the job of the CI proof.
mutant-proof-%: FORCE
	rm -rf $(MUTANT_DIR)/$*
	scripts/mutant_rtl $* $(MUTANT_DIR)/$*/source $(RTL_FILES)
	mkdir -p $(MUTANT_DIR)/$*/synth
	gatesyn tools/synth.tcl $(MUTANT_DIR)/$*/synth $(ARRAY_WIDTH) $(FUNC_SDC) \
	    $(addprefix $(MUTANT_DIR)/$*/source/,$(RTL_FILES)) > $(MUTANT_DIR)/$*/synth/synth.log 2>&1 \
	    || { tail -n 40 $(MUTANT_DIR)/$*/synth/synth.log; exit 1; }
	$(call prove_against_rtl,$(MUTANT_DIR)/$*/eqcheck,$(MUTANT_DIR)/$*/synth/$(TOP).synth.v,$(MUTANT_DIR)/$*/synth/stages,$(MUTANT_WALL))
