# -----------------------------------------------------------------------------
# model.mk : reference model, case generator and run checker
# -----------------------------------------------------------------------------

MODEL_BUILD := $(BUILD)/model
CASES_DIR   ?= tests/cases
CASE_NAMES   = $(notdir $(patsubst %/meta.json,%,$(wildcard $(CASES_DIR)/*/meta.json)))
MODEL_PY    := env PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: test-model cases cases-check cases-rate model-dumps chain-length check-run

# =============================================================================
# Unit tests
# =============================================================================
test-model:
	$(MODEL_PY) -c "import pytest"
	timeout 60 $(MODEL_PY) -m pytest -q -p no:cacheprovider model/tests

# =============================================================================
# Test cases
# =============================================================================
cases:
	$(MODEL_PY) tools/gen_cases.py cases --out tests/cases

cases-check:
	rm -rf $(MODEL_BUILD)/cases-check
	$(MODEL_PY) tools/gen_cases.py cases --out $(MODEL_BUILD)/cases-check
	@set -e; test -n "$$(ls $(MODEL_BUILD)/cases-check)"; \
	for name in $$(ls $(MODEL_BUILD)/cases-check); do \
	  diff -r -q $(MODEL_BUILD)/cases-check/$$name $(CASES_DIR)/$$name; \
	done; \
	for meta in $(CASES_DIR)/*/meta.json; do \
	  name=$$(basename $$(dirname $$meta)); \
	  if grep -q '"generator": "tools/gen_cases.py"' $$meta \
	     && ! test -d $(MODEL_BUILD)/cases-check/$$name; then \
	    echo "cases-check: $$name names tools/gen_cases.py but is not written by it"; exit 1; \
	  fi; \
	done

# Full-length rate cases stay in the build folder because of their size.
cases-rate:
	$(MODEL_PY) tools/gen_cases.py rate --out $(MODEL_BUILD)/rate

# =============================================================================
# Model dumps and statistics
# =============================================================================
model-dumps:
	@set -eo pipefail; test -n "$(CASE_NAMES)"; for name in $(CASE_NAMES); do \
	  $(MODEL_PY) tools/gen_cases.py emulate $(CASES_DIR)/$$name $(MODEL_BUILD)/dumps/$$name; \
	  $(MODEL_PY) tools/check_run.py $(CASES_DIR)/$$name $(MODEL_BUILD)/dumps/$$name | tail -n 1; \
	done

chain-length:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(MODEL_PY) tools/gen_cases.py chains --seed 1 | tee $(MODEL_BUILD)/chain-length.txt

# Usage: make check-run CASE=tests/cases/overlap DUMP=build/<area>/<dump>
check-run:
	test -n "$(CASE)" -a -n "$(DUMP)"
	$(MODEL_PY) tools/check_run.py $(CASE) $(DUMP)
