// -----------------------------------------------------------------------------
// hy_io_oddr.sv : output DDR register in the I/O cell
// -----------------------------------------------------------------------------

module hy_io_oddr (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic pad
);

`ifdef SYNTHESIS

  ODDRX1F io_cell (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (d_rise),
    .D1   (d_fall),
    .Q    (pad)
  );

`else

  logic high_half;
  logic low_stage;
  logic low_half;

  // power-up state of the cell
  initial begin
    high_half = 1'b0;
    low_stage = 1'b0;
    low_half  = 1'b0;
  end

  always_ff @(posedge clk) begin
    high_half <= d_rise;
    low_stage <= d_fall;
  end

  // The low-half bit is retimed on the falling edge, as in the cell, so the
  // pad never shows it during the high half.
  always_ff @(negedge clk) low_half <= low_stage;

  assign pad = clk ? high_half : low_half;

`endif

endmodule
