# -----------------------------------------------------------------------------
# software.mk : host command package and its virtual environment
# -----------------------------------------------------------------------------

VENV  := $(BUILD)/venv
HYTHE := $(VENV)/bin/hythe

.PHONY: software-install

# =============================================================================
# Install
# =============================================================================
# The environment sees the system packages, so pytest and an installed
# pyarrow are used where they exist. The stamp is named by a hash of the
# sources, the pump's C files among them, and it is a file target, so targets
# that run side by side install once.
SOFTWARE_SOURCES := pyproject.toml setup.py \
                    $(sort $(shell find model/hythe software/hythe_host -name '*.py')) \
                    $(sort $(wildcard software/pump/*.c software/pump/*.h))
SOFTWARE_STAMP   := $(VENV)/installed-$(call flow_hash,$(SOFTWARE_SOURCES),$(PYTHON))

$(SOFTWARE_STAMP):
	rm -rf $(VENV)
	$(PYTHON) -m venv --system-site-packages $(VENV)
	$(VENV)/bin/python -m pip install --quiet .
	rm -rf hythe_proto.egg-info
	touch $@

software-install: $(SOFTWARE_STAMP)
