// -----------------------------------------------------------------------------
// hy_io_in_reg.sv : input register in the I/O cell
// -----------------------------------------------------------------------------

module hy_io_in_reg (
  input  logic clk,
  input  logic pad,
  output logic q
);

`ifdef SYNTHESIS

  IFS1P3DX io_cell (
    .D    (pad),
    .SP   (1'b1),
    .SCLK (clk),
    .CD   (1'b0),
    .Q    (q)
  );

`else

  // power-up state of the cell
  initial q = 1'b0;

  always_ff @(posedge clk) q <= pad;

`endif

endmodule
