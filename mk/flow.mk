# -----------------------------------------------------------------------------
# flow.mk : lint, synthesis, packing, place and route
# -----------------------------------------------------------------------------

FLOW_BUILD     := $(BUILD)/flow
FLOW_TOP       := hythe_top
FLOW_LPF       := constraints/hythe.lpf
FLOW_DEVICE    := --85k --package CABGA554 --speed 7
FLOW_SEED      := $(shell cat flow/seed)
FLOW_SEEDS     := $(FLOW_SEED) 11 23 37
FLOW_PNR_FLAGS := --placer static --detailed-timing-report
FLOW_CLOCKS    := clk_core=50 clk_sram=100 clk_tx=125 clk_usb=100 \
                  rgmii0_rxc=125.025 rgmii1_rxc=125.025

# Files named in FLOW_STANDINS replace the RTL file of the same name, or are
# added when there is none, so the flow can run before every unit exists.
FLOW_STANDINS  ?=
FLOW_RTL       := $(filter-out $(addprefix %/,$(notdir $(FLOW_STANDINS))),$(RTL_ALL)) \
                  $(FLOW_STANDINS)

# Stage outputs live in folders named by a hash of their inputs' contents,
# so an edit rebuilds the stage and a touch does not.
flow_utilization = grep -E '^Info:[[:space:]]+[A-Za-z0-9_]+:[[:space:]]+[0-9]+/' $(1) | grep -v ' 0/'
flow_hash       = $(shell (sha256sum $(1) && echo '$(2)') | sha256sum | cut -c1-12)
FLOW_YOSYS     := $(shell yosys -V 2>/dev/null)
FLOW_NEXTPNR   := $(shell nextpnr-ecp5 --version 2>&1 | head -n 1)

.PHONY: lint synth pack pnr seeds ooc flow-pins flow-tools-check reset-crossings \
        reset-crossings-cases

# =============================================================================
# Lint
# =============================================================================
lint:
	verilator --lint-only -Wall --timing --no-sched-zero-delay \
	  --top-module $(FLOW_TOP) flow/lint_waivers.vlt $(FLOW_RTL)

# =============================================================================
# Pins
# =============================================================================
flow-pins:
	$(PYTHON) tools/gen_pins.py --check

# =============================================================================
# Synthesis
# =============================================================================
SYNTH_KEY      := $(call flow_hash,$(FLOW_RTL) flow/synth.tcl flow/dp16kd_declaration.tcl,$(FLOW_YOSYS) $(FLOW_TOP))
SYNTH_DIR      := $(FLOW_BUILD)/synth/$(SYNTH_KEY)
SYNTH_JSON     := $(SYNTH_DIR)/$(FLOW_TOP).json

$(SYNTH_JSON):
	rm -rf $(SYNTH_DIR).partial && mkdir -p $(SYNTH_DIR).partial
	printf '%s\n' $(FLOW_RTL) > $(SYNTH_DIR).partial/files.txt
	FLOW_TOP=$(FLOW_TOP) FLOW_OUTPUT=$(SYNTH_DIR).partial \
	  FLOW_FILELIST=$(SYNTH_DIR).partial/files.txt \
	  yosys -q -l $(SYNTH_DIR).partial/synth.log -c flow/synth.tcl
	rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).partial $(SYNTH_DIR)

synth: $(SYNTH_JSON)
	@echo "netlist $(SYNTH_JSON)"
	@sed -n '/=== $(FLOW_TOP) ===/,$$p' $(SYNTH_DIR)/utilization.txt | grep -E '^ +[0-9]+ +[A-Z$$]'

# =============================================================================
# Packing
# =============================================================================
PACK_KEY       := $(call flow_hash,$(FLOW_LPF),$(SYNTH_KEY) $(FLOW_NEXTPNR))
PACK_LOG       := $(FLOW_BUILD)/pack/$(SYNTH_KEY)-$(PACK_KEY)/pack.log

$(PACK_LOG): $(SYNTH_JSON)
	$(PYTHON) tools/gen_pins.py --check --no-doc --netlist $(SYNTH_JSON) --top $(FLOW_TOP)
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(SYNTH_JSON) --lpf $(FLOW_LPF) --pack-only \
	  -l $@.partial > $(dir $@)console.txt 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

pack: $(PACK_LOG)
	@$(call flow_utilization,$(PACK_LOG))

