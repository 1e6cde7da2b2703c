// -----------------------------------------------------------------------------
// tb_host_trace_tests.svh : source mask and snapshot give-way tests
// -----------------------------------------------------------------------------

  string  source_names [6] = '{"DISPATCH", "INSERT", "ROW_GROUP", "DATA_PAGE", "ERROR", "TIMESTAMP"};

  function automatic logic [31:0] trace_control(input logic [5:0] mask, input int snapshot_period,
                                                input int timestamp_period);
    return {10'h0, mask, 3'h0, 5'(snapshot_period), 3'h0, 5'(timestamp_period)};
  endfunction

  function automatic bit snapshot_kind(input logic [3:0] kind);
    return kind == TRACE_SNAPSHOT || kind == TRACE_COUNT_LOW || kind == TRACE_COUNT_HIGH;
  endfunction

  function automatic int received_of_kind(input logic [3:0] kind);
    int total = 0;
    foreach (received_trace[i]) if (received_trace[i][35:32] == kind) total++;
    return total;
  endfunction

  function automatic int received_overflow_count();
    int total = 0;
    foreach (received_trace[i])
      if (received_trace[i][35:32] == TRACE_OVERFLOW) total += int'(received_trace[i][31:0]);
    return total;
  endfunction

  function automatic void test_fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endfunction

  function automatic void clear_logs();
    sent_clock.delete();
    sent_word.delete();
    take_clock.delete();
    row_log_clock.delete();
    row_log_rows.delete();
    row_log_event.delete();
  endfunction

  task automatic wait_offers_taken(input int limit);
    int waited = 0;
    while (offer_words.size() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (offer_words.size() > 0)
      test_fail($sformatf("snapshot still offered %0d core clocks after it was queued", limit));
  endtask

  // The trace only runs dry with the timestamp period raised to 2^31.
  task automatic drain_quiet();
    write_ok(16'h080, {model_control[31:5], 5'd31});
    drain_trace();
  endtask

  task automatic run_traffic(input int rounds);
    int sent;
    sources_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      repeat (100) @(posedge clk_core);
      trace_read(64, sent);
    end
    sources_on         = 1'b0;
    random_ecc_percent = 0;
    repeat (50) @(posedge clk_core);
    drain_quiet();
  endtask

  // ===========================================================================
  // Source mask
  // ===========================================================================
  task automatic test_source_mask(input int source);
    logic [31:0] control;
    logic [3:0]  kind;
    longint      lost_before;
    int          masked_read, counted, expected_count;

    control = trace_control(6'h3F & ~(6'd1 << source), 0, 2);
    kind    = 4'(source + 1);

    // light load, so that ECC events are the only loss
    write_ok(16'h080, control);
    overflow_words     = 0;
    trace_percent      = '{80, 150, 100, 40, 20, 20};
    random_ecc_percent = 20;
    lost_before        = ecc_lost_driven;
    run_traffic(8);
    masked_read    = received_of_kind(kind);
    counted        = received_overflow_count();
    expected_count = source == 4 ? 0 : int'(ecc_lost_driven - lost_before);
    if (received_trace.size() - masked_read < 400)
      test_fail($sformatf("source %s masked: only %0d words read", source_names[source], received_trace.size()));
    decode_trace($sformatf("source %s masked, ECC events lost", source_names[source]));
    if (masked_read != 0)
      test_fail($sformatf("source %s masked: %0d %s words read", source_names[source], masked_read,
                          source_names[source]));
    if (ecc_lost_driven == lost_before) test_fail("no ECC event lost");
    if (counted != expected_count)
      test_fail($sformatf("source %s masked: OVERFLOW counts %0d, expected %0d, with %0d ECC events lost",
                          source_names[source], counted, expected_count, ecc_lost_driven - lost_before));

    // overload, so that rows are dropped
    overflow_words = 0;
    trace_percent  = '{600, 600, 400, 200, 100, 100};
    run_traffic(5);
    masked_read = received_of_kind(kind);
    decode_trace($sformatf("source %s masked, merge overload", source_names[source]));
    if (masked_read != 0)
      test_fail($sformatf("source %s masked in overload: %0d %s words read", source_names[source], masked_read,
                          source_names[source]));
    if (overflow_words == 0) test_fail($sformatf("source %s masked in overload: no OVERFLOW word", source_names[source]));

    // A core reset in mid-traffic must count only the words produced.
    overflow_words     = 0;
    random_ecc_percent = 20;
    sources_on         = 1'b1;
    repeat (150) @(posedge clk_core);
    core_reset_start();
    repeat (3) @(posedge clk_core);
    core_reset_raw_n = 1'b1;
    repeat (3) @(posedge clk_core);
    write_ok(16'h080, control);
    run_traffic(2);
    decode_trace($sformatf("source %s masked, core reset in mid-traffic", source_names[source]));
    if (overflow_words == 0) test_fail($sformatf("source %s masked, core reset: no OVERFLOW word", source_names[source]));
    repeat (100) @(posedge clk_core);
    expect_read(16'h082, overflow_total);
    trace_percent = '{0, 0, 0, 0, 0, 0};
  endtask

  // With every source masked only snapshot and OVERFLOW words remain, here
  // from a full ring. With ERROR alone left on, ERROR words and the ECC
  // losses remain.
  task automatic test_unmasked_words();
    int others;

    write_ok(16'h080, trace_control(6'h00, 0, 0));
    overflow_words     = 0;
    trace_percent      = '{500, 500, 500, 500, 500, 500};
    random_ecc_percent = 100;
    sources_on         = 1'b1;
    @(negedge clk_core);
    for (int count = 0; count < 24; count++) queue_snapshot();
    wait_offers_taken(24 * SNAPSHOT_WORDS + 2000);
    sources_on         = 1'b0;
    random_ecc_percent = 0;
    repeat (100) @(posedge clk_core);
    drain_quiet();
    others = received_trace.size() - received_of_kind(TRACE_SNAPSHOT) - received_of_kind(TRACE_COUNT_LOW)
             - received_of_kind(TRACE_COUNT_HIGH) - received_of_kind(TRACE_OVERFLOW);
    if (received_of_kind(TRACE_SNAPSHOT) == 0) test_fail("every source masked: no SNAPSHOT word read");
    decode_trace("every source masked, snapshots into a full ring");
    if (others != 0) test_fail($sformatf("every source masked: %0d other words read", others));
    if (overflow_words == 0) test_fail("every source masked: no OVERFLOW word from the full ring");
    repeat (100) @(posedge clk_core);
    expect_read(16'h082, overflow_total);

    write_ok(16'h080, trace_control(6'h10, 0, 0));
    overflow_words     = 0;
    trace_percent      = '{500, 500, 500, 500, 500, 500};
    random_ecc_percent = 50;
    @(negedge clk_core);
    queue_snapshot();
    run_traffic(10);
    others = received_trace.size() - received_of_kind(TRACE_ERROR) - received_of_kind(TRACE_OVERFLOW)
             - received_of_kind(TRACE_SNAPSHOT) - received_of_kind(TRACE_COUNT_LOW)
             - received_of_kind(TRACE_COUNT_HIGH);
    if (received_of_kind(TRACE_ERROR) == 0) test_fail("source ERROR alone enabled: no ERROR word read");
    decode_trace("source ERROR alone enabled");
    if (others != 0) test_fail($sformatf("source ERROR alone enabled: %0d other words read", others));
    if (overflow_words == 0) test_fail("source ERROR alone enabled: no OVERFLOW word");
    offer_words.delete();
    trace_percent = '{0, 0, 0, 0, 0, 0};
  endtask

  // DISPATCH fires in every clock. The DISPATCH word of the clock of each
  // write follows the value before that write.
  task automatic test_mask_write();
    longint masked_at, enabled_at;
    int     left_in_merge;
    bit     write_clock_sent, enable_clock_sent, after_enable_sent;

    write_ok(16'h080, trace_control(6'h3F, 0, 31));
    repeat (20) @(posedge clk_core);
    overflow_words = 0;
    clear_logs();
    sent_log_on    = 1'b1;
    trace_percent  = '{1000, 100, 0, 0, 0, 0};
    sources_on     = 1'b1;
    repeat (30) @(posedge clk_core);
    write_ok(16'h080, trace_control(6'h3E, 0, 31));
    masked_at = control_write_clock;
    repeat (40) @(posedge clk_core);
    write_ok(16'h080, trace_control(6'h3F, 0, 31));
    enabled_at = control_write_clock;
    repeat (40) @(posedge clk_core);
    sources_on = 1'b0;
    repeat (60) @(posedge clk_core);
    sent_log_on = 1'b0;

    left_in_merge     = 0;
    write_clock_sent  = 1'b0;
    enable_clock_sent = 1'b0;
    after_enable_sent = 1'b0;
    foreach (sent_word[i])
      if (sent_word[i][35:32] == TRACE_DISPATCH) begin
        longint serial;
        serial = longint'(sent_word[i][27:0]);
        if (serial > masked_at && serial <= enabled_at)
          test_fail($sformatf("mask write: DISPATCH word of clock %0d sent while masked", serial));
        if (serial <= masked_at && sent_clock[i] > masked_at) left_in_merge++;
        if (serial == masked_at)      write_clock_sent  = 1'b1;
        if (serial == enabled_at)     enable_clock_sent = 1'b1;
        if (serial == enabled_at + 1) after_enable_sent = 1'b1;
      end
    if (!write_clock_sent)
      test_fail($sformatf("mask write: DISPATCH word of the masking clock %0d not sent", masked_at));
    if (enable_clock_sent)
      test_fail($sformatf("mask write: DISPATCH word of the enabling clock %0d sent", enabled_at));
    if (!after_enable_sent)
      test_fail($sformatf("mask write: DISPATCH word of clock %0d after the enabling write not sent",
                          enabled_at + 1));
    if (left_in_merge == 0) test_fail("mask write: no DISPATCH word was left in the merge at the write");
    $display("mask write: masked in clock %0d, enabled in clock %0d, %0d DISPATCH words sent after the masking write",
             masked_at, enabled_at, left_in_merge);

    drain_trace();
    decode_trace("mask write");
    if (overflow_words != 0) test_fail("mask write: words lost");
    trace_percent = '{0, 0, 0, 0, 0, 0};
  endtask

  // ===========================================================================
  // Snapshot give-way
  // ===========================================================================
  // The TIMESTAMP in the input stage in clock k was loaded with the count of
  // clock k - 1, so a take in clock k replaces it when that count was due.
  function automatic int due_takes(input longint cycle_offset, input int period);
    int total = 0;
    foreach (take_clock[i])
      if (((take_clock[i] - 1 + cycle_offset) & ((longint'(1) << period) - 1)) == 0) total++;
    return total;
  endfunction

  // With the trace otherwise idle a TIMESTAMP leaves two clocks after it is
  // loaded, so at period 0 the next one follows two clocks later.
  function automatic longint stamp_step(input int period);
    return period == 0 ? 2 : longint'(1) << period;
  endfunction

  // A snapshot with the trace otherwise idle leaves in 297 consecutive clocks.
  // The last run masks TIMESTAMP, and the second writes the mask mid-send.
  int idle_periods [5] = '{0, 1, 2, 5, 0};

  task automatic test_snapshot_idle(input int period, input bit timestamp_masked, input bit mask_write);
    logic [5:0]  mask;
    string       name;
    longint      cycle_offset;
    longint      first_take, last_take;
    longint      last_before, first_after;
    int          replaced_before, replaced, expected_replaced, window_words, window_others;
    bit          before_seen, after_seen;

    if (check_fault == "sparse" && period == 5) period = 9;
    mask = timestamp_masked ? 6'h1F : 6'h3F;
    name = timestamp_masked ? "snapshot, TIMESTAMP masked" : $sformatf("snapshot, timestamp period %0d", period);
    if (mask_write) name = {name, ", mask written"};
    write_ok(16'h080, trace_control(mask, 0, period));
    clear_logs();
    sent_log_on = 1'b1;
    repeat (40) @(posedge clk_core);
    overflow_words  = 0;
    replaced_before = timestamp_replaced;
    @(negedge clk_core);
    cycle_offset = longint'(cycle_count_out) - clock_index;
    queue_snapshot();
    if (mask_write) write_ok(16'h080, trace_control(mask & 6'h3E, 0, period));
    wait_offers_taken(3 * SNAPSHOT_WORDS);
    repeat (40) @(posedge clk_core);
    sent_log_on = 1'b0;
    replaced    = timestamp_replaced - replaced_before;

    if (take_clock.size() != SNAPSHOT_WORDS) begin
      test_fail($sformatf("%s: %0d words taken", name, take_clock.size()));
    end else begin
      first_take = take_clock[0];
      last_take  = take_clock[$];
      if (last_take - first_take != SNAPSHOT_WORDS - 1)
        test_fail($sformatf("%s: taken in %0d clocks", name, last_take - first_take + 1));

      // The words sent from the clock after the first take to the clock
      // after the last are the snapshot and nothing else.
      window_words  = 0;
      window_others = 0;
      before_seen   = 1'b0;
      after_seen    = 1'b0;
      foreach (sent_word[i]) begin
        if (sent_clock[i] > first_take && sent_clock[i] <= last_take + 1) begin
          window_words++;
          if (!snapshot_kind(sent_word[i][35:32])) window_others++;
        end
        if (sent_word[i][35:32] == TRACE_TIMESTAMP && sent_clock[i] <= first_take) begin
          last_before = longint'(sent_word[i][31:0]);
          before_seen = 1'b1;
        end
        if (sent_word[i][35:32] == TRACE_TIMESTAMP && sent_clock[i] > last_take + 1 && !after_seen) begin
          first_after = longint'(sent_word[i][31:0]);
          after_seen  = 1'b1;
        end
      end
      if (window_words != SNAPSHOT_WORDS || window_others != 0)
        test_fail($sformatf("%s: %0d words sent during the send, %0d of them not snapshot words", name,
                            window_words, window_others));

      // From period 1 on every TIMESTAMP due in a take clock is replaced and
      // never sent. At period 0 no copy is loaded in the clock that replaces
      // one, so every second take replaces one.
      expected_replaced = timestamp_masked ? 0 : due_takes(cycle_offset, period);
      if (!timestamp_masked && period == 0) begin
        if (replaced != SNAPSHOT_WORDS / 2 && replaced != SNAPSHOT_WORDS / 2 + 1)
          test_fail($sformatf("%s: %0d TIMESTAMP words replaced, expected %0d or %0d", name,
                              replaced, SNAPSHOT_WORDS / 2, SNAPSHOT_WORDS / 2 + 1));
      end else if (replaced != expected_replaced) begin
        test_fail($sformatf("%s: %0d TIMESTAMP words replaced, %0d due in the take clocks", name,
                            replaced, expected_replaced));
      end
      if (timestamp_masked && (before_seen || after_seen))
        test_fail($sformatf("%s: TIMESTAMP word sent", name));
      if (!timestamp_masked && !(before_seen && after_seen))
        test_fail($sformatf("%s: TIMESTAMP word %s before the send, %s after it", name,
                            before_seen ? "seen" : "missing", after_seen ? "seen" : "missing"));
      else if (!timestamp_masked && (first_after - last_before) / stamp_step(period) - 1 != replaced)
        test_fail($sformatf("%s: TIMESTAMP %h then %h across %0d replaced", name, last_before,
                            first_after, replaced));
    end

    $display("%s: taken in %0d clocks, %0d TIMESTAMP words replaced", name,
             take_clock.size() > 0 ? take_clock[$] - take_clock[0] + 1 : 0, replaced);
    drain_quiet();
    decode_trace(name);
    if (overflow_words != 0) test_fail($sformatf("%s: words lost", name));
  endtask

  // One stimulus is run with the snapshot and once without. Every word of the
  // run without must leave the merge in the same clock with it, except the
  // TIMESTAMP words that snapshot words replaced.
  typedef struct {
    longint      clock;
    logic [35:0] word;
  } sent_entry_t;

  function automatic logic [35:0] relative_word(input logic [35:0] word, input longint start,
                                                input longint cycle_offset);
    logic [3:0] kind;
    kind = word[35:32];
    if (kind == TRACE_TIMESTAMP) return {kind, 32'(longint'(word[31:0]) - cycle_offset - start)};
    if (kind >= TRACE_DISPATCH && kind <= TRACE_ERROR)
      return {kind, word[31:28], 28'(longint'(word[27:0]) - start)};
    return word;
  endfunction

  task automatic run_stimulus(input plan_step_t stimulus [$], input bit with_snapshot,
                              input int period, input int window, output sent_entry_t entries [$]);
    longint     start, cycle_offset;
    plan_step_t step;

    // Both runs start at the same TIMESTAMP phase and page word kind. At
    // periods 0 and 1 the phase is that of the TIMESTAMP loads, every second
    // clock in an idle trace, and at period 1 it can be odd after a busy spell.
    while (1) begin
      @(negedge clk_core);
      if ((clock_index + 1) % 3 == 0
          && (period <= 1 ? dut.merge.loading[7] : (cycle_count_out & 32'd63) == 32'd63)) break;
    end
    start        = clock_index + 1;
    cycle_offset = longint'(cycle_count_out) + 1 - start;
    clear_logs();
    sent_log_on = 1'b1;
    foreach (stimulus[i]) begin
      step          = stimulus[i];
      step.snapshot = with_snapshot && step.snapshot;
      plan.push_back(step);
    end
    while (clock_index < start + window) @(negedge clk_core);
    sent_log_on = 1'b0;

    entries.delete();
    foreach (sent_word[i])
      entries.push_back('{clock: sent_clock[i] - start,
                          word:  relative_word(sent_word[i], start, cycle_offset)});
  endtask

  task automatic test_snapshot_events(input int period);
    plan_step_t  stimulus [$];
    plan_step_t  step;
    sent_entry_t with_entries [$];
    sent_entry_t without_entries [$];
    sent_entry_t entries [$];
    sent_entry_t moved_entry;
    int          with_index [string];
    string       key;
    string       name;
    int          length, window, replaced_before, replaced, missing, snapshot_words, moved;
    longint      stalls_before;

    name   = $sformatf("snapshot among events, timestamp period %0d", period);
    length = period == 0 ? 500 : 900;
    window = length + 100;
    for (int i = 0; i < length; i++) begin
      step.fire     = '0;
      step.ecc_lost = '0;
      step.snapshot = i == 10;
      // At period 0 a TIMESTAMP waits for an idle clock, so the bursts,
      // which add up to nine words, each hold it back for a few clocks.
      if (period == 0) begin
        if (i == 5 || i == 6) step.fire = 6'b000111;
        if (i == 120)         step.fire = 6'b000001;
        if (i == 240)         step.fire = 6'b000011;
      end else begin
        for (int source = 0; source < 6; source++)
          step.fire[source] = $urandom_range(99) < (source < 2 ? 8 : 3);
      end
      stimulus.push_back(step);
    end

    write_ok(16'h080, trace_control(6'h3F, 0, period));
    repeat (40) @(posedge clk_core);
    overflow_words  = 0;
    stalls_before   = stall_clocks;
    replaced_before = timestamp_replaced;
    for (int run = 0; run < 2; run++) begin
      run_stimulus(stimulus, run == 0, period, window, entries);
      if (run == 1) without_entries = entries;
      if (run == 0) begin
        with_entries = entries;
        replaced = timestamp_replaced - replaced_before;
        if (take_clock.size() != SNAPSHOT_WORDS)
          test_fail($sformatf("%s: %0d snapshot words taken within %0d clocks", name, take_clock.size(),
                              window));
      end
      drain_quiet();
      decode_trace({name, run == 0 ? ", with the snapshot" : ", without the snapshot"});
      write_ok(16'h080, trace_control(6'h3F, 0, period));
    end
    if (stall_clocks != stalls_before) test_fail($sformatf("%s: merge held a word back during the runs", name));
    if (overflow_words != 0) test_fail($sformatf("%s: words lost", name));

    if (check_fault == "compare")
      foreach (without_entries[i])
        if (without_entries[i].word[35:32] == TRACE_DISPATCH) begin
          moved_entry        = without_entries[i];
          moved_entry.clock  = moved_entry.clock + 1;
          without_entries[i] = moved_entry;
          break;
        end

    // Words sent near the end of the window may fall outside it in one run.
    snapshot_words = 0;
    foreach (with_entries[i]) begin
      if (snapshot_kind(with_entries[i].word[35:32])) begin
        snapshot_words++;
      end else if (with_entries[i].clock < length + 80) begin
        key = $sformatf("%0d %h", with_entries[i].clock, with_entries[i].word);
        with_index[key] = i;
      end
    end
    missing = 0;
    moved   = 0;
    foreach (without_entries[i]) begin
      if (without_entries[i].clock >= length + 80) continue;
      key = $sformatf("%0d %h", without_entries[i].clock, without_entries[i].word);
      if (with_index.exists(key)) begin
        with_index.delete(key);
      end else if (without_entries[i].word[35:32] == TRACE_TIMESTAMP) begin
        missing++;
      end else begin
        if (moved < 5)
          test_fail($sformatf("%s: word %h sent in clock %0d without the snapshot, not with it", name,
                              without_entries[i].word, without_entries[i].clock));
        moved++;
      end
    end
    foreach (with_index[extra]) begin
      if (moved < 5) test_fail($sformatf("%s: word and clock %s sent only with the snapshot", name, extra));
      moved++;
    end
    if (moved != 0) test_fail($sformatf("%s: %0d words moved by the snapshot", name, moved));
    if (snapshot_words != SNAPSHOT_WORDS)
      test_fail($sformatf("%s: %0d snapshot words sent", name, snapshot_words));
    if (missing != replaced || replaced == 0)
      test_fail($sformatf("%s: %0d TIMESTAMP words missing, %0d replaced", name, missing, replaced));
    $display("%s: %0d words compared, %0d TIMESTAMP words replaced", name, without_entries.size(), replaced);
  endtask

  // At period 2 every input fires in three clocks of each four, so the queue
  // stays full and a TIMESTAMP reaches the input stage alone after every
  // fourth clock. Each is dropped uncounted while the snapshot waits, which
  // the merge model checks. The snapshot goes out once the inputs stop.
  task automatic test_snapshot_queue_full();
    plan_step_t step;
    int         lost_before;

    write_ok(16'h080, trace_control(6'h3F, 0, 2));
    repeat (20) @(posedge clk_core);
    overflow_words = 0;
    lost_before    = timestamp_dropped_offered;
    clear_logs();
    sent_log_on = 1'b1;

    // Step i of the plan meets the TIMESTAMP due check of count 4k + i.
    while (1) begin
      @(negedge clk_core);
      if ((cycle_count_out & 32'd3) == 32'd3) break;
    end
    for (int i = 0; i < 640; i++) begin
      step.fire     = (i < 600 && i % 4 != 0) ? 6'h3F : 6'h00;
      step.ecc_lost = '0;
      step.snapshot = i == 0;
      plan.push_back(step);
    end
    while (plan.size() > 0) @(posedge clk_core);
    if (timestamp_dropped_offered == lost_before)
      test_fail("queue full: no lone TIMESTAMP met a full queue with a snapshot word offered");
    write_ok(16'h080, trace_control(6'h3F, 0, 31));
    wait_offers_taken(2000);
    sent_log_on = 1'b0;
    if (take_clock.size() != SNAPSHOT_WORDS)
      test_fail($sformatf("queue full: %0d snapshot words taken after the queue drained", take_clock.size()));
    $display("queue full: %0d clocks with a lone TIMESTAMP dropped while a snapshot word was offered",
             timestamp_dropped_offered - lost_before);
    drain_trace();
    decode_trace("snapshot at a full queue");
    if (overflow_words == 0) test_fail("queue full: no OVERFLOW word");
  endtask

  // TIMESTAMP masked. A burst of three clocks fills three rows, and the first
  // snapshot word must be taken in the clock in which the last of them leaves.
  task automatic test_snapshot_last_word();
    plan_step_t step;
    longint     last_event;
    int         last_word_before;

    write_ok(16'h080, trace_control(6'h1F, 0, 0));
    repeat (20) @(posedge clk_core);
    overflow_words   = 0;
    last_word_before = last_word_takes;
    clear_logs();
    sent_log_on = 1'b1;
    @(negedge clk_core);
    for (int i = 0; i < 700; i++) begin
      step.fire     = i < 3 ? 6'h3F : 6'h00;
      step.ecc_lost = '0;
      step.snapshot = i == 1;
      plan.push_back(step);
    end
    while (plan.size() > 0) @(posedge clk_core);
    repeat (10) @(posedge clk_core);
    sent_log_on = 1'b0;

    last_event = -1;
    foreach (sent_word[i])
      if (!snapshot_kind(sent_word[i][35:32])) last_event = sent_clock[i];
    if (take_clock.size() != SNAPSHOT_WORDS)
      test_fail($sformatf("last word: %0d snapshot words taken", take_clock.size()));
    else if (take_clock[0] != last_event)
      test_fail($sformatf("last word: first snapshot word taken in clock %0d, last event word sent in clock %0d",
                          take_clock[0], last_event));
    if (last_word_takes == last_word_before)
      test_fail("last word: no snapshot word taken while the queue sent its last word");
    drain_trace();
    decode_trace("snapshot behind a burst");
    if (overflow_words != 0) test_fail("last word: words lost");
  endtask

  // Replaced TIMESTAMP words are never produced, so the positions stay exact
  // across a core reset in mid-send.
  task automatic test_snapshot_reset();
    bit reset_idle;

    reset_idle = check_fault == "reset_idle";
    write_ok(16'h080, trace_control(6'h3F, 0, reset_idle ? 31 : 1));
    overflow_words = 0;
    trace_percent  = '{100, 100, 50, 20, 10, 10};
    sources_on     = !reset_idle;
    @(negedge clk_core);
    if (!reset_idle) queue_snapshot();
    repeat (150) @(posedge clk_core);
    if (offer_words.size() == 0) test_fail("snapshot reset: the send ended before the core reset");
    core_reset_start();
    repeat (3) @(posedge clk_core);
    core_reset_raw_n = 1'b1;
    repeat (3) @(posedge clk_core);
    write_ok(16'h080, trace_control(6'h3F, 0, 1));
    run_traffic(2);
    decode_trace("core reset during a snapshot send");
    if (overflow_words == 0) test_fail("snapshot reset: no OVERFLOW word");
    repeat (100) @(posedge clk_core);
    expect_read(16'h082, overflow_total);
    trace_percent = '{0, 0, 0, 0, 0, 0};
  endtask

  // ===========================================================================
  // TIMESTAMP hold
  // ===========================================================================
  // After the last event row the merge holds at most 16 queue rows and the
  // input stage, each with seven words. A TIMESTAMP enters only a queue that
  // is empty after that clock, so at most DRAIN_WORDS are sent before the
  // queue is down to one row.
  localparam int DRAIN_WORDS = 17 * 7;

  task automatic test_timestamp_hold(input int period);
    plan_step_t step;
    string      name;
    longint     last_event, drained, previous, previous_clock;
    int         last_index, drained_index, burst_rows, words;
    int         short_gaps, idle_gaps, stamps, held_before;
    bit         previous_seen;

    name = $sformatf("TIMESTAMP hold, period %0d", period);
    write_ok(16'h080, trace_control(6'h3F, 0, check_fault == "hold_stampless" ? 31 : period));
    repeat (20) @(posedge clk_core);
    overflow_words = 0;
    held_before    = timestamps_held;
    clear_logs();
    sent_log_on = 1'b1;
    @(negedge clk_core);
    for (int i = 0; i < 700; i++) begin
      step.fire     = i < (check_fault == "hold_burst" ? 2 : 30) ? 6'h3F : 6'h00;
      step.ecc_lost = '0;
      step.snapshot = 1'b0;
      plan.push_back(step);
    end
    while (plan.size() > 0) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    sent_log_on = 1'b0;

    // last event row and the first clock after it with one row or none
    last_index = -1;
    foreach (row_log_event[i]) if (row_log_event[i]) last_index = i;
    drained_index = -1;
    burst_rows    = 0;
    if (last_index >= 0) begin
      for (int i = 0; i <= last_index; i++)
        if (row_log_rows[i] > burst_rows) burst_rows = row_log_rows[i];
      for (int i = last_index + 1; i < row_log_rows.size() && drained_index < 0; i++)
        if (row_log_rows[i] <= 1) drained_index = i;
    end

    if (last_index < 0) begin
      test_fail($sformatf("%s: no event row logged", name));
    end else if (burst_rows != MERGE_ROWS) begin
      test_fail($sformatf("%s: the burst filled %0d rows, not the whole queue", name, burst_rows));
    end else if (drained_index < 0) begin
      test_fail($sformatf("%s: queue never down to one row after the burst", name));
    end else begin
      last_event = row_log_clock[last_index];
      drained    = row_log_clock[drained_index];
      words      = 0;
      foreach (sent_clock[i])
        if (sent_clock[i] >= last_event && sent_clock[i] < drained && sent_word[i][35:32] != TRACE_SYNC)
          words++;

      // TIMESTAMP values step by 2 at least. The one held through the drain
      // leaves within eight clocks of it with the count of its load, and the
      // next one may be held once more, so the idle step, and from period 2
      // on the period itself, are checked from two periods later.
      stamps        = 0;
      short_gaps    = 0;
      idle_gaps     = 0;
      previous_seen = 1'b0;
      foreach (sent_word[i])
        if (sent_word[i][35:32] == TRACE_TIMESTAMP) begin
          stamps++;
          if (previous_seen && longint'(sent_word[i][31:0]) - previous < 2) short_gaps++;
          if (previous_seen && previous_clock > drained + 8 + (longint'(2) << period)
              && (longint'(sent_word[i][31:0]) - previous != stamp_step(period)
                  || (period >= 2 && longint'(sent_word[i][31:0]) % (longint'(1) << period) != 0)))
            idle_gaps++;
          previous       = longint'(sent_word[i][31:0]);
          previous_clock = sent_clock[i];
          previous_seen  = 1'b1;
        end

      $display("%s: %0d rows at most in the burst, %0d words sent before one row was left, %0d clocks, %0d TIMESTAMP words held",
               name, burst_rows, words, drained - last_event, timestamps_held - held_before);
      if (words > DRAIN_WORDS)
        test_fail($sformatf("%s: %0d words sent before the queue was down to one row, limit %0d", name,
                            words, DRAIN_WORDS));
      if (short_gaps != 0)
        test_fail($sformatf("%s: %0d TIMESTAMP gaps below 2", name, short_gaps));
      if (idle_gaps != 0)
        test_fail($sformatf("%s: %0d idle TIMESTAMP gaps other than %0d or off the period", name,
                            idle_gaps, stamp_step(period)));
      if (stamps < 100) test_fail($sformatf("%s: only %0d TIMESTAMP words sent", name, stamps));
    end
    if (timestamps_held == held_before) test_fail($sformatf("%s: no TIMESTAMP held", name));

    write_ok(16'h080, trace_control(6'h3F, 0, 31));
    drain_trace();
    decode_trace(name);
  endtask

  // ===========================================================================
  // TIMESTAMP load at line rate
  // ===========================================================================
  // Two bursts of two 181-value fragments retire one INSERT a clock, with a
  // DISPATCH beside the first INSERT of each fragment, and a phase with an
  // INSERT every second clock follows. That is 0.6 words a clock over the
  // bursts and their gaps. The stimulus runs once with TIMESTAMP masked and
  // once with it enabled, and every event word must leave in the same clock
  // both times.
  localparam int LINE_FRAGMENT = 181;
  localparam int LINE_BURST    = 2 * LINE_FRAGMENT;
  localparam int LINE_GAP      = 240;
  localparam int LINE_ROUND    = LINE_BURST + LINE_GAP;
  localparam int LINE_SPARSE   = 300;
  localparam int LINE_LENGTH   = 2 * LINE_ROUND + LINE_SPARSE + 200;

  task automatic test_timestamp_line_rate(input int period);
    plan_step_t  stimulus [$];
    plan_step_t  step;
    sent_entry_t masked_entries [$];
    sent_entry_t stamped_entries [$];
    sent_entry_t entries [$];
    sent_entry_t event_entries [2][$];
    string       name;
    int          offset, moved, sparse_stamps, sparse_least;
    longint      stalls_before, value;

    name = $sformatf("TIMESTAMP at line rate, period %0d", period);
    for (int i = 0; i < LINE_LENGTH; i++) begin
      offset        = i % LINE_ROUND;
      step.fire     = '0;
      step.ecc_lost = '0;
      step.snapshot = 1'b0;
      if (i < 2 * LINE_ROUND && offset < LINE_BURST) begin
        step.fire[1] = 1'b1;
        step.fire[0] = offset % LINE_FRAGMENT == 0;
      end else if (i >= 2 * LINE_ROUND && i < 2 * LINE_ROUND + LINE_SPARSE) begin
        step.fire[1] = i % 2 == 0;
      end
      stimulus.push_back(step);
    end

    overflow_words = 0;
    stalls_before  = stall_clocks;
    for (int run = 0; run < 2; run++) begin
      write_ok(16'h080, trace_control(run == 0 ? 6'h1F : 6'h3F, 0, period));
      repeat (40) @(posedge clk_core);
      // the cycle count phase of 63 lines up every period up to 2^6
      run_stimulus(stimulus, 1'b0, 6, LINE_LENGTH + 100, entries);
      if (run == 0) masked_entries = entries;
      else          stamped_entries = entries;
      drain_quiet();
      decode_trace({name, run == 0 ? ", TIMESTAMP masked" : ", TIMESTAMP enabled"});
    end
    if (stall_clocks != stalls_before) test_fail($sformatf("%s: merge held a word back during the runs", name));
    if (overflow_words != 0) test_fail($sformatf("%s: %0d OVERFLOW words", name, overflow_words));

    // event words of both runs, in order, with their clocks
    foreach (masked_entries[i])
      if (masked_entries[i].word[35:32] != TRACE_TIMESTAMP) event_entries[0].push_back(masked_entries[i]);
    sparse_stamps = 0;
    foreach (stamped_entries[i]) begin
      if (stamped_entries[i].word[35:32] != TRACE_TIMESTAMP) begin
        event_entries[1].push_back(stamped_entries[i]);
      end else begin
        value = longint'(stamped_entries[i].word[31:0]);
        if (value >= 2 * LINE_ROUND + 8 && value < 2 * LINE_ROUND + LINE_SPARSE - 8) sparse_stamps++;
      end
    end
    moved = 0;
    if (event_entries[0].size() != event_entries[1].size())
      test_fail($sformatf("%s: %0d event words sent with TIMESTAMP masked, %0d with it enabled", name,
                          event_entries[0].size(), event_entries[1].size()));
    foreach (event_entries[0][i])
      if (i < event_entries[1].size() && (event_entries[0][i].clock != event_entries[1][i].clock
                                           || event_entries[0][i].word != event_entries[1][i].word)) begin
        if (moved < 5)
          test_fail($sformatf("%s: word %h sent in clock %0d with TIMESTAMP masked, %h in clock %0d with it",
                              name, event_entries[0][i].word, event_entries[0][i].clock,
                              event_entries[1][i].word, event_entries[1][i].clock));
        moved++;
      end
    if (moved != 0) test_fail($sformatf("%s: %0d event words moved by the TIMESTAMP words", name, moved));

    // Half the slots of the sparse phase are free, so TIMESTAMP words keep coming.
    sparse_least = (LINE_SPARSE - 16) / (period < 1 ? 2 : 1 << period) - 1;
    if (sparse_stamps < sparse_least)
      test_fail($sformatf("%s: %0d TIMESTAMP words in the sparse phase, expected %0d or more", name,
                          sparse_stamps, sparse_least));
    $display("%s: %0d event words compared, %0d moved, %0d TIMESTAMP words in the sparse phase", name,
             event_entries[0].size(), moved, sparse_stamps);
    write_ok(16'h080, trace_control(6'h3F, 0, 31));
  endtask

  // ===========================================================================
  // TRACE_READ group cap
  // ===========================================================================
  // A full ring keeps the readout FIFO, its read-ahead slots and the parser
  // stage full, so more than 512 words are visible to the plan.
  task automatic test_read_cap();
    int sent, visible, asked, waited;

    asked = check_fault == "cap_small" ? 64 : 100;
    write_ok(16'h080, trace_control(6'h3F, 0, 31));
    overflow_words = 0;
    trace_percent  = '{0, 1000, 0, 0, 0, 0};
    burst_every    = 0;
    sources_on     = check_fault != "cap_empty";
    repeat ((1 << RING_BITS) + 3000) @(posedge clk_core);
    sources_on = 1'b0;
    repeat (100) @(posedge clk_core);

    waited = 0;
    while (int'(dut.parser.trace_level) + int'(dut.parser.stage_valid) <= 512 && waited < 2000) begin
      @(posedge clk_usb);
      waited++;
    end
    visible = -1;
    fork
      begin
        wait (dut.parser.parse_state == 4'd4);     // PARSE_PLAN, level held
        @(negedge clk_usb);
        visible = int'(dut.parser.plan_level);
      end
      trace_read(asked, sent);
    join
    $display("read cap: %0d groups for %0d asked with %0d words visible", sent, asked, visible);
    if (visible <= 512)
      test_fail($sformatf("read cap: %0d words visible at the plan, not more than 512", visible));
    if (asked <= 64)
      test_fail($sformatf("read cap: %0d groups asked, not more than 64", asked));
    if (sent != 64)
      test_fail($sformatf("read cap: %0d groups sent for %0d asked, expected 64", sent, asked));

    drain_trace();
    decode_trace("read cap with the ring full");
    if (overflow_words == 0) test_fail("read cap: no OVERFLOW word from the full ring");
    repeat (100) @(posedge clk_core);
    expect_read(16'h082, overflow_total);
    trace_percent = '{0, 0, 0, 0, 0, 0};
  endtask
