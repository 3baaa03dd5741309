# =============================================================================
# model.mk : Murphi protocol models checked with rumur
# =============================================================================

MODEL_DIR      := $(BUILD)/model
MODEL_NAMES    := lsf_messages lsf_pipeline
MODEL_THREADS  := 4
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -O2 -mcx16

# Each variant clears one design rule and must produce a counterexample. The
# variants run on one thread so that the trace found is the same every time.
MODEL_VARIANTS := \
	lsf_messages:FIX_RETIRE_AFTER_FINDS \
	lsf_messages:FIX_OWN_FIND \
	lsf_messages:FIX_SNOOP_STAMP \
	lsf_messages:FIX_RECALL_COUNT \
	lsf_messages:FIX_BCAST_INV_ACK \
	lsf_messages:FIX_FORWARD_ENTRY \
	lsf_messages:FIX_EARLY_SNOOP \
	lsf_messages:FIX_FILL_INVALIDATE \
	lsf_pipeline:FIX_SET_CONFLICT \
	lsf_pipeline:FIX_HELD_MATCH \
	lsf_pipeline:FIX_ISSUE_THROTTLE \
	lsf_pipeline:FIX_RETIRE_AFTER_FINDS \
	lsf_pipeline:FIX_NO_BCAST_VICTIM

.PHONY: model model-variants
.PRECIOUS: $(MODEL_DIR)/%.c

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# A run passes only on exit status 0 with the verifier's own pass line, so a
# timeout, a crash or a reported error all fail the target.
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -oE '^[[:space:]]+[0-9]+ states' $$log | tail -1 | tr -dc '0-9'); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "MODEL PASS $$name ($$states states, $$seconds s)"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "MODEL FAIL $$name: no result within $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "MODEL FAIL $$name: $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//') (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

model-variants:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/variants
	@status=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; switch=$${variant##*:}; \
	  base=$(MODEL_DIR)/variants/$$name-$$switch; \
	  sed "s/^\(  $$switch *\): 1;/\1: 0;/" model/$$name.m > $$base.m; \
	  if ! grep -q "^  $$switch *: 0;" $$base.m; then \
	    echo "VARIANT FAIL $$name $$switch: switch not found"; status=1; continue; \
	  fi; \
	  rumur --quiet --threads 1 --output $$base.c $$base.m \
	    && cc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q 'error trace for' $$base.log; then \
	    echo "VARIANT $$name $$switch: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "VARIANT FAIL $$name $$switch: no counterexample (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status
