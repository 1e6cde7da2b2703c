# -----------------------------------------------------------------------------
# engine.mk : insertion engine and hash bank targets
# -----------------------------------------------------------------------------

ENGINE_BUILD := $(BUILD)/engine
ENGINE_RTL   := $(RTL_PKG) rtl/lib/hy_sram_1r1w.sv $(sort $(wildcard rtl/engine/*.sv))
ENGINE_TB    := tb/unit/engine/tb_insertion_engine.sv
BANK_TB      := tb/unit/engine/tb_hash_bank.sv
ENGINE_FREQ  := 67
ENGINE_SEED  := 1

VERILATE_ENGINE = verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
                  -CFLAGS -O1

.PHONY: test-engine lint-engine ooc-engine

# =============================================================================
# Unit testbenches
# =============================================================================
lint-engine:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module hy_insertion_engine $(ENGINE_RTL)

$(ENGINE_BUILD)/bank/Vtb_hash_bank: $(ENGINE_RTL) $(BANK_TB)
	mkdir -p $(ENGINE_BUILD)/bank
	$(VERILATE_ENGINE) --top-module tb_hash_bank --Mdir $(ENGINE_BUILD)/bank \
	  $(ENGINE_RTL) $(BANK_TB)

$(ENGINE_BUILD)/sim/Vtb_insertion_engine: $(ENGINE_RTL) $(ENGINE_TB)
	mkdir -p $(ENGINE_BUILD)/sim
	$(VERILATE_ENGINE) --top-module tb_insertion_engine --Mdir $(ENGINE_BUILD)/sim \
	  $(ENGINE_RTL) $(ENGINE_TB)

# The last step runs the engine testbench with one expected code made wrong
# and must see it fail, so a checker that stops comparing is caught.
test-engine: lint-engine $(ENGINE_BUILD)/bank/Vtb_hash_bank $(ENGINE_BUILD)/sim/Vtb_insertion_engine
	timeout 60 $(ENGINE_BUILD)/bank/Vtb_hash_bank > $(ENGINE_BUILD)/bank.log 2>&1; \
	  status=$$?; tail -n 3 $(ENGINE_BUILD)/bank.log; \
	  test $$status -eq 0 && grep -q '^PASS tb_hash_bank' $(ENGINE_BUILD)/bank.log \
	  && ! grep -q '^FAIL' $(ENGINE_BUILD)/bank.log
	timeout 90 $(ENGINE_BUILD)/sim/Vtb_insertion_engine > $(ENGINE_BUILD)/engine.log 2>&1; \
	  status=$$?; grep -m 5 '^FAIL' $(ENGINE_BUILD)/engine.log; tail -n 20 $(ENGINE_BUILD)/engine.log; \
	  test $$status -eq 0 && grep -q '^PASS tb_insertion_engine' $(ENGINE_BUILD)/engine.log \
	  && ! grep -q '^FAIL' $(ENGINE_BUILD)/engine.log
	timeout 90 $(ENGINE_BUILD)/sim/Vtb_insertion_engine +corrupt_expected_at=500 \
	  > $(ENGINE_BUILD)/selfcheck.log 2>&1; \
	  status=$$?; grep -m 2 '^FAIL' $(ENGINE_BUILD)/selfcheck.log; \
	  test $$status -eq 0 && grep -q '^FAIL cycle .* code' $(ENGINE_BUILD)/selfcheck.log \
	  && ! grep -q '^PASS' $(ENGINE_BUILD)/selfcheck.log

# =============================================================================
# Out-of-context timing
# =============================================================================
ooc-engine:
	mkdir -p $(ENGINE_BUILD)/ooc
	yosys -q -l $(ENGINE_BUILD)/ooc/synth.log -p \
	  "read_slang $(ENGINE_RTL) --top hy_insertion_engine; \
	   synth_ecp5 -nowidelut -top hy_insertion_engine -json $(ENGINE_BUILD)/ooc/hy_insertion_engine.json; \
	   tee -o $(ENGINE_BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --json $(ENGINE_BUILD)/ooc/hy_insertion_engine.json --freq $(ENGINE_FREQ) \
	  --seed $(ENGINE_SEED) --report $(ENGINE_BUILD)/ooc/report.json -l $(ENGINE_BUILD)/ooc/pnr.log
	grep -A30 'Device utilisation' $(ENGINE_BUILD)/ooc/pnr.log | head -30
	grep 'Max frequency for clock' $(ENGINE_BUILD)/ooc/pnr.log | tail -n 1 | \
	  awk '{ print; found = 1; if ($$(NF-5) + 0 < $(ENGINE_FREQ)) exit 1 } END { if (!found) exit 1 }'
