// -----------------------------------------------------------------------------
// hy_host_trace_merge.sv : trace event merge and overflow count
// -----------------------------------------------------------------------------

module hy_host_trace_merge
  import hythe_pkg::*;
#(
  parameter int ROWS = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  position_reset_n,

  input  trace_event_t          events [6],
  input  logic [3:0]            upstream_lost,
  input  logic                  trace_enable,
  input  logic [4:0]            trace_period,
  input  logic [31:0]           cycle_count,

  input  logic                  snapshot_valid,
  input  logic [35:0]           snapshot_word,
  output logic                  snapshot_take,

  output logic                  fifo_valid,
  input  logic                  fifo_ready,
  output logic [35:0]           fifo_word,
  input  logic                  fifo_active
);

  localparam int         SOURCES    = 8;
  localparam int         ROW_BITS   = $clog2(ROWS);

  typedef struct packed {
    logic [SOURCES-1:0]       valid;
    logic [SOURCES-1:0][35:0] word;
  } trace_row_t;

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ===========================================================================
  // Input stage
  // ===========================================================================
  // Events are taken in source order, so words of one clock keep the order
  // dispatch, insert, page, ECC, drop 0, drop 1, timestamp. Slot 0 of a row
  // holds the OVERFLOW word for rows dropped before it.
  trace_row_t arriving;
  trace_row_t entering;
  logic       timestamp_due;
  logic [31:0] lost;

  assign timestamp_due = ((cycle_count & ((32'd1 << trace_period) - 32'd1)) == '0);

  // Slot 0 is filled only at the queue input, so it is loaded with zero here.
  // Left unloaded, synthesis takes it as undefined, and the compares of the
  // whole valid vector below then fold to a constant.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) arriving <= '0;
    else begin
      arriving.valid[0] <= 1'b0;
      arriving.word[0]  <= '0;
      for (int i = 0; i < 6; i++) begin
        arriving.valid[i+1] <= trace_enable && events[i].valid;
        arriving.word[i+1]  <= {events[i].kind, events[i].payload};
      end
      arriving.valid[7] <= trace_enable && timestamp_due;
      arriving.word[7]  <= {TRACE_TIMESTAMP, cycle_count};
    end

  // A snapshot word is taken only into an empty queue in a clock in which no
  // other word and no loss enters, and then fills slot 0 of a row of its own,
  // so it never delays or displaces an event word.
  always_comb begin
    entering          = arriving;
    entering.valid[0] = (lost != '0);
    entering.word[0]  = {TRACE_OVERFLOW, lost};
    if (snapshot_take) begin
      entering.valid[0] = 1'b1;
      entering.word[0]  = snapshot_word;
    end
  end

  // ===========================================================================
  // Row queue
  // ===========================================================================
  trace_row_t          rows [ROWS];
  trace_row_t          head;
  logic [ROW_BITS:0]   row_write;
  logic [ROW_BITS:0]   row_read;
  logic                row_push;
  logic                row_pop;
  logic                queue_full;
  logic                queue_empty;
  logic [3:0]          arriving_count;

  assign queue_full  = (row_write - row_read) == (ROW_BITS+1)'(ROWS);
  assign queue_empty = (row_write == row_read);
  assign row_push    = (entering.valid != '0) && !queue_full;
  assign head        = rows[row_read[ROW_BITS-1:0]];

  assign snapshot_take = snapshot_valid && queue_empty && (arriving.valid == '0) && (lost == '0)
                         && trace_enable && reset_n;

  always_comb begin
    arriving_count = '0;
    for (int i = 0; i < SOURCES; i++) arriving_count += 4'(arriving.valid[i]);
  end

  always_ff @(posedge clk)
    if (row_push) rows[row_write[ROW_BITS-1:0]] <= entering;

  // ===========================================================================
  // Serializer
  // ===========================================================================
  logic [SOURCES-1:0] consumed;
  logic [SOURCES-1:0] remaining;
  logic [SOURCES-1:0] pick;
  logic [35:0]        picked_word;
  logic               sync_due;
  logic [31:0]        sync_position;
  logic               send_sync;
  logic               send_event;

  assign remaining = queue_empty ? '0 : (head.valid & ~consumed);
  assign pick      = remaining & (~remaining + 1'b1);

  always_comb begin
    picked_word = '0;
    for (int i = 0; i < SOURCES; i++)
      if (pick[i]) picked_word = head.word[i];
  end

  assign send_sync  = sync_due;
  assign send_event = !send_sync && (remaining != '0);
  assign fifo_valid = send_sync || send_event;
  assign fifo_word  = send_sync ? {TRACE_SYNC, sync_position} : picked_word;
  assign row_pop    = send_event && fifo_ready && (remaining == pick);

  // ===========================================================================
  // Loss count
  // ===========================================================================
  // Rows dropped at a full queue are counted into slot 0 of the next row, so
  // the OVERFLOW word sits where the words were lost.
  logic [31:0] lost_now;

  always_comb begin
    lost_now = row_push ? '0 : lost;
    if (arriving.valid != '0 && queue_full)
      lost_now = add_saturated(lost_now, 32'(arriving_count));
    if (trace_enable)
      lost_now = add_saturated(lost_now, 32'(upstream_lost));
  end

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
  // does the accepted count. A snapshot word is counted when it is taken.
  always_comb begin
    accepted_step = trace_enable ? 5'(upstream_lost) : 5'd0;
    for (int i = 0; i < 6; i++) accepted_step += 5'(trace_enable && events[i].valid);
    accepted_step += 5'(trace_enable && timestamp_due);
    accepted_step += 5'(snapshot_take);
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
      if (!reset_n)                      sent <= accepted + 32'(accepted_step_held);
      else if (send_event && fifo_ready) sent <= sent + picked_weight;
    end

  logic active_before;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sync_due      <= 1'b1;
      active_before <= 1'b0;
    end else begin
      active_before <= fifo_active;
      if (send_sync && fifo_ready)              sync_due <= 1'b0;
      else if (active_before && !fifo_active)   sync_due <= 1'b1;
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      row_write     <= '0;
      row_read      <= '0;
      consumed      <= '0;
      lost          <= '0;
    end else begin
      if (row_push) row_write <= row_write + 1'b1;
      if (row_pop) begin
        row_read <= row_read + 1'b1;
        consumed <= '0;
      end else if (send_event && fifo_ready) begin
        consumed <= consumed | pick;
      end
      lost          <= lost_now;
    end

endmodule
