// -----------------------------------------------------------------------------
// hy_host_snapshot.sv : held-data copy of a bus into another clock
// -----------------------------------------------------------------------------

module hy_host_snapshot #(
  parameter int WIDTH  = 32,
  parameter bit NOTICE = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_value,

  input  logic             dest_clk,
  input  logic             dest_reset_n,
  input  logic             source_reset_notice,
  output logic [WIDTH-1:0] dest_value
);

  // ===========================================================================
  // Source side
  // ===========================================================================
  logic             request;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held;

  // The acknowledge copy leaves reset high, so a source that was reset alone
  // waits for the true acknowledge before it loads the held bus.
  hy_sync2 #(.RESET_VALUE(1'b1)) acknowledge_sync (
    .clk     (source_clk),
    .reset_n (source_reset_n),
    .clear   (1'b0),
    .in      (acknowledge),
    .out     (acknowledge_synced)
  );

  always_ff @(posedge source_clk or negedge source_reset_n)
    if (!source_reset_n) begin
      request <= 1'b0;
      held    <= '0;
    end else if (request == acknowledge_synced) begin
      request <= ~request;
      held    <= source_value;
    end

  // ===========================================================================
  // Copy window
  // ===========================================================================
  // The source reset clears held without a source clock edge. A reset that
  // the destination side orders is announced on source_reset_notice at least
  // one dest_clk edge before it asserts, and no copy is taken from then until
  // its release has been seen here, so the copy never samples held while the
  // clear is on its way.
  logic dest_open;

  if (NOTICE) begin : g_notice
    logic source_up;
    logic notice_waiting;

    hy_sync2 source_up_sync (
      .clk     (dest_clk),
      .reset_n (dest_reset_n),
      .clear   (1'b0),
      .in      (source_reset_n),
      .out     (source_up)
    );

    always_ff @(posedge dest_clk or negedge dest_reset_n)
      if (!dest_reset_n) notice_waiting <= 1'b0;
      else               notice_waiting <= (source_reset_notice || notice_waiting) && source_up;

    assign dest_open = !source_reset_notice && !notice_waiting && source_up;
  end else begin : g_free
    assign dest_open = 1'b1;
  end

  // ===========================================================================
  // Destination side
  // ===========================================================================
  logic request_synced;

  hy_sync2 request_sync (
    .clk     (dest_clk),
    .reset_n (dest_reset_n),
    .clear   (1'b0),
    .in      (request),
    .out     (request_synced)
  );

  always_ff @(posedge dest_clk or negedge dest_reset_n)
    if (!dest_reset_n) begin
      acknowledge <= 1'b0;
      dest_value  <= '0;
    end else if (request_synced != acknowledge && dest_open) begin
      acknowledge <= request_synced;
      dest_value  <= held;
    end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // With a notice, no copy may be taken while the source is in reset, nor
  // within half a destination period before its reset asserts. A copy is
  // seen by the toggle of its acknowledge.
`ifndef SYNTHESIS
  realtime dest_period;
  realtime last_edge;
  realtime last_copy;

  initial begin
    dest_period = 0.0;
    last_edge   = -1.0;
    last_copy   = -1.0e12;
  end

  always @(posedge dest_clk) begin
    if (last_edge >= 0.0) dest_period <= $realtime - last_edge;
    last_edge <= $realtime;
  end

  always @(acknowledge)
    if (NOTICE && dest_reset_n === 1'b1) begin
      assert (source_reset_n === 1'b1)
        else $error("%m: copy taken while the source is in reset");
      last_copy = $realtime;
    end

  always @(negedge source_reset_n)
    if (NOTICE && dest_reset_n === 1'b1)
      assert ($realtime - last_copy >= 0.5 * dest_period)
        else $error("%m: source reset asserted %0t after a copy", $realtime - last_copy);
`endif

endmodule
