# -----------------------------------------------------------------------------
# counters.mk : lane and bank counter targets
# -----------------------------------------------------------------------------

COUNTERS_BUILD := $(BUILD)/counters
COUNTERS_RTL   := $(RTL_PKG) $(sort $(wildcard rtl/counters/*.sv))
COUNTERS_TB    := tb/unit/counters/tb_counter_checks.sv tb/unit/counters/tb_counters.sv
COUNTERS_SEED  := 1

.PHONY: test-counters

# =============================================================================
# Unit testbench
# =============================================================================
$(COUNTERS_BUILD)/sim/Vtb_counters: $(COUNTERS_RTL) $(COUNTERS_TB) tb/top/tb_counter_model.svh mk/counters.mk
	mkdir -p $(COUNTERS_BUILD)/sim
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_counters --Mdir $(COUNTERS_BUILD)/sim -Itb/top -CFLAGS -O1 \
	  $(COUNTERS_RTL) $(COUNTERS_TB)

# The second run expects one snapshot word wrong and must see it fail, so a
# checker that stops comparing is caught. The third feeds the counter checks
# of the top-level testbench one bad input each, and each must fail.
test-counters: $(COUNTERS_BUILD)/sim/Vtb_counters
	timeout 120 $< +seed=$(COUNTERS_SEED) > $(COUNTERS_BUILD)/test.log 2>&1; \
	  status=$$?; grep -m 5 '^FAIL' $(COUNTERS_BUILD)/test.log; tail -n 4 $(COUNTERS_BUILD)/test.log; \
	  test $$status -eq 0 && grep -q '^PASS tb_counters' $(COUNTERS_BUILD)/test.log \
	  && ! grep -q '^FAIL' $(COUNTERS_BUILD)/test.log
	timeout 120 $< +seed=$(COUNTERS_SEED) +corrupt_expected=5000 \
	  > $(COUNTERS_BUILD)/selfcheck.log 2>&1; \
	  status=$$?; grep -m 2 '^FAIL' $(COUNTERS_BUILD)/selfcheck.log; \
	  test $$status -eq 0 && grep -q '^FAIL clock .* snapshot word [0-9]* is ' $(COUNTERS_BUILD)/selfcheck.log \
	  && ! grep -q '^PASS' $(COUNTERS_BUILD)/selfcheck.log
	timeout 60 $< +counter_checks > $(COUNTERS_BUILD)/checks.log 2>&1; \
	  status=$$?; grep '^counter checks\|^FAIL' $(COUNTERS_BUILD)/checks.log; \
	  test $$status -eq 0 && grep -q '^PASS counter checks' $(COUNTERS_BUILD)/checks.log \
	  && ! grep -q '^FAIL' $(COUNTERS_BUILD)/checks.log
