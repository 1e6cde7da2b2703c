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
# The second run drops 3 % of the requests, which must then be settled as
# lost by later replies and leave every other reply equal to the model. The
# third run naps every thread for 50 us when it finds nothing to do, which
# must change no reply, word or counter, and its report must show the nap.
# The fourth run corrupts one expected reply code, so a driver that stops
# comparing replies is caught.
test-emulator-model: $(EMULATOR_BIN)
	@start=$$(date +%s); \
	for run in check:'' drop:'--drop 0.03' \
	    nap:'--emulator-option=--nap-us=50 --emulator-option=--nap-pending'; do \
	  name=$${run%%:*}; \
	  $(EMULATOR_CHECK) $${run#*:} --report $(EMULATOR_DIR)/model-$$name.json \
	    > $(EMULATOR_DIR)/model-$$name.log 2>&1; \
	  status=$$?; cat $(EMULATOR_DIR)/model-$$name.log; \
	  test $$status -eq 0 && grep -q '^emulator_check: PASS' $(EMULATOR_DIR)/model-$$name.log \
	  && ! grep -q '^FAIL' $(EMULATOR_DIR)/model-$$name.log || exit 1; \
	done; \
	$(PYTHON) -c 'import json, sys; s = json.load(open(sys.argv[1]))["settings"]; \
	  sys.exit(s.get("nap_us") != 50 or s.get("nap_pending") is not True)' \
	  $(EMULATOR_DIR)/model-nap.json \
	  || { echo "test-emulator-model: the nap run's report shows no nap"; exit 1; }; \
	$(EMULATOR_CHECK) --plant reply > $(EMULATOR_DIR)/model-selfcheck.log 2>&1; \
	  status=$$?; grep '^FAIL' $(EMULATOR_DIR)/model-selfcheck.log | head -n 2 | sed 's/^/expected failure: /'; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL port .* 1 codes differ' $(EMULATOR_DIR)/model-selfcheck.log \
	  && ! grep -q 'PASS' $(EMULATOR_DIR)/model-selfcheck.log || exit 1; \
	echo "test-emulator-model: passed in $$(( $$(date +%s) - start )) s"

# =============================================================================
# Interactive board
# =============================================================================
# LINE_RATE_OPTIONS passes further serve options, for example --drop 0.001
# --bridge-reset-after 0.5 for a run with lost pages.
LINE_RATE_OPTIONS ?=

.PHONY: line-rate-board

line-rate-board: $(EMULATOR_BIN)
	@test -n "$(BOARD)" || { echo "line-rate-board: give the board file as BOARD=FILE"; exit 2; }
	$(PYTHON) tools/virtual_board.py serve --line-rate --board $(BOARD) --ppm0 $(PPM0) \
	  --ppm1 $(PPM1) --dump $(EMULATOR_DIR)/board $(LINE_RATE_OPTIONS)

# =============================================================================
# Host end to end, outside CI
# =============================================================================
# The host of this checkout runs a short column twice against the emulator,
# so the second run must clear the table of the first by its start sequence.
LINE_RATE_CI := $(EMULATOR_DIR)/ci

.PHONY: line-rate-ci

line-rate-ci: $(EMULATOR_BIN) software-install
	rm -rf $(LINE_RATE_CI) && mkdir -p $(LINE_RATE_CI)
	$(PYTHON) tools/virtual_board.py board-file --out $(LINE_RATE_CI)/board.json
	$(VENV)/bin/python tools/gen_columns.py short --out $(LINE_RATE_CI)/column.parquet
	@start=$$(date +%s); \
	$(PYTHON) tools/virtual_board.py serve --line-rate --board $(LINE_RATE_CI)/board.json \
	  --dump $(LINE_RATE_CI)/board --limit 300 \
	  --then '$(HYTHE) bringup --board $(LINE_RATE_CI)/board.json' \
	  --then '$(HYTHE) run $(LINE_RATE_CI)/column.parquet --board $(LINE_RATE_CI)/board.json --timeout 10 --out $(LINE_RATE_CI)/run1' \
	  --then '$(HYTHE) run $(LINE_RATE_CI)/column.parquet --board $(LINE_RATE_CI)/board.json --timeout 10 --out $(LINE_RATE_CI)/run2' \
	&& $(PYTHON) tools/virtual_board.py check-runs $(LINE_RATE_CI)/run1 $(LINE_RATE_CI)/run2 \
	&& echo "line-rate-ci: passed in $$(( $$(date +%s) - start )) s"

# =============================================================================
# Rate run, outside CI
# =============================================================================
# RATE_WINDOW 0 paces each port open loop at line rate plus 100 ppm, and any
# other value keeps that many pages a port without a reply.
EMULATOR_RATE := $(EMULATOR_DIR)/emulator_rate
RATE_DIR      := $(EMULATOR_DIR)/rate
RATE_STREAM   ?= mixed
RATE_WINDOW   ?= 0
RATE_SECONDS  ?= 2

.PHONY: emulator-rate

$(EMULATOR_RATE): tools/emulator_rate.c mk/emulator.mk
	mkdir -p $(EMULATOR_DIR)
	$(CC) -std=gnu11 -O2 -Wall -Wextra -o $@ $<

emulator-rate: $(EMULATOR_BIN) $(EMULATOR_RATE)
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	$(PYTHON) tools/virtual_board.py board-file --out $(RATE_DIR)/board.json
	$(PYTHON) tools/virtual_board.py serve --line-rate --board $(RATE_DIR)/board.json \
	  --dump $(RATE_DIR) --limit 60 \
	  --then "$(EMULATOR_RATE) $(RATE_STREAM) $(RATE_SECONDS) $(RATE_WINDOW) $$($(PYTHON) -c \
	    'import json, sys; b = json.load(open(sys.argv[1])); \
	     print(b["bridge"][5:], *(p["send_to"] + "," + p["listen_on"] for p in b["ports"]))' \
	    $(RATE_DIR)/board.json) 1"
