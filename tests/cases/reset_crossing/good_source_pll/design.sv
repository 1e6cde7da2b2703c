// -----------------------------------------------------------------------------
// design.sv : held bus whose source resets with its PLL lock
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic       clk_osc,
  input  logic       clk_b,
  input  logic       board_reset_n,
  input  logic       load,
  input  logic [7:0] load_data,
  output logic [7:0] copy
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  // Only a loss of lock resets the source side alone, and clk_a cannot be
  // trusted then anyway.
  logic clk_a;
  logic lock;
  logic dst_reset_n;
  logic src_reset_n;

  EHXPLLL pll (
    .CLKI  (clk_osc),
    .CLKFB (clk_a),
    .CLKOP (clk_a),
    .LOCK  (lock)
  );

  hy_reset_sync dst_reset (
    .clk         (clk_b),
    .reset_in_n  (board_reset_n),
    .reset_out_n (dst_reset_n)
  );

  hy_reset_sync src_reset (
    .clk         (clk_a),
    .reset_in_n  (board_reset_n & lock),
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
      if (request_seen[1] != acknowledge) begin
        copy        <= held;
        acknowledge <= request_seen[1];
      end
    end

endmodule
