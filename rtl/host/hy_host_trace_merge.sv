// -----------------------------------------------------------------------------
// hy_host_trace_merge.sv : trace event merge and overflow count
// -----------------------------------------------------------------------------

module hy_host_trace_merge
  import hythe_pkg::*;
#(
  parameter int ROWS       = 16,
  parameter int FIFO_DEPTH = 1024
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  position_reset_n,

  input  trace_event_t          events [6],
  input  logic [3:0]            upstream_lost,
  input  logic                  trace_enable,
  input  logic [5:0]            source_mask,
  input  logic [4:0]            trace_period,
  input  logic [31:0]           cycle_count,

  input  logic                  snapshot_valid,
  input  logic [35:0]           snapshot_word,
  output logic                  snapshot_take,

  output logic                  fifo_valid,
  input  logic                  fifo_ready,
  output logic [35:0]           fifo_word,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_level,
  input  logic                  fifo_active
);

  localparam int         SOURCES    = 8;
  localparam int         ROW_BITS   = $clog2(ROWS);
  localparam int         STAMP_SLOT = SOURCES - 1;

  typedef struct packed {
    logic [SOURCES-1:0]       valid;
    logic [SOURCES-1:0][35:0] word;
  } trace_row_t;

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Kinds without a mask bit always pass
  function automatic logic source_enabled(input trace_type_e kind, input logic [5:0] mask);
    case (kind)
      TRACE_DISPATCH:  return mask[0];
      TRACE_INSERT:    return mask[1];
      TRACE_ROW_GROUP: return mask[2];
      TRACE_DATA_PAGE: return mask[3];
      TRACE_ERROR:     return mask[4];
      TRACE_TIMESTAMP: return mask[5];
      default:         return 1'b1;
    endcase
  endfunction

  function automatic logic exactly_one(input logic [SOURCES-1:0] bits);
    return (bits != '0) && ((bits & (bits - 1'b1)) == '0);
  endfunction

  function automatic logic exactly_two(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] rest;
    rest = bits & (bits - 1'b1);
    return exactly_one(rest);
  endfunction

  // ===========================================================================
  // Input stage
  // ===========================================================================
  // Events are taken in source order, so words of one clock keep the order
  // dispatch, insert, page, ECC, drop 0, drop 1. Slot 0 of a row holds the
  // OVERFLOW word for rows dropped before it, and slot 7 a TIMESTAMP copy.
  trace_row_t         arriving;
  trace_row_t         entering;
  logic               timestamp_due;
  logic [SOURCES-1:0] loading;
  logic               ecc_lost_enabled;
  logic [31:0]        lost;
  logic               stamp_wanted;
  logic               stamp_used;

  assign timestamp_due    = ((cycle_count & ((32'd1 << trace_period) - 32'd1)) == '0);
  assign ecc_lost_enabled = trace_enable && source_mask[4];

  always_comb begin
    loading = '0;
    for (int i = 0; i < 6; i++)
      loading[i+1] = trace_enable && events[i].valid && source_enabled(events[i].kind, source_mask);
    loading[STAMP_SLOT] = stamp_wanted && !stamp_used;
  end

  // Slot 0 is filled only at the queue input, so it is loaded with zero here.
  // Left unloaded, synthesis takes it as undefined, and the compares of the
  // whole valid vector below then fold to a constant.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) arriving <= '0;
    else begin
      arriving.valid[0] <= 1'b0;
      arriving.word[0]  <= '0;
      for (int i = 0; i < 6; i++) begin
        arriving.valid[i+1] <= loading[i+1];
        arriving.word[i+1]  <= {events[i].kind, events[i].payload};
      end
      arriving.valid[STAMP_SLOT] <= loading[STAMP_SLOT];
      arriving.word[STAMP_SLOT]  <= {TRACE_TIMESTAMP, cycle_count};
    end

  // Event slots of the input stage
  logic input_empty;
  logic input_single;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      input_empty  <= 1'b1;
      input_single <= 1'b0;
    end else begin
      input_empty  <= (loading[STAMP_SLOT-1:1] == '0);
      input_single <= exactly_one({2'b00, loading[STAMP_SLOT-1:1]});
    end

  // ===========================================================================
  // Trace FIFO room
  // ===========================================================================
  // The FIFO's ready comes from a pointer subtraction. The merge writes only
  // while the level of the clock before left room for two words, which
  // implies room now, so the take and the serializer start from flops.
  // fifo_ready is then only checked.
  logic fifo_room;
  logic fifo_go;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) fifo_room <= 1'b0;
    else          fifo_room <= (fifo_level <= ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH - 2));

  assign fifo_go = fifo_room && fifo_active;

  // ===========================================================================
  // Idle clock
  // ===========================================================================
  // In an idle clock no event word and no loss enters the queue, and the
  // queue is empty or sends the last word of its only row, so the serializer
  // would stand idle in the next clock. A TIMESTAMP or snapshot word enters
  // only then, as the one word of its row, and the queue otherwise takes the
  // same rows as with neither.
  logic queue_empty;
  logic queue_single;
  logic queue_full;
  logic head_last;
  logic sync_due;
  logic loss_due;
  logic idle_clock;
  logic take_idle;
  logic take_stamp;

  assign idle_clock    = input_empty && !loss_due
                         && (queue_empty || (queue_single && head_last && !sync_due && fifo_go));
  assign take_idle     = idle_clock && !arriving.valid[STAMP_SLOT];
  assign take_stamp    = idle_clock && arriving.valid[STAMP_SLOT];
  assign snapshot_take = snapshot_valid && trace_enable && reset_n && (take_idle || take_stamp);
  assign stamp_used    = arriving.valid[STAMP_SLOT] && idle_clock;

  always_comb begin
    entering          = arriving;
    entering.valid[0] = (lost != '0);
    entering.word[0]  = {TRACE_OVERFLOW, lost};
    if (!idle_clock) entering.valid[STAMP_SLOT] = 1'b0;
    if (snapshot_take) begin
      entering.valid[0]          = 1'b1;
      entering.word[0]           = snapshot_word;
      entering.valid[STAMP_SLOT] = 1'b0;
    end
  end

  // ===========================================================================
  // Row queue
  // ===========================================================================
  trace_row_t          rows [ROWS];
  trace_row_t          head;
  logic [ROWS-1:0]     row_single;
  logic [ROW_BITS:0]   row_write;
  logic [ROW_BITS:0]   row_read;
  logic [ROW_BITS:0]   row_used;
  logic                row_push;
  logic                row_pop;
  logic                entering_single;
  logic [3:0]          arriving_count;

  assign row_used        = row_write - row_read;
  assign row_push        = (entering.valid != '0) && !queue_full;
  assign head            = rows[row_read[ROW_BITS-1:0]];
  assign entering_single = idle_clock || (loss_due ? input_empty : input_single);

  // A TIMESTAMP left in the input stage is dropped, not lost
  always_comb begin
    arriving_count = '0;
    for (int i = 1; i < STAMP_SLOT; i++) arriving_count += 4'(arriving.valid[i]);
  end

  always_ff @(posedge clk)
    if (row_push) begin
      rows[row_write[ROW_BITS-1:0]]       <= entering;
      row_single[row_write[ROW_BITS-1:0]] <= entering_single;
    end

  // ===========================================================================
  // Timestamp load
  // ===========================================================================
  // A TIMESTAMP stays pending from its due clock until a copy of its word
  // enters the queue, or is replaced by a snapshot word, in an idle clock.
  // A copy is loaded in every pending clock, and one that meets a busy clock
  // is dropped unseen, so TIMESTAMP words only fill slots that the events
  // leave. Nothing is loaded in the clock that uses a copy, which keeps
  // TIMESTAMP values two clocks apart.
  logic stamp_pending;

  assign stamp_wanted = trace_enable && source_mask[5] && (timestamp_due || stamp_pending);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) stamp_pending <= 1'b0;
    else          stamp_pending <= trace_enable && source_mask[5]
                                   && (timestamp_due || (stamp_pending && !stamp_used));

  // ===========================================================================
  // Serializer
  // ===========================================================================
  logic [SOURCES-1:0] consumed;
  logic [SOURCES-1:0] remaining;
  logic [SOURCES-1:0] pick;
  logic [35:0]        picked_word;
  logic [31:0]        sync_position;
  logic               send_sync;
  logic               send_event;
  logic               word_sent;

  assign remaining = queue_empty ? '0 : (head.valid & ~consumed);
  assign pick      = remaining & (~remaining + 1'b1);

  always_comb begin
    picked_word = '0;
    for (int i = 0; i < SOURCES; i++)
      if (pick[i]) picked_word = head.word[i];
  end

  assign send_sync  = sync_due;
  assign send_event = !send_sync && !queue_empty;
  assign word_sent  = send_event && fifo_go;
  assign fifo_valid = (send_sync || send_event) && fifo_room;
  assign fifo_word  = send_sync ? {TRACE_SYNC, sync_position} : picked_word;
  assign row_pop    = word_sent && head_last;

  // ===========================================================================
  // Queue flags
  // ===========================================================================
  // The occupancy and head flags are registered, so that the take and the pop
  // do not wait on the pointer difference or the LUT RAM read of the head.
  logic [ROW_BITS-1:0] row_after_head;
  logic                head_last_next;

  assign row_after_head = row_read[ROW_BITS-1:0] + 1'b1;

  always_comb begin
    head_last_next = head_last;
    if (row_pop && !queue_single)    head_last_next = row_single[row_after_head];
    else if (row_pop || queue_empty) head_last_next = entering_single;
    else if (word_sent)              head_last_next = exactly_two(remaining);
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      queue_empty  <= 1'b1;
      queue_single <= 1'b0;
      queue_full   <= 1'b0;
      head_last    <= 1'b0;
    end else begin
      queue_empty  <= (queue_empty && !row_push) || (queue_single && row_pop && !row_push);
      queue_single <= (queue_empty && row_push) || (queue_single && row_push == row_pop)
                      || (row_used == 2 && row_pop && !row_push);
      queue_full   <= (queue_full && !row_pop)
                      || (row_used == (ROW_BITS+1)'(ROWS - 1) && row_push && !row_pop);
      head_last    <= head_last_next;
    end

  // ===========================================================================
  // Loss count
  // ===========================================================================
  // Rows dropped at a full queue are counted into slot 0 of the next row, so
  // the OVERFLOW word sits where the words were lost. A waiting count leaves
  // with the next row that finds room, so it is kept only while the queue is
  // full, which keeps the take and the FIFO ready out of the adders. A
  // saturating sum of nonzero terms is never zero, so loss_due follows the
  // terms of the sum.
  logic [31:0] lost_now;
  logic        loss_due_next;

  always_comb begin
    lost_now = queue_full ? lost : '0;
    if (!input_empty && queue_full)
      lost_now = add_saturated(lost_now, 32'(arriving_count));
    if (ecc_lost_enabled)
      lost_now = add_saturated(lost_now, 32'(upstream_lost));
  end

  assign loss_due_next = (queue_full && loss_due) || (!input_empty && queue_full)
                         || (ecc_lost_enabled && upstream_lost != '0);

  // ===========================================================================
  // Stream position
  // ===========================================================================
  // Both counts run modulo 2^32 and are cleared only when every trace domain
  // is in reset, so they survive a reset of this domain. The accepted count
  // takes every word loaded into the input stage and every upstream loss.
  // The sent count takes each word written to the trace FIFO at its weight,
  // one for an event and the count for an OVERFLOW word.
  //
  // Whenever the trace FIFO has been emptied by a reset, a SYNC word carrying
  // the sent count goes ahead of everything else. While this domain is in
  // reset the sent count follows the accepted count, because every word
  // accepted before the reset has then either been sent or been lost.
  logic [4:0]  accepted_step;
  logic [4:0]  accepted_step_held;
  logic [31:0] accepted;
  logic [31:0] sent;
  logic [31:0] picked_weight;

  // The input stage loads nothing while this domain is in reset, so neither
  // does the accepted count. A TIMESTAMP is counted when it enters the queue
  // and a snapshot word when it is taken.
  always_comb begin
    accepted_step = ecc_lost_enabled ? 5'(upstream_lost) : 5'd0;
    for (int i = 1; i < STAMP_SLOT; i++) accepted_step += 5'(loading[i]);
    accepted_step += 5'(entering.valid[STAMP_SLOT]) + 5'(snapshot_take);
    if (!reset_n) accepted_step = '0;
  end

  assign picked_weight = (picked_word[35:32] == TRACE_OVERFLOW) ? picked_word[31:0] : 32'd1;
  assign sync_position = sent;

  always_ff @(posedge clk or negedge position_reset_n)
    if (!position_reset_n) begin
      accepted_step_held <= '0;
      accepted           <= '0;
      sent               <= '0;
    end else begin
      accepted_step_held <= accepted_step;
      accepted           <= accepted + 32'(accepted_step_held);
      if (!reset_n)   sent <= accepted + 32'(accepted_step_held);
      else if (word_sent) sent <= sent + picked_weight;
    end

  logic active_before;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sync_due      <= 1'b1;
      active_before <= 1'b0;
    end else begin
      active_before <= fifo_active;
      if (send_sync && fifo_go)                 sync_due <= 1'b0;
      else if (active_before && !fifo_active)   sync_due <= 1'b1;
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      row_write     <= '0;
      row_read      <= '0;
      consumed      <= '0;
      lost          <= '0;
      loss_due      <= 1'b0;
    end else begin
      if (row_push) row_write <= row_write + 1'b1;
      if (row_pop) begin
        row_read <= row_read + 1'b1;
        consumed <= '0;
      end else if (word_sent) begin
        consumed <= consumed | pick;
      end
      lost          <= lost_now;
      loss_due      <= loss_due_next;
    end

  // ===========================================================================
  // Checks
  // ===========================================================================
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (reset_n) begin
      assert (!fifo_go || fifo_ready)
        else $error("%m: trace FIFO full with room flagged");
      assert (!loss_due || row_push == !queue_full)
        else $error("%m: loss count waiting without its row");
      assert (queue_empty == (row_used == 0) && queue_single == (row_used == 1)
              && queue_full == (row_used == (ROW_BITS+1)'(ROWS)))
        else $error("%m: queue flags differ from the pointers (%0d rows)", row_used);
      assert (queue_empty || (remaining != '0 && head_last == exactly_one(remaining)))
        else $error("%m: head flag %b for unsent slots %b", head_last, remaining);
      assert (loss_due == (lost != '0))
        else $error("%m: loss flag %b with a count of %0d", loss_due, lost);
      assert (!entering.valid[STAMP_SLOT]
              || (entering.valid == SOURCES'(1) << STAMP_SLOT && (queue_empty || (queue_single && row_pop))))
        else $error("%m: TIMESTAMP entering behind queued words or beside others");
      assert (input_empty == (arriving.valid[STAMP_SLOT-1:1] == '0)
              && input_single == exactly_one({2'b00, arriving.valid[STAMP_SLOT-1:1]}))
        else $error("%m: input flags differ from the input stage %b", arriving.valid);
    end
`endif

endmodule
