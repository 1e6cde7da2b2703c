// -----------------------------------------------------------------------------
// design.sv : reset that the lock of another PLL adds
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk_osc,
  input  logic       clk_bridge,
  input  logic       board_reset_n,
  input  logic       frame_end,
  output logic [3:0] frames
);

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk;
  logic clk_other;
  logic lock;
  logic other_lock;

  EHXPLLL pll (
    .CLKI  (clk_osc),
    .CLKFB (clk),
    .CLKOP (clk),
    .LOCK  (lock)
  );

  EHXPLLL other_pll (
    .CLKI  (clk_bridge),
    .CLKFB (clk_other),
    .CLKOP (clk_other),
    .LOCK  (other_lock)
  );

  // ===========================================================================
  // Commit and count
  // ===========================================================================
  // A loss of lock of the other PLL clears commit while clk runs on.
  logic locked_reset_n;
  logic commit;

  hy_reset_sync locked_reset (
    .clk         (clk),
    .reset_in_n  (board_reset_n & other_lock),
    .reset_out_n (locked_reset_n)
  );

  always_ff @(posedge clk or negedge locked_reset_n)
    if (!locked_reset_n) commit <= 1'b0;
    else                 commit <= frame_end;

  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) frames <= '0;
    else if (commit)    frames <= frames + 1'b1;

endmodule
