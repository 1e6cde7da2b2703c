// -----------------------------------------------------------------------------
// hy_counter_taps.sv : event transport, decode and sum stages
// -----------------------------------------------------------------------------

module hy_counter_taps
  import hythe_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               reset_n,

  input  counter_events_t                                    events,

  output logic [COUNTER_UNITS-1:0][15:0][16:0]               step,
  output logic [COUNTER_UNITS-1:0][CHAIN_LENGTH_BITS-1:0]    longest_step
);

  localparam int BINS = 8;

  function automatic logic [BINS-1:0] chain_bin(input logic [CHAIN_LENGTH_BITS-1:0] length);
    logic [BINS-1:0] bin;
    bin    = '0;
    if (length >= 15'd16)     bin[7] = 1'b1;
    else if (length >= 15'd8) bin[6] = 1'b1;
    else if (length >= 15'd5) bin[5] = 1'b1;
    else                      bin[length[2:0]] = 1'b1;
    return bin;
  endfunction

  function automatic logic [CHAIN_LENGTH_BITS-1:0] max_length(
      input logic [CHAIN_LENGTH_BITS-1:0] a, input logic [CHAIN_LENGTH_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // ===========================================================================
  // Transport register
  // ===========================================================================
  // The taps cross from the engine to the counter block through this
  // register, which the placer may put anywhere on the way.
  counter_events_t carried;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) carried <= '0;
    else          carried <= events;

  // ===========================================================================
  // Decode stage
  // ===========================================================================
  logic [LANES-1:0][BINS-1:0]              walk_bin;
  logic [LANES-1:0][BANKS-1:0]             walk_bank;
  logic [LANES-1:0][CHAIN_LENGTH_BITS-1:0] walk_length;
  logic [LANES-1:0][BANKS-1:0]             request_bank;
  logic [LANES-1:0]                        lane_refused;
  logic [BANKS-1:0]                        lock_bank;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      walk_bin     <= '0;
      walk_bank    <= '0;
      walk_length  <= '0;
      request_bank <= '0;
      lane_refused <= '0;
      lock_bank    <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        walk_bin[l]     <= carried.walk_done[l] ? chain_bin(carried.walk_length[l]) : '0;
        walk_bank[l]    <= carried.walk_done[l] ? BANKS'(1) << carried.walk_bank[l] : '0;
        walk_length[l]  <= carried.walk_done[l] ? carried.walk_length[l] : '0;
        request_bank[l] <= carried.request_valid[l] ? BANKS'(1) << carried.request_bank[l] : '0;
        lane_refused[l] <= carried.request_valid[l] && !carried.request_grant[l];
      end
      lock_bank <= carried.lock_wait ? BANKS'(1) << carried.lock_bank : '0;
    end

  // ===========================================================================
  // Sum stage
  // ===========================================================================
  // Up to four walks can end in one clock with their heads in one bank, so a
  // bank adds up to four bin hits and four chain lengths in a clock.
  logic [COUNTER_UNITS-1:0][15:0][16:0]            step_next;
  logic [COUNTER_UNITS-1:0][CHAIN_LENGTH_BITS-1:0] longest_next;

  always_comb begin
    step_next    = '0;
    longest_next = '0;

    // lanes
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < BINS; k++)
        step_next[l][k] = 17'(walk_bin[l][k]);
      step_next[l][COUNTER_CHAIN_READS] = 17'(walk_length[l]);
      step_next[l][COUNTER_CONFLICTS]   = 17'(lane_refused[l]);
      longest_next[l]                   = walk_length[l];
    end

    // banks
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0][CHAIN_LENGTH_BITS-1:0] masked;
      logic [2:0]                              hits;
      logic [2:0]                              requests;

      for (int k = 0; k < BINS; k++) begin
        hits = '0;
        for (int l = 0; l < LANES; l++)
          hits += 3'(walk_bank[l][b] && walk_bin[l][k]);
        step_next[LANES + b][k] = 17'(hits);
      end

      requests = '0;
      for (int l = 0; l < LANES; l++) begin
        masked[l] = walk_bank[l][b] ? walk_length[l] : '0;
        requests += 3'(request_bank[l][b]);
      end

      step_next[LANES + b][COUNTER_CHAIN_READS]  = (17'(masked[0]) + 17'(masked[1]))
                                                   + (17'(masked[2]) + 17'(masked[3]));
      step_next[LANES + b][COUNTER_CONFLICTS]    = (requests == 3'd0) ? 17'd0 : 17'(requests - 3'd1);
      step_next[LANES + b][COUNTER_READS_SERVED] = 17'(requests != 3'd0);
      step_next[LANES + b][COUNTER_LOCK_WAITS]   = 17'(lock_bank[b]);
      longest_next[LANES + b] = max_length(max_length(masked[0], masked[1]),
                                           max_length(masked[2], masked[3]));
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      step         <= '0;
      longest_step <= '0;
    end else begin
      step         <= step_next;
      longest_step <= longest_next;
    end

endmodule
