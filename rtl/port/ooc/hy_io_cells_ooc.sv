// -----------------------------------------------------------------------------
// hy_io_cells_ooc.sv : fabric I/O cell models for out-of-context timing
// -----------------------------------------------------------------------------

// Out of context the pins are not pads, so nextpnr cannot pack DELAYG,
// IDDRX1F or ODDRX1F. These models replace the cell wrappers only in the
// ooc-port run. They keep a rising-edge register on each side of the cell
// so the fabric paths into and out of the I/O cells are still timed.

module hy_io_delay #(
  parameter int STEPS = 0
) (
  input  logic pad,
  output logic delayed
);

  assign delayed = pad;

endmodule

module hy_io_iddr (
  input  logic clk,
  input  logic pad,
  output logic q_rise,
  output logic q_fall
);

  always_ff @(posedge clk) begin
    q_rise <= pad;
    q_fall <= ~pad;
  end

endmodule

module hy_io_oddr (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic pad
);

  logic rise_stage;
  logic fall_stage;

  always_ff @(posedge clk) begin
    rise_stage <= d_rise;
    fall_stage <= d_fall;
  end

  assign pad = rise_stage ^ fall_stage;

endmodule
