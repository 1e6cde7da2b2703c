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

  logic low_stage;
  logic rise_part;
  logic fall_part;

  // power-up state of the cell
  initial begin
    low_stage = 1'b0;
    rise_part = 1'b0;
    fall_part = 1'b0;
  end

  // The pad is the sum of one register on each edge, so it changes only
  // after an edge, as in the cell. A sampler on the same edge sees the old
  // bit. The low-half bit is retimed at the falling edge.
  always_ff @(posedge clk) begin
    rise_part <= d_rise ^ fall_part;
    low_stage <= d_fall;
  end

  always_ff @(negedge clk) fall_part <= low_stage ^ rise_part;

  assign pad = rise_part ^ fall_part;

`endif

endmodule
