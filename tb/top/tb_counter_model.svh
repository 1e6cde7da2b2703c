// -----------------------------------------------------------------------------
// tb_counter_model.svh : own counts and snapshots of the lane and bank counters
// -----------------------------------------------------------------------------

  localparam longint  COUNT_ALL_ONES  = 64'h0000_FFFF_FFFF_FFFF;
  localparam int      READ_HISTORY    = 16;
  localparam int      READ_LIMIT      = 8;        // core clocks from read to response
  localparam int      SKIPPED_MAX     = 16'hFFFF;
  localparam int      WALK_CONTEXTS   = 8;
  localparam int      EVENT_SLOTS     = 8;

  // ===========================================================================
  // Idle clock of the merge
  // ===========================================================================
  // No event word and no loss enters the queue, and the queue is empty or
  // sends the last word of its only row. It is formed from the row pointers
  // and the unsent slots of the head rather than from the merge's own flags.
  function automatic bit merge_idle_clock();
    logic [4:0] queued_rows;
    int         queued;
    bit         last_leaves;
    queued_rows = `TB_TRACE_MERGE.row_write - `TB_TRACE_MERGE.row_read;
    queued      = int'(queued_rows);
    last_leaves = queued == 1 && $countones(`TB_TRACE_MERGE.remaining) == 1
                  && `TB_TRACE_MERGE.fifo_valid && `TB_TRACE_MERGE.fifo_ready
                  && `TB_TRACE_MERGE.fifo_word[35:32] != TRACE_SYNC;
    return `TB_TRACE_MERGE.arriving.valid[6:1] == '0 && `TB_TRACE_MERGE.lost == '0
           && (queued == 0 || last_leaves);
  endfunction

  function automatic int lane_code(input int lane, input int number);
    return 16 * lane + number;
  endfunction

  function automatic int bank_code(input int bank, input int number);
    return 16 * (LANES + bank) + number;
  endfunction

  function automatic int chain_bin(input longint length);
    if (length <= 4)  return int'(length);
    if (length <= 7)  return 5;
    if (length <= 15) return 6;
    return 7;
  endfunction

  function automatic string counter_label(input int code);
    if (code / 16 < LANES) return $sformatf("lane %0d counter %0d", code / 16, code % 16);
    return $sformatf("bank %0d counter %0d", code / 16 - LANES, code % 16);
  endfunction

  // ===========================================================================
  // Fault hooks for showing that the checks fail
  // ===========================================================================
  // +counter_fault=count adds one walk to bank 0 only, header predicts one
  // snapshot too many as skipped, copy expects no copy at the first snapshot
  // clock. +counter_latency takes another latency for the own counts.
  string counter_fault;
  int    counter_latency;

  initial begin
    if (!$value$plusargs("counter_fault=%s", counter_fault))   counter_fault = "none";
    if (!$value$plusargs("counter_latency=%d", counter_latency)) counter_latency = COUNTER_LATENCY;
    if (counter_latency < 1 || counter_latency > EVENT_SLOTS - 1) begin
      fail($sformatf("counter latency %0d is outside 1 to %0d", counter_latency, EVENT_SLOTS - 1));
      counter_latency = COUNTER_LATENCY;
    end
  end

  // ===========================================================================
  // Engine taps
  // ===========================================================================
  logic [LANES-1:0]      lane_start, lane_return, lane_ends, lane_done;
  logic [LANES-1:0][2:0] lane_start_context, lane_returning;
  logic [LANES-1:0][2:0] lane_start_bank;
  logic [LANES-1:0][1:0] lane_outcome;

  for (genvar l = 0; l < LANES; l++) begin : lane_watch
    assign lane_start[l]         = `TB_LANE(l).start_valid;
    assign lane_start_context[l] = `TB_LANE(l).start_context;
    assign lane_start_bank[l]    = `TB_LANE(l).start_bucket[2:0];
    assign lane_return[l]        = `TB_LANE(l).return_valid;
    assign lane_ends[l]          = `TB_LANE(l).walk_ends;
    assign lane_returning[l]     = `TB_LANE(l).returning;
    assign lane_done[l]          = `TB_LANE(l).done_valid;
    assign lane_outcome[l]       = `TB_LANE(l).done_outcome;
  end

  // ===========================================================================
  // Own counts
  // ===========================================================================
  // live holds the counter values of the current clock. added[t mod slots]
  // collects the events of clock t, which enter live at the end of clock
  // t + latency - 1. CHAIN_LONGEST slots hold the longest walk of the clock.
  longint live     [COUNTER_CODES];
  longint added    [EVENT_SLOTS][COUNTER_CODES];
  longint history  [READ_HISTORY][COUNTER_CODES];
  longint counter_clock = 0;

  int     walk_reads  [LANES][WALK_CONTEXTS];
  int     walk_bank   [LANES][WALK_CONTEXTS];
  bit     walk_open   [LANES][WALK_CONTEXTS];
  bit     walk_ended  [LANES];
  int     ended_reads [LANES];
  int     ended_bank  [LANES];

  // figures that the scenarios check to know that their case was reached
  int     ecc_walk_reads  [$];
  int     limit_walks     = 0;
  int     write_aborts    = 0;
  int     due_skips       = 0;
  int     disabled_skips  = 0;
  int     disabled_clears = 0;
  int     dropping_clears = 0;

  longint walks_counted   = 0;
  int     longest_walk    = 0;
  bit     walk_seen       = 1'b0;
  bit     model_chain     = 1'b1;
  bit     counter_fault_done = 1'b0;
  int     counter_errors  = 0;

  function automatic void counter_fail(input string text);
    if (counter_errors < 20) fail(text);
    else                     tb_errors++;
    counter_errors++;
  endfunction

  function automatic void clear_counts();
    for (int code = 0; code < COUNTER_CODES; code++) live[code] = 0;
  endfunction

  function automatic void clear_pipeline();
    for (int slot = 0; slot < EVENT_SLOTS; slot++)
      for (int code = 0; code < COUNTER_CODES; code++) added[slot][code] = 0;
  endfunction

  function automatic void add_event(input int slot, input int code, input longint amount);
    if (code % 16 == COUNTER_CHAIN_LONGEST) begin
      if (amount > added[slot][code]) added[slot][code] = amount;
    end else begin
      added[slot][code] += amount;
    end
  endfunction

  function automatic void add_walk(input int slot, input int lane, input int bank, input int reads);
    add_event(slot, lane_code(lane, chain_bin(reads)), 1);
    add_event(slot, lane_code(lane, COUNTER_CHAIN_READS), reads);
    add_event(slot, lane_code(lane, COUNTER_CHAIN_LONGEST), reads);
    add_event(slot, bank_code(bank, chain_bin(reads)), 1);
    add_event(slot, bank_code(bank, COUNTER_CHAIN_READS), reads);
    add_event(slot, bank_code(bank, COUNTER_CHAIN_LONGEST), reads);
    walks_counted++;
    if (reads > longest_walk) longest_walk = reads;
  endfunction

  function automatic void apply_slot(input int slot);
    for (int code = 0; code < COUNTER_CODES; code++) begin
      if (code % 16 == COUNTER_CHAIN_LONGEST) begin
        if (added[slot][code] > live[code]) live[code] = added[slot][code];
      end else if (live[code] + added[slot][code] > COUNT_ALL_ONES) begin
        live[code] = COUNT_ALL_ONES;
      end else begin
        live[code] += added[slot][code];
      end
      added[slot][code] = 0;
    end
  endfunction

  // ===========================================================================
  // Snapshot prediction state
  // ===========================================================================
  bit     send_active       = 1'b0;
  int     send_index        = 0;
  longint send_counts       [COUNTER_CODES];
  longint send_copy_clock   = 0;
  bit     send_requested    = 1'b0;
  bit     send_cleared      = 1'b0;
  int     send_number       = 0;
  int     send_skipped      = 0;
  int     sent_count        = 0;
  int     skip_pending      = 0;
  int     copy_skipped      = 0;
  bit     header_produced   = 1'b1;
  longint last_sent_copy    = -1;
  longint last_clear        = -1;
  int     copies_seen       = 0;
  int     snapshot_words    = 0;
  longint snapshots_whole   = 0;
  string  snapshot_records  [$];

  function automatic logic [35:0] expected_snapshot_word(input int index);
    int     code;
    longint value;
    if (index == 0)
      return {TRACE_SNAPSHOT, 12'(send_number), 16'(send_skipped), 2'b00, send_requested,
              send_cleared};
    code  = counter_list[(index - 1) / 2];
    value = send_counts[code];
    if (index % 2 == 1) return {TRACE_COUNT_LOW, 8'(code), value[23:0]};
    return {TRACE_COUNT_HIGH, 8'(code), value[47:24]};
  endfunction

  function automatic void skip_snapshot();
    if (skip_pending < SKIPPED_MAX) skip_pending++;
  endfunction

  function automatic string counts_json(input longint counts [COUNTER_CODES], input string indent);
    string text;
    text = "{";
    for (int index = 0; index < COUNTERS; index++) begin
      if (index % 8 == 0) text = {text, "\n", indent};
      text = {text, $sformatf("\"%0d\": %0d%s", counter_list[index], counts[counter_list[index]],
                              index + 1 < COUNTERS ? ", " : "")};
    end
    return {text, "}"};
  endfunction

  function automatic void record_snapshot();
    snapshot_records.push_back($sformatf(
      "    {\"clock\": %0d, \"number\": %0d, \"skipped\": %0d, \"requested\": %s, \"cleared\": %s,\n     \"counts\": %s}",
      send_copy_clock, send_number, send_skipped, send_requested ? "true" : "false",
      send_cleared ? "true" : "false", counts_json(send_counts, "      ")));
  endfunction

  function automatic void check_unit_sums(input longint counts [COUNTER_CODES], input string where);
    longint lanes, banks;
    for (int number = 0; number <= COUNTER_CONFLICTS; number++) begin
      lanes = 0;
      banks = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (number == COUNTER_CHAIN_LONGEST) begin
          if (counts[lane_code(lane, number)] > lanes) lanes = counts[lane_code(lane, number)];
        end else begin
          lanes += counts[lane_code(lane, number)];
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (number == COUNTER_CHAIN_LONGEST) begin
          if (counts[bank_code(bank, number)] > banks) banks = counts[bank_code(bank, number)];
        end else begin
          banks += counts[bank_code(bank, number)];
        end
      end
      if (lanes != banks)
        counter_fail($sformatf("own counts %s: counter %0d of the lanes gives %0d, of the banks %0d",
                               where, number, lanes, banks));
    end
  endfunction

  // ===========================================================================
  // Read port
  // ===========================================================================
  int     read_address  [$];
  longint read_clock    [$];
  longint latch_options [$];
  bit     latch_known   = 1'b0;
  int     reads_checked = 0;

  function automatic void check_read_response(input int address, input longint requested,
                                              input logic unmapped, input logic [31:0] data);
    int     code;
    bit     high, exists, matched;
    longint value;
    code   = address / 2;
    high   = address % 2;
    exists = counter_exists(code);
    reads_checked++;
    if (counter_clock - requested > READ_LIMIT)
      counter_fail($sformatf("counter read of %h answered after %0d clocks", 16'h200 + 16'(address),
                             counter_clock - requested));
    if (counter_clock - requested >= READ_HISTORY) return;
    if (unmapped !== !exists) begin
      counter_fail($sformatf("counter read of %h answered unmapped %b", 16'h200 + 16'(address), unmapped));
      return;
    end
    if (!exists) return;

    matched = 1'b0;
    if (!high) begin
      // every clock from the request to the response is a valid source
      latch_options.delete();
      for (longint clock = requested; clock <= counter_clock; clock++) begin
        value = history[clock % READ_HISTORY][code];
        if (value[31:0] == data) begin
          matched = 1'b1;
          latch_options.push_back(value);
        end
      end
      latch_known = matched;
      if (!matched)
        counter_fail($sformatf("%s low word reads %h, own count %h", counter_label(code), data,
                               history[counter_clock % READ_HISTORY][code]));
    end else if (latch_known) begin
      foreach (latch_options[index])
        if (data == {16'h0, latch_options[index][47:32]}) matched = 1'b1;
      if (!matched)
        counter_fail($sformatf("%s high word reads %h, latched %h", counter_label(code), data,
                               latch_options[0][47:32]));
    end
  endfunction

  // ===========================================================================
  // Clock by clock
  // ===========================================================================
  // Every value below is sampled at the edge that ends the clock, so it is the
  // value of that clock.
  always @(posedge `TB_ENGINE.clk_core) begin
    int          slot, entering;
    int          wanting [BANKS];
    logic [31:0] cycle_count;
    int          period;
    bit          due, write, clear, enabled, in_progress, finished, copy_expected, dropped;
    logic [4:0]  queued_rows;
    int          queued;
    bit          slot_open;

    slot     = int'(counter_clock % EVENT_SLOTS);
    entering = int'((counter_clock + EVENT_SLOTS + 1 - counter_latency) % EVENT_SLOTS);

    if (`TB_COUNTERS.reset_n !== 1'b1) begin
      if (walk_seen) model_chain = 1'b0;
      clear_counts();
      clear_pipeline();
      for (int lane = 0; lane < LANES; lane++) begin
        walk_ended[lane] = 1'b0;
        for (int context_index = 0; context_index < WALK_CONTEXTS; context_index++)
          walk_open[lane][context_index] = 1'b0;
      end
      send_active     = 1'b0;
      sent_count      = 0;
      skip_pending    = 0;
      copy_skipped    = 0;
      header_produced = 1'b1;
      last_sent_copy = -1;
      latch_known    = 1'b0;
      read_address.delete();
      read_clock.delete();
    end else begin

      // walk results of this clock
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_done[lane] !== walk_ended[lane])
          counter_fail($sformatf("lane %0d done_valid %b a clock after walk end %b", lane,
                                 lane_done[lane], walk_ended[lane]));
        if (walk_ended[lane]) begin
          add_walk(slot, lane, ended_bank[lane], ended_reads[lane]);
          walk_seen = 1'b1;
          if (lane_outcome[lane] == 2'd2) ecc_walk_reads.push_back(ended_reads[lane]);
          if (ended_reads[lane] == WALK_LIMIT) limit_walks++;
        end
        walk_ended[lane] = 1'b0;
      end

      // walk ends, entry reads and starts
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_return[lane] && lane_ends[lane]) begin
          if (!walk_open[lane][lane_returning[lane]])
            counter_fail($sformatf("lane %0d context %0d ends a walk it never started", lane,
                                   lane_returning[lane]));
          walk_ended[lane]  = 1'b1;
          ended_reads[lane] = walk_reads[lane][lane_returning[lane]];
          ended_bank[lane]  = walk_bank[lane][lane_returning[lane]];
          walk_open[lane][lane_returning[lane]] = 1'b0;
        end
        if (`TB_ENGINE.request_valid[lane] && `TB_ENGINE.request_grant[lane]
            && !`TB_ENGINE.request_head[lane])
          walk_reads[lane][`TB_ENGINE.request_context[lane]]++;
        if (lane_start[lane]) begin
          walk_reads[lane][lane_start_context[lane]] = 0;
          walk_bank[lane][lane_start_context[lane]]  = int'(lane_start_bank[lane]);
          walk_open[lane][lane_start_context[lane]]  = 1'b1;
        end
      end

      // crossbar requests and grants
      for (int bank = 0; bank < BANKS; bank++) wanting[bank] = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (`TB_ENGINE.request_valid[lane]) begin
          wanting[`TB_ENGINE.request_bank[lane]]++;
          if (!`TB_ENGINE.request_grant[lane]) add_event(slot, lane_code(lane, COUNTER_CONFLICTS), 1);
        end
      for (int bank = 0; bank < BANKS; bank++)
        if (wanting[bank] > 0) begin
          add_event(slot, bank_code(bank, COUNTER_READS_SERVED), 1);
          add_event(slot, bank_code(bank, COUNTER_CONFLICTS), wanting[bank] - 1);
        end

      // dispatch hold
      if (`TB_ENGINE.candidate_valid && `TB_ENGINE.candidate_locked)
        add_event(slot, bank_code(int'(`TB_ENGINE.candidate_bucket[2:0]), COUNTER_LOCK_WAITS), 1);

      if (counter_fault == "count" && !counter_fault_done && walk_seen) begin
        add_event(slot, bank_code(0, 0), 1);
        counter_fault_done = 1'b1;
      end

      history[counter_clock % READ_HISTORY] = live;

      // register reads
      if (`TB_COUNTERS.read.valid) begin
        read_address.push_back(int'(`TB_COUNTERS.read.address));
        read_clock.push_back(counter_clock);
      end
      if (`TB_COUNTERS.response.valid) begin
        if (read_address.size() == 0) begin
          counter_fail("counter response without a read");
        end else begin
          check_read_response(read_address.pop_front(), read_clock.pop_front(),
                              `TB_COUNTERS.response.unmapped, `TB_COUNTERS.response.data);
        end
      end

      // snapshot rules
      cycle_count = `TB_COUNTERS.cycle_count;
      period      = int'(`TB_COUNTERS.snapshot_period);
      due         = period != 0 && (cycle_count & ((32'd1 << period) - 1)) == 0;
      write       = `TB_COUNTERS.control.write;
      clear       = write && `TB_COUNTERS.control.clear;
      enabled     = `TB_COUNTERS.trace_enable;
      in_progress = send_active;
      finished    = 1'b0;

      // Snapshot words go into idle clocks of the merge, in place of the
      // TIMESTAMP copy in its input stage if there is one. An offered word
      // must be taken in every such clock.
      queued_rows = `TB_TRACE_MERGE.row_write - `TB_TRACE_MERGE.row_read;
      queued      = int'(queued_rows);
      slot_open   = enabled && `TB_TRACE_MERGE.reset_n === 1'b1 && merge_idle_clock();
      if (`TB_TRACE_MERGE.snapshot_take && !slot_open)
        counter_fail($sformatf("snapshot word taken outside an idle clock (%0d rows, slots %b)",
                               queued, `TB_TRACE_MERGE.arriving.valid));
      if (`TB_TRACE_MERGE.snapshot_valid && slot_open && !`TB_TRACE_MERGE.snapshot_take)
        counter_fail($sformatf("offered snapshot word not taken (%0d rows, slots %b)", queued,
                               `TB_TRACE_MERGE.arriving.valid));

      // words taken in this clock belong to the send in progress
      if (`TB_TRACE_MERGE.snapshot_take) begin
        if (!send_active) begin
          counter_fail($sformatf("snapshot word %h taken with no snapshot being sent",
                                 `TB_TRACE_MERGE.snapshot_word));
        end else begin
          if (!`TB_TRACE_MERGE.snapshot_valid)
            counter_fail("snapshot word taken while not offered");
          if (send_index == 0) begin
            send_number  = sent_count % 4096;
            send_skipped = copy_skipped;
            if (counter_fault == "header" && copies_seen > 1) send_skipped++;
            sent_count++;
            header_produced = 1'b1;
            last_sent_copy  = send_copy_clock;
            record_snapshot();
          end
          if (`TB_TRACE_MERGE.snapshot_word !== expected_snapshot_word(send_index))
            counter_fail($sformatf("snapshot word %0d of the copy at clock %0d is %h, expected %h",
                                   send_index, send_copy_clock, `TB_TRACE_MERGE.snapshot_word,
                                   expected_snapshot_word(send_index)));
          snapshot_words++;
          send_index++;
          if (send_index == SNAPSHOT_WORDS) begin
            send_active = 1'b0;
            finished    = 1'b1;
            snapshots_whole++;
          end
        end
      end

      // A send is in progress until its last word is taken, so a period due
      // in that clock is skipped. An abort in that clock loses no word.
      copy_expected = 1'b0;
      if (!enabled) begin
        if (in_progress && !finished) skip_snapshot();
        if (write || due) begin
          skip_snapshot();
          disabled_skips++;
        end
        if (clear) disabled_clears++;
        send_active = 1'b0;
      end else if (write) begin
        if (in_progress && !finished) begin
          skip_snapshot();
          write_aborts++;
        end
        copy_expected = 1'b1;
      end else if (due && in_progress) begin
        skip_snapshot();
        due_skips++;
      end else if (due) begin
        copy_expected = 1'b1;
      end
      if (counter_fault == "copy" && copy_expected && copies_seen == 0) copy_expected = 1'b0;

      if (`TB_COUNTERS.snapshot_copy !== copy_expected)
        counter_fail($sformatf("snapshot_copy %b, expected %b (period %0d, cycle %h, write %b, enable %b, sending %b)",
                               `TB_COUNTERS.snapshot_copy, copy_expected, period, cycle_count,
                               write, enabled, in_progress));
      if (copy_expected || `TB_COUNTERS.snapshot_copy === 1'b1) begin
        send_active     = 1'b1;
        send_index      = 0;
        send_counts     = live;
        send_copy_clock = counter_clock;
        send_requested  = write;
        send_cleared    = last_sent_copy < 0 || last_clear >= last_sent_copy;

        // The skipped count is fixed at the copy. A copy whose SNAPSHOT word
        // was never produced hands its count on to this one.
        copy_skipped    = skip_pending + (header_produced ? 0 : copy_skipped);
        if (copy_skipped > SKIPPED_MAX) copy_skipped = SKIPPED_MAX;
        skip_pending    = 0;
        header_produced = 1'b0;
        copies_seen++;
        check_unit_sums(live, $sformatf("at the snapshot of clock %0d", counter_clock));
      end

      // The clear replaces the addition of this clock, after the copy.
      if (clear) begin
        last_clear = counter_clock;
        dropped = 1'b0;
        for (int code = 0; code < COUNTER_CODES; code++)
          if (added[entering][code] != 0) dropped = 1'b1;
        if (dropped) dropping_clears++;
        if (walk_seen) model_chain = 1'b0;
        clear_counts();
        for (int code = 0; code < COUNTER_CODES; code++) added[entering][code] = 0;
      end else begin
        apply_slot(entering);
      end
    end

    counter_clock++;
  end

  // CYCLE_COUNT must advance by one a core clock, because the period rule
  // above takes it from the counter block's input.
  logic [31:0] cycle_seen;
  logic        cycle_known = 1'b0;

  always @(posedge `TB_ENGINE.clk_core) begin
    if (`TB_COUNTERS.reset_n !== 1'b1) begin
      cycle_known = 1'b0;
    end else begin
      if (cycle_known && `TB_COUNTERS.cycle_count !== cycle_seen + 32'd1)
        counter_fail($sformatf("CYCLE_COUNT steps from %h to %h", cycle_seen, `TB_COUNTERS.cycle_count));
      cycle_seen  = `TB_COUNTERS.cycle_count;
      cycle_known = 1'b1;
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================
  task automatic wait_snapshot_sent();
    realtime started;
    started = $realtime;
    #200.0;
    while (send_active && $realtime - started < 100000.0) #1000.0;
    if (send_active) fail("last snapshot not sent within 100 us");
  endtask

  function automatic void check_final_counts();
    int shown;
    shown = 0;
    check_unit_sums(live, "at the end");
    for (int index = 0; index < COUNTERS; index++)
      if (counter_reads[index] != live[counter_list[index]]) begin
        if (shown < 8)
          counter_fail($sformatf("%s reads %0d at the end, own count %0d",
                                 counter_label(counter_list[index]), counter_reads[index],
                                 live[counter_list[index]]));
        shown++;
      end
  endfunction

  task automatic write_counter_record();
    integer file;
    longint reads [COUNTER_CODES];
    for (int code = 0; code < COUNTER_CODES; code++) reads[code] = 0;
    for (int index = 0; index < COUNTERS; index++) reads[counter_list[index]] = counter_reads[index];
    file = $fopen({dump_name, "/counters.json"}, "w");
    if (file == 0) begin
      fail("cannot write counters.json");
      return;
    end
    $fdisplay(file, "{");
    $fdisplay(file, "  \"latency\": %0d,", counter_latency);
    $fdisplay(file, "  \"model_chain\": %s,", model_chain ? "true" : "false");
    $fdisplay(file, "  \"register_reads\": %s,", counts_json(reads, "    "));
    $fdisplay(file, "  \"final_counts\": %s,", counts_json(live, "    "));
    $fdisplay(file, "  \"snapshots\": [");
    foreach (snapshot_records[index])
      $fdisplay(file, "%s%s", snapshot_records[index], index + 1 < snapshot_records.size() ? "," : "");
    $fdisplay(file, "  ]");
    $fdisplay(file, "}");
    $fclose(file);
    $display("tb: %0d walks counted, longest %0d, %0d snapshot copies, %0d sent whole, %0d snapshot words, %0d counter reads checked",
             walks_counted, longest_walk, copies_seen, snapshots_whole, snapshot_words, reads_checked);
  endtask
