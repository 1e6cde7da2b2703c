// -----------------------------------------------------------------------------
// hy_clock_gate.sv : clock gate cell, a clock enable on the FPGA
// -----------------------------------------------------------------------------

// The ASIC cell gates the clock. Here the clock runs on and the gated logic
// takes clock_enable as its flop enable, so the wrapper is a plain AND.
module hy_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clock_enable
);

  assign clock_enable = enable | test_enable;

endmodule
