// -----------------------------------------------------------------------------
// design.sv : reset domains without a crossing
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk,
  input  logic       clk_other,
  input  logic       board_reset_n,
  input  logic       stop,
  input  logic       frame_end,
  output logic [3:0] frames,
  output logic [3:0] seen,
  output logic [3:0] stored,
  output logic [3:0] kept_count,
  output logic       other_frame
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
  // Commit in the run domain
  // ===========================================================================
  logic commit;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) commit <= 1'b0;
    else              commit <= frame_end;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) frames <= '0;
    else if (commit)  frames <= frames + 1'b1;

  // ===========================================================================
  // Board domain into the run domain
  // ===========================================================================
  // Every source of the board reset also clears the run domain.
  logic [3:0] offered;

  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) offered <= '0;
    else if (frame_end) offered <= offered + 1'b1;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) seen <= '0;
    else              seen <= offered;

  // ===========================================================================
  // Reset inside the board reset
  // ===========================================================================
  // both_down_n asserts only while board_reset_n is asserted, so the count in
  // the board domain is already held when kept clears.
  logic both_down_n;
  logic kept;

  assign both_down_n = board_reset_n | run;

  always_ff @(posedge clk or negedge both_down_n)
    if (!both_down_n) kept <= 1'b0;
    else              kept <= frame_end;

  always_ff @(posedge clk or negedge board_reset_n)
    if (!board_reset_n) kept_count <= '0;
    else if (kept)      kept_count <= kept_count + 1'b1;

  // ===========================================================================
  // Sinks that are only reported
  // ===========================================================================
  logic [3:0] history [4];
  logic [3:0] unreset;

  always_ff @(posedge clk) begin
    unreset             <= frames;
    history[frames[1:0]] <= unreset;
  end

  assign stored = history[offered[1:0]];

  // ===========================================================================
  // Other clock
  // ===========================================================================
  logic frame_stage;

  always_ff @(posedge clk_other or negedge board_reset_n)
    if (!board_reset_n) begin
      frame_stage <= 1'b0;
      other_frame <= 1'b0;
    end else begin
      frame_stage <= commit;
      other_frame <= frame_stage;
    end

endmodule
