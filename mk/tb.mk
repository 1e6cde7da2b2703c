# -----------------------------------------------------------------------------
# tb.mk : top-level testbench targets
# -----------------------------------------------------------------------------

TB_BUILD       := $(BUILD)/tb
TB_RUN         := $(PYTHON) tools/run_case.py
TB_CASES       := $(sort $(wildcard tests/cases/*/meta.json))
TB_SHORT_WALL  := 300
TB_RATE_CASES  := $(TB_BUILD)/rate_cases
TB_SMOKE       := tests/cases/short_frames
COVERAGE_MIN   := 90

.PHONY: tb-build tb-short tb-rate tb-icarus tb-gate coverage tb-directed

# =============================================================================
# Model build and short runs
# =============================================================================
tb-build:
	$(TB_RUN) --build-only

tb-directed:
	$(PYTHON) tb/gen_directed.py --check

# Every case folder runs, and the target fails at the end if any run failed.
tb-short: tb-build tb-directed
	@failed=0; for meta in $(TB_CASES); do \
	  case_dir=$$(dirname $$meta); \
	  $(TB_RUN) $$case_dir --dump $(TB_BUILD)/short/$$(basename $$case_dir) \
	    --wall $(TB_SHORT_WALL) || failed=$$((failed + 1)); \
	done; \
	echo "tb-short: $$failed of $(words $(TB_CASES)) cases failed"; test $$failed -eq 0

# =============================================================================
# Full-length runs, outside CI
# =============================================================================
# The fill case is given 32 data pages a row group, so the second dictionary of
# port 0 arrives together with the first of port 1 after its 1.6 ms of idle,
# and 85 % found values, so its six dictionaries stay within the table. Every
# receive clock is held at its offset without drift, which is the worst case.
TB_RATE_DUMPS   := $(TB_BUILD)/rate
TB_RATE_WALL    := 7200
TB_RATE_GEN     := $(PYTHON) tools/gen_cases.py rate --out $(TB_RATE_CASES)
TB_RATE_CORNERS := rate_long_p200_p200 rate_long_m200_p200 rate_long_m200_m200 rate_long_p200_m200
TB_RATE_COUNT   := 7

tb-rate:
	rm -rf $(TB_RATE_CASES) $(TB_RATE_DUMPS)
	$(TB_RATE_GEN) --only rate_dict4k rate_dict4k_mixed $(TB_RATE_CORNERS)
	$(TB_RATE_GEN) --only rate_fill75 --set groups=3 found=0.85 pages=32
	$(TB_RUN) --build-only --rate
	@failed=0; cases=0; for case_dir in $(TB_RATE_CASES)/*/; do \
	  cases=$$((cases + 1)); \
	  $(TB_RUN) $$case_dir --dump $(TB_RATE_DUMPS)/$$(basename $$case_dir) \
	    --wall $(TB_RATE_WALL) --rate --plusarg drift_ppm=0 || failed=$$((failed + 1)); \
	done; \
	echo "tb-rate: $$failed of $$cases cases failed"; \
	test $$cases -eq $(TB_RATE_COUNT) -a $$failed -eq 0

# =============================================================================
# Four-state run in Icarus
# =============================================================================
tb-icarus:
	$(TB_RUN) $(TB_SMOKE) --simulator icarus --dump $(TB_BUILD)/icarus/dump --wall 3600

# =============================================================================
# Synthesized netlist
# =============================================================================
# The netlist is written from the synthesis result of the flow, so the smoke
# test runs on exactly what is placed. Its folder is named by the synthesis key,
# so a netlist of other RTL is never taken for the current one.
TB_GATE_DIR     := $(TB_BUILD)/gate/$(SYNTH_KEY)
TB_GATE_NETLIST := $(TB_GATE_DIR)/hythe_top_gate.v

$(TB_GATE_NETLIST): $(SYNTH_JSON)
	mkdir -p $(TB_GATE_DIR)
	yosys -q -l $(TB_GATE_DIR)/netlist.log -p \
	  "read_json $<; write_verilog -noattr -norename $@.partial"
	mv $@.partial $@

tb-gate: $(TB_GATE_NETLIST)
	$(TB_RUN) $(TB_SMOKE) --simulator gate --gate-netlist $(TB_GATE_NETLIST) \
	  --dump $(TB_BUILD)/gate/dump --wall 7200

# =============================================================================
# Line coverage
# =============================================================================
coverage: tb-directed
	rm -rf $(TB_BUILD)/coverage
	@failed=0; for meta in $(TB_CASES); do \
	  case_dir=$$(dirname $$meta); \
	  $(TB_RUN) $$case_dir --coverage --dump $(TB_BUILD)/coverage/$$(basename $$case_dir) \
	    --wall 900 || failed=$$((failed + 1)); \
	done; \
	$(TB_RUN) --coverage-report $(TB_BUILD)/coverage --minimum $(COVERAGE_MIN) || failed=$$((failed + 1)); \
	test $$failed -eq 0
