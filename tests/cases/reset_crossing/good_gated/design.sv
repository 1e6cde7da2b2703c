// -----------------------------------------------------------------------------
// design.sv : commit gated by the run flag of the count
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk,
  input  logic       board_reset_n,
  input  logic       stop,
  input  logic       frame_end,
  input  logic       frame_bad,
  output logic [3:0] frames,
  output logic [3:0] drops
);

  // ===========================================================================
  // Run request and its reset
  // ===========================================================================
  logic run;
  logic mac_reset_n;

  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) run <= 1'b0;
    else                run <= !stop;

  hy_reset_sync mac_reset (
    .clk         (clk),
    .reset_in_n  (board_reset_n & run),
    .reset_out_n (mac_reset_n)
  );

  // ===========================================================================
  // Commit and drop
  // ===========================================================================
  logic commit;
  logic drop;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) begin
      commit <= 1'b0;
      drop   <= 1'b0;
    end else begin
      commit <= frame_end && !frame_bad;
      drop   <= frame_end && frame_bad;
    end

  // ===========================================================================
  // Counts in the board reset
  // ===========================================================================
  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) begin
      frames <= '0;
      drops  <= '0;
    end else begin
      if (run && commit) frames <= frames + 1'b1;
      if (run && drop)   drops  <= drops + 1'b1;
    end

endmodule
