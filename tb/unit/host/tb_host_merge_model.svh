// -----------------------------------------------------------------------------
// tb_host_merge_model.svh : clock-level reference of the trace merge
// -----------------------------------------------------------------------------

  localparam int          MERGE_ROWS          = 16;
  localparam int          TRACE_FIFO_DEPTH    = 1024;
  localparam logic [31:0] TRACE_CONTROL_RESET = 32'h003F_1010;
  localparam int          MASK_BASE           = 16;
  localparam int          ERROR_BIT           = 20;
  localparam int          TIMESTAMP_BIT       = 21;

  typedef struct {
    logic [7:0]       valid;
    logic [7:0][35:0] word;
  } model_row_t;

  // ===========================================================================
  // Reference state
  // ===========================================================================
  model_row_t  model_stage;
  model_row_t  model_rows [$];
  logic [7:0]  model_consumed;
  logic [31:0] model_lost;
  logic        model_sync_due;
  logic        model_active_before;
  logic [31:0] model_control;
  logic        model_enable;
  logic        model_stamp_pending;

  // Words of a clock reach the expected trace at the next sample, once that
  // clock has ended outside reset, because a core reset asserted after the
  // sample stops them from being produced.
  logic [35:0] pending_words [$];
  int          lost_serial = 0;

  // Decisions of the last clock that wait for its closing edge
  bit          step_open = 1'b0;
  logic        step_sync;
  logic [7:0]  step_remaining;
  logic [7:0]  step_pick;
  logic [35:0] step_word;
  logic        step_push;
  model_row_t  step_entering;
  model_row_t  step_stage;
  logic [31:0] step_lost;
  logic        edge_sent;
  logic        edge_active;
  int          edge_level;

  // figures that the tests read back
  int          model_errors              = 0;
  int          timestamp_replaced        = 0;
  int          timestamp_dropped_offered = 0;
  int          idle_takes                = 0;
  int          last_word_takes           = 0;
  longint      stall_clocks              = 0;
  longint      control_write_clock       = -1;
  longint      timestamps_held           = 0;

  // Words that the merge sends and takes, with their clocks, as the design
  // gives them, for the checks that do not rest on this model
  bit          sent_log_on = 1'b0;
  longint      sent_clock [$];
  logic [35:0] sent_word  [$];
  longint      take_clock [$];

  // Queue rows and event rows in the input stage of each logged clock,
  // taken from the design for the drain checks
  longint      row_log_clock [$];
  int          row_log_rows  [$];
  bit          row_log_event [$];

  function automatic logic source_enabled(input logic [31:0] control, input logic [3:0] kind);
    if (kind < TRACE_DISPATCH || kind > TRACE_ERROR) return 1'b1;
    return control[MASK_BASE + int'(kind) - 1];
  endfunction

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic void model_fail(input string text);
    if (model_errors < 20) $display("ERROR merge model, clock %0d: %s", clock_index, text);
    model_errors++;
  endfunction

  task automatic model_reset(input logic csr_reset);
    model_stage.valid   = '0;
    model_rows.delete();
    model_consumed      = '0;
    model_lost          = '0;
    model_sync_due      = 1'b1;
    model_active_before = 1'b0;
    model_stamp_pending = 1'b0;
    pending_words.delete();
    step_open           = 1'b0;
    if (csr_reset) begin
      model_control = TRACE_CONTROL_RESET;
      model_enable  = 1'b1;
    end
  endtask

  initial model_reset(1'b1);

  // The trace FIFO side can leave or enter reset between the sample and the
  // edge, so the handshake and the active flag are taken at the edge itself.
  always @(posedge clk_core) begin
    edge_sent   <= dut.merge.fifo_valid && dut.merge.fifo_ready;
    edge_active <= dut.merge.fifo_active;
    edge_level  <= int'(dut.merge.fifo_level);
  end

  // ===========================================================================
  // One core clock
  // ===========================================================================
  // Each sample falls half a clock after the edge. It first completes the
  // last clock with the flags of its closing edge, then predicts what the
  // merge sends and takes in the clock in progress.
  always @(negedge clk_core) begin
    logic [7:0]  remaining;
    logic [7:0]  pick;
    logic        queue_empty, queue_full, send_sync, sending, pops;
    logic        expect_valid, expect_take, stage_events, idle, stamp_used;
    logic        stamp_due, stamp_wanted;
    logic [35:0] expect_word;
    int          stage_count;
    model_row_t  entering;
    reg_request_t request;

    if (!dut.merge.reset_n) begin
      model_reset(!dut.core_reset_n);
    end else begin

      // close the last clock
      if (step_open) begin
        if (step_sync && edge_sent) model_sync_due = 1'b0;
        else if (model_active_before && !edge_active) model_sync_due = 1'b1;
        model_active_before = edge_active;
        if (sent_log_on && edge_sent) begin
          sent_clock.push_back(clock_index - 1);
          sent_word.push_back(step_word);
        end
        if (!step_sync && step_remaining != '0 && edge_sent) begin
          if (step_remaining == step_pick) begin
            void'(model_rows.pop_front());
            model_consumed = '0;
          end else begin
            model_consumed |= step_pick;
          end
        end
        if (step_push) model_rows.push_back(step_entering);
        model_lost  = step_lost;
        model_stage = step_stage;
      end

      while (pending_words.size() > 0) expected_trace.push_back(pending_words.pop_front());

      // words sent in this clock
      queue_empty  = model_rows.size() == 0;
      queue_full   = model_rows.size() == MERGE_ROWS;
      remaining    = queue_empty ? '0 : (model_rows[0].valid & ~model_consumed);
      pick         = remaining & (~remaining + 8'd1);
      send_sync    = model_sync_due;
      expect_valid = send_sync || remaining != '0;
      expect_word  = '0;
      for (int slot = 0; slot < 8; slot++)
        if (pick[slot]) expect_word = model_rows[0].word[slot];
      sending = dut.merge.fifo_valid && dut.merge.fifo_ready;
      pops    = !send_sync && remaining != '0 && sending && remaining == pick;

      // The merge may hold back its word only while the trace FIFO was
      // within two words of full at the last edge, or is inactive.
      if (expect_valid && !sending) begin
        stall_clocks++;
        if (edge_level < TRACE_FIFO_DEPTH - 1 && dut.merge.fifo_active)
          model_fail($sformatf("no word sent with %0d words in the trace FIFO", edge_level));
      end
      if (dut.merge.fifo_valid && !expect_valid)
        model_fail($sformatf("sends %h with no word to send", dut.merge.fifo_word));
      else if (dut.merge.fifo_valid && send_sync && dut.merge.fifo_word[35:32] !== TRACE_SYNC)
        model_fail($sformatf("sends %h, expected a SYNC word", dut.merge.fifo_word));
      else if (dut.merge.fifo_valid && !send_sync && dut.merge.fifo_word !== expect_word)
        model_fail($sformatf("sends %h, expected %h", dut.merge.fifo_word, expect_word));

      // idle clock, which alone takes a TIMESTAMP or snapshot word
      stage_events = model_stage.valid[6:1] != '0;
      idle         = !stage_events && model_lost == '0
                     && (queue_empty || (pops && model_rows.size() == 1));
      stamp_used   = model_stage.valid[7] && idle;
      expect_take  = snapshot_valid_in && model_enable && idle;

      if (snapshot_take_out !== expect_take)
        model_fail($sformatf("snapshot_take %b, expected %b (input stage %b, %0d rows, loss %0d)",
                             snapshot_take_out, expect_take, model_stage.valid, model_rows.size(),
                             model_lost));
      if (snapshot_valid_in && model_stage.valid == 8'b1000_0000 && queue_full)
        timestamp_dropped_offered++;
      if (sent_log_on && snapshot_take_out) take_clock.push_back(clock_index);
      if (sent_log_on) begin
        row_log_clock.push_back(clock_index);
        row_log_rows.push_back(int'(dut.merge.row_used));
        row_log_event.push_back(dut.merge.arriving.valid[6:1] != '0);
      end

      // row entering the queue, where a TIMESTAMP is produced
      entering = model_stage;
      entering.valid[0] = model_lost != '0;
      entering.word[0]  = {TRACE_OVERFLOW, model_lost};
      entering.valid[7] = stamp_used;
      if (expect_take) begin
        entering.valid[0] = 1'b1;
        entering.word[0]  = snapshot_word_in;
        entering.valid[7] = 1'b0;
        if (stamp_used) begin
          timestamp_replaced++;
        end else begin
          idle_takes++;
          if (!queue_empty) last_word_takes++;
        end
        pending_words.push_back(snapshot_word_in);
      end
      if (entering.valid[7]) pending_words.push_back(entering.word[7]);

      // loss count
      stage_count = 0;
      for (int slot = 1; slot < 7; slot++) stage_count += int'(model_stage.valid[slot]);
      step_push = entering.valid != '0 && !queue_full;
      step_lost = step_push ? '0 : model_lost;
      if (stage_events && queue_full) step_lost = add_saturated(step_lost, 32'(stage_count));

      // An ECC event with no free ERROR word is produced and lost at once.
      // It stands in the expected trace as a word of the unused type 0xF,
      // which is never read, so its OVERFLOW count is checked like any other.
      if (model_enable && model_control[ERROR_BIT]) begin
        step_lost = add_saturated(step_lost, 32'(ecc_lost_in));
        for (int lost_index = 0; lost_index < int'(ecc_lost_in); lost_index++)
          pending_words.push_back({4'hF, 32'(lost_serial++)});
      end

      // A TIMESTAMP is pending from the clock in which it falls due until
      // one enters the queue or is replaced, and a copy is loaded in every
      // pending clock except that one. A due clock that finds one already
      // pending is counted as held.
      stamp_due    = model_enable && model_control[TIMESTAMP_BIT]
                     && (cycle_count_out & ((32'd1 << model_control[4:0]) - 32'd1)) == '0;
      stamp_wanted = model_enable && model_control[TIMESTAMP_BIT] && (stamp_due || model_stamp_pending);
      if (stamp_due && model_stamp_pending && !stamp_used) timestamps_held++;
      model_stamp_pending = stamp_due || (stamp_wanted && !stamp_used);

      // input stage of the next clock
      step_stage.valid = '0;
      step_stage.word  = '0;
      for (int i = 0; i < 6; i++) begin
        step_stage.word[i+1]  = {driven_events[i].kind, driven_events[i].payload};
        step_stage.valid[i+1] = model_enable && driven_events[i].valid
                                && source_enabled(model_control, driven_events[i].kind);
      end
      step_stage.word[7]  = {TRACE_TIMESTAMP, cycle_count_out};
      step_stage.valid[7] = stamp_wanted && !stamp_used;
      for (int slot = 1; slot < 7; slot++)
        if (step_stage.valid[slot]) pending_words.push_back(step_stage.word[slot]);

      step_open      = 1'b1;
      step_sync      = send_sync;
      step_word      = dut.merge.fifo_word;
      step_remaining = remaining;
      step_pick      = pick;
      step_entering  = entering;

      // A register write is performed in the clock in which the CSRs see it,
      // and the new value applies from the next clock.
      request = dut.register_request;
      if (request.valid && request.write && request.address == 16'h080) begin
        model_control       = request.data;
        control_write_clock = clock_index;
      end
      if (request.valid && request.write && request.address == 16'h002)
        model_enable = request.data[0];
    end
  end
