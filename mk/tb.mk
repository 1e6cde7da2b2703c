# -----------------------------------------------------------------------------
# tb.mk : top-level testbench targets
# -----------------------------------------------------------------------------

TB_BUILD       := $(BUILD)/tb
TB_RUN         := $(PYTHON) tools/run_case.py
TB_CASES       := $(sort $(wildcard tests/cases/*/meta.json))
TB_CASE_DIRS   := $(patsubst %/meta.json,%,$(TB_CASES))
TB_CASE_JOBS   ?= 8
TB_SHORT_WALL  := 300
TB_RATE_CASES  := $(TB_BUILD)/rate_cases
TB_SMOKE       := tests/cases/short_frames
COVERAGE_MIN   := 90

.PHONY: tb-build tb-build-none tb-short tb-rate tb-icarus tb-gate coverage tb-directed tb-lock

# =============================================================================
# Model builds
# =============================================================================
# A case runs on the model of its scenario group, or on the model without
# directed scenarios. The models of all cases are built side by side, because
# g++ compiles the largest file of each on one core.
tb-build:
	$(TB_RUN) --build-only $(TB_CASE_DIRS)

tb-build-none:
	$(TB_RUN) --build-only

tb-directed:
	$(PYTHON) tb/gen_directed.py --check

# =============================================================================
# Short runs
# =============================================================================
# Run every case folder side by side into one output folder, with a log and
# an exit status per case, then print the logs in case order and count the
# failures into the file failed_count. A case without a status counts as failed.
# Arguments: target name, output folder, run_case options.
define tb_cases
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(TB_CASE_DIRS) | xargs -P $(TB_CASE_JOBS) -n 1 sh -c \
	  'name=$${1##*/}; $(TB_RUN) $$1 --dump $(2)/$$name $(3) > $(2)/$$name.log 2>&1; \
	   echo $$? > $(2)/$$name.status' tb_case || true
	@failed=0; for case_dir in $(TB_CASE_DIRS); do \
	  name=$${case_dir##*/}; cat $(2)/$$name.log 2>/dev/null; \
	  status=$$(cat $(2)/$$name.status 2>/dev/null || echo none); \
	  if [ "$$status" != 0 ]; then \
	    failed=$$((failed + 1)); echo "$(1): $$name failed (exit $$status), log $(2)/$$name.log"; \
	  fi; \
	done; \
	echo $$failed > $(2)/failed_count; \
	echo "$(1): $$failed of $(words $(TB_CASE_DIRS)) cases failed"
endef

# The models are built before the cases start, so that no case waits on a
# build lock with its wall-clock limit running.
tb-short: tb-build tb-directed
	$(call tb_cases,tb-short,$(TB_BUILD)/short,--wall $(TB_SHORT_WALL))
	@test "$$(cat $(TB_BUILD)/short/failed_count)" = 0

# One case of duplicates split across the lanes, whose equal values wait on
# each other's bucket locks. The planted fault D002 is run against it. The
# case has no directed scenario, so it runs on the model without them, which
# builds in under a minute.
TB_LOCK_CASE := tests/cases/lane_split

tb-lock:
	$(TB_RUN) $(TB_LOCK_CASE) --dump $(TB_BUILD)/lock --wall $(TB_SHORT_WALL)

# =============================================================================
# Full-length runs, outside CI
# =============================================================================
# The fill case is given 32 data pages a row group, so the second dictionary of
# port 0 arrives together with the first of port 1 after its 1.6 ms of idle,
# and 85 % found values, so its six dictionaries stay within the table. Every
# receive clock is held at its offset without drift, which is the worst case.
# rate_error_only comes from tb/gen_directed.py, with every trace source but
# ERROR masked for ten snapshot periods of traffic.
TB_RATE_DUMPS   := $(TB_BUILD)/rate
TB_RATE_WALL    := 7200
TB_RATE_JOBS    ?= 4
TB_RATE_GEN     := $(PYTHON) tools/gen_cases.py rate --out $(TB_RATE_CASES)
TB_RATE_CORNERS := rate_long_p200_p200 rate_long_m200_p200 rate_long_m200_m200 rate_long_p200_m200
TB_RATE_COUNT   := 9

tb-rate:
	rm -rf $(TB_RATE_CASES) $(TB_RATE_DUMPS)
	$(TB_RATE_GEN) --only rate_dict4k rate_dict4k_mixed $(TB_RATE_CORNERS) rate_oldest
	$(TB_RATE_GEN) --only rate_fill75 --set groups=3 found=0.85 pages=32
	$(PYTHON) tb/gen_directed.py --rate-out $(TB_RATE_CASES)
	$(TB_RUN) --build-only --rate $(TB_RATE_CASES)/*/
	@mkdir -p $(TB_RATE_DUMPS)
	@ls -d $(TB_RATE_CASES)/*/ | xargs -P $(TB_RATE_JOBS) -n 1 sh -c \
	  'name=$$(basename $$1); $(TB_RUN) $$1 --dump $(TB_RATE_DUMPS)/$$name \
	     --wall $(TB_RATE_WALL) --rate --plusarg drift_ppm=0 > $(TB_RATE_DUMPS)/$$name.log 2>&1; \
	   echo $$? > $(TB_RATE_DUMPS)/$$name.status' tb_rate_case || true
	@failed=0; cases=0; for case_dir in $(TB_RATE_CASES)/*/; do \
	  cases=$$((cases + 1)); name=$$(basename $$case_dir); \
	  cat $(TB_RATE_DUMPS)/$$name.log 2>/dev/null; \
	  if [ "$$(cat $(TB_RATE_DUMPS)/$$name.status 2>/dev/null || echo none)" != 0 ]; then \
	    failed=$$((failed + 1)); fi; \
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
# The merged figure is reported even when a case fails.
coverage: tb-directed
	$(TB_RUN) --build-only --coverage $(TB_CASE_DIRS)
	$(call tb_cases,coverage,$(TB_BUILD)/coverage,--coverage --wall 900)
	@status=0; \
	$(TB_RUN) --coverage-report $(TB_BUILD)/coverage --minimum $(COVERAGE_MIN) || status=1; \
	test "$$(cat $(TB_BUILD)/coverage/failed_count)" = 0 -a $$status = 0
