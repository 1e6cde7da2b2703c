# -----------------------------------------------------------------------------
# ci.mk : continuous-integration target
# -----------------------------------------------------------------------------

CI_CHECKS := tables-check doc-check io-budget-check lint flow-pins flow-tools-check \
             test-model cases-check
CI_UNITS  := test-port test-engine test-core test-host test-counters tb-short tb-faults \
             synth mutants test-software virtual-ci test-virtual-frames \
             test-emulator-model test-pump test-emulator test-host-faults emulator-ci \
             emulator-loss reset-crossings
CI_IMAGE  := pack
CI_JOBS   ?= 6

.PHONY: ci-test ci-checks ci-units ci-image doc-check io-budget-check mutants

# =============================================================================
# Stages
# =============================================================================
# The unit testbenches, the top-level testbench, synthesis and the planted
# faults are independent, so they run side by side. Each writes under its own
# build folder, and every planted fault runs in a copy of the tree.
ci-checks:
	@set -e; for step in $(CI_CHECKS); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step; done

ci-units:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target $(CI_UNITS)

ci-image:
	@set -e; for step in $(CI_IMAGE); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step; done

ci-test:
	@start=$$(date +%s); set -e; \
	for stage in ci-checks ci-units ci-image; do \
	  echo "##### $$stage"; $(MAKE) --no-print-directory $$stage; \
	  echo "##### $$stage done at $$(( $$(date +%s) - start )) s"; \
	done; \
	steps=$$(echo $(CI_CHECKS) $(CI_UNITS) $(CI_IMAGE) | wc -w); \
	echo "ci: $$steps passed, 0 failed"

# =============================================================================
# Checks
# =============================================================================
doc-check:
	$(PYTHON) tools/doc_check.py --self-test

io-budget-check:
	$(PYTHON) tools/io_budget.py --check

# The planted faults run four at a time. The top-level fault builds a model
# of its own, which is the longest step of CI, so its C++ build gets four jobs.
MUTANT_JOBS ?= 4

mutants:
	TB_JOBS=4 $(PYTHON) tools/mutants.py run --jobs $(MUTANT_JOBS)
