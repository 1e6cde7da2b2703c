// -----------------------------------------------------------------------------
// design.sv : commit count cleared from another reset
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk,
  input  logic       board_reset_n,
  input  logic       stop,
  input  logic       frame_end,
  output logic [3:0] frames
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
  // Commit
  // ===========================================================================
  // The count keeps the board reset only, so a stop clears commit at any
  // phase of clk while the count still samples it.
  logic commit;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) commit <= 1'b0;
    else              commit <= frame_end;

  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) frames <= '0;
    else if (commit)    frames <= frames + 1'b1;

endmodule
