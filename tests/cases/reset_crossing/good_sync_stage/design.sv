// -----------------------------------------------------------------------------
// design.sv : status bits of a flushed side synchronized
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic clk_a,
  input  logic clk_b,
  input  logic board_reset_n,
  input  logic flush,
  input  logic start,
  input  logic finish,
  output logic busy_seen,
  output logic done_seen
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic dst_reset_n;
  logic src_reset_n;
  logic reset_request;

  hy_reset_sync dst_reset (
    .clk         (clk_b),
    .reset_in_n  (board_reset_n),
    .reset_out_n (dst_reset_n)
  );

  always_ff @(posedge clk_b or negedge dst_reset_n)
    if (!dst_reset_n) reset_request <= 1'b0;
    else              reset_request <= flush;

  hy_reset_sync src_reset (
    .clk         (clk_a),
    .reset_in_n  (board_reset_n & !reset_request),
    .reset_out_n (src_reset_n)
  );

  // ===========================================================================
  // Status in clk_a
  // ===========================================================================
  logic busy;
  logic done;

  always_ff @(posedge clk_a or negedge src_reset_n)
    if (!src_reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start;
      done <= finish;
    end

  // ===========================================================================
  // Synchronizers in clk_b
  // ===========================================================================
  // The done synchronizer also clears during a flush. Its first stage still
  // takes exactly one bit of clk_a, beside the clear.
  logic [1:0] busy_stage;
  logic [1:0] done_stage;

  always_ff @(posedge clk_b or negedge dst_reset_n)
    if (!dst_reset_n) begin
      busy_stage <= '0;
      done_stage <= '0;
    end else begin
      busy_stage <= {busy_stage[0], busy};
      if (reset_request) done_stage <= '0;
      else               done_stage <= {done_stage[0], done};
    end

  assign busy_seen = busy_stage[1];
  assign done_seen = done_stage[1];

endmodule
