// -----------------------------------------------------------------------------
// hy_io_cells_ooc.sv : fabric I/O cell models for host timing
// -----------------------------------------------------------------------------

// Out of context the pins are not pads, so nextpnr cannot pack the I/O
// registers or the DDR cells. These models stand in for the wrappers only in
// the ooc-host run, with each register kept in fabric so that the paths into
// and out of the cells are still timed. Tristate control is folded into the
// pad value, because an unpacked tristate buffer cannot be placed.

module hy_io_in_reg (
  input  logic clk,
  input  logic pad,
  output logic q
);

  always_ff @(posedge clk) q <= pad;

endmodule

module hy_io_out_reg (
  input  logic clk,
  input  logic d,
  output logic pad
);

  always_ff @(posedge clk) pad <= d;

endmodule

module hy_io_out_reg_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic pad
);

  always_ff @(posedge clk or negedge clear_n)
    if (!clear_n) pad <= 1'b0;
    else          pad <= d;

endmodule

module hy_io_bidir_reg #(
  parameter bit CAPTURE_FALLING = 1'b0
) (
  input  logic clk,
  input  logic d,
  input  logic tristate,
  output logic q,
  inout  wire  pad
);

  logic data_out;
  logic released;
  logic fall_sample;

  always_ff @(negedge clk) fall_sample <= pad;

  always_ff @(posedge clk) begin
    data_out <= d;
    released <= tristate;
    q        <= CAPTURE_FALLING ? fall_sample : pad;
  end

  assign pad = data_out & ~released;

endmodule

module hy_io_iddr (
  input  logic clk,
  input  logic pad,
  output logic q_rise,
  output logic q_fall
);

  logic fall_sample;

  always_ff @(negedge clk) fall_sample <= pad;

  always_ff @(posedge clk) begin
    q_rise <= pad;
    q_fall <= fall_sample;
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
