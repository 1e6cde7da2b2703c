// -----------------------------------------------------------------------------
// tb_gate_cells.sv : simulation models of ECP5 cells for the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

// The Yosys cell library has no models for the cells below, so the netlist
// simulation uses these. They follow the RTL models of the wrappers.

// =============================================================================
// PLL
// =============================================================================
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter         PLL_LOCK_MODE = 0,
  parameter         PLL_LOCK_DELAY = 200,
  parameter         STDBY_ENABLE  = "DISABLED",
  parameter         REFIN_RESET   = "DISABLED",
  parameter         SYNC_ENABLE   = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE = "DISABLED",
  parameter         PLLRST_ENA    = "DISABLED",
  parameter         INTFB_WAKE    = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  localparam int LOCK_EDGES = 32;

  real input_period = 0.0;
  real last_edge    = 0.0;
  real vco_period;
  int  edges = 0;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0000;
    LOCK = 1'b0;
  end

  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < LOCK_EDGES) edges = edges + 1;
    if (edges == LOCK_EDGES - 1)
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    LOCK <= edges >= LOCK_EDGES;
  end

  // Each output is started once, at an input edge, with its phase against CLKOP.
  task automatic run_output(input int divide, input int cphase, input int select);
    real period;
    real offset;
    period = vco_period * divide;
    offset = vco_period * (cphase - divide + 1) - vco_period * (CLKOP_CPHASE - CLKOP_DIV + 1);
    while (offset < 0.0) offset = offset + period;
    #(offset);
    forever begin
      case (select)
        0: CLKOP  = 1'b1;
        1: CLKOS  = 1'b1;
        2: CLKOS2 = 1'b1;
        default: CLKOS3 = 1'b1;
      endcase
      #(period / 2.0);
      case (select)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
      #(period / 2.0);
    end
  endtask

  initial begin
    wait (edges == LOCK_EDGES - 1);
    @(posedge CLKI);
    fork
      run_output(CLKOP_DIV, CLKOP_CPHASE, 0);
      if (CLKOS_ENABLE == "ENABLED")  run_output(CLKOS_DIV, CLKOS_CPHASE, 1);
      if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, 2);
      if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, 3);
    join_none
  end

endmodule

// =============================================================================
// Input delay
// =============================================================================
module DELAYG #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter         GSR       = "ENABLED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule

// =============================================================================
// DDR input and output registers
// =============================================================================
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK) begin
    Q0 <= rise_sample;
    Q1 <= fall_sample;
  end

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D0,
  input  D1,
  input  SCLK,
  input  RST,
  output Q
);

  reg high_half = 1'b0;
  reg low_stage = 1'b0;
  reg low_half  = 1'b0;

  always @(posedge SCLK) begin
    high_half <= D0;
    low_stage <= D1;
  end

  always @(negedge SCLK) low_half <= low_stage;

  assign Q = SCLK ? high_half : low_half;

endmodule

`ifdef TB_IO_CELLS

// =============================================================================
// I/O registers and buffer, for the elaborated RTL without the cell library
// =============================================================================
module OFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output reg Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input PD, output reg Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output reg Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

`endif
