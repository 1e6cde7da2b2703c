// -----------------------------------------------------------------------------
// tb_paths.svh : design instance paths watched or forced by the testbench
// -----------------------------------------------------------------------------

`ifndef TB_PATHS_SVH
`define TB_PATHS_SVH

// ============================================================================
// Synchronized domain resets, active low
// ============================================================================
`define TB_CORE_RESET_N   tb_top.dut.core_reset_n
`define TB_SRAM_RESET_N   tb_top.dut.sram_reset_n
`define TB_TX_RESET_N     tb_top.dut.tx_reset_n
`define TB_USB_RESET_N    tb_top.dut.usb_domain_reset_n

// ============================================================================
// Insertion engine and its banks
// ============================================================================
`define TB_ENGINE         tb_top.dut.engine
`define TB_BANK(b)        tb_top.dut.engine.bank[b].store
`define TB_LANE(l)        tb_top.dut.engine.lane[l].walk
`define TB_SEQUENCER      tb_top.dut.sequencer
`define TB_COUNTERS       tb_top.dut.counters

// ============================================================================
// Receive MAC reset of port p, active low
// ============================================================================
`define TB_RX_MAC_RESET_N(p) tb_top.dut.port[p].rgmii.rx_mac_reset_n
`define TB_RGMII(p)          tb_top.dut.port[p].rgmii

// ============================================================================
// Host side: PLL1, bridge, parser, trace merge and SRAM controller
// ============================================================================
`define TB_PLL_LOCK       tb_top.dut.pll_lock
`define TB_USB_LOCK       tb_top.dut.clock_reset.usb_lock
`define TB_USB_CLOCK      tb_top.dut.clk_usb
`define TB_TX_CLOCK       tb_top.dut.clk_tx
`define TB_SRAM_CLOCK     tb_top.dut.clk_sram
`define TB_RX_VALID       tb_top.dut.rx_valid
`define TB_PARSER         tb_top.dut.host.parser
`define TB_TRACE_MERGE    tb_top.dut.host.merge
`define TB_SRAM_CTRL      tb_top.dut.host.sram_ctrl
`define TB_CSR            tb_top.dut.host.csr

`endif
