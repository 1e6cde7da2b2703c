# -----------------------------------------------------------------------------
# virtual.mk : virtual board and its end-to-end runs
# -----------------------------------------------------------------------------

VIRTUAL_DIR   := $(BUILD)/virtual
VIRTUAL_BOARD := $(PYTHON) tools/virtual_board.py
COLUMN_GEN    := $(VENV)/bin/python tools/gen_columns.py
BOARD         ?=
PPM0          ?= 0
PPM1          ?= 0

# The model runs at about 900 core clocks a second, so one row group whose
# values share a bucket keeps its reply back for minutes of wall time. The
# pump's page deadline is set to the same figure for that reason. The model's
# request sockets keep the system's default buffer of about 52 full
# datagrams, so the window stays at 32 there.
VIRTUAL_TIMEOUT := 1200
VIRTUAL_WAIT    := --timeout $(VIRTUAL_TIMEOUT) --deadline $(VIRTUAL_TIMEOUT) --window 32

.PHONY: virtual-board virtual-ci virtual-run test-virtual-frames

# =============================================================================
# Interactive board
# =============================================================================
virtual-board: tb-build-none
	@test -n "$(BOARD)" || { echo "virtual-board: give the board file as BOARD=FILE"; exit 2; }
	$(VIRTUAL_BOARD) serve --board $(BOARD) --ppm0 $(PPM0) --ppm1 $(PPM1) \
	  --dump $(VIRTUAL_DIR)/board

# =============================================================================
# One short column end to end (CI)
# =============================================================================
# The column generator needs pyarrow, so it runs in the host environment.
# Every port address of the board file differs from its reset value, so a
# bring-up that leaves one unwritten loses that port's replies. The second
# run finds the table of the first and must clear it by its start sequence.
VIRTUAL_CI := $(VIRTUAL_DIR)/ci

virtual-ci: tb-build-none software-install
	rm -rf $(VIRTUAL_CI) && mkdir -p $(VIRTUAL_CI)
	$(VIRTUAL_BOARD) board-file --out $(VIRTUAL_CI)/board.json
	$(COLUMN_GEN) short --out $(VIRTUAL_CI)/column.parquet
	@start=$$(date +%s); \
	$(VIRTUAL_BOARD) serve --board $(VIRTUAL_CI)/board.json --dump $(VIRTUAL_CI)/board \
	  --then '$(HYTHE) bringup --board $(VIRTUAL_CI)/board.json' \
	  --then '$(HYTHE) run $(VIRTUAL_CI)/column.parquet --board $(VIRTUAL_CI)/board.json $(VIRTUAL_WAIT) --out $(VIRTUAL_CI)/run1' \
	  --then '$(HYTHE) run $(VIRTUAL_CI)/column.parquet --board $(VIRTUAL_CI)/board.json $(VIRTUAL_WAIT) --out $(VIRTUAL_CI)/run2' \
	  --then '$(HYTHE) report $(VIRTUAL_CI)/run2' \
	&& $(VIRTUAL_BOARD) check-runs $(VIRTUAL_CI)/run1 $(VIRTUAL_CI)/run2 \
	&& echo "virtual-ci: passed in $$(( $$(date +%s) - start )) s"

# =============================================================================
# Release column, outside CI
# =============================================================================
# The column fills the table, so hythe run ends with status 3, and the
# row groups past the fill must return TABLE_FULL.
VIRTUAL_RUN := $(VIRTUAL_DIR)/run

virtual-run: tb-build-none software-install
	rm -rf $(VIRTUAL_RUN) && mkdir -p $(VIRTUAL_RUN)
	$(VIRTUAL_BOARD) board-file --out $(VIRTUAL_RUN)/board.json
	$(COLUMN_GEN) virtual-run --out $(VIRTUAL_RUN)/column.parquet
	@start=$$(date +%s); \
	$(VIRTUAL_BOARD) serve --board $(VIRTUAL_RUN)/board.json --dump $(VIRTUAL_RUN)/board \
	  --then '$(HYTHE) bringup --board $(VIRTUAL_RUN)/board.json' \
	  --then '$(HYTHE) run $(VIRTUAL_RUN)/column.parquet --board $(VIRTUAL_RUN)/board.json $(VIRTUAL_WAIT) --out $(VIRTUAL_RUN)/run1; test $$? = 3' \
	  --then '$(HYTHE) run $(VIRTUAL_RUN)/column.parquet --board $(VIRTUAL_RUN)/board.json $(VIRTUAL_WAIT) --out $(VIRTUAL_RUN)/run2; test $$? = 3' \
	  --then '$(HYTHE) report $(VIRTUAL_RUN)/run2 --out $(VIRTUAL_RUN)/report' \
	&& $(VIRTUAL_BOARD) check-runs $(VIRTUAL_RUN)/run1 $(VIRTUAL_RUN)/run2 \
	     --allow-status TABLE_FULL --expect-status TABLE_FULL \
	&& echo "virtual-run: passed in $$(( $$(date +%s) - start )) s" \
	&& echo "virtual-run: report in $(VIRTUAL_RUN)/report/report.txt"

# =============================================================================
# NIC checks of the virtual board (CI)
# =============================================================================
# The socket code is linked as the testbench links it, without Verilator. The
# second run expects the frame with a flipped FCS bit to be delivered and must
# fail on it, so a harness that stops comparing is caught.
VIRTUAL_FRAMES     := $(VIRTUAL_DIR)/frames
VIRTUAL_FRAMES_SRC := tb/unit/virtual_board/tb_virtual_frames.c tb/top/virtual_board_dpi.c
VIRTUAL_FRAMES_BIN := $(VIRTUAL_FRAMES)/tb_virtual_frames

$(VIRTUAL_FRAMES_BIN): $(VIRTUAL_FRAMES_SRC) mk/virtual.mk
	mkdir -p $(VIRTUAL_FRAMES)
	$(CC) -std=gnu11 -O2 -Wall -Wextra -o $@ $(VIRTUAL_FRAMES_SRC)

test-virtual-frames: $(VIRTUAL_FRAMES_BIN)
	timeout 30 $< $(VIRTUAL_FRAMES)/virtual_board.json > $(VIRTUAL_FRAMES)/test.log 2>&1; \
	  status=$$?; cat $(VIRTUAL_FRAMES)/test.log; \
	  test $$status -eq 0 && grep -q '^PASS tb_virtual_frames' $(VIRTUAL_FRAMES)/test.log \
	  && ! grep -q '^FAIL' $(VIRTUAL_FRAMES)/test.log
	timeout 30 $< $(VIRTUAL_FRAMES)/selfcheck.json --wrong-expected \
	  > $(VIRTUAL_FRAMES)/selfcheck.log 2>&1; \
	  status=$$?; grep '^FAIL' $(VIRTUAL_FRAMES)/selfcheck.log | head -n 2 | sed 's/^/expected failure: /'; \
	  test $$status -eq 1 \
	  && grep -q '^FAIL fcs_bit_flipped: not sent, .* fcs check, expected delivered' \
	       $(VIRTUAL_FRAMES)/selfcheck.log \
	  && ! grep -q '^PASS' $(VIRTUAL_FRAMES)/selfcheck.log
