// -----------------------------------------------------------------------------
// hy_io_iddr.sv : input DDR register in the I/O cell
// -----------------------------------------------------------------------------

module hy_io_iddr (
  input  logic clk,
  input  logic pad,
  output logic q_rise,
  output logic q_fall
);

`ifdef SYNTHESIS

  IDDRX1F io_cell (
    .D    (pad),
    .SCLK (clk),
    .RST  (1'b0),
    .Q0   (q_rise),
    .Q1   (q_fall)
  );

`else

  logic rise_sample;
  logic fall_sample;

  // power-up state of the cell
  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    q_rise      = 1'b0;
    q_fall      = 1'b0;
  end

  always_ff @(posedge clk) rise_sample <= pad;
  always_ff @(negedge clk) fall_sample <= pad;

  // realign both samples to the rising edge
  always_ff @(posedge clk) begin
    q_rise <= rise_sample;
    q_fall <= fall_sample;
  end

`endif

endmodule
