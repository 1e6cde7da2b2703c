// -----------------------------------------------------------------------------
// design.sv : held bus copied only while copy_open is high
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       board_reset_n,
  input  logic       flush,
  input  logic       load,
  input  logic [7:0] load_data,
  output logic [7:0] copy
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic       dst_reset_n;
  logic       src_reset_n;
  logic       reset_request;
  logic [1:0] source_running;
  logic       copy_open;

  hy_reset_sync dst_reset (
    .clk         (clk_b),
    .reset_in_n  (board_reset_n),
    .reset_out_n (dst_reset_n)
  );

  // The request stays set until the source reset is seen in clk_b. copy_open
  // falls at the clk_b edge that sets it, so the source reset asserts only
  // after the capture is closed, and rises once the release is seen.
  always_ff @(posedge clk_b or negedge dst_reset_n)
    if (!dst_reset_n) begin
      reset_request  <= 1'b0;
      source_running <= '0;
    end else begin
      source_running <= {source_running[0], src_reset_n};
      if (flush)                   reset_request <= 1'b1;
      else if (!source_running[1]) reset_request <= 1'b0;
    end

  assign copy_open = !reset_request && source_running[1];

  hy_reset_sync src_reset (
    .clk         (clk_a),
    .reset_in_n  (board_reset_n & !reset_request),
    .reset_out_n (src_reset_n)
  );

  // ===========================================================================
  // Held bus and request toggle
  // ===========================================================================
  logic [7:0] held;
  logic       request;
  logic       acknowledge;
  logic [1:0] acknowledge_seen;

  always_ff @(posedge clk_a or negedge src_reset_n)
    if (!src_reset_n) begin
      held             <= '0;
      request          <= 1'b0;
      acknowledge_seen <= '0;
    end else begin
      acknowledge_seen <= {acknowledge_seen[0], acknowledge};
      if (load && request == acknowledge_seen[1]) begin
        held    <= load_data;
        request <= !request;
      end
    end

  // ===========================================================================
  // Copy
  // ===========================================================================
  logic [1:0] request_seen;

  always_ff @(posedge clk_b or negedge dst_reset_n)
    if (!dst_reset_n) begin
      request_seen <= '0;
      acknowledge  <= 1'b0;
      copy         <= '0;
    end else begin
      request_seen <= {request_seen[0], request};
      if (reset_request) acknowledge <= 1'b0;
      if (copy_open && request_seen[1] != acknowledge) begin
        copy        <= held;
        acknowledge <= request_seen[1];
      end
    end

endmodule
