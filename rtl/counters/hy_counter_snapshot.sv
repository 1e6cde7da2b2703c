// -----------------------------------------------------------------------------
// hy_counter_snapshot.sv : snapshot register and trace serializer
// -----------------------------------------------------------------------------

module hy_counter_snapshot
  import hythe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic [COUNTER_UNITS-1:0][15:0][47:0] count,
  input  logic [COUNTER_UNITS-1:0][15:0]       saturated,

  input  counter_control_t                     control,
  input  logic                                 trace_enable,
  input  logic [4:0]                           snapshot_period,
  input  logic [31:0]                          cycle_count,

  output logic                                 snapshot_copy,
  output logic                                 snapshot_valid,
  output logic [35:0]                          snapshot_word,
  input  logic                                 snapshot_take
);

  localparam int QUEUE_DEPTH = 4;
  localparam int HALVES      = 32;

  function automatic logic present(input int unit, input int number);
    return number < ((unit < LANES) ? LANE_COUNTERS : BANK_COUNTERS);
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================
  logic [31:0] period_mask;
  logic        period_due;
  logic        sending;
  logic        header_pending;
  logic [8:0]  remaining;
  logic        word_taken;
  logic        header_taken;
  logic        last_taken;
  logic        send_stopped;
  logic        request_skipped;
  logic        flush;

  assign period_mask = ~(32'hFFFF_FFFF << snapshot_period);
  assign period_due  = (snapshot_period != 5'd0) && ((cycle_count & period_mask) == '0);

  assign word_taken   = snapshot_valid && snapshot_take;
  assign header_taken = word_taken && header_pending;
  assign last_taken   = word_taken && (remaining == 9'd1);

  // A send is in progress from the clock after its copy up to and including
  // the clock in which its last word is taken.
  assign snapshot_copy   = reset_n && trace_enable && (control.write || (period_due && !sending));
  assign send_stopped    = sending && !last_taken && (control.write || !trace_enable);
  assign request_skipped = trace_enable ? (period_due && sending && !control.write)
                                        : (period_due || control.write);
  assign flush           = snapshot_copy || send_stopped;

  // ===========================================================================
  // Snapshot register
  // ===========================================================================
  // The register follows the counters whenever no send holds it, so the copy
  // decision only has to stop it. Its enable is then a flop and the write
  // strobe, and not the period compare.
  logic [COUNTER_UNITS-1:0][15:0][47:0] held_count;
  logic [COUNTER_UNITS-1:0][15:0]       held_saturated;
  logic                                 snapshot_load;

  assign snapshot_load = !sending || control.write;

  always_ff @(posedge clk)
    if (snapshot_load)
      for (int u = 0; u < COUNTER_UNITS; u++)
        for (int n = 0; n < 16; n++)
          if (present(u, n)) begin
            held_count[u][n]     <= count[u][n];
            held_saturated[u][n] <= saturated[u][n];
          end

  // ===========================================================================
  // Header fields
  // ===========================================================================
  logic [11:0] number;
  logic [15:0] skipped;
  logic        held_requested;
  logic        held_cleared;
  logic        last_sent;
  logic        cleared_since;
  logic        clear_now;
  logic [17:0] skipped_sum;

  assign clear_now   = control.write && control.clear;
  assign skipped_sum = 18'(header_taken ? 16'd0 : skipped) + 18'(send_stopped) + 18'(request_skipped);

  // The cleared flag compares with the last snapshot whose SNAPSHOT word was
  // produced, so clears are gathered over copies that were never sent.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      number         <= '0;
      skipped        <= '0;
      held_requested <= 1'b0;
      held_cleared   <= 1'b1;
      last_sent      <= 1'b0;
      cleared_since  <= 1'b0;
    end else begin
      if (header_taken) number <= number + 12'd1;
      skipped <= (skipped_sum > 18'hFFFF) ? 16'hFFFF : skipped_sum[15:0];
      if (snapshot_copy) begin
        held_requested <= control.write;
        held_cleared   <= (last_sent || header_taken) ? cleared_since
                                                      : (held_cleared || cleared_since);
        last_sent      <= 1'b0;
        cleared_since  <= clear_now;
      end else begin
        if (header_taken) last_sent     <= 1'b1;
        if (clear_now)    cleared_since <= 1'b1;
      end
    end

  // ===========================================================================
  // Send state
  // ===========================================================================
  logic       issuing;
  logic       issue;
  logic [2:0] reserved;
  logic [3:0] position_unit;
  logic [3:0] position_number;
  logic       position_high;
  logic       position_last;
  logic       unit_last;
  logic       body_taken;

  assign unit_last     = position_number == ((position_unit < 4'(LANES)) ? 4'(LANE_COUNTERS - 1)
                                                                          : 4'(BANK_COUNTERS - 1));
  assign position_last = position_high && unit_last && position_unit == 4'(COUNTER_UNITS - 1);
  assign issue         = issuing && (reserved < 3'(QUEUE_DEPTH));
  assign body_taken    = word_taken && !header_pending;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sending         <= 1'b0;
      header_pending  <= 1'b0;
      issuing         <= 1'b0;
      remaining       <= '0;
      position_unit   <= '0;
      position_number <= '0;
      position_high   <= 1'b0;
    end else if (snapshot_copy) begin
      sending         <= 1'b1;
      header_pending  <= 1'b1;
      issuing         <= 1'b1;
      remaining       <= 9'(SNAPSHOT_WORDS);
      position_unit   <= '0;
      position_number <= '0;
      position_high   <= 1'b0;
    end else if (send_stopped) begin
      sending         <= 1'b0;
      header_pending  <= 1'b0;
      issuing         <= 1'b0;
    end else begin
      if (word_taken)   remaining      <= remaining - 9'd1;
      if (last_taken)   sending        <= 1'b0;
      if (header_taken) header_pending <= 1'b0;
      if (issue) begin
        if (position_last) issuing <= 1'b0;
        position_high <= !position_high;
        if (position_high) begin
          position_number <= unit_last ? 4'd0 : position_number + 4'd1;
          if (unit_last) position_unit <= position_unit + 4'd1;
        end
      end
    end

  // ===========================================================================
  // Serializer pipeline
  // ===========================================================================
  // Issue, unit multiplexers, unit merge into the word queue. A word is
  // issued only when the queue has room for everything in flight, so the
  // pipeline never stalls and the merge can take a word in every clock.
  logic [COUNTER_UNITS-1:0][HALVES-1:0] select;
  logic                                 select_valid;
  logic [7:0]                           select_code;
  logic                                 select_high;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      select       <= '0;
      select_valid <= 1'b0;
      select_code  <= '0;
      select_high  <= 1'b0;
    end else begin
      for (int u = 0; u < COUNTER_UNITS; u++)
        for (int j = 0; j < HALVES; j++)
          select[u][j] <= present(u, j / 2) && !flush && issue && position_unit == 4'(u)
                          && {position_number, position_high} == 5'(j);
      select_valid <= !flush && issue;
      select_code  <= {position_unit, position_number};
      select_high  <= position_high;
    end

  logic [COUNTER_UNITS-1:0][24:0] unit_half;
  logic                           unit_valid;
  logic [7:0]                     unit_code;
  logic                           unit_high;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      unit_valid <= 1'b0;
      unit_code  <= '0;
      unit_high  <= 1'b0;
    end else begin
      unit_valid <= !flush && select_valid;
      unit_code  <= select_code;
      unit_high  <= select_high;
    end

  always_ff @(posedge clk)
    for (int u = 0; u < COUNTER_UNITS; u++) begin
      logic [24:0] half;
      half = '0;
      for (int j = 0; j < HALVES; j++)
        if (present(u, j / 2))
          half |= {25{select[u][j]}}
                  & {held_saturated[u][j / 2], held_count[u][j / 2][24 * (j % 2) +: 24]};
      unit_half[u] <= half;
    end

  logic [24:0] merged;
  logic [35:0] formed;

  always_comb begin
    merged = '0;
    for (int u = 0; u < COUNTER_UNITS; u++) merged |= unit_half[u];
    formed = {unit_high ? TRACE_COUNT_HIGH : TRACE_COUNT_LOW, unit_code,
              merged[23:0] | {24{merged[24]}}};
  end

  // ===========================================================================
  // Word queue
  // ===========================================================================
  logic [35:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;

  assign queue_push = !flush && unit_valid;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      reserved    <= '0;
    end else if (flush) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      reserved    <= '0;
    end else begin
      if (queue_push) queue_write <= queue_write + 2'd1;
      if (body_taken) queue_read  <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(body_taken);
      reserved    <= reserved + 3'(issue) - 3'(body_taken);
    end

  always_ff @(posedge clk)
    if (queue_push) queue[queue_write] <= formed;

  // ===========================================================================
  // Output
  // ===========================================================================
  // The header is built at the output, so its skipped count includes every
  // request up to the clock in which the merge takes it.
  assign snapshot_valid = header_pending || (queue_count != 3'd0);
  assign snapshot_word  = header_pending
                          ? {TRACE_SNAPSHOT, number, skipped, 2'b00, held_requested, held_cleared}
                          : queue[queue_read];

endmodule
