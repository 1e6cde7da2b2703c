// -----------------------------------------------------------------------------
// hy_io_out_reg_clear.sv : output register in the I/O cell, asynchronous clear
// -----------------------------------------------------------------------------

module hy_io_out_reg_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic pad
);

`ifdef SYNTHESIS

  OFS1P3DX io_cell (
    .D    (d),
    .SP   (1'b1),
    .SCLK (clk),
    .CD   (~clear_n),
    .Q    (pad)
  );

`else

  // power-up state of the cell
  initial pad = 1'b0;

  always_ff @(posedge clk or negedge clear_n)
    if (!clear_n) pad <= 1'b0;
    else          pad <= d;

`endif

endmodule
