// -----------------------------------------------------------------------------
// hy_insertion_lane.sv : walk contexts, compare and next pointer
// -----------------------------------------------------------------------------

module hy_insertion_lane #(
  parameter int CONTEXTS      = 5,
  parameter int SEQUENCE_BITS = 5
) (
  input  logic                     clk,
  input  logic                     reset_n,

  // walk start
  input  logic                     start_valid,
  input  logic [63:0]              start_value,
  input  logic [12:0]              start_bucket,
  input  logic [SEQUENCE_BITS-1:0] start_sequence,
  output logic                     free_one,
  output logic                     free_two,

  // bank read request
  output logic                     request_valid,
  output logic                     request_head,
  output logic [2:0]               request_bank,
  output logic [10:0]              request_row,
  output logic [2:0]               request_context,
  input  logic                     request_grant,

  // bank read return, with its context one clock ahead
  input  logic [2:0]               return_context_ahead,
  input  logic                     return_valid,
  input  logic [2:0]               return_context,
  input  logic [78:0]              return_data,
  input  logic                     return_uncorrectable,

  // walk result
  output logic                     done_valid,
  output logic [SEQUENCE_BITS-1:0] done_sequence,
  output logic [1:0]               done_outcome,
  output logic [13:0]              done_code,
  output logic                     done_head_valid,
  output logic [13:0]              done_head_pointer,
  output logic [14:0]              done_length,
  output logic [2:0]               done_bank,

  output logic                     entry_read_granted
);

  localparam logic [1:0] STATE_FREE      = 2'd0;
  localparam logic [1:0] STATE_READY     = 2'd1;
  localparam logic [1:0] STATE_REQUESTED = 2'd2;
  localparam logic [1:0] STATE_WAITING   = 2'd3;

  localparam logic [1:0] WALK_FOUND = 2'd0;
  localparam logic [1:0] WALK_MISS  = 2'd1;
  localparam logic [1:0] WALK_ECC   = 2'd2;
  localparam logic [1:0] WALK_LIMIT = 2'd3;

  localparam logic [13:0] LAST_STEP = 14'd16383;

  // ===========================================================================
  // Context state
  // ===========================================================================
  // The pointer holds the next read address: the bucket while the head is
  // read, the slot of the entry after that.
  logic [1:0]               state          [CONTEXTS];
  logic [63:0]              value          [CONTEXTS];
  logic [SEQUENCE_BITS-1:0] sequence_number[CONTEXTS];
  logic                     reading_head   [CONTEXTS];
  logic [13:0]              pointer        [CONTEXTS];
  logic                     head_valid     [CONTEXTS];
  logic [13:0]              head_pointer   [CONTEXTS];
  logic [13:0]              steps          [CONTEXTS];
  logic [2:0]               head_bank      [CONTEXTS];

  always_comb begin
    int free_count;
    free_count = 0;
    for (int c = 0; c < CONTEXTS; c++)
      free_count += int'(state[c] == STATE_FREE);
    free_one = free_count >= 1;
    free_two = free_count >= 2;
  end

  // lowest free context takes a start
  logic [2:0] start_context;

  always_comb begin
    start_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (state[c] == STATE_FREE) start_context = 3'(c);
  end

  // ===========================================================================
  // Return decode
  // ===========================================================================
  logic [2:0]  returning;
  logic        value_match;
  logic        walk_ends;
  logic [1:0]  walk_outcome;
  logic        walk_continues;
  logic [13:0] next_pointer;

  // The fields of the returning walk are read a clock early from the context
  // named by the crossbar, so the compare starts from registers. A waiting
  // context does not change until its own result returns.
  logic [63:0] return_value;
  logic        return_head;
  logic        return_last_step;
  logic [13:0] return_steps;
  logic [2:0]  return_bank;

  always_ff @(posedge clk) begin
    return_value     <= value[return_context_ahead];
    return_head      <= reading_head[return_context_ahead];
    return_last_step <= steps[return_context_ahead] == LAST_STEP;
    return_steps     <= steps[return_context_ahead];
    return_bank      <= head_bank[return_context_ahead];
  end

  assign returning   = return_context;
  assign value_match = return_data[63:0] == return_value;

  always_comb begin
    walk_ends      = 1'b0;
    walk_outcome   = WALK_MISS;
    next_pointer   = return_data[77:64];
    if (return_uncorrectable) begin
      walk_ends    = 1'b1;
      walk_outcome = WALK_ECC;
    end else if (return_head) begin
      next_pointer = return_data[13:0];
      walk_ends    = !return_data[14];
    end else if (value_match) begin
      walk_ends    = 1'b1;
      walk_outcome = WALK_FOUND;
    end else if (return_data[78]) begin
      walk_ends    = 1'b1;
    end else if (return_last_step) begin
      walk_ends    = 1'b1;
      walk_outcome = WALK_LIMIT;
    end
    walk_continues = return_valid && !walk_ends;
  end

  // ===========================================================================
  // Request selection
  // ===========================================================================
  // A continuing walk goes straight to the request register, so a chain step
  // costs no clock in the ready state. Ready contexts fill the idle clocks.
  logic [2:0] rotate;
  logic [2:0] ready_pick;
  logic       ready_found;
  logic       request_granted;
  logic       load_continue, load_ready, keep_request;

  // Each rotation is spelled out with constant indices, so no adder or
  // modulo reaches the pick.
  always_comb begin
    ready_pick  = '0;
    ready_found = 1'b0;
    for (int r = 0; r < CONTEXTS; r++)
      if (rotate == 3'(r))
        for (int offset = CONTEXTS - 1; offset >= 0; offset--)
          if (state[(r + offset) % CONTEXTS] == STATE_READY) begin
            ready_pick  = 3'((r + offset) % CONTEXTS);
            ready_found = 1'b1;
          end
  end

  assign request_granted = request_valid && request_grant;
  assign load_continue   = walk_continues;
  assign keep_request    = request_valid && !request_granted && !load_continue;
  assign load_ready      = !load_continue && !keep_request && ready_found;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      request_valid <= 1'b0;
      rotate        <= '0;
    end else if (load_continue) begin
      request_valid <= 1'b1;
    end else if (load_ready) begin
      request_valid <= 1'b1;
      rotate        <= (ready_pick == 3'(CONTEXTS - 1)) ? 3'd0 : ready_pick + 3'd1;
    end else if (!keep_request) begin
      request_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load_continue) begin
      request_context <= returning;
      request_head    <= 1'b0;
      request_bank    <= next_pointer[2:0];
      request_row     <= next_pointer[13:3];
    end else if (load_ready) begin
      request_context <= ready_pick;
      request_head    <= reading_head[ready_pick];
      request_bank    <= pointer[ready_pick][2:0];
      request_row     <= pointer[ready_pick][13:3];
    end

  assign entry_read_granted = request_granted && !request_head;

  // ===========================================================================
  // Context update
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      for (int c = 0; c < CONTEXTS; c++) state[c] <= STATE_FREE;
    end else begin
      if (request_granted)
        state[request_context] <= STATE_WAITING;
      else if (request_valid && load_continue)
        state[request_context] <= STATE_READY;

      if (load_ready)
        state[ready_pick] <= STATE_REQUESTED;

      if (return_valid)
        state[returning] <= walk_ends ? STATE_FREE : STATE_REQUESTED;

      if (start_valid)
        state[start_context] <= STATE_READY;
    end

  always_ff @(posedge clk) begin
    if (return_valid && !walk_ends) begin
      pointer[returning]      <= next_pointer;
      reading_head[returning] <= 1'b0;
      if (return_head) begin
        head_valid[returning]   <= 1'b1;
        head_pointer[returning] <= return_data[13:0];
      end else begin
        steps[returning]        <= steps[returning] + 14'd1;
      end
    end

    if (start_valid) begin
      value[start_context]           <= start_value;
      sequence_number[start_context] <= start_sequence;
      reading_head[start_context]    <= 1'b1;
      pointer[start_context]         <= {1'b0, start_bucket};
      head_bank[start_context]       <= start_bucket[2:0];
      head_valid[start_context]      <= 1'b0;
      head_pointer[start_context]    <= '0;
      steps[start_context]           <= '0;
    end
  end

  // ===========================================================================
  // Walk result
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) done_valid <= 1'b0;
    else          done_valid <= return_valid && walk_ends;

  // The chain length counts the entry reads of the walk, the one that ends
  // it included, and is taken from the fields read a clock early so that the
  // counter taps add no load to the compare.
  always_ff @(posedge clk) begin
    done_sequence     <= sequence_number[returning];
    done_outcome      <= walk_outcome;
    done_code         <= pointer[returning];
    done_head_valid   <= head_valid[returning];
    done_head_pointer <= head_pointer[returning];
    done_length       <= return_head ? 15'd0 : {1'b0, return_steps} + 15'd1;
    done_bank         <= return_bank;
  end

endmodule
