# -----------------------------------------------------------------------------
# core.mk : sequencer and translation lane targets
# -----------------------------------------------------------------------------

CORE_BUILD   := $(BUILD)/core
CORE_RTL     := $(RTL_PKG) rtl/lib/hy_sram_1r1w.sv $(sort $(wildcard rtl/core/*.sv))
CORE_TB      := tb/unit/core/hy_engine_standin.sv tb/unit/core/tb_sequencer.sv

.PHONY: test-core lint-core xcheck-core ooc-core

# =============================================================================
# Unit testbench
# =============================================================================
lint-core:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module hy_sequencer $(CORE_RTL)

$(CORE_BUILD)/sim/Vtb_sequencer: $(CORE_RTL) $(CORE_TB)
	mkdir -p $(CORE_BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_sequencer --Mdir $(CORE_BUILD)/sim \
	  -CFLAGS -O1 $(CORE_RTL) $(CORE_TB)

# Icarus runs the four-state check of the control outputs. The generated
# tables package is left out, because Icarus cannot read its array
# parameters and the unit does not use it.
xcheck-core:
	mkdir -p $(CORE_BUILD)/icarus
	iverilog -g2012 -s tb_sequencer_xcheck -o $(CORE_BUILD)/icarus/xcheck.vvp \
	  $(filter-out rtl/pkg/hythe_tables_pkg.sv,$(CORE_RTL)) tb/unit/core/tb_sequencer_xcheck.sv \
	  2> $(CORE_BUILD)/icarus/compile.log
	timeout 60 vvp -n $(CORE_BUILD)/icarus/xcheck.vvp > $(CORE_BUILD)/icarus/xcheck.log 2>&1; \
	  status=$$?; cat $(CORE_BUILD)/icarus/xcheck.log; \
	  grep -q '^TEST PASSED' $(CORE_BUILD)/icarus/xcheck.log && test $$status -eq 0

# Every seed must end with TEST PASSED, so a run that stops early fails.
CORE_SEEDS   := 1 2 3

test-core: lint-core xcheck-core $(CORE_BUILD)/sim/Vtb_sequencer
	for seed in $(CORE_SEEDS); do \
	  log=$(CORE_BUILD)/test_$$seed.log; \
	  timeout 120 $(CORE_BUILD)/sim/Vtb_sequencer +seed=$$seed > $$log 2>&1; \
	  status=$$?; echo "seed $$seed"; grep -E '^(TEST|replies|longest)' $$log; \
	  grep -q '^TEST PASSED' $$log && test $$status -eq 0 || exit 1; \
	done

# =============================================================================
# Out-of-context timing
# =============================================================================
CORE_FREQ    := 67
CORE_SEED    := 1

ooc-core:
	mkdir -p $(CORE_BUILD)/ooc
	yosys -q -l $(CORE_BUILD)/ooc/synth.log -p \
	  "read_slang $(CORE_RTL) --top hy_sequencer; \
	   synth_ecp5 -nowidelut -top hy_sequencer -json $(CORE_BUILD)/ooc/hy_sequencer.json; \
	   tee -o $(CORE_BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(CORE_BUILD)/ooc/hy_sequencer.json --freq $(CORE_FREQ) --seed $(CORE_SEED) \
	  --report $(CORE_BUILD)/ooc/report.json -l $(CORE_BUILD)/ooc/pnr.log
	grep -E 'Total LUT4s|Total DFFs|DP16KD:' $(CORE_BUILD)/ooc/pnr.log
	awk -v target=$(CORE_FREQ) '/Max frequency for clock/ { line = $$0; fmax = $$7 } \
	  END { print line; if (line == "" || fmax + 0 < target) exit 1 }' $(CORE_BUILD)/ooc/pnr.log
