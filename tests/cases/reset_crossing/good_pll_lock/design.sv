// -----------------------------------------------------------------------------
// design.sv : reset that only the lock of its own PLL adds
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk_osc,
  input  logic       board_reset_n,
  input  logic       frame_end,
  output logic [3:0] frames
);

  // ===========================================================================
  // Clock
  // ===========================================================================
  logic clk;
  logic lock;

  EHXPLLL pll (
    .CLKI  (clk_osc),
    .CLKFB (clk),
    .CLKOP (clk),
    .LOCK  (lock)
  );

  // ===========================================================================
  // Commit and count
  // ===========================================================================
  // Only a loss of lock clears commit without the count, and clk cannot be
  // trusted then anyway.
  logic locked_reset_n;
  logic commit;

  hy_reset_sync locked_reset (
    .clk         (clk),
    .reset_in_n  (board_reset_n & lock),
    .reset_out_n (locked_reset_n)
  );

  always_ff @(posedge clk or negedge locked_reset_n)
    if (!locked_reset_n) commit <= 1'b0;
    else                 commit <= frame_end;

  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) frames <= '0;
    else if (commit)    frames <= frames + 1'b1;

endmodule
