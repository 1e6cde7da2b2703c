// -----------------------------------------------------------------------------
// hy_host_snapshot.sv : held-data copy of a bus into another clock
// -----------------------------------------------------------------------------

module hy_host_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic [WIDTH-1:0] source_value,

  input  logic             dest_clk,
  input  logic             dest_reset_n,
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
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      dest_value  <= held;
    end

endmodule
