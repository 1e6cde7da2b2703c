// -----------------------------------------------------------------------------
// hy_insertion_engine.sv : lanes, crossbar, filter, retirement and banks
// -----------------------------------------------------------------------------

module hy_insertion_engine
  import hythe_pkg::*;
(
  input  logic             clk_core,
  input  logic             reset_n,

  input  logic             dispatch_valid,
  output logic             dispatch_ready,
  input  dispatch_t        dispatch,

  output logic             retire_valid,
  output retire_t          retire,

  input  logic             clear_start,

  input  inject_config_t   inject,
  output logic             inject_taken,

  output engine_status_t   status,
  output trace_event_t     trace_ecc,
  output logic [3:0]       trace_ecc_lost,

  output counter_events_t  counter_events
);

  localparam int TAG_BITS      = 17;
  localparam int SEQUENCE_BITS = $clog2(RETIRE_DEPTH);
  localparam int DATA_BITS     = hythe_tables_pkg::ENTRY_DATA_BITS;

  logic clk;
  assign clk = clk_core;

  // ===========================================================================
  // Dispatch buffer and hash
  // ===========================================================================
  // Two entries decouple dispatch_ready from the lock compare, so the ready
  // path back into the sequencer is a single flop.
  dispatch_t   buffer_value  [2];
  logic [12:0] buffer_bucket [2];
  logic [1:0]  buffer_count;
  logic        buffer_read;
  logic        buffer_write_pointer;
  logic        buffer_read_pointer;
  logic [12:0] dispatch_bucket;
  logic        dispatch_take;
  logic        dispatch_go;

  hy_h3_hash hash (
    .value  (dispatch.value),
    .bucket (dispatch_bucket)
  );

  assign dispatch_ready = buffer_count != 2'd2;
  assign dispatch_take  = dispatch_valid && dispatch_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      buffer_count         <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, dispatch_take} - {1'b0, buffer_read};
      if (dispatch_take) buffer_write_pointer <= !buffer_write_pointer;
      if (buffer_read)   buffer_read_pointer  <= !buffer_read_pointer;
    end

  always_ff @(posedge clk)
    if (dispatch_take) begin
      buffer_value[buffer_write_pointer]  <= dispatch;
      buffer_bucket[buffer_write_pointer] <= dispatch_bucket;
    end

  // ===========================================================================
  // Candidate register
  // ===========================================================================
  // The lock compare for a value is made in the clock before it may leave,
  // against the locks of that clock and the value leaving at the same edge.
  // A lock released at that edge holds the value one clock more, which is
  // safe, and keeps the compare out of the dispatch fan-out.
  dispatch_t   candidate;
  logic [12:0] candidate_bucket;
  logic        candidate_valid;
  logic        candidate_locked;
  logic        candidate_load;
  logic [12:0] waiting_bucket;
  logic        waiting_hit, holding_hit;

  // Both outcomes of the load are compared in parallel, so dispatch_go only
  // selects between them at the end of the path.
  assign waiting_bucket = buffer_bucket[buffer_read_pointer];
  assign candidate_load = buffer_count != 2'd0 && (!candidate_valid || dispatch_go);
  assign buffer_read    = candidate_load;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      candidate_valid  <= 1'b0;
      candidate_locked <= 1'b0;
    end else begin
      if (candidate_load)   candidate_valid <= 1'b1;
      else if (dispatch_go) candidate_valid <= 1'b0;
      if (candidate_load)
        candidate_locked <= waiting_hit || (dispatch_go && candidate_bucket == waiting_bucket);
      else
        candidate_locked <= holding_hit;
    end

  always_ff @(posedge clk)
    if (candidate_load) begin
      candidate        <= buffer_value[buffer_read_pointer];
      candidate_bucket <= waiting_bucket;
    end

  // ===========================================================================
  // Lane choice
  // ===========================================================================
  // The lane for the next dispatch is chosen a clock ahead and registered,
  // which keeps the lane counts out of the dispatch fan-out. A lane counts
  // as available when a context stays free after a start at this edge.
  // Contexts freed at this edge are counted one clock later.
  logic [LANES-1:0] lane_free_one, lane_free_two;
  logic [LANES-1:0] lane_available;
  logic [1:0]       lane_rotate, rotate_next;
  logic [1:0]       start_lane, lane_pick;
  logic             lane_found, pick_found;

  assign rotate_next = dispatch_go ? start_lane + 2'd1 : lane_rotate;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_available[l] = lane_free_two[l]
                          || (lane_free_one[l] && !(dispatch_go && start_lane == 2'(l)));
    lane_pick  = '0;
    pick_found = 1'b0;
    for (int r = 0; r < LANES; r++)
      if (rotate_next == 2'(r))
        for (int offset = LANES - 1; offset >= 0; offset--)
          if (lane_available[(r + offset) % LANES]) begin
            lane_pick  = 2'((r + offset) % LANES);
            pick_found = 1'b1;
          end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lane_rotate <= '0;
      start_lane  <= '0;
      lane_found  <= 1'b0;
    end else begin
      lane_rotate <= rotate_next;
      start_lane  <= lane_pick;
      lane_found  <= pick_found;
    end

  // ===========================================================================
  // Clear sequencing
  // ===========================================================================
  // A clear also runs after every core reset, because block RAM keeps its
  // heads through a reset that does not reload the device.
  logic             clear_request;
  logic [BANKS-1:0] bank_clear_busy;
  logic             bank_clearing;
  logic             clearing;
  logic             queue_idle;
  logic             engine_idle;

  // The bank busy flags are gathered through a register, so clearing ends
  // one clock after the last head is written.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) bank_clearing <= 1'b0;
    else          bank_clearing <= clear_request || (|bank_clear_busy);

  assign clearing    = clear_request || bank_clearing;
  assign engine_idle = buffer_count == 2'd0 && !candidate_valid && queue_idle && !clearing;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) clear_request <= 1'b1;
    else          clear_request <= clear_start && engine_idle;

  // ===========================================================================
  // Retirement queue, duplicate filter and code allocator
  // ===========================================================================
  logic [SEQUENCE_BITS-1:0]                  start_sequence;
  logic                                      sequence_free;
  logic [LANES-1:0]                          done_valid;
  logic [LANES-1:0][SEQUENCE_BITS-1:0]       done_sequence;
  logic [LANES-1:0][1:0]                     done_outcome;
  logic [LANES-1:0][13:0]                    done_code;
  logic [LANES-1:0]                          done_head_valid;
  logic [LANES-1:0][13:0]                    done_head_pointer;
  logic [LANES-1:0][14:0]                    done_length;
  logic [LANES-1:0][2:0]                     done_bank;

  logic                                      write_entry_valid;
  logic [2:0]                                write_entry_bank;
  logic [10:0]                               write_entry_row;
  logic [DATA_BITS-1:0]                      write_entry_data;
  logic                                      write_head_valid;
  logic [2:0]                                write_head_bank;
  logic [9:0]                                write_head_row;
  logic [14:0]                               write_head_data;
  logic [BANKS-1:0]                          entry_write_done;
  logic [BANKS-1:0]                          head_write_done;
  logic [14:0]                               codes_used;
  logic [31:0]                               values_retired;

  hy_retire_queue #(.SEQUENCE_BITS(SEQUENCE_BITS)) queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .candidate         (candidate),
    .candidate_bucket  (candidate_bucket),
    .dispatch_go       (dispatch_go),
    .dispatch_sequence (start_sequence),
    .sequence_free     (sequence_free),
    .waiting_bucket    (waiting_bucket),
    .waiting_hit       (waiting_hit),
    .holding_hit       (holding_hit),
    .done_valid        (done_valid),
    .done_sequence     (done_sequence),
    .done_outcome      (done_outcome),
    .done_code         (done_code),
    .done_head_valid   (done_head_valid),
    .done_head_pointer (done_head_pointer),
    .retire_valid      (retire_valid),
    .retire            (retire),
    .entry_write       (write_entry_valid),
    .entry_bank        (write_entry_bank),
    .entry_row         (write_entry_row),
    .entry_data        (write_entry_data),
    .head_write        (write_head_valid),
    .head_bank         (write_head_bank),
    .head_row          (write_head_row),
    .head_data         (write_head_data),
    .entry_write_done  (|entry_write_done),
    .head_write_done   (|head_write_done),
    .clear             (clear_request),
    .idle              (queue_idle),
    .codes_used        (codes_used),
    .values_retired    (values_retired)
  );

  assign dispatch_go = candidate_valid && !candidate_locked && sequence_free && lane_found
                       && !clearing;

  // ===========================================================================
  // Error injection
  // ===========================================================================
  // The arm bit is held by the CSR until it sees inject_taken, so one
  // injection is taken per rising edge of arm.
  logic inject_spent;
  logic inject_now;

  assign inject_now = write_entry_valid && inject.arm && !inject_spent;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      inject_spent <= 1'b0;
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_now;
      if (!inject.arm)     inject_spent <= 1'b0;
      else if (inject_now) inject_spent <= 1'b1;
    end

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic [LANES-1:0]       request_valid, request_head, request_grant;
  logic [LANES-1:0][2:0]  request_bank;
  logic [LANES-1:0][10:0] request_row;
  logic [LANES-1:0][2:0]  request_context;
  logic [LANES-1:0]       return_valid, return_uncorrectable;
  logic [LANES-1:0][2:0]  return_context, return_context_ahead;
  logic [LANES-1:0][DATA_BITS-1:0] return_data;
  logic [LANES-1:0]       entry_read_granted;

  for (genvar l = 0; l < LANES; l++) begin : lane
    hy_insertion_lane #(
      .CONTEXTS      (CONTEXTS_PER_LANE),
      .SEQUENCE_BITS (SEQUENCE_BITS)
    ) walk (
      .clk                  (clk),
      .reset_n              (reset_n),
      .start_valid          (dispatch_go && start_lane == 2'(l)),
      .start_value          (candidate.value),
      .start_bucket         (candidate_bucket),
      .start_sequence       (start_sequence),
      .free_one             (lane_free_one[l]),
      .free_two             (lane_free_two[l]),
      .request_valid        (request_valid[l]),
      .request_head         (request_head[l]),
      .request_bank         (request_bank[l]),
      .request_row          (request_row[l]),
      .request_context      (request_context[l]),
      .request_grant        (request_grant[l]),
      .return_context_ahead (return_context_ahead[l]),
      .return_valid         (return_valid[l]),
      .return_context       (return_context[l]),
      .return_data          (return_data[l]),
      .return_uncorrectable (return_uncorrectable[l]),
      .done_valid           (done_valid[l]),
      .done_sequence        (done_sequence[l]),
      .done_outcome         (done_outcome[l]),
      .done_code            (done_code[l]),
      .done_head_valid      (done_head_valid[l]),
      .done_head_pointer    (done_head_pointer[l]),
      .done_length          (done_length[l]),
      .done_bank            (done_bank[l]),
      .entry_read_granted   (entry_read_granted[l])
    );
  end

  // ===========================================================================
  // Crossbar
  // ===========================================================================
  logic [BANKS-1:0]                read_valid, read_head;
  logic [BANKS-1:0][10:0]          read_row;
  logic [BANKS-1:0][TAG_BITS-1:0]  read_tag;
  logic [BANKS-1:0]                result_valid, result_corrected, result_uncorrectable;
  logic [BANKS-1:0][TAG_BITS-1:0]  result_tag;
  logic [BANKS-1:0][DATA_BITS-1:0] result_data;

  hy_bank_crossbar #(
    .LANES        (LANES),
    .BANKS        (BANKS),
    .CONTEXT_BITS (3),
    .DATA_BITS    (DATA_BITS),
    .TAG_BITS     (TAG_BITS)
  ) crossbar (
    .clk                  (clk),
    .reset_n              (reset_n),
    .request_valid        (request_valid),
    .request_head         (request_head),
    .request_bank         (request_bank),
    .request_row          (request_row),
    .request_context      (request_context),
    .request_grant        (request_grant),
    .read_valid           (read_valid),
    .read_head            (read_head),
    .read_row             (read_row),
    .read_tag             (read_tag),
    .result_valid         (result_valid),
    .result_tag           (result_tag),
    .result_data          (result_data),
    .result_uncorrectable (result_uncorrectable),
    .return_context_ahead (return_context_ahead),
    .return_valid         (return_valid),
    .return_context       (return_context),
    .return_data          (return_data),
    .return_uncorrectable (return_uncorrectable)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : bank
    hy_hash_bank #(.TAG_BITS(TAG_BITS)) store (
      .clk                  (clk),
      .reset_n              (reset_n),
      .read_valid           (read_valid[b]),
      .read_head            (read_head[b]),
      .read_row             (read_row[b]),
      .read_tag             (read_tag[b]),
      .result_valid         (result_valid[b]),
      .result_tag           (result_tag[b]),
      .result_data          (result_data[b]),
      .result_corrected     (result_corrected[b]),
      .result_uncorrectable (result_uncorrectable[b]),
      .entry_write          (write_entry_valid && write_entry_bank == 3'(b)),
      .entry_row            (write_entry_row),
      .entry_data           (write_entry_data),
      .entry_inject         (inject_now),
      .inject               (inject),
      .head_write           (write_head_valid && write_head_bank == 3'(b)),
      .head_row             (write_head_row),
      .head_data            (write_head_data),
      .entry_write_done     (entry_write_done[b]),
      .head_write_done      (head_write_done[b]),
      .clear_start          (clear_request),
      .clear_busy           (bank_clear_busy[b])
    );
  end

  // ===========================================================================
  // ECC events
  // ===========================================================================
  // Each bank holds one waiting ERROR word and the words leave one a clock,
  // lowest bank first. An event that finds its bank's word still waiting gets
  // no word of its own, and it is reported on trace_ecc_lost so that the trace
  // merge counts it into the next OVERFLOW word.
  logic [BANKS-1:0]        error_waiting;
  logic [BANKS-1:0][31:0]  error_word;
  logic [BANKS-1:0]        error_capture;
  logic [2:0]              error_pick;
  logic                    error_any;
  logic                    trace_valid;
  logic [31:0]             trace_payload;

  always_comb begin
    error_pick = '0;
    error_any  = 1'b0;
    for (int b = BANKS - 1; b >= 0; b--)
      if (error_waiting[b]) begin
        error_pick = 3'(b);
        error_any  = 1'b1;
      end
    for (int b = 0; b < BANKS; b++)
      error_capture[b] = result_valid[b] && (result_corrected[b] || result_uncorrectable[b])
                         && (!error_waiting[b] || error_pick == 3'(b));
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      error_waiting <= '0;
      trace_valid   <= 1'b0;
    end else begin
      trace_valid <= error_any;
      for (int b = 0; b < BANKS; b++)
        if (error_capture[b])                      error_waiting[b] <= 1'b1;
        else if (error_any && error_pick == 3'(b)) error_waiting[b] <= 1'b0;
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (error_capture[b])
        error_word[b] <= {result_uncorrectable[b] ? 4'h2 : 4'h1, 3'(b),
                          result_tag[b][5], 1'b0, result_tag[b][16:6], 12'd0};
    trace_payload <= error_word[error_pick];
  end

  assign trace_ecc = '{valid: trace_valid, kind: TRACE_ERROR, payload: trace_payload};

  logic [3:0] error_missed;

  always_comb begin
    error_missed = '0;
    for (int b = 0; b < BANKS; b++)
      error_missed += 4'(result_valid[b] && (result_corrected[b] || result_uncorrectable[b])
                         && !error_capture[b]);
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) trace_ecc_lost <= '0;
    else          trace_ecc_lost <= error_missed;

  // ===========================================================================
  // Status counters
  // ===========================================================================
  // The walk steps are counted from a registered copy of the grants, because
  // the adder behind the arbitration and grant otherwise ends the worst
  // clk_core path. WALK_STEPS therefore shows a step one clock after its grant.
  logic [LANES-1:0] entry_read_taken;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) entry_read_taken <= '0;
    else          entry_read_taken <= entry_read_granted;

  logic [3:0] corrected_count, uncorrectable_count;
  logic [2:0] step_count;

  always_comb begin
    corrected_count     = '0;
    uncorrectable_count = '0;
    step_count          = '0;
    for (int b = 0; b < BANKS; b++) begin
      corrected_count     = corrected_count + 4'(result_valid[b] && result_corrected[b]);
      uncorrectable_count = uncorrectable_count + 4'(result_valid[b] && result_uncorrectable[b]);
    end
    for (int l = 0; l < LANES; l++)
      step_count = step_count + 3'(entry_read_taken[l]);
  end

  logic [31:0] ecc_corrected, ecc_uncorrectable, walk_steps, dispatch_stalls;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      walk_steps        <= '0;
      dispatch_stalls   <= '0;
    end else begin
      ecc_corrected     <= ecc_corrected + 32'(corrected_count);
      ecc_uncorrectable <= ecc_uncorrectable + 32'(uncorrectable_count);
      walk_steps        <= walk_steps + 32'(step_count);
      if (dispatch_valid && !dispatch_ready)
        dispatch_stalls <= dispatch_stalls + 32'd1;
    end

  assign status = '{
    idle:              engine_idle,
    clear_busy:        clearing,
    codes_used:        codes_used,
    values_retired:    values_retired,
    ecc_corrected:     ecc_corrected,
    ecc_uncorrectable: ecc_uncorrectable,
    walk_steps:        walk_steps,
    dispatch_stalls:   dispatch_stalls
  };

  // ===========================================================================
  // Counter taps
  // ===========================================================================
  // One register and no logic, so the counters load each lane result, request
  // and grant with a single flop.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      counter_events <= '0;
    end else begin
      counter_events.walk_done     <= done_valid;
      counter_events.walk_length   <= done_length;
      counter_events.walk_bank     <= done_bank;
      counter_events.request_valid <= request_valid;
      counter_events.request_bank  <= request_bank;
      counter_events.request_grant <= request_grant;
      counter_events.lock_wait     <= candidate_valid && candidate_locked;
      counter_events.lock_bank     <= candidate_bucket[2:0];
    end

endmodule
