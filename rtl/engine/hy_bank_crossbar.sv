// -----------------------------------------------------------------------------
// hy_bank_crossbar.sv : lane to bank read crossbar and arbiters
// -----------------------------------------------------------------------------

module hy_bank_crossbar #(
  parameter int LANES        = 4,
  parameter int BANKS        = 8,
  parameter int CONTEXT_BITS = 3,
  parameter int DATA_BITS    = 79,
  parameter int TAG_BITS     = 17
) (
  input  logic                                clk,
  input  logic                                reset_n,

  // lane requests
  input  logic [LANES-1:0]                    request_valid,
  input  logic [LANES-1:0]                    request_head,
  input  logic [LANES-1:0][2:0]               request_bank,
  input  logic [LANES-1:0][10:0]              request_row,
  input  logic [LANES-1:0][CONTEXT_BITS-1:0]  request_context,
  output logic [LANES-1:0]                    request_grant,

  // bank read ports
  output logic [BANKS-1:0]                    read_valid,
  output logic [BANKS-1:0]                    read_head,
  output logic [BANKS-1:0][10:0]              read_row,
  output logic [BANKS-1:0][TAG_BITS-1:0]      read_tag,

  input  logic [BANKS-1:0]                    result_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0]      result_tag,
  input  logic [BANKS-1:0][DATA_BITS-1:0]     result_data,
  input  logic [BANKS-1:0]                    result_uncorrectable,

  // lane returns
  output logic [LANES-1:0][CONTEXT_BITS-1:0]  return_context_ahead,
  output logic [LANES-1:0]                    return_valid,
  output logic [LANES-1:0][CONTEXT_BITS-1:0]  return_context,
  output logic [LANES-1:0][DATA_BITS-1:0]     return_data,
  output logic [LANES-1:0]                    return_uncorrectable
);

  localparam int LANE_BITS = $clog2(LANES);

  // Tag layout, low first: context, lane, head flag, row.
  function automatic logic [TAG_BITS-1:0] make_tag(input logic [10:0] row, input logic head,
                                                   input logic [LANE_BITS-1:0] lane,
                                                   input logic [CONTEXT_BITS-1:0] context_index);
    return TAG_BITS'({row, head, lane, context_index});
  endfunction

  // ===========================================================================
  // Per-bank round-robin arbiters
  // ===========================================================================
  logic [BANKS-1:0][LANE_BITS-1:0] priority_lane;
  logic [BANKS-1:0][LANE_BITS-1:0] winner;
  logic [BANKS-1:0]                bank_requested;
  logic [LANES-1:0][BANKS-1:0]     lane_grant;

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] wanting;
      logic             found;
      for (int l = 0; l < LANES; l++)
        wanting[l] = request_valid[l] && request_bank[l] == 3'(b);

      winner[b] = '0;
      found     = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        logic [LANE_BITS-1:0] lane;
        lane = LANE_BITS'(priority_lane[b] + LANE_BITS'(offset));
        if (!found && wanting[lane]) begin
          winner[b] = lane;
          found     = 1'b1;
        end
      end
      bank_requested[b] = found;
      if (found) lane_grant[winner[b]][b] = 1'b1;

      read_valid[b] = found;
      read_head[b]  = request_head[winner[b]];
      read_row[b]   = request_row[winner[b]];
      read_tag[b]   = make_tag(request_row[winner[b]], request_head[winner[b]], winner[b],
                               request_context[winner[b]]);
    end
    for (int l = 0; l < LANES; l++)
      request_grant[l] = |lane_grant[l];
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) priority_lane <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        if (bank_requested[b]) priority_lane[b] <= LANE_BITS'(winner[b] + LANE_BITS'(1));

  // ===========================================================================
  // Result return
  // ===========================================================================
  // Each lane holds at most one grant a clock and every bank has the same
  // latency, so at most one bank returns to a lane in any clock.
  logic [LANES-1:0]                   next_valid;
  logic [LANES-1:0][CONTEXT_BITS-1:0] next_context;
  logic [LANES-1:0][DATA_BITS-1:0]    next_data;
  logic [LANES-1:0]                   next_uncorrectable;

  always_comb begin
    next_valid         = '0;
    next_context       = '0;
    next_data          = '0;
    next_uncorrectable = '0;
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < BANKS; b++)
        if (result_valid[b] && result_tag[b][CONTEXT_BITS +: LANE_BITS] == LANE_BITS'(l)) begin
          next_valid[l]         = 1'b1;
          next_context[l]       = next_context[l] | result_tag[b][CONTEXT_BITS-1:0];
          next_data[l]          = next_data[l] | result_data[b];
          next_uncorrectable[l] = next_uncorrectable[l] | result_uncorrectable[b];
        end
  end

  assign return_context_ahead = next_context;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) return_valid <= '0;
    else          return_valid <= next_valid;

  always_ff @(posedge clk) begin
    return_context       <= next_context;
    return_data          <= next_data;
    return_uncorrectable <= next_uncorrectable;
  end

endmodule
