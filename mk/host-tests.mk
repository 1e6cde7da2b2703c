# -----------------------------------------------------------------------------
# host-tests.mk : pump and emulator tests, emulator runs of hythe
# -----------------------------------------------------------------------------

HOST_TEST_FILES  = $(SOFTWARE_TESTS)/test_pump.py $(SOFTWARE_TESTS)/test_emulator.py
HOST_TEST_LOGS  := $(BUILD)/host-tests
HOST_PYTEST      = timeout 300 $(VENV)/bin/python -m pytest -q -p no:cacheprovider
HOST_EMULATOR    = HYTHE_EMULATOR=$(abspath $(EMULATOR_BIN))

.PHONY: test-pump test-emulator test-host-faults

# =============================================================================
# Unit tests
# =============================================================================
test-pump: software-install
	$(HOST_PYTEST) $(SOFTWARE_TESTS)/test_pump.py

test-emulator: software-install $(EMULATOR_BIN)
	$(HOST_EMULATOR) $(HOST_PYTEST) $(SOFTWARE_TESTS)/test_emulator.py

# Every test compares one of its figures with a wrong value under this fault,
# so a test whose checks have gone slack passes here and fails the target. A
# test marked as an expected failure counts as xfailed.
test-host-faults: software-install $(EMULATOR_BIN)
	mkdir -p $(HOST_TEST_LOGS)
	$(HOST_EMULATOR) HYTHE_TEST_FAULT=expectation $(HOST_PYTEST) -rA $(HOST_TEST_FILES) \
	  > $(HOST_TEST_LOGS)/expectation.log 2>&1; \
	  tail -n 1 $(HOST_TEST_LOGS)/expectation.log; \
	  ! grep -Eq '^(PASSED|XPASS)' $(HOST_TEST_LOGS)/expectation.log \
	  && tail -n 1 $(HOST_TEST_LOGS)/expectation.log | grep -Eq '^[0-9]+ failed(, [0-9]+ xfailed)? in'

# =============================================================================
# hythe on the emulator (CI)
# =============================================================================
# One run of the short column with the receive clocks at both offset limits,
# for function only. The run must pass every check with every row group OK.
HOST_EMULATOR_DIR := $(EMULATOR_DIR)/host
EMULATOR_CI       := $(HOST_EMULATOR_DIR)/ci
LINE_RATE_SERVE   := $(PYTHON) tools/virtual_board.py serve --line-rate

.PHONY: emulator-ci emulator-loss

emulator-ci: $(EMULATOR_BIN) software-install
	rm -rf $(EMULATOR_CI) && mkdir -p $(EMULATOR_CI)
	$(PYTHON) tools/virtual_board.py board-file --out $(EMULATOR_CI)/board.json
	$(VENV)/bin/python tools/gen_columns.py short --seed 2 --out $(EMULATOR_CI)/column.parquet
	@start=$$(date +%s); \
	timeout 120 $(LINE_RATE_SERVE) --board $(EMULATOR_CI)/board.json --dump $(EMULATOR_CI)/board \
	  --ppm0 200 --ppm1 -200 --limit 90 \
	  --then '$(HYTHE) bringup --board $(EMULATOR_CI)/board.json' \
	  --then '$(HYTHE) run $(EMULATOR_CI)/column.parquet --board $(EMULATOR_CI)/board.json --timeout 10 --out $(EMULATOR_CI)/run' \
	  --then '$(HYTHE) report $(EMULATOR_CI)/run > $(EMULATOR_CI)/report.log' \
	&& $(PYTHON) tools/virtual_board.py check-runs $(EMULATOR_CI)/run \
	&& echo "emulator-ci: passed in $$(( $$(date +%s) - start )) s"

# =============================================================================
# Lost pages on the emulator (CI)
# =============================================================================
# Seven row groups of a million rows, sent at 20 Mbit/s a port for about four
# seconds, with 0.07 % of the requests dropped and one bridge reset 1.5 s
# after the first request, inside the pump's part of the run. Seed 4 keeps
# the column reset of the start sequence, the first request, which the run
# does not survive losing. hythe run ends with status 3 for the LOST row
# groups. The check must then fail on a copy of the folder whose summary
# lists one lost page fewer.
EMULATOR_LOSS := $(HOST_EMULATOR_DIR)/loss

emulator-loss: $(EMULATOR_BIN) software-install
	rm -rf $(EMULATOR_LOSS) && mkdir -p $(EMULATOR_LOSS)
	$(PYTHON) tools/virtual_board.py board-file --out $(EMULATOR_LOSS)/board.json
	$(VENV)/bin/python tools/gen_columns.py host-rate --scale 0.03 --seed 3 \
	  --out $(EMULATOR_LOSS)/column.parquet
	@start=$$(date +%s); \
	timeout 180 $(LINE_RATE_SERVE) --board $(EMULATOR_LOSS)/board.json --dump $(EMULATOR_LOSS)/board \
	  --drop 0.0007 --drop-seed 4 --bridge-reset-after 1.5 --limit 150 \
	  --then '$(HYTHE) run $(EMULATOR_LOSS)/column.parquet --board $(EMULATOR_LOSS)/board.json --rate 20 --timeout 10 --out $(EMULATOR_LOSS)/run; test $$? = 3' \
	&& $(PYTHON) tools/check_lost_pages.py $(EMULATOR_LOSS)/run \
	     $(EMULATOR_LOSS)/board/line_rate_board.json --resets 1 \
	&& echo "emulator-loss: passed in $$(( $$(date +%s) - start )) s"
	rm -rf $(EMULATOR_LOSS)/short && cp -r $(EMULATOR_LOSS)/run $(EMULATOR_LOSS)/short
	$(PYTHON) -c 'import json, sys; path = sys.argv[1]; summary = json.load(open(path)); \
	  summary["lost_pages"]["row_groups"][0]["pages"].pop(); json.dump(summary, open(path, "w"))' \
	  $(EMULATOR_LOSS)/short/summary.json
	$(PYTHON) tools/check_lost_pages.py $(EMULATOR_LOSS)/short \
	  $(EMULATOR_LOSS)/board/line_rate_board.json --resets 1 > $(EMULATOR_LOSS)/selfcheck.log; \
	  status=$$?; sed 's/^/expected failure: /' $(EMULATOR_LOSS)/selfcheck.log; \
	  test $$status -eq 1 && grep -q '^FAIL summary lists the lost pages' $(EMULATOR_LOSS)/selfcheck.log
