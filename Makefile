# -----------------------------------------------------------------------------
# Makefile : build, test and flow entry points
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
PYTHON     ?= python3
export TMPDIR ?= /tmp

# =============================================================================
# RTL sources
# =============================================================================
RTL_PKG    := rtl/pkg/hythe_tables_pkg.sv rtl/pkg/hythe_pkg.sv
RTL_LIB    := $(sort $(wildcard rtl/lib/*.sv))
RTL_UNITS  := $(sort $(wildcard rtl/port/*.sv rtl/engine/*.sv rtl/core/*.sv rtl/host/*.sv \
                                 rtl/counters/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))
RTL_ALL    := $(RTL_PKG) $(RTL_LIB) $(RTL_UNITS) $(RTL_TOP)

.PHONY: all test ci-test tables-check
all: test

tables-check:
	$(PYTHON) tools/gen_tables.py --check

include $(sort $(wildcard mk/*.mk))
