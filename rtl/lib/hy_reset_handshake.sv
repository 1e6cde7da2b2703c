// -----------------------------------------------------------------------------
// hy_reset_handshake.sv : one side of a two-clock reset handshake
// -----------------------------------------------------------------------------

// Two instances, one in each clock, are wired crosswise. A reset of either
// side clears the other only at an edge of its own clock, and neither side
// leaves its clear before the other has cleared, however short the reset.
module hy_reset_handshake (
  input  logic clk,
  input  logic reset_n,

  output logic request,
  output logic acknowledge,
  output logic up,

  input  logic peer_request,
  input  logic peer_acknowledge,
  input  logic peer_up,

  output logic clear,
  output logic active
);

  // ===========================================================================
  // Peer levels
  // ===========================================================================
  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic peer_up_seen;

  hy_sync2 #(.WIDTH(3)) peer_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (1'b0),
    .in      ({peer_request, peer_acknowledge, peer_up}),
    .out     ({peer_request_seen, peer_acknowledge_seen, peer_up_seen})
  );

  // ===========================================================================
  // Own levels
  // ===========================================================================
  // clear and active are registered, because they fan out to every pointer
  // and flag of the side. up rises in the clock in which clear falls.
  logic held;

  assign held = request || peer_request_seen || peer_acknowledge_seen;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      request     <= 1'b1;
      acknowledge <= 1'b0;
      up          <= 1'b0;
      clear       <= 1'b1;
      active      <= 1'b0;
    end else begin
      if (peer_acknowledge_seen) request <= 1'b0;
      acknowledge <= peer_request_seen;
      up          <= !held;
      clear       <= held;
      active      <= !held && peer_up_seen;
    end

endmodule
