// -----------------------------------------------------------------------------
// hy_pll_core.sv : PLL0, core, SRAM and transmit clocks
// -----------------------------------------------------------------------------

module hy_pll_core (
  input  logic clk_osc,
  output logic clk_core,
  output logic clk_sram,
  output logic clk_tx,
  output logic clk_tx90,
  output logic lock
);

`ifdef SYNTHESIS

  // VCO 25 MHz x 2 x 10 = 500 MHz, fed back from CLKOP
  (* FREQUENCY_PIN_CLKI  = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* FREQUENCY_PIN_CLKOS3 = "125" *)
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
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (10),
    .CLKOP_CPHASE     (9),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (4),
    .CLKOS2_CPHASE    (3),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (4),
    // one VCO period later than CLKOS2, which is 90 degrees at 125 MHz
    .CLKOS3_CPHASE    (4),
    .CLKOS3_FPHASE    (0)
  ) pll (
    .CLKI         (clk_osc),
    .CLKFB        (clk_core),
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
    .CLKOP        (clk_core),
    .CLKOS        (clk_sram),
    .CLKOS2       (clk_tx),
    .CLKOS3       (clk_tx90),
    .LOCK         (lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

`else

  // Ideal outputs, realigned to every oscillator edge once its period is
  // known. Lock follows a fixed count of oscillator edges.
  localparam int LOCK_EDGES = 32;

  realtime last_edge;
  realtime period;
  int      edges;

  initial begin
    last_edge = 0.0;
    period    = 0.0;
    edges     = 0;
    lock      = 1'b0;
    clk_core  = 1'b0;
    clk_sram  = 1'b0;
    clk_tx    = 1'b0;
    clk_tx90  = 1'b0;
  end

  always @(posedge clk_osc) begin
    if (edges > 0) period <= $realtime - last_edge;
    last_edge <= $realtime;
    if (edges < LOCK_EDGES) edges <= edges + 1;
    lock <= edges >= LOCK_EDGES - 1;
  end

  // Each loop ends half an output cycle before the next oscillator edge, so
  // no edge is missed.
  initial forever begin
    @(posedge clk_osc);
    if (period > 0.0) for (int i = 0; i < 2; i++) begin
      clk_core = 1'b1;
      #(period / 4.0) clk_core = 1'b0;
      if (i < 1) #(period / 4.0);
    end
  end

  initial forever begin
    @(posedge clk_osc);
    if (period > 0.0) for (int i = 0; i < 4; i++) begin
      clk_sram = 1'b1;
      #(period / 8.0) clk_sram = 1'b0;
      if (i < 3) #(period / 8.0);
    end
  end

  initial forever begin
    @(posedge clk_osc);
    if (period > 0.0) for (int i = 0; i < 5; i++) begin
      clk_tx = 1'b1;
      #(period / 10.0) clk_tx = 1'b0;
      if (i < 4) #(period / 10.0);
    end
  end

  initial forever begin
    @(posedge clk_osc);
    if (period > 0.0) #(period / 20.0);
    if (period > 0.0) for (int i = 0; i < 5; i++) begin
      clk_tx90 = 1'b1;
      #(period / 10.0) clk_tx90 = 1'b0;
      if (i < 4) #(period / 10.0);
    end
  end

`endif

endmodule
