# =============================================================================
#  model.mk
#  Protocol model checks of the store queue
# =============================================================================

# Runs outside CI. MODEL_FAULT seeds a broken variant that must fail:
#   none, early_retire, early_data_valid, early_reuse (pipeline model)
#   none, early_retire, keep_half (message model)
# A seeded run passes only when its model reports an error.

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_FAULT   ?= none
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODEL_FLAGS   := --pack-state off

RUMUR ?= rumur
CC    ?= cc

# ---------------------------------------------------------------- fault codes
fault_code_none             := 0
fault_code_early_retire     := 1
fault_code_early_data_valid := 2
fault_code_early_reuse      := 3
fault_code_keep_half        := 2

pipeline_faults := none early_retire early_data_valid early_reuse
messages_faults := none early_retire keep_half

model_variants := $(if $(filter $(MODEL_FAULT),$(pipeline_faults)),vsq_pipeline) \
                  $(if $(filter $(MODEL_FAULT),$(messages_faults)),vsq_messages)

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found" >&2; exit 1; }

model: model-tool
	@test -n "$(strip $(model_variants))" || { echo "model: unknown MODEL_FAULT '$(MODEL_FAULT)'" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in $(model_variants); do \
	  source=$(MODEL_DIR)/$$name.$(MODEL_FAULT).m; \
	  sed 's/^\(  FAULT  *: \)0;/\1$(fault_code_$(MODEL_FAULT));/' model/$$name.m > $$source; \
	  $(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS) --output $(MODEL_DIR)/$$name.$(MODEL_FAULT).c $$source; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name.$(MODEL_FAULT) $(MODEL_DIR)/$$name.$(MODEL_FAULT).c; \
	  log=$(MODEL_DIR)/$$name.$(MODEL_FAULT).log; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.$(MODEL_FAULT) > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $$log | tail -1 | sed 's/^[[:space:]]*//; s/,.*//'); \
	  failure=$$(grep -E 'failed|Assertion|error "|deadlock' $$log | head -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name ($(MODEL_FAULT)): FAIL, no answer in $(MODEL_TIMEOUT) s"; exit 1; \
	  elif [ "$(MODEL_FAULT)" = none ]; then \
	    if [ $$status -ne 0 ]; then echo "$$name: FAIL, $$failure (see $$log)"; exit 1; fi; \
	    echo "$$name: PASS, $$states, $$seconds s"; \
	  else \
	    if [ $$status -eq 0 ]; then echo "$$name ($(MODEL_FAULT)): FAIL, seeded fault not found"; exit 1; fi; \
	    if [ -z "$$failure" ]; then echo "$$name ($(MODEL_FAULT)): FAIL, verifier exited $$status without a property failure (see $$log)"; exit 1; fi; \
	    echo "$$name ($(MODEL_FAULT)): seeded fault found, $$failure"; \
	  fi; \
	done
