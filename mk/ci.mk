# -----------------------------------------------------------------------------
# ci.mk : continuous-integration target
# -----------------------------------------------------------------------------

CI_STEPS := tables-check lint test-model cases-check test-port test-engine \
            test-core test-host tb-short synth pack mutants

.PHONY: ci-test mutants
ci-test:
	@set -e; for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step; \
	  echo "=== $$step done in $$(( $$(date +%s) - start )) s"; \
	done

mutants:
	$(PYTHON) tools/mutants.py run
