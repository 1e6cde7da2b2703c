# -----------------------------------------------------------------------------
# host.mk : host bridge, trace and SRAM controller targets
# -----------------------------------------------------------------------------

HOST_BUILD := $(BUILD)/host
HOST_RTL   := $(RTL_PKG) rtl/lib/hy_sync2.sv rtl/lib/hy_reset_sync.sv rtl/lib/hy_reset_handshake.sv \
              rtl/lib/hy_sram_2clk.sv $(sort $(wildcard rtl/lib/hy_io_*.sv)) \
              rtl/lib/hy_keep_reg_preset.sv \
              rtl/lib/hy_async_fifo.sv rtl/lib/hy_skid_buffer.sv $(sort $(wildcard rtl/host/*.sv))
HOST_TB    := tb/unit/host/tb_host_bridge_model.sv tb/unit/host/tb_host_sram_model.sv \
              tb/unit/host/tb_host.sv
HOST_SEED  := 1
HOST_WAIVE := -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET

.PHONY: test-host lint-host ooc-host

# =============================================================================
# Unit testbench
# =============================================================================
lint-host:
	verilator --lint-only -Wall $(HOST_WAIVE) --top-module hy_host $(HOST_RTL)

$(HOST_BUILD)/sim/Vtb_host: $(HOST_RTL) $(HOST_TB) $(wildcard tb/unit/host/*.svh) mk/host.mk
	mkdir -p $(HOST_BUILD)/sim
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --assert --timescale 1ns/1ps --top-module tb_host --Mdir $(HOST_BUILD)/sim -Itb/unit/host \
	  -CFLAGS -O1 $(HOST_RTL) $(HOST_TB)

test-host: lint-host $(HOST_BUILD)/sim/Vtb_host
	timeout 120 $(HOST_BUILD)/sim/Vtb_host +seed=$(HOST_SEED) > $(HOST_BUILD)/test.log 2>&1; \
	  status=$$?; tail -n 25 $(HOST_BUILD)/test.log; \
	  grep -q '^TEST PASSED' $(HOST_BUILD)/test.log && test $$status -eq 0

# =============================================================================
# Out-of-context timing
# =============================================================================
# The pins are not pads out of context, so the I/O cell wrappers are replaced
# by fabric models. Targets are a third above the real clocks.
HOST_OOC_RTL  := $(RTL_PKG) rtl/lib/hy_sync2.sv rtl/lib/hy_reset_sync.sv rtl/lib/hy_reset_handshake.sv \
                 rtl/lib/hy_sram_2clk.sv rtl/host/ooc/hy_io_cells_ooc.sv \
                 rtl/lib/hy_keep_reg_preset.sv \
                 rtl/lib/hy_async_fifo.sv rtl/lib/hy_skid_buffer.sv $(sort $(wildcard rtl/host/*.sv))
HOST_FAST_MHZ := 133
HOST_CORE_MHZ := 67
HOST_PNR_SEED := 1

ooc-host:
	mkdir -p $(HOST_BUILD)/ooc
	printf '%s\n' $(HOST_OOC_RTL) > $(HOST_BUILD)/ooc/files.txt
	FLOW_TOP=hy_host FLOW_OUTPUT=$(HOST_BUILD)/ooc FLOW_FILELIST=$(HOST_BUILD)/ooc/files.txt \
	  yosys -q -l $(HOST_BUILD)/ooc/synth.log -c flow/synth.tcl
	printf 'ctx.addClock("%s", %s)\n' clk_usb $(HOST_FAST_MHZ) clk_sram $(HOST_FAST_MHZ) \
	  clk_core $(HOST_CORE_MHZ) > $(HOST_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(HOST_BUILD)/ooc/hy_host.json --pre-pack $(HOST_BUILD)/ooc/clocks.py \
	  --seed $(HOST_PNR_SEED) --threads 1 --report $(HOST_BUILD)/ooc/report.json \
	  -l $(HOST_BUILD)/ooc/pnr.log
	grep -A24 'Device utilisation' $(HOST_BUILD)/ooc/pnr.log | head -24
	for clock in clk_usb clk_sram clk_core; do \
	  grep -E "Max frequency for clock +'$$clock'" $(HOST_BUILD)/ooc/pnr.log | tail -n 1 | \
	    awk '{ print; found = 1; if ($$(NF-5) + 0 < $$(NF-1) + 0) exit 1 } \
	         END { if (!found) exit 1 }' || exit 1; \
	done
