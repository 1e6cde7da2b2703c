// -----------------------------------------------------------------------------
// hy_retire_queue.sv : bucket locks, retirement queue and code allocator
// -----------------------------------------------------------------------------

module hy_retire_queue
  import hythe_pkg::*;
#(
  parameter int SEQUENCE_BITS = 5
) (
  input  logic                               clk,
  input  logic                               reset_n,

  // dispatch
  input  dispatch_t                          candidate,
  input  logic [12:0]                        candidate_bucket,
  input  logic                               dispatch_go,
  output logic [SEQUENCE_BITS-1:0]           dispatch_sequence,
  output logic                               sequence_free,

  // duplicate filter
  input  logic [12:0]                        waiting_bucket,
  output logic                               waiting_hit,
  output logic                               holding_hit,

  // walk results
  input  logic [LANES-1:0]                   done_valid,
  input  logic [LANES-1:0][SEQUENCE_BITS-1:0] done_sequence,
  input  logic [LANES-1:0][1:0]              done_outcome,
  input  logic [LANES-1:0][13:0]             done_code,
  input  logic [LANES-1:0]                   done_head_valid,
  input  logic [LANES-1:0][13:0]             done_head_pointer,

  // retirement
  output logic                               retire_valid,
  output retire_t                            retire,

  // table writes
  output logic                               entry_write,
  output logic [2:0]                         entry_bank,
  output logic [10:0]                        entry_row,
  output logic [78:0]                        entry_data,
  output logic                               head_write,
  output logic [2:0]                         head_bank,
  output logic [9:0]                         head_row,
  output logic [14:0]                        head_data,
  input  logic                               entry_write_done,
  input  logic                               head_write_done,

  input  logic                               clear,
  output logic                               idle,
  output logic [14:0]                        codes_used,
  output logic [31:0]                        values_retired
);

  localparam int DEPTH   = 1 << SEQUENCE_BITS;
  localparam int WRITERS = 8;

  localparam logic [1:0] WALK_FOUND = 2'd0;
  localparam logic [1:0] WALK_MISS  = 2'd1;
  localparam logic [1:0] WALK_ECC   = 2'd2;

  // ===========================================================================
  // Queue entries
  // ===========================================================================
  // An entry is reserved at dispatch for its sequence number and filled when
  // the walk ends. Its bucket is locked from dispatch to retirement.
  logic [DEPTH-1:0]         reserved;
  logic [DEPTH-1:0]         filled;
  dispatch_t                entry_value     [DEPTH];
  logic [12:0]              entry_bucket    [DEPTH];
  logic [1:0]               entry_outcome   [DEPTH];
  logic [13:0]              entry_code      [DEPTH];
  logic                     entry_old_valid [DEPTH];
  logic [13:0]              entry_old_head  [DEPTH];

  logic [SEQUENCE_BITS-1:0] dispatch_pointer;
  logic [SEQUENCE_BITS-1:0] retire_pointer;

  // ===========================================================================
  // Write trackers
  // ===========================================================================
  // A new value keeps its bucket locked after retirement until both of its
  // writes are done. Writes finish in issue order, so the trackers form a
  // small queue with one done pointer for entries and one for heads.
  logic [WRITERS-1:0]       writer_valid;
  logic [WRITERS-1:0]       writer_entry_pending;
  logic [WRITERS-1:0]       writer_head_pending;
  logic [12:0]              writer_bucket [WRITERS];
  logic [2:0]               writer_tail, writer_oldest;
  logic [2:0]               writer_entry_done_at, writer_head_done_at;
  logic                     writer_full;

  assign writer_full = &writer_valid;

  // ===========================================================================
  // Duplicate filter
  // ===========================================================================
  // The waiting value is compared for the clock in which it is loaded, and
  // the held candidate for every clock in which it stays.
  always_comb begin
    waiting_hit = 1'b0;
    holding_hit = 1'b0;
    for (int q = 0; q < DEPTH; q++) begin
      if (reserved[q] && entry_bucket[q] == waiting_bucket)   waiting_hit = 1'b1;
      if (reserved[q] && entry_bucket[q] == candidate_bucket) holding_hit = 1'b1;
    end
    for (int w = 0; w < WRITERS; w++) begin
      if (writer_valid[w] && writer_bucket[w] == waiting_bucket)   waiting_hit = 1'b1;
      if (writer_valid[w] && writer_bucket[w] == candidate_bucket) holding_hit = 1'b1;
    end
  end

  assign sequence_free     = !reserved[dispatch_pointer];
  assign dispatch_sequence = dispatch_pointer;

  // ===========================================================================
  // Retirement decision
  // ===========================================================================
  logic        retire_now;
  logic        table_full;
  logic [1:0]  retire_walk;
  outcome_e    retire_outcome;
  logic        retire_inserts;

  assign retire_walk    = entry_outcome[retire_pointer];
  assign table_full     = codes_used[14];
  assign retire_now     = reserved[retire_pointer] && filled[retire_pointer] && !writer_full;
  assign retire_inserts = retire_now && retire_walk == WALK_MISS && !table_full;

  always_comb
    case (retire_walk)
      WALK_FOUND: retire_outcome = OUTCOME_FOUND;
      WALK_MISS:  retire_outcome = table_full ? OUTCOME_TABLE_FULL : OUTCOME_INSERTED;
      WALK_ECC:   retire_outcome = OUTCOME_ECC_ERROR;
      default:    retire_outcome = OUTCOME_WALK_LIMIT;
    endcase

  // ===========================================================================
  // Queue state
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reserved         <= '0;
      filled           <= '0;
      dispatch_pointer <= '0;
      retire_pointer   <= '0;
    end else if (clear) begin
      reserved         <= '0;
      filled           <= '0;
    end else begin
      if (dispatch_go) begin
        reserved[dispatch_pointer] <= 1'b1;
        filled[dispatch_pointer]   <= 1'b0;
        dispatch_pointer           <= dispatch_pointer + 1'b1;
      end
      for (int l = 0; l < LANES; l++)
        if (done_valid[l]) filled[done_sequence[l]] <= 1'b1;
      if (retire_now) begin
        reserved[retire_pointer] <= 1'b0;
        retire_pointer           <= retire_pointer + 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (dispatch_go) begin
      entry_value[dispatch_pointer]  <= candidate;
      entry_bucket[dispatch_pointer] <= candidate_bucket;
    end
    for (int l = 0; l < LANES; l++)
      if (done_valid[l]) begin
        entry_outcome[done_sequence[l]]   <= done_outcome[l];
        entry_code[done_sequence[l]]      <= done_code[l];
        entry_old_valid[done_sequence[l]] <= done_head_valid[l];
        entry_old_head[done_sequence[l]]  <= done_head_pointer[l];
      end
  end

  // ===========================================================================
  // Code allocator and retirement outputs
  // ===========================================================================
  dispatch_t   retiring;
  logic [12:0] retiring_bucket;
  logic [13:0] new_code;

  // The head is written one clock after its entry, so the new head never
  // names an entry that is not yet in the RAM.
  logic        head_staged;
  logic [12:0] staged_bucket;
  logic [13:0] staged_code;

  assign retiring        = entry_value[retire_pointer];
  assign retiring_bucket = entry_bucket[retire_pointer];
  assign new_code        = codes_used[13:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      codes_used     <= '0;
      values_retired <= '0;
      retire_valid   <= 1'b0;
      entry_write    <= 1'b0;
      head_staged    <= 1'b0;
      head_write     <= 1'b0;
    end else begin
      retire_valid <= retire_now;
      entry_write  <= retire_inserts;
      head_staged  <= retire_inserts;
      head_write   <= head_staged;
      if (retire_now)     values_retired <= values_retired + 32'd1;
      if (clear)          codes_used <= '0;
      else if (retire_inserts) codes_used <= codes_used + 15'd1;
    end

  always_ff @(posedge clk) begin
    retire.value       <= retiring.value;
    retire.port        <= retiring.port;
    retire.local_index <= retiring.local_index;
    retire.last        <= retiring.last;
    retire.outcome     <= retire_outcome;
    retire.code        <= retire_walk == WALK_FOUND ? entry_code[retire_pointer]
                        : retire_inserts ? new_code : '0;

    entry_bank <= new_code[2:0];
    entry_row  <= new_code[13:3];
    entry_data <= {!entry_old_valid[retire_pointer], entry_old_head[retire_pointer],
                   retiring.value};
    staged_bucket <= retiring_bucket;
    staged_code   <= new_code;
    head_bank     <= staged_bucket[2:0];
    head_row      <= staged_bucket[12:3];
    head_data     <= {1'b1, staged_code};
  end

  // ===========================================================================
  // Tracker queue
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      writer_valid         <= '0;
      writer_entry_pending <= '0;
      writer_head_pending  <= '0;
      writer_tail          <= '0;
      writer_oldest       <= '0;
      writer_entry_done_at <= '0;
      writer_head_done_at  <= '0;
    end else begin
      if (entry_write_done) begin
        writer_entry_pending[writer_entry_done_at] <= 1'b0;
        writer_entry_done_at <= writer_entry_done_at + 3'd1;
      end
      if (head_write_done) begin
        writer_head_pending[writer_head_done_at] <= 1'b0;
        writer_head_done_at <= writer_head_done_at + 3'd1;
      end
      if (writer_valid[writer_oldest] && !writer_entry_pending[writer_oldest]
          && !writer_head_pending[writer_oldest]) begin
        writer_valid[writer_oldest] <= 1'b0;
        writer_oldest <= writer_oldest + 3'd1;
      end
      if (retire_inserts) begin
        writer_valid[writer_tail]         <= 1'b1;
        writer_entry_pending[writer_tail] <= 1'b1;
        writer_head_pending[writer_tail]  <= 1'b1;
        writer_tail <= writer_tail + 3'd1;
      end
    end

  always_ff @(posedge clk)
    if (retire_inserts) writer_bucket[writer_tail] <= retiring_bucket;

  assign idle = reserved == '0 && writer_valid == '0;

endmodule
