// -----------------------------------------------------------------------------
// hy_port_gray_cross.sv : Gray-coded count crossing between clocks
// -----------------------------------------------------------------------------

// With DECODE_REG set, the decoded value is registered once more in the
// destination clock, so no Gray decode sits in front of the logic that uses it.
module hy_port_gray_cross #(
  parameter int WIDTH      = 8,
  parameter bit DECODE_REG = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             source_clear,
  input  logic [WIDTH-1:0] source_value,

  input  logic             dest_clk,
  input  logic             dest_reset_n,
  input  logic             dest_clear,
  output logic [WIDTH-1:0] dest_value
);

  // ===========================================================================
  // Source side
  // ===========================================================================
  logic [WIDTH-1:0] source_gray;

  always_ff @(posedge source_clk or negedge source_reset_n)
    if (!source_reset_n)   source_gray <= '0;
    else if (source_clear) source_gray <= '0;
    else                   source_gray <= source_value ^ (source_value >> 1);

  // ===========================================================================
  // Destination side
  // ===========================================================================
  logic [WIDTH-1:0] dest_gray;
  logic [WIDTH-1:0] dest_decoded;

  hy_sync2 #(.WIDTH(WIDTH)) gray_sync (
    .clk     (dest_clk),
    .reset_n (dest_reset_n),
    .clear   (dest_clear),
    .in      (source_gray),
    .out     (dest_gray)
  );

  // The decode takes the parity of each group of four bits first and keeps
  // those nets, because the mapper otherwise shares one XOR chain across all
  // the bits, which is a LUT level for every two bits of the width.
  localparam int GROUPS = (WIDTH + 3) / 4;

  (* keep *) logic [GROUPS-1:0] group_parity;

  always_comb begin
    group_parity = '0;
    for (int b = 0; b < WIDTH; b++) group_parity[b / 4] ^= dest_gray[b];

    for (int i = 0; i < WIDTH; i++) begin
      dest_decoded[i] = 1'b0;
      for (int b = i; b < WIDTH && b < 4 * (i / 4) + 4; b++) dest_decoded[i] ^= dest_gray[b];
      for (int g = i / 4 + 1; g < GROUPS; g++)               dest_decoded[i] ^= group_parity[g];
    end
  end

  if (DECODE_REG) begin : g_decode_reg
    always_ff @(posedge dest_clk or negedge dest_reset_n)
      if (!dest_reset_n)   dest_value <= '0;
      else if (dest_clear) dest_value <= '0;
      else                 dest_value <= dest_decoded;
  end else begin : g_decode_comb
    assign dest_value = dest_decoded;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
`ifndef SYNTHESIS
  logic [WIDTH-1:0] previous_gray;
  logic             previous_valid;

  initial previous_valid = 1'b0;

  // A clear may move several bits, but only while the destination side is
  // held in reset, so clear cycles are exempt.
  always @(posedge source_clk) begin
    if (previous_valid && source_reset_n && !source_clear)
      assert ($countones(source_gray ^ previous_gray) <= 1)
        else $error("%m: Gray bus moved from %h to %h in one clock",
                    previous_gray, source_gray);
    previous_gray  <= source_gray;
    previous_valid <= source_reset_n && !source_clear;
  end
`endif

endmodule
