# -----------------------------------------------------------------------------
# murphi.mk : protocol model checks of the insertion engine
# -----------------------------------------------------------------------------

.PHONY: model

MURPHI_DIR      := $(BUILD)/murphi
MURPHI_MESSAGES := model/murphi/insertion_messages.m
MURPHI_PIPELINE := model/murphi/insertion_pipeline.m
MURPHI_TIMEOUT  := 300

# =============================================================================
# Canned recipes
# =============================================================================
# Generate, compile and run one verifier, keeping its log and exit code.
# Arguments: run name, model file, deadlock detection mode, threads.
define murphi_run
	rumur --threads $(4) --deadlock-detection $(3) \
	  --output $(MURPHI_DIR)/$(1).c $(2)
	cc -std=c11 -O2 -mcx16 -o $(MURPHI_DIR)/$(1) $(MURPHI_DIR)/$(1).c -lpthread
	status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_DIR)/$(1) \
	  > $(MURPHI_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(MURPHI_DIR)/$(1).rc
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' \
	  $(MURPHI_DIR)/$(1).log \
	  || { echo "$(1): no result line"; exit 1; }
endef

# A passing run must exit 0 and report no error.
define murphi_pass
	test "$$(cat $(MURPHI_DIR)/$(1).rc)" = 0 \
	  || { echo "$(1): verifier exit $$(cat $(MURPHI_DIR)/$(1).rc)"; exit 1; }
	grep -q '^[[:space:]]*No error found\.$$' $(MURPHI_DIR)/$(1).log \
	  || { echo "$(1): no 'No error found' line"; exit 1; }
	echo "$(1): pass"
endef

# A run with one option cleared must stop on the expected error, not on a
# time-out or a crash.
define murphi_fail
	test "$$(cat $(MURPHI_DIR)/$(1).rc)" = 1 \
	  || { echo "$(1): verifier exit $$(cat $(MURPHI_DIR)/$(1).rc), expected 1"; exit 1; }
	grep -q '^[[:space:]]*1 error(s) found\.$$' $(MURPHI_DIR)/$(1).log \
	  || { echo "$(1): no error count line"; exit 1; }
	grep -qF '$(2)' $(MURPHI_DIR)/$(1).log \
	  || { echo "$(1): expected error '$(2)' not reported"; exit 1; }
	echo "$(1): expected failure found"
endef

# Copy a model with one option cleared. The failing runs also drop the
# column reset and head read errors, to keep the traces short and within
# what the testbench can inject. They run on one thread, so the search
# order and the trace it reports are the same on every run.
define murphi_variant
	sed -e 's/^  $(3) : true;/  $(3) : false;/' \
	    -e 's/^  HEAD_READ_ERRORS : true;/  HEAD_READ_ERRORS : false;/' \
	    -e 's/^  COLUMN_RESETS : 1;/  COLUMN_RESETS : 0;/' \
	    $(2) > $(MURPHI_DIR)/$(1).m
	grep -q '^  $(3) : false;' $(MURPHI_DIR)/$(1).m \
	  || { echo "$(1): option $(3) not found in $(2)"; exit 1; }
endef

# =============================================================================
# Model checks
# =============================================================================
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	mkdir -p $(MURPHI_DIR)

	$(call murphi_run,messages,$(MURPHI_MESSAGES),stuck,2)
	$(call murphi_pass,messages)
	$(call murphi_run,pipeline,$(MURPHI_PIPELINE),off,2)
	$(call murphi_pass,pipeline)

	$(call murphi_variant,messages_no_reserve,$(MURPHI_MESSAGES),RESERVE_AT_DISPATCH)
	$(call murphi_run,messages_no_reserve,$(MURPHI_DIR)/messages_no_reserve.m,stuck,1)
	$(call murphi_fail,messages_no_reserve,deadlock)
	$(call murphi_variant,pipeline_no_reserve,$(MURPHI_PIPELINE),RESERVE_AT_DISPATCH)
	$(call murphi_run,pipeline_no_reserve,$(MURPHI_DIR)/pipeline_no_reserve.m,off,1)
	$(call murphi_fail,pipeline_no_reserve,liveness property "engine drains" violated)

	$(call murphi_variant,messages_failed_walk_insert,$(MURPHI_MESSAGES),FAILED_WALK_NO_WRITE)
	$(call murphi_run,messages_failed_walk_insert,$(MURPHI_DIR)/messages_failed_walk_insert.m,stuck,1)
	$(call murphi_fail,messages_failed_walk_insert,second code allocated for one value)
	$(call murphi_variant,pipeline_failed_walk_insert,$(MURPHI_PIPELINE),FAILED_WALK_NO_WRITE)
	$(call murphi_run,pipeline_failed_walk_insert,$(MURPHI_DIR)/pipeline_failed_walk_insert.m,off,1)
	$(call murphi_fail,pipeline_failed_walk_insert,second code allocated for one value)
