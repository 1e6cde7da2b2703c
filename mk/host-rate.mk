# -----------------------------------------------------------------------------
# host-rate.mk : host runs at line rate on the emulator
# -----------------------------------------------------------------------------

HOST_RATE     := $(BUILD)/host-rate
HOST_RATE_RUN  = HYTHE=$(abspath $(HYTHE)) $(PYTHON) tools/host_rate.py
HOST_RATE_GEN  = $(VENV)/bin/python tools/gen_columns.py

# Options passed on to the emulator, such as --nap-us=50; none by default
HOST_RATE_EMULATOR ?=

.PHONY: host-rate

# =============================================================================
# Three runs and the memory bound
# =============================================================================
# The runs go one after another, because each takes the pump and the emulator
# at full rate. Run a is two seconds of the mixed column at line rate, run b
# the dictionary-only stream, the worst trace rate, and run c the column of
# run a a tenth as long, whose peak memory bounds that of run a. Every run is
# judged even when one before it failed.
host-rate: $(EMULATOR_BIN) software-install
	rm -rf $(HOST_RATE) && mkdir -p $(HOST_RATE)/a $(HOST_RATE)/b $(HOST_RATE)/c
	@start=$$(date +%s); failed=0; \
	$(HOST_RATE_GEN) host-rate --out $(HOST_RATE)/a/column.parquet \
	  && $(HOST_RATE_GEN) host-rate-dictionary --out $(HOST_RATE)/b/stream.hps \
	  && $(HOST_RATE_GEN) host-rate --scale 0.1 --out $(HOST_RATE)/c/column.parquet \
	  || { echo "host-rate: inputs: FAIL"; exit 1; }; \
	for run in a:column.parquet:2 b:stream.hps:2 c:column.parquet:0; do \
	  IFS=: read -r name input least <<< "$$run"; \
	  $(HOST_RATE_RUN) run --name $$name --input $(HOST_RATE)/$$name/$$input \
	    --out $(HOST_RATE)/$$name --emulator $(EMULATOR_BIN) --seconds-least $$least \
	    $(addprefix --emulator-option=,$(HOST_RATE_EMULATOR)) \
	    || failed=$$((failed + 1)); \
	done; \
	$(HOST_RATE_RUN) memory --large $(HOST_RATE)/a --small $(HOST_RATE)/c || failed=$$((failed + 1)); \
	echo "host-rate: $$failed of 4 judgements failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed = 0
