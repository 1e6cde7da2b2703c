# -----------------------------------------------------------------------------
# release.mk : full-size release runs and their summary
# -----------------------------------------------------------------------------

RELEASE_DIR     := $(BUILD)/release
RELEASE_JOBS    ?= 10
RELEASE_DIRTY   ?=
RELEASE_PARTS   := synth $(addprefix pnr-seed,$(FLOW_SEEDS)) bitstream picture \
                   tb-rate coverage tb-gate tb-icarus model virtual-run host-rate
RELEASE_SUMMARY := $(PYTHON) tools/release_summary.py

# A dry run (make -n release) still enters every part, one at a time, so that
# the make of each part prints its commands, and echoes the other commands of
# the part.
RELEASE_DRY     := $(findstring n,$(firstword -$(MAKEFLAGS)))
RELEASE_RUN     := $(if $(RELEASE_DRY),echo)

.PHONY: release release-parts $(addprefix release-,$(RELEASE_PARTS))

# =============================================================================
# Canned recipes
# =============================================================================
# Run one part with its output in its own log, ended by a status line. A part
# never fails here, so that the other parts still run, and the summary judges
# every part from its log. Arguments: part name, shell command.
ifeq ($(RELEASE_DRY),)
define release_part
	+@mkdir -p $(RELEASE_DIR)/parts; \
	log=$(RELEASE_DIR)/parts/$(1).log; start=$$(date +%s); status=0; \
	( $(2) ) > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "release part $(1): exit $$status after $$seconds s" | tee -a $$log
endef
else
define release_part
	+@echo "== release part $(1)"; ( $(2) )
endef
endif

# A part that needs the output of another runs only if that one passed, so
# that a failed synthesis is not started again by every later part.
release_needs = $(RELEASE_RUN) grep -q '^release part $(1): exit 0 after' $(RELEASE_DIR)/parts/$(1).log \
                || { echo "release: $(1) did not pass, so this part was not run"; exit 1; }

# =============================================================================
# Keyed outputs of the committed seed
# =============================================================================
$(PNR_DIR)/hythe.bit: $(PNR_DIR)/pnr.log
	ecppack --compress $(PNR_DIR)/hythe.config $@.partial
	mv $@.partial $@

$(PNR_DIR)/placement.png: $(PNR_DIR)/pnr.log tools/placement_picture.py
	$(PYTHON) tools/placement_picture.py $(PNR_DIR)/routed.json $@.partial
	mv $@.partial $@

# =============================================================================
# Parts
# =============================================================================
release_synth     = $(MAKE) --no-print-directory synth

# Every seed is routed and reported, and a seed that misses timing still
# passes its part (timing_report exit 1). The summary judges the timing.
release_pnr       = $(call release_needs,synth) \
                    && $(MAKE) --no-print-directory $(call pnr_dir,$(1))/pnr.log \
                    && $(RELEASE_RUN) ln -sfn $(abspath $(call pnr_dir,$(1))) $(RELEASE_DIR)/seed$(1) \
                    && { $(RELEASE_RUN) $(PYTHON) tools/timing_report.py $(RELEASE_DIR)/seed$(1)/pnr.log \
                         --nets $(RELEASE_DIR)/seed$(1)/report.json $(addprefix --expect ,$(FLOW_CLOCKS)) \
                         --output $(RELEASE_DIR)/seed$(1)/timing.txt || test $$? = 1; }
$(foreach seed,$(FLOW_SEEDS),$(eval release_pnr-seed$(seed) = $$(call release_pnr,$(seed))))

release_bitstream = $(call release_needs,pnr-seed$(FLOW_SEED)) \
                    && $(MAKE) --no-print-directory $(PNR_DIR)/hythe.bit \
                    && echo "bitstream $(PNR_DIR)/hythe.bit, $$($(RELEASE_RUN) stat -c %s $(PNR_DIR)/hythe.bit) bytes"

release_picture   = $(call release_needs,pnr-seed$(FLOW_SEED)) \
                    && $(MAKE) --no-print-directory $(PNR_DIR)/placement.png \
                    && echo "picture $(PNR_DIR)/placement.png, $$($(RELEASE_RUN) stat -c %s $(PNR_DIR)/placement.png) bytes"

# The rate summaries are copied even when a case fails, for the table.
release_tb-rate   = status=0; $(MAKE) --no-print-directory tb-rate || status=$$?; \
                    $(RELEASE_RUN) mkdir -p $(RELEASE_DIR)/rate; \
                    for dump in $(TB_RATE_DUMPS)/*/; do \
                      test ! -f $$dump/summary.json \
                      || $(RELEASE_RUN) cp $$dump/summary.json $(RELEASE_DIR)/rate/$$(basename $$dump).json; \
                    done; exit $$status

release_coverage  = $(MAKE) --no-print-directory coverage
release_tb-gate   = $(call release_needs,synth) && $(MAKE) --no-print-directory tb-gate
release_tb-icarus = $(MAKE) --no-print-directory tb-icarus
release_model     = $(MAKE) --no-print-directory model

# The report is copied even when a check fails, as the rate summaries are.
release_virtual-run = status=0; $(MAKE) --no-print-directory virtual-run || status=$$?; \
                      $(RELEASE_RUN) mkdir -p $(RELEASE_DIR)/virtual-run; \
                      for file in $(VIRTUAL_RUN)/report/report.*; do \
                        test ! -f $$file || $(RELEASE_RUN) cp $$file $(RELEASE_DIR)/virtual-run/; \
                      done; exit $$status

# The host-rate runs judge wall-clock rates, so they wait for the simulation
# parts, which load every core, and share the machine only with routing.
release_host-rate = $(MAKE) --no-print-directory host-rate

$(addprefix release-,$(RELEASE_PARTS)): release-%:
	$(call release_part,$*,$(release_$*))

$(addprefix release-pnr-seed,$(FLOW_SEEDS)) release-tb-gate: release-synth
release-bitstream release-picture: release-pnr-seed$(FLOW_SEED)
release-host-rate: release-tb-rate release-coverage release-tb-gate release-tb-icarus \
                   release-model release-virtual-run

release-parts: $(addprefix release-,$(RELEASE_PARTS))

# =============================================================================
# Release
# =============================================================================
# The release folder is emptied, while the keyed flow outputs are kept, so a
# rerun on the same sources routes nothing again. The state is taken before
# and after the parts, and a change of either fails the summary.
release:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	$(RELEASE_SUMMARY) start --release $(RELEASE_DIR) --seeds $(FLOW_SEEDS) \
	  $(addprefix --clock ,$(FLOW_CLOCKS)) --coverage-minimum $(COVERAGE_MIN) \
	  --pnr-flags '$(FLOW_PNR_FLAGS)' $(if $(RELEASE_DIRTY),--dirty-override 'RELEASE_DIRTY=$(RELEASE_DIRTY)')
	$(MAKE) --no-print-directory -j$(if $(RELEASE_DRY),1,$(RELEASE_JOBS)) release-parts
	$(RELEASE_SUMMARY) finish --release $(RELEASE_DIR)
	$(RELEASE_SUMMARY) summary --release $(RELEASE_DIR)
