// -----------------------------------------------------------------------------
// hy_pll_usb.sv : PLL1, zero-delay copy of the bridge clock
// -----------------------------------------------------------------------------

module hy_pll_usb (
  input  logic clk_bridge,
  output logic clk_usb,
  output logic lock
);

`ifdef SYNTHESIS

  // VCO 100 MHz x 6 = 600 MHz. The feedback is taken from the global net of
  // clk_usb, so the clock at the bridge flops is aligned with the pin.
  (* FREQUENCY_PIN_CLKI  = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("USERCLOCK"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0)
  ) pll (
    .CLKI         (clk_bridge),
    .CLKFB        (clk_usb),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_usb),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

`else

  // A zero-delay copy of the input. Lock follows a fixed count of input
  // edges, and drops when no input edge has come for four input periods.
  localparam int LOCK_EDGES = 32;

  int  edges;
  real period;
  real last_edge;

  initial begin
    edges     = 0;
    lock      = 1'b0;
    period    = 0.0;
    last_edge = 0.0;
  end

  always @(posedge clk_bridge) begin
    if (edges > 0) period <= $realtime - last_edge;
    last_edge <= $realtime;
    if (edges < LOCK_EDGES) edges <= edges + 1;
    lock <= edges >= LOCK_EDGES - 1;
  end

  initial forever begin
    if (period > 0.0) begin
      #(period);
      if ($realtime - last_edge > 4.0 * period) begin
        edges  = 0;
        period = 0.0;
        lock   = 1'b0;
      end
    end else begin
      @(posedge clk_bridge);
    end
  end

  assign clk_usb = clk_bridge;

`endif

endmodule
