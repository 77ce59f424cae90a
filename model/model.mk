# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_DIR      := model
MODEL_OUT      := build/model
MODEL_THREADS  ?= 2
MODEL_TIMEOUT  ?= 300
MODEL_CC       ?= cc
MODEL_CFLAGS   ?= -O2 -mcx16

RUMUR_FLAGS    := --threads $(MODEL_THREADS) --deadlock-detection stuck \
                  --colour off --max-errors 1

# ----------------------------------------------------------------------------
# Run one verifier with a time limit and keep its log and a one-line result.
# A time-out or a log without the verifier's summary counts as a failure.
# ----------------------------------------------------------------------------
define run_model
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) ./$(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  verdict=PASS; \
	elif [ $$status -eq 124 ]; then \
	  verdict="FAIL (time-out after $(MODEL_TIMEOUT) s)"; \
	else \
	  verdict="FAIL ($$(grep -E 'failed|error:|[Dd]eadlock' $(MODEL_OUT)/$(1).log | head -1 | sed 's/^[[:space:]]*//'))"; \
	fi; \
	printf '%-9s %s, %s, %d s, %s threads\n' $(1) "$$verdict" "$${states:-no state count}" \
	  $$seconds $(MODEL_THREADS) | tee $(MODEL_OUT)/$(1).result; \
	[ "$$verdict" = PASS ]
endef

.PHONY: model model-messages model-pipeline

# Both models run even if the first fails. A model that was not built or not
# run is reported as a failure.
model:
	@mkdir -p $(MODEL_OUT); rm -f $(MODEL_OUT)/*.result; status=0; \
	for name in messages pipeline; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$name || status=1; \
	  [ -f $(MODEL_OUT)/$$name.result ] || \
	    printf '%-9s FAIL (not built or not run)\n' $$name > $(MODEL_OUT)/$$name.result; \
	done; \
	cat $(MODEL_OUT)/messages.result $(MODEL_OUT)/pipeline.result > $(MODEL_OUT)/RESULTS.txt; \
	exit $$status

model-messages: $(MODEL_OUT)/messages
	$(call run_model,messages)

model-pipeline: $(MODEL_OUT)/pipeline
	$(call run_model,pipeline)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(MODEL_OUT)/messages.c: $(MODEL_DIR)/messages.m
	@mkdir -p $(MODEL_OUT)
	rumur $(RUMUR_FLAGS) --output $@ $<

# Auxiliary state is left unpacked: it runs faster and still fits in memory.
$(MODEL_OUT)/pipeline.c: $(MODEL_DIR)/pipeline.m
	@mkdir -p $(MODEL_OUT)
	rumur $(RUMUR_FLAGS) --pack-state off --output $@ $<

$(MODEL_OUT)/messages $(MODEL_OUT)/pipeline: %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
