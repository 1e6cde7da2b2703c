# -----------------------------------------------------------------------------
# port.mk : RGMII port unit targets
# -----------------------------------------------------------------------------

PORT_BUILD := $(BUILD)/port
PORT_LIB   := rtl/lib/hy_sync2.sv rtl/lib/hy_reset_sync.sv rtl/lib/hy_sram_2clk.sv
PORT_IO    := rtl/lib/hy_io_delay.sv rtl/lib/hy_io_iddr.sv rtl/lib/hy_io_oddr.sv
PORT_UNIT  := $(sort $(wildcard rtl/port/*.sv))
PORT_RTL   := rtl/pkg/hythe_pkg.sv $(PORT_LIB) $(PORT_IO) $(PORT_UNIT)
PORT_TB    := tb/unit/port/tb_rgmii_port.sv
PORT_SIM   := $(PORT_BUILD)/sim/Vtb_rgmii_port

.PHONY: test-port lint-port ooc-port

# =============================================================================
# Unit testbench
# =============================================================================
lint-port:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET \
	  --top-module hy_rgmii_port $(PORT_RTL)

$(PORT_SIM): $(PORT_RTL) $(PORT_TB)
	mkdir -p $(PORT_BUILD)/sim
	verilator --binary --timing --assert --timescale 1ns/1fs -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_rgmii_port --Mdir $(PORT_BUILD)/sim -CFLAGS -O1 \
	  $(PORT_RTL) $(PORT_TB)

# Both clock offsets must pass. The last run spoils one expected byte and
# must fail, so a checker that stops comparing is caught.
test-port: lint-port $(PORT_SIM)
	for ppm in 200 -200; do \
	  timeout 60 $(PORT_SIM) +ppm=$$ppm > $(PORT_BUILD)/test_$$ppm.log 2>&1; \
	  status=$$?; tail -n 6 $(PORT_BUILD)/test_$$ppm.log; \
	  test $$status -eq 0 && grep -q '^TEST PASSED' $(PORT_BUILD)/test_$$ppm.log \
	    && ! grep -q '^ERROR' $(PORT_BUILD)/test_$$ppm.log || exit 1; \
	done
	timeout 60 $(PORT_SIM) +ppm=200 +wrong_expected > $(PORT_BUILD)/selfcheck.log 2>&1; \
	  status=$$?; grep -m 2 '^ERROR' $(PORT_BUILD)/selfcheck.log; \
	  test $$status -eq 0 && grep -q '^TEST FAILED' $(PORT_BUILD)/selfcheck.log \
	  && grep -q 'frame of 31 bytes not delivered' $(PORT_BUILD)/selfcheck.log

# =============================================================================
# Out-of-context timing
# =============================================================================
# The pins are not pads out of context, so the I/O cell wrappers are replaced
# by fabric models. Targets are a third above the real clocks.
PORT_OOC_RTL  := $(RTL_PKG) $(PORT_LIB) rtl/port/ooc/hy_io_cells_ooc.sv $(PORT_UNIT)
PORT_LINE_MHZ := 167
PORT_CORE_MHZ := 67
PORT_SEED     := 1

ooc-port:
	mkdir -p $(PORT_BUILD)/ooc
	printf '%s\n' $(PORT_OOC_RTL) > $(PORT_BUILD)/ooc/files.txt
	FLOW_TOP=hy_rgmii_port FLOW_OUTPUT=$(PORT_BUILD)/ooc FLOW_FILELIST=$(PORT_BUILD)/ooc/files.txt \
	  yosys -q -l $(PORT_BUILD)/ooc/synth.log -c flow/synth.tcl
	printf 'ctx.addClock("%s", %s)\n' clk_rx $(PORT_LINE_MHZ) clk_tx $(PORT_LINE_MHZ) \
	  clk_tx90 $(PORT_LINE_MHZ) clk_core $(PORT_CORE_MHZ) > $(PORT_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(PORT_BUILD)/ooc/hy_rgmii_port.json --pre-pack $(PORT_BUILD)/ooc/clocks.py \
	  --seed $(PORT_SEED) --threads 1 --report $(PORT_BUILD)/ooc/report.json \
	  -l $(PORT_BUILD)/ooc/pnr.log
	grep -A24 'Device utilisation' $(PORT_BUILD)/ooc/pnr.log | head -24
	grep -q 'DP16KD: *6/' $(PORT_BUILD)/ooc/pnr.log
	for clock in clk_rx clk_tx clk_core; do \
	  grep -E "Max frequency for clock +'$$clock'" $(PORT_BUILD)/ooc/pnr.log | tail -n 1 | \
	    awk '{ print; found = 1; if ($$(NF-5) + 0 < $$(NF-1) + 0) exit 1 } \
	         END { if (!found) exit 1 }' || exit 1; \
	done
