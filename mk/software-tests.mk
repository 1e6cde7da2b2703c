# -----------------------------------------------------------------------------
# software-tests.mk : host command unit tests on a fake board
# -----------------------------------------------------------------------------

SOFTWARE_TESTS := software/tests
SOFTWARE_LOGS  := $(BUILD)/software-tests
SOFTWARE_PYTEST = timeout 120 $(VENV)/bin/python -m pytest -q -p no:cacheprovider

# Each command start costs the pyarrow import, so the test files run as three
# groups side by side.
SOFTWARE_GROUP_columns := $(SOFTWARE_TESTS)/test_columns.py
SOFTWARE_GROUP_runs    := $(SOFTWARE_TESTS)/test_run.py $(SOFTWARE_TESTS)/test_trace.py
SOFTWARE_GROUP_others  := $(SOFTWARE_TESTS) $(foreach file,$(SOFTWARE_GROUP_columns) \
                          $(SOFTWARE_GROUP_runs) $(HOST_TEST_FILES),--ignore=$(file))
SOFTWARE_GROUPS        := columns runs others

.PHONY: test-software $(SOFTWARE_GROUPS:%=software-group-%)

# =============================================================================
# Unit tests
# =============================================================================
test-software: software-install
	rm -rf $(SOFTWARE_LOGS)
	mkdir -p $(SOFTWARE_LOGS)
	$(MAKE) --no-print-directory -j3 $(SOFTWARE_GROUPS:%=software-group-%)
	@set -e; failed=0; for group in $(SOFTWARE_GROUPS); do \
	  echo "== $$group"; cat $(SOFTWARE_LOGS)/$$group.log; \
	  test "$$(cat $(SOFTWARE_LOGS)/$$group.status 2>/dev/null)" = 0 || failed=$$((failed + 1)); \
	done; echo "test-software: $$failed of $(words $(SOFTWARE_GROUPS)) groups failed"; \
	test $$failed = 0

$(SOFTWARE_GROUPS:%=software-group-%): software-group-%:
	$(SOFTWARE_PYTEST) $(SOFTWARE_GROUP_$*) > $(SOFTWARE_LOGS)/$*.log 2>&1; \
	  echo $$? > $(SOFTWARE_LOGS)/$*.status
