// -----------------------------------------------------------------------------
// hy_io_bidir_reg.sv : registered bidirectional pad in the I/O cell
// -----------------------------------------------------------------------------

// With CAPTURE_FALLING set, q is the pad sampled at the falling edge of clk and
// presented at the next rising edge, as q_fall of hy_io_iddr. A high tristate
// releases the pad one clock later. It enters the cell's own register without
// inversion, so a register in the fabric can drive it with no logic between.
module hy_io_bidir_reg #(
  parameter bit CAPTURE_FALLING = 1'b0
) (
  input  logic clk,
  input  logic d,
  input  logic tristate,
  output logic q,
  inout  wire  pad
);

`ifdef SYNTHESIS

  logic data_out;
  logic pad_released;
  logic data_in;

  // The enable register presets to one, so the pad is released from
  // configuration until the first drive.
  OFS1P3BX enable_cell (
    .D    (tristate),
    .SP   (1'b1),
    .SCLK (clk),
    .PD   (1'b0),
    .Q    (pad_released)
  );

  BB buffer (
    .I (data_out),
    .T (pad_released),
    .O (data_in),
    .B (pad)
  );

  if (CAPTURE_FALLING) begin : ddr_mode
    // The output also uses a DDR cell, with both halves equal, so the I/O
    // logic block runs in one DDR mode.
    ODDRX1F data_cell (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (d),
      .D1   (d),
      .Q    (data_out)
    );

    IDDRX1F capture_cell (
      .D    (data_in),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (),
      .Q1   (q)
    );
  end else begin : register_mode
    OFS1P3DX data_cell (
      .D    (d),
      .SP   (1'b1),
      .SCLK (clk),
      .CD   (1'b0),
      .Q    (data_out)
    );

    IFS1P3DX capture_cell (
      .D    (data_in),
      .SP   (1'b1),
      .SCLK (clk),
      .CD   (1'b0),
      .Q    (q)
    );
  end

`else

  logic data_out;
  logic driving;
  logic fall_sample;

  // power-up state of the cell, pad released
  initial begin
    data_out    = 1'b0;
    driving     = 1'b0;
    fall_sample = 1'b0;
    q           = 1'b0;
  end

  always_ff @(posedge clk) begin
    data_out <= d;
    driving  <= !tristate;
  end

  always_ff @(negedge clk) fall_sample <= pad;

  always_ff @(posedge clk) q <= CAPTURE_FALLING ? fall_sample : pad;

  assign pad = driving ? data_out : 1'bz;

`endif

endmodule
