// -----------------------------------------------------------------------------
// hy_io_out_reg.sv : output register in the I/O cell
// -----------------------------------------------------------------------------

module hy_io_out_reg (
  input  logic clk,
  input  logic d,
  output logic pad
);

`ifdef SYNTHESIS

  OFS1P3DX io_cell (
    .D    (d),
    .SP   (1'b1),
    .SCLK (clk),
    .CD   (1'b0),
    .Q    (pad)
  );

`else

  // power-up state of the cell
  initial pad = 1'b0;

  always_ff @(posedge clk) pad <= d;

`endif

endmodule
