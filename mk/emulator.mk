# -----------------------------------------------------------------------------
# emulator.mk : line-rate board emulator and its checks
# -----------------------------------------------------------------------------

EMULATOR_DIR   := $(BUILD)/emulator
EMULATOR_SRC   := $(sort $(wildcard software/emulator/*.c))
EMULATOR_HDR   := $(sort $(wildcard software/emulator/*.h))
EMULATOR_BIN   := $(EMULATOR_DIR)/hythe-emulator
EMULATOR_FLAGS := -std=gnu11 -O2 -g -Wall -Wextra -pthread
EMULATOR_CHECK := env PYTHONDONTWRITEBYTECODE=1 timeout 60 $(PYTHON) tools/emulator_check.py

.PHONY: emulator test-emulator-model

# =============================================================================
# Build
# =============================================================================
$(EMULATOR_BIN): $(EMULATOR_SRC) $(EMULATOR_HDR) mk/emulator.mk
	mkdir -p $(EMULATOR_DIR)
	$(CC) $(EMULATOR_FLAGS) -o $@ $(EMULATOR_SRC)

emulator: $(EMULATOR_BIN)

# =============================================================================
# Model comparison (CI)
# =============================================================================
# The second run corrupts one expected reply code, so a driver that stops
# comparing replies is caught.
test-emulator-model: $(EMULATOR_BIN)
	@start=$$(date +%s); \
	$(EMULATOR_CHECK) --report $(EMULATOR_DIR)/model-check.json > $(EMULATOR_DIR)/model-check.log 2>&1; \
	  status=$$?; cat $(EMULATOR_DIR)/model-check.log; \
	  test $$status -eq 0 && grep -q '^emulator_check: PASS' $(EMULATOR_DIR)/model-check.log \
	  && ! grep -q '^FAIL' $(EMULATOR_DIR)/model-check.log || exit 1; \
	$(EMULATOR_CHECK) --plant reply > $(EMULATOR_DIR)/model-selfcheck.log 2>&1; \
	  status=$$?; grep '^FAIL' $(EMULATOR_DIR)/model-selfcheck.log | head -n 2 | sed 's/^/expected failure: /'; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL port .* 1 codes differ' $(EMULATOR_DIR)/model-selfcheck.log \
	  && ! grep -q 'PASS' $(EMULATOR_DIR)/model-selfcheck.log || exit 1; \
	echo "test-emulator-model: passed in $$(( $$(date +%s) - start )) s"