# =============================================================================
# Place and route
# =============================================================================
# One folder per seed, keyed by the netlist, constraints, floorplan, flow
# settings and tool version. A routed run that fails timing keeps its folder
# and its exit status, so the report and the seed table can still read it.
pnr_key         = $(call flow_hash,$(FLOW_LPF) flow/floorplan.py,$(SYNTH_KEY) $(FLOW_NEXTPNR) $(FLOW_PNR_FLAGS) $(1))
pnr_dir         = $(FLOW_BUILD)/pnr/$(SYNTH_KEY)-$(call pnr_key,$(1))-seed$(1)

define pnr_rules
$(call pnr_dir,$(1))/pnr.log: $(SYNTH_JSON)
	$(PYTHON) tools/gen_pins.py --check --no-doc --netlist $(SYNTH_JSON) --top $(FLOW_TOP)
	rm -rf $(call pnr_dir,$(1)).partial && mkdir -p $(call pnr_dir,$(1)).partial
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(SYNTH_JSON) --lpf $(FLOW_LPF) \
	  --pre-place flow/floorplan.py $(FLOW_PNR_FLAGS) --seed $(1) --threads 1 \
	  --write $(call pnr_dir,$(1)).partial/routed.json \
	  --textcfg $(call pnr_dir,$(1)).partial/hythe.config \
	  --report $(call pnr_dir,$(1)).partial/report.json \
	  -l $(call pnr_dir,$(1)).partial/pnr.log > $(call pnr_dir,$(1)).partial/console.txt 2>&1; \
	  echo $$$$? > $(call pnr_dir,$(1)).partial/exit_status
	rm -rf $(call pnr_dir,$(1)) && mv $(call pnr_dir,$(1)).partial $(call pnr_dir,$(1))
endef
$(foreach seed,$(FLOW_SEEDS),$(eval $(call pnr_rules,$(seed))))

PNR_DIR        := $(call pnr_dir,$(FLOW_SEED))
SEED_LOGS      := $(foreach seed,$(FLOW_SEEDS),$(seed)=$(call pnr_dir,$(seed))/pnr.log)

# The bitstream and the picture are made even when timing fails, for
# inspection, and the target then fails on the timing report.
pnr: $(PNR_DIR)/pnr.log
	@$(call flow_utilization,$(PNR_DIR)/pnr.log)
	@echo "nextpnr exit status $$(cat $(PNR_DIR)/exit_status), results in $(PNR_DIR)"
	ecppack --compress $(PNR_DIR)/hythe.config $(PNR_DIR)/hythe.bit
	$(PYTHON) tools/placement_picture.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png
	$(PYTHON) tools/timing_report.py $(PNR_DIR)/pnr.log --nets $(PNR_DIR)/report.json \
	  $(addprefix --expect ,$(FLOW_CLOCKS)) --output $(PNR_DIR)/timing.txt
	test "$$(cat $(PNR_DIR)/exit_status)" = 0

# Every seed is routed even when one fails timing, and the table shows all
# four. The target fails unless the committed seed meets every clock.
seeds: $(foreach log,$(SEED_LOGS),$(lastword $(subst =, ,$(log))))
	$(PYTHON) tools/timing_report.py --compare $(SEED_LOGS) \
	  $(addprefix --expect ,$(FLOW_CLOCKS))

# =============================================================================
# Out-of-context runs
# =============================================================================
# make ooc UNIT=hy_insertion_engine FREQ=50
OOC_KEY        := $(call flow_hash,$(FLOW_RTL) flow/synth.tcl flow/dp16kd_declaration.tcl,$(FLOW_YOSYS) $(UNIT) $(FREQ) $(FLOW_NEXTPNR))
OOC_DIR        := $(FLOW_BUILD)/ooc/$(UNIT)-$(FREQ)-$(OOC_KEY)

ifneq ($(filter ooc,$(MAKECMDGOALS)),)
ifeq ($(and $(UNIT),$(FREQ)),)
$(error usage: make ooc UNIT=<module> FREQ=<MHz>)
endif
endif

$(OOC_DIR)/pnr.log:
	rm -rf $(OOC_DIR).partial && mkdir -p $(OOC_DIR).partial
	printf '%s\n' $(FLOW_RTL) > $(OOC_DIR).partial/files.txt
	FLOW_TOP=$(UNIT) FLOW_OUTPUT=$(OOC_DIR).partial FLOW_FILELIST=$(OOC_DIR).partial/files.txt \
	  yosys -q -l $(OOC_DIR).partial/synth.log -c flow/synth.tcl
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(OOC_DIR).partial/$(UNIT).json --out-of-context \
	  --freq $(FREQ) --placer static --seed $(FLOW_SEED) --threads 1 \
	  --report $(OOC_DIR).partial/report.json -l $(OOC_DIR).partial/pnr.log \
	  > $(OOC_DIR).partial/console.txt 2>&1; echo $$? > $(OOC_DIR).partial/exit_status
	rm -rf $(OOC_DIR) && mv $(OOC_DIR).partial $(OOC_DIR)

