# -----------------------------------------------------------------------------
# software.mk : host command package and its virtual environment
# -----------------------------------------------------------------------------

VENV  := $(BUILD)/venv
HYTHE := $(VENV)/bin/hythe

.PHONY: software-install test-software

# =============================================================================
# Install
# =============================================================================
# The environment sees the system packages, so pytest and an installed
# pyarrow are used where they exist.
software-install:
	$(PYTHON) -m venv --system-site-packages $(VENV)
	$(VENV)/bin/python -m pip install --quiet .
	rm -rf hythe_proto.egg-info

# =============================================================================
# Tests
# =============================================================================
test-software: software-install
	timeout 300 $(VENV)/bin/python -m pytest -q -p no:cacheprovider software/tests
