# -----------------------------------------------------------------------------
# host-tests.mk : pump and emulator tests, emulator runs of hythe
# -----------------------------------------------------------------------------

HOST_TEST_FILES := $(SOFTWARE_TESTS)/test_pump.py $(SOFTWARE_TESTS)/test_emulator.py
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
# so a test whose checks have gone slack passes here and fails the target.
test-host-faults: software-install $(EMULATOR_BIN)
	mkdir -p $(HOST_TEST_LOGS)
	$(HOST_EMULATOR) HYTHE_TEST_FAULT=expectation $(HOST_PYTEST) -rA $(HOST_TEST_FILES) \
	  > $(HOST_TEST_LOGS)/expectation.log 2>&1; \
	  tail -n 1 $(HOST_TEST_LOGS)/expectation.log; \
	  ! grep -q '^PASSED' $(HOST_TEST_LOGS)/expectation.log \
	  && grep -Eq '^[0-9]+ failed in' <(tail -n 1 $(HOST_TEST_LOGS)/expectation.log)