ooc: $(OOC_DIR)/pnr.log
	@$(call flow_utilization,$(OOC_DIR)/pnr.log)
	$(PYTHON) tools/timing_report.py $(OOC_DIR)/pnr.log --output $(OOC_DIR)/timing.txt
	test "$$(cat $(OOC_DIR)/exit_status)" = 0

# =============================================================================
# Flow tool checks
# =============================================================================
# Each tool must accept its good case and reject every bad case in
# tests/cases/flow. Each release case is the good release folder with the
# files of the case put over it, and the paths in its removed.txt deleted.
# The summary must reject every bad_ case with exactly the one failure named
# in its expected.txt, and accept the others, and a run on a changed tree
# must not be called a release.
FLOW_CASES     := tests/cases/flow
RELEASE_CASES  := tests/cases/release
RELEASE_CHECK  := $(BUILD)/release-check

flow-tools-check:
	$(PYTHON) tools/gen_pins.py --check
	$(PYTHON) tools/timing_report.py $(FLOW_CASES)/good_nextpnr.txt --expect clk_core=50 \
	  --nets $(FLOW_CASES)/good_nets.json
	@for plan in $(FLOW_CASES)/pins_*.txt; do \
	  if $(PYTHON) tools/gen_pins.py --plan $$plan --lpf /dev/null --no-doc > /dev/null 2>&1; then \
	    echo "FAIL: gen_pins accepted $$plan"; exit 1; \
	  else echo "ok: gen_pins rejects $$plan"; fi; \
	done
	@for log in $(FLOW_CASES)/nextpnr_*.txt; do \
	  if $(PYTHON) tools/timing_report.py $$log --expect clk_core=50 > /dev/null 2>&1; then \
	    echo "FAIL: timing_report accepted $$log"; exit 1; \
	  else echo "ok: timing_report rejects $$log"; fi; \
	done
	@for nets in $(FLOW_CASES)/nets_*.json; do \
	  if $(PYTHON) tools/timing_report.py $(FLOW_CASES)/good_nextpnr.txt --nets $$nets > /dev/null 2>&1; then \
	    echo "FAIL: timing_report accepted $$nets"; exit 1; \
	  else echo "ok: timing_report rejects $$nets"; fi; \
	done
	@for held in $(FLOW_CASES)/held_*.txt; do \
	  if $(PYTHON) tools/timing_report.py $(FLOW_CASES)/good_nextpnr.txt --nets $(FLOW_CASES)/good_nets.json \
	      --held $$held > /dev/null 2>&1; then \
	    echo "FAIL: timing_report accepted $$held"; exit 1; \
	  else echo "ok: timing_report rejects $$held"; fi; \
	done
	@if $(PYTHON) tools/placement_picture.py $(FLOW_CASES)/placed_unplaced.json /dev/null > /dev/null 2>&1; then \
	  echo "FAIL: placement_picture accepted an unplaced netlist"; exit 1; \
	else echo "ok: placement_picture rejects an unplaced netlist"; fi
	@rm -rf $(RELEASE_CHECK) && mkdir -p $(RELEASE_CHECK)
	@for case_dir in $(RELEASE_CASES)/*/; do \
	  name=$$(basename $$case_dir); copy=$(RELEASE_CHECK)/$$name; \
	  cp -r $(RELEASE_CASES)/good $$copy && cp -r $$case_dir. $$copy/ || exit 1; \
	  if [ -f $$copy/removed.txt ]; then (cd $$copy && grep -v '^#' removed.txt | xargs rm -f); fi; \
	  if $(PYTHON) tools/release_summary.py summary --release $$copy > $$copy.log 2>&1; then \
	    case $$name in \
	      bad_*) echo "FAIL: release_summary accepted $$name, see $$copy.log"; exit 1;; \
	      dirty_*) grep -q 'not a release' $$copy/summary.md \
	        || { echo "FAIL: release_summary called $$name a release"; exit 1; };; \
	    esac; echo "ok: release_summary accepts $$name"; \
	  else \
	    case $$name in \
	      bad_*) grep -qF -- "- FAIL: $$(grep -v '^#' $$case_dir/expected.txt)" $$copy.log \
	          && grep -q '^release_summary: fail, 1 failures' $$copy.log \
	          || { echo "FAIL: release_summary rejected $$name for another reason, see $$copy.log"; exit 1; }; \
	        echo "ok: release_summary rejects $$name";; \
	      *) echo "FAIL: release_summary rejected $$name, see $$copy.log"; exit 1;; \
	    esac; \
	  fi; \
	done

# =============================================================================
# Reset-domain crossings
# =============================================================================
# The check must first accept every case of tests/cases/reset_crossing whose
# expected.txt says pass, and reject the others with the line given there. A
# case holds a design.sv, read with the reset synchronizer cell, or a
# netlist.json, and may hold its own waivers.txt. A case that expects
# "yosys fails" must not get past the reader.
RDC_CASES      := tests/cases/reset_crossing
RDC_CELLS      := rtl/lib/hy_reset_sync.sv
RDC_CHECK      := $(BUILD)/reset-crossings-check
RDC_KEY        := $(call flow_hash,$(FLOW_RTL) flow/reset_crossings.tcl flow/dp16kd_declaration.tcl,$(FLOW_YOSYS) $(FLOW_TOP))
RDC_DIR        := $(FLOW_BUILD)/reset-crossings/$(RDC_KEY)
RDC_JSON       := $(RDC_DIR)/$(FLOW_TOP).json

$(RDC_JSON):
	rm -rf $(RDC_DIR).partial && mkdir -p $(RDC_DIR).partial
	printf '%s\n' $(FLOW_RTL) > $(RDC_DIR).partial/files.txt
	FLOW_TOP=$(FLOW_TOP) FLOW_OUTPUT=$(RDC_DIR).partial \
	  FLOW_FILELIST=$(RDC_DIR).partial/files.txt \
	  yosys -q -l $(RDC_DIR).partial/yosys.log -c flow/reset_crossings.tcl
	rm -rf $(RDC_DIR) && mv $(RDC_DIR).partial $(RDC_DIR)

reset-crossings-cases:
	@rm -rf $(RDC_CHECK) && mkdir -p $(RDC_CHECK)
	@test -n "$$(ls -d $(RDC_CASES)/*/ 2>/dev/null)" || { echo "FAIL: no cases in $(RDC_CASES)"; exit 1; }
	@for case_dir in $(RDC_CASES)/*/; do \
	  case_dir=$${case_dir%/}; name=$$(basename $$case_dir); out=$(RDC_CHECK)/$$name; \
	  mkdir -p $$out; \
	  expected=$$(grep -v '^#' $$case_dir/expected.txt) \
	    || { echo "FAIL: $$name has no expected line"; exit 1; }; \
	  netlist=$$case_dir/netlist.json; \
	  if [ ! -f $$netlist ]; then \
	    printf '%s\n' $(RDC_CELLS) $$case_dir/design.sv > $$out/files.txt; \
	    if ! FLOW_TOP=crossing_case FLOW_OUTPUT=$$out FLOW_FILELIST=$$out/files.txt \
	        yosys -q -l $$out/yosys.log -c flow/reset_crossings.tcl > /dev/null 2>&1; then \
	      [ "$$expected" = "yosys fails" ] \
	        || { echo "FAIL: yosys failed on $$name, see $$out/yosys.log"; exit 1; }; \
	      echo "ok: yosys rejects $$name"; continue; \
	    fi; \
	    netlist=$$out/crossing_case.json; \
	  fi; \
	  [ "$$expected" != "yosys fails" ] || { echo "FAIL: yosys accepted $$name"; exit 1; }; \
	  waivers=; if [ -f $$case_dir/waivers.txt ]; then waivers="--waivers $$case_dir/waivers.txt"; fi; \
	  if $(PYTHON) tools/reset_crossings.py $$netlist --top crossing_case $$waivers \
	      > $$out/report.txt 2>&1; then \
	    [ "$$expected" = pass ] \
	      || { echo "FAIL: reset_crossings accepted $$name, see $$out/report.txt"; exit 1; }; \
	    echo "ok: reset_crossings accepts $$name"; \
	  else \
	    [ "$$expected" != pass ] && grep -qF -- "$$expected" $$out/report.txt \
	      || { echo "FAIL: reset_crossings rejected $$name for another reason, see $$out/report.txt"; exit 1; }; \
	    echo "ok: reset_crossings rejects $$name"; \
	  fi; \
	done

reset-crossings: reset-crossings-cases $(RDC_JSON)
	$(PYTHON) tools/reset_crossings.py $(RDC_JSON) --top $(FLOW_TOP) \
	  --waivers flow/reset_crossings.txt --output $(RDC_DIR)/report.txt
