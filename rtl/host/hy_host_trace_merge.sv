// -----------------------------------------------------------------------------
// hy_host_trace_merge.sv : trace event merge and overflow count
// -----------------------------------------------------------------------------

module hy_host_trace_merge
  import hythe_pkg::*;
#(
  parameter int ROWS       = 16,
  parameter int LEVEL_BITS = 11
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  trace_event_t          events [6],
  input  logic [3:0]            upstream_lost,
  input  logic                  trace_enable,
  input  logic [4:0]            trace_period,
  input  logic [31:0]           cycle_count,

  output logic                  fifo_valid,
  input  logic                  fifo_ready,
  output logic [35:0]           fifo_word,
  input  logic                  fifo_active,
  input  logic [LEVEL_BITS-1:0] fifo_level,
  input  logic [31:0]           words_held_beyond,
  output logic [31:0]           words_held
);

  localparam int SOURCES   = 8;
  localparam int ROW_BITS  = $clog2(ROWS);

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

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) arriving <= '0;
    else begin
      for (int i = 0; i < 6; i++) begin
        arriving.valid[i+1] <= trace_enable && events[i].valid;
        arriving.word[i+1]  <= {events[i].kind, events[i].payload};
      end
      arriving.valid[7] <= trace_enable && timestamp_due;
      arriving.word[7]  <= {TRACE_TIMESTAMP, cycle_count};
    end

  always_comb begin
    entering          = arriving;
    entering.valid[0] = (lost != '0);
    entering.word[0]  = {TRACE_OVERFLOW, lost};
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
  logic [31:0]        reset_lost;
  logic               send_overflow;
  logic               send_event;

  assign remaining = queue_empty ? '0 : (head.valid & ~consumed);
  assign pick      = remaining & (~remaining + 1'b1);

  always_comb begin
    picked_word = '0;
    for (int i = 0; i < SOURCES; i++)
      if (pick[i]) picked_word = head.word[i];
  end

  assign send_overflow = (reset_lost != '0);
  assign send_event    = !send_overflow && (remaining != '0);
  assign fifo_valid    = send_overflow || send_event;
  assign fifo_word     = send_overflow ? {TRACE_OVERFLOW, reset_lost} : picked_word;
  assign row_pop       = send_event && fifo_ready && (remaining == pick);

  // ===========================================================================
  // Loss count
  // ===========================================================================
  // Rows dropped at a full queue are counted into slot 0 of the next row, so
  // the OVERFLOW word sits where the words were lost. A reset of the SRAM side
  // empties the trace FIFO and everything beyond it, older than any queued
  // row, so that count is sent ahead of the queue from the last FIFO level
  // seen here and the last count sent back from the SRAM side.
  logic [LEVEL_BITS-1:0] level_before;
  logic                  active_before;
  logic [31:0]           lost_now;
  logic [31:0]           reset_lost_now;
  logic                  fifo_lost;

  assign fifo_lost = active_before && !fifo_active;

  always_comb begin
    lost_now = row_push ? '0 : lost;
    if (arriving.valid != '0 && queue_full)
      lost_now = add_saturated(lost_now, 32'(arriving_count));
    if (trace_enable)
      lost_now = add_saturated(lost_now, 32'(upstream_lost));

    reset_lost_now = (send_overflow && fifo_ready) ? '0 : reset_lost;
    if (fifo_lost)
      reset_lost_now = add_saturated(reset_lost_now,
                                     add_saturated(32'(level_before), words_held_beyond));
  end

  // Words held here are reported to the SRAM side, which counts them as lost
  // when this domain is reset.
  logic [3:0]  entering_count;
  logic [10:0] queued_words;

  always_comb begin
    entering_count = '0;
    for (int i = 0; i < SOURCES; i++) entering_count += 4'(entering.valid[i]);
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) queued_words <= '0;
    else queued_words <= queued_words + (row_push ? 11'(entering_count) : 11'd0)
                                      - 11'(send_event && fifo_ready);

  logic [31:0] held_lost;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      held_lost  <= '0;
      words_held <= '0;
    end else begin
      held_lost  <= add_saturated(lost, reset_lost);
      words_held <= add_saturated(32'(queued_words), held_lost);
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      row_write     <= '0;
      row_read      <= '0;
      consumed      <= '0;
      lost          <= '0;
      reset_lost    <= '0;
      level_before  <= '0;
      active_before <= 1'b0;
    end else begin
      if (row_push) row_write <= row_write + 1'b1;
      if (row_pop) begin
        row_read <= row_read + 1'b1;
        consumed <= '0;
      end else if (send_event && fifo_ready) begin
        consumed <= consumed | pick;
      end
      lost          <= lost_now;
      reset_lost    <= reset_lost_now;
      level_before  <= fifo_level + LEVEL_BITS'(fifo_valid && fifo_ready);
      active_before <= fifo_active;
    end

endmodule
