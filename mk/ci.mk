# =============================================================================
# ci.mk : the checks that run on every landing
# =============================================================================

CI_STEPS := ci-function ci-track-sim ci-bank-place ci-bank-early ci-top-early ci-floorplan-check

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------ function
ci-function:
	signoff run signoff/larawago_sf.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function -j $(THREADS)

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

ci-track-sim: track-sim

# ------------------------------------------------------------------ bank flow
ci-bank-place: bank-ci

ci-bank-early: bank-ci
	signoff run signoff/lsf_bank.toml --early $(BUILD)/lsf_bank/ci/placed.odb --out $(BUILD)/signoff/ci_bank_early -j $(THREADS)

# ------------------------------------------------------------------ top
# The bank views come from the bank that CI placed, so the top reads the
# same RTL at both levels.
ci-top-early: bank-ci
	$(MAKE) --no-print-directory top-abstract BANK_ODB=$(BUILD)/lsf_bank/ci/placed.odb
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/larawago_sf.toml --early $(BUILD)/larawago_sf/synth.v --out $(BUILD)/signoff/ci_top_early -j $(THREADS)

# ------------------------------------------------------------------ floorplan targets
ci-floorplan-check: bank-check
