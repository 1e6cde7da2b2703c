// -----------------------------------------------------------------------------
// hy_clock_reset.sv : PLLs and per-domain reset synchronizers
// -----------------------------------------------------------------------------

module hy_clock_reset
  import hythe_pkg::*;
(
  input  logic          clk_osc,
  input  logic          clk_bridge,
  input  logic          board_reset_n,
  input  domain_reset_t domain_reset,

  output logic          clk_core,
  output logic          clk_sram,
  output logic          clk_tx,
  output logic          clk_tx90,
  output logic          clk_usb,
  output logic [1:0]    pll_lock,

  output logic          core_reset_n,
  output logic          sram_reset_n,
  output logic          tx_reset_n,
  output logic          usb_reset_n
);

  // ===========================================================================
  // PLLs
  // ===========================================================================
  logic core_lock;
  logic usb_lock;

  hy_pll_core pll_core (
    .clk_osc  (clk_osc),
    .clk_core (clk_core),
    .clk_sram (clk_sram),
    .clk_tx   (clk_tx),
    .clk_tx90 (clk_tx90),
    .lock     (core_lock)
  );

  hy_pll_usb pll_usb (
    .clk_bridge (clk_bridge),
    .clk_usb    (clk_usb),
    .lock       (usb_lock)
  );

  assign pll_lock = {usb_lock, core_lock};

  // ===========================================================================
  // Reset sources
  // ===========================================================================
  // domain_reset must come straight from clk_core flops. Each term then
  // changes once per request and cannot glitch an asynchronous reset input.
  logic core_source_n;
  logic sram_source_n;
  logic tx_source_n;
  logic usb_source_n;

  assign core_source_n = board_reset_n & core_lock;
  assign sram_source_n = board_reset_n & core_lock & ~domain_reset.sram;
  assign tx_source_n   = board_reset_n & core_lock & ~domain_reset.tx;
  assign usb_source_n  = board_reset_n & usb_lock;

  // ===========================================================================
  // Release synchronizers
  // ===========================================================================
  hy_reset_sync core_sync (
    .clk         (clk_core),
    .reset_in_n  (core_source_n),
    .reset_out_n (core_reset_n)
  );

  hy_reset_sync sram_sync (
    .clk         (clk_sram),
    .reset_in_n  (sram_source_n),
    .reset_out_n (sram_reset_n)
  );

  hy_reset_sync tx_sync (
    .clk         (clk_tx),
    .reset_in_n  (tx_source_n),
    .reset_out_n (tx_reset_n)
  );

  hy_reset_sync usb_sync (
    .clk         (clk_usb),
    .reset_in_n  (usb_source_n),
    .reset_out_n (usb_reset_n)
  );

endmodule
