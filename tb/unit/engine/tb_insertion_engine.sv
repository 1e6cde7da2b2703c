// -----------------------------------------------------------------------------
// tb_insertion_engine.sv : insertion engine unit testbench
// -----------------------------------------------------------------------------

module tb_insertion_engine;

  import hythe_pkg::*;

  localparam int SLOTS = TABLE_SLOTS;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #10 clk = ~clk;

  logic           dispatch_valid = 1'b0;
  logic           dispatch_ready;
  dispatch_t      dispatch = '0;
  logic           retire_valid;
  retire_t        retire;
  logic           clear_start = 1'b0;
  inject_config_t inject = '0;
  logic           inject_taken;
  engine_status_t status;
  trace_event_t   trace_ecc;

  hy_insertion_engine dut (
    .clk_core       (clk),
    .reset_n        (reset_n),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch       (dispatch),
    .retire_valid   (retire_valid),
    .retire         (retire),
    .clear_start    (clear_start),
    .inject         (inject),
    .inject_taken   (inject_taken),
    .status         (status),
    .trace_ecc      (trace_ecc),
    .trace_ecc_lost ()
  );

  int     errors = 0;
  longint cycle  = 0;

  // +corrupt_expected_at=N adds one to the expected code of retirement N, so
  // the build can show that a wrong code is caught.
  int     corrupt_expected_at = -1;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $display("FAIL tb_insertion_engine stopped after %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Golden model
  // ===========================================================================
  // Results in dispatch order: a value is found when it sits on its chain
  // ahead of any corrupt entry, and otherwise takes the next free code.
  longint unsigned slot_value [SLOTS];
  bit              slot_corrupt [SLOTS];
  int              chain [BUCKETS][$];
  int              model_codes_used = 0;
  int              code_of [longint unsigned];
  bit              chain_loops [BUCKETS];
  bit              model_inject_pending = 1'b0;
  bit              model_inject_double  = 1'b0;

  function automatic int bucket_of(input longint unsigned value);
    return int'(hythe_tables_pkg::h3_hash(value));
  endfunction

  task automatic model_reset();
    for (int b = 0; b < BUCKETS; b++) begin
      chain[b].delete();
      chain_loops[b] = 1'b0;
    end
    code_of.delete();
    model_codes_used = 0;
  endtask

  task automatic model_result(input longint unsigned value, output outcome_e outcome,
                              output int code);
    int b;
    b       = bucket_of(value);
    code    = 0;
    outcome = OUTCOME_INSERTED;
    foreach (chain[b][i]) begin
      int slot;
      slot = chain[b][i];
      if (slot_corrupt[slot]) begin
        outcome = OUTCOME_ECC_ERROR;
        return;
      end
      if (slot_value[slot] == value) begin
        outcome = OUTCOME_FOUND;
        code    = slot;
        return;
      end
    end
    if (chain_loops[b]) begin
      outcome = OUTCOME_WALK_LIMIT;
      return;
    end
    if (model_codes_used == SLOTS) begin
      outcome = OUTCOME_TABLE_FULL;
      return;
    end
    code = model_codes_used;
    model_codes_used++;
    slot_value[code]   = value;
    slot_corrupt[code] = model_inject_pending && model_inject_double;
    model_inject_pending = 1'b0;
    chain[b].push_front(code);
    code_of[value] = code;
  endtask

  // ===========================================================================
  // Dispatch driver
  // ===========================================================================
  dispatch_t stimulus [$];
  dispatch_t in_flight [$];
  int        gap_percent = 0;
  int        dispatched  = 0;
  int        retired     = 0;

  always @(negedge clk) begin
    if (stimulus.size() != 0 && $urandom_range(99, 0) >= gap_percent) begin
      dispatch_valid = 1'b1;
      dispatch       = stimulus[0];
    end else begin
      dispatch_valid = 1'b0;
      dispatch       = dispatch_t'({$urandom(), $urandom(), $urandom()});
    end
  end

  always @(posedge clk)
    if (dispatch_valid && dispatch_ready) begin
      in_flight.push_back(stimulus.pop_front());
      dispatched++;
    end

  task automatic send_value(input longint unsigned value);
    dispatch_t d;
    d.value       = value;
    d.port        = 1'($urandom());
    d.local_index = 12'($urandom());
    d.last        = 1'($urandom());
    stimulus.push_back(d);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (stimulus.size() != 0 || in_flight.size() != 0 || !status.idle) begin
      @(negedge clk);
      quiet++;
      if (quiet > 400000) begin
        fail($sformatf("no progress, %0d values waiting", in_flight.size()));
        $finish;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // ===========================================================================
  // Retirement checker
  // ===========================================================================
  int outcome_count [8];

  always @(posedge clk)
    if (retire_valid) begin
      if (in_flight.size() == 0) fail("retirement with nothing in flight");
      else begin
        dispatch_t d;
        outcome_e  expected_outcome;
        int        expected_code;
        d = in_flight.pop_front();
        model_result(d.value, expected_outcome, expected_code);
        if (retired == corrupt_expected_at) expected_code++;
        retired++;
        outcome_count[int'(expected_outcome)]++;
        if (retire.value != d.value || retire.port != d.port
            || retire.local_index != d.local_index || retire.last != d.last)
          fail($sformatf("retirement %0d out of order: value %h expected %h",
                         retired - 1, retire.value, d.value));
        else if (retire.outcome != expected_outcome)
          fail($sformatf("value %h outcome %s expected %s", d.value,
                         retire.outcome.name(), expected_outcome.name()));
        else if ((expected_outcome == OUTCOME_FOUND || expected_outcome == OUTCOME_INSERTED)
                 && int'(retire.code) != expected_code)
          fail($sformatf("value %h code %0d expected %0d", d.value, retire.code,
                         expected_code));
      end
    end

  // ===========================================================================
  // Bank port scoreboard
  // ===========================================================================
  // A word is pending from the retirement that writes it until its bank
  // reports write-done. Any read of a pending word, or of a slot that was
  // never allocated, is an error.
  bit pending_head  [BUCKETS];
  bit pending_entry [SLOTS];
  int read_count = 0;

  // A bucket is locked from the walk start of a value until its retirement,
  // and for an inserted value until both of its writes are done. A walk start
  // of a locked bucket is an error, even when its reads would still come after
  // the writes.
  int walks_open  [BUCKETS];
  int writes_open [BUCKETS];
  int slot_bucket [SLOTS];
  int walk_starts = 0;

  logic [BANKS-1:0]       bank_read_valid, bank_read_head;
  logic [BANKS-1:0][10:0] bank_read_row;
  logic [BANKS-1:0]       bank_entry_write, bank_head_write;
  logic [BANKS-1:0][10:0] bank_entry_row;
  logic [BANKS-1:0][9:0]  bank_head_row;
  logic [BANKS-1:0]       bank_entry_done, bank_head_done;

  for (genvar b = 0; b < BANKS; b++) begin : watch
    assign bank_read_valid[b]  = dut.bank[b].store.read_valid;
    assign bank_read_head[b]   = dut.bank[b].store.read_head;
    assign bank_read_row[b]    = dut.bank[b].store.read_row;
    assign bank_entry_write[b] = dut.bank[b].store.entry_write;
    assign bank_head_write[b]  = dut.bank[b].store.head_write;
    assign bank_entry_row[b]   = dut.bank[b].store.entry_row;
    assign bank_head_row[b]    = dut.bank[b].store.head_row;
    assign bank_entry_done[b]  = dut.bank[b].store.entry_write_done;
    assign bank_head_done[b]   = dut.bank[b].store.head_write_done;
  end

  int entry_rows [BANKS][$];
  int head_rows  [BANKS][$];

  always @(posedge clk) begin
    // write-done first: a read in the clock of the write-done reaches the RAM
    // after the write edge
    for (int b = 0; b < BANKS; b++) begin
      if (bank_entry_done[b]) begin
        if (entry_rows[b].size() == 0) fail($sformatf("bank %0d entry write-done alone", b));
        else begin
          int slot;
          slot = entry_rows[b].pop_front() * 8 + b;
          pending_entry[slot] = 1'b0;
          writes_open[slot_bucket[slot]]--;
        end
      end
      if (bank_head_done[b]) begin
        if (head_rows[b].size() == 0) fail($sformatf("bank %0d head write-done alone", b));
        else begin
          int bucket;
          bucket = head_rows[b].pop_front() * 8 + b;
          pending_head[bucket] = 1'b0;
          writes_open[bucket]--;
        end
      end
    end

    if (retire_valid) begin
      int bucket;
      bucket = bucket_of(retire.value);
      if (walks_open[bucket] == 0) fail($sformatf("bucket %0d retired with no walk", bucket));
      else walks_open[bucket]--;
      if (retire.outcome == OUTCOME_INSERTED) begin
        pending_head[bucket]       = 1'b1;
        pending_entry[retire.code] = 1'b1;
        slot_bucket[retire.code]   = bucket;
        writes_open[bucket]       += 2;
      end
    end

    // walk starts, after this clock's releases
    if (dut.dispatch_go) begin
      int bucket;
      bucket = bucket_of(dut.candidate.value);
      walk_starts++;
      if (walks_open[bucket] != 0)
        fail($sformatf("walk of bucket %0d started while a walk of it is in flight", bucket));
      else if (writes_open[bucket] != 0)
        fail($sformatf("walk of bucket %0d started with %0d of its writes not done",
                       bucket, writes_open[bucket]));
      walks_open[bucket]++;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (bank_read_valid[b]) begin
        int word;
        read_count++;
        word = int'(bank_read_row[b]) * 8 + b;
        if (bank_read_head[b]) begin
          if (pending_head[word])
            fail($sformatf("head %0d read before its write was performed", word));
        end else begin
          if (pending_entry[word])
            fail($sformatf("slot %0d read before its write was performed", word));
          if (word >= model_codes_used)
            fail($sformatf("slot %0d read but never allocated", word));
        end
      end
      if (bank_entry_write[b]) entry_rows[b].push_back(int'(bank_entry_row[b]));
      if (bank_head_write[b])  head_rows[b].push_back(int'(bank_head_row[b]));
    end
  end

  // ===========================================================================
  // ECC trace and injection monitor
  // ===========================================================================
  int          trace_corrected = 0, trace_uncorrectable = 0;
  logic [31:0] trace_last;
  int injections = 0;

  always @(posedge clk) begin
    if (trace_ecc.valid) begin
      trace_last = trace_ecc.payload;
      if (trace_ecc.kind != TRACE_ERROR) fail("ECC trace word of wrong type");
      case (trace_ecc.payload[31:28])
        4'h1:    trace_corrected++;
        4'h2:    trace_uncorrectable++;
        default: fail($sformatf("ECC trace source %h", trace_ecc.payload[31:28]));
      endcase
    end
    if (inject_taken) injections++;
  end

  always @(negedge clk)
    if (inject_taken) inject.arm = 1'b0;

  // ===========================================================================
  // Rate probe
  // ===========================================================================
  longint busy_context_sum = 0;
  longint probe_cycles     = 0;
  bit     probe_on         = 1'b0;

  longint stall_queue = 0, stall_lock = 0, stall_lane = 0;

  always @(posedge clk)
    if (probe_on) begin
      int busy;
      if (dut.candidate_valid && !dut.dispatch_go) begin
        if (dut.queue.reserved[dut.queue.dispatch_pointer]) stall_queue++;
        else if (dut.candidate_locked)                       stall_lock++;
        else                                                 stall_lane++;
      end
      busy = 0;
      for (int c = 0; c < CONTEXTS_PER_LANE; c++) begin
        busy += int'(dut.lane[0].walk.state[c] != 2'd0);
        busy += int'(dut.lane[1].walk.state[c] != 2'd0);
        busy += int'(dut.lane[2].walk.state[c] != 2'd0);
        busy += int'(dut.lane[3].walk.state[c] != 2'd0);
      end
      busy_context_sum += busy;
      probe_cycles++;
    end

  // Little's law gives the mean walk as busy contexts over values a clock.
  task automatic measure_rate(input string label);
    longint start_cycle, start_retired, start_stalls;
    real    rate, occupancy;
    @(negedge clk);
    start_cycle      = cycle;
    start_retired    = retired;
    start_stalls     = status.dispatch_stalls;
    busy_context_sum = 0;
    probe_cycles     = 0;
    stall_queue      = 0;
    stall_lock       = 0;
    stall_lane       = 0;
    probe_on         = 1'b1;
    while (stimulus.size() != 0) @(negedge clk);
    probe_on  = 1'b0;
    rate      = real'(retired - start_retired) / real'(cycle - start_cycle);
    occupancy = real'(busy_context_sum) / real'(probe_cycles);
    $display("RATE %-12s values per clock %0.3f, contexts busy %0.2f of 20, walk %0.1f clocks, stalls %0.2f a value, %0d codes",
             label, rate, occupancy, occupancy / rate,
             real'(status.dispatch_stalls - start_stalls) / real'(retired - start_retired),
             model_codes_used);
    $display("RATE %-12s held at dispatch: queue full %0d, bucket locked %0d, no context %0d clocks of %0d",
             label, stall_queue, stall_lock, stall_lane, probe_cycles);
    phase_done({"rate ", label});
  endtask

  // ===========================================================================
  // Value sources
  // ===========================================================================
  longint unsigned pool [$];
  longint unsigned one_bucket [$];
  longint unsigned serial = 64'h1000;

  function automatic longint unsigned random_value();
    return {$urandom(), $urandom()};
  endfunction

  function automatic longint unsigned fresh_value();
    serial++;
    return {$urandom(), 32'(serial)};
  endfunction

  task automatic find_one_bucket(input int count);
    longint unsigned base;
    int              target;
    base   = random_value();
    target = bucket_of(base);
    one_bucket.push_back(base);
    while (one_bucket.size() < count) begin
      longint unsigned v;
      v = random_value();
      if (bucket_of(v) == target) one_bucket.push_back(v);
    end
  endtask

  task automatic clear_table();
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    model_reset();
    if (!status.clear_busy) fail("clear_busy low after clear_start");
    wait_idle();
  endtask

  task automatic check_codes_used(input string phase);
    if (int'(status.codes_used) != model_codes_used)
      fail($sformatf("%s: codes_used %0d expected %0d", phase, status.codes_used,
                     model_codes_used));
  endtask

  task automatic phase_done(input string phase);
    wait_idle();
    check_codes_used(phase);
    $display("phase %-18s done at cycle %0d, %0d retired, %0d codes", phase, cycle,
             retired, model_codes_used);
  endtask

  // ===========================================================================
  // Backdoor entry write
  // ===========================================================================
  // Slot 0 sits in bank 0 at row 0. Its word is rewritten with a correct
  // check code, so a loop can be made that no ECC check catches.
  function automatic logic [86:0] entry_codeword(input logic [78:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 79; i++)
      if (data[i]) check ^= hythe_tables_pkg::ENTRY_COLUMN[i];
    return {check, data};
  endfunction

  task automatic backdoor_slot0(input logic [78:0] data);
    logic [86:0] word;
    word = entry_codeword(data);
    dut.bank[0].store.entry_ram[0].ram.memory[0] = word[8:0];
    dut.bank[0].store.entry_ram[1].ram.memory[0] = word[17:9];
    dut.bank[0].store.entry_ram[2].ram.memory[0] = word[26:18];
    dut.bank[0].store.entry_ram[3].ram.memory[0] = word[35:27];
    dut.bank[0].store.entry_ram[4].ram.memory[0] = word[44:36];
    dut.bank[0].store.entry_ram[5].ram.memory[0] = word[53:45];
    dut.bank[0].store.entry_ram[6].ram.memory[0] = word[62:54];
    dut.bank[0].store.entry_ram[7].ram.memory[0] = word[71:63];
    dut.bank[0].store.entry_ram[8].ram.memory[0] = word[80:72];
    dut.bank[0].store.entry_ram[9].ram.memory[0] = word[86:81];
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================
  initial begin
    longint unsigned corrupt_value, single_value;

    void'($value$plusargs("corrupt_expected_at=%d", corrupt_expected_at));

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (status.idle) fail("idle during the clear after reset");
    phase_done("reset clear");

    // random values with overlap
    for (int i = 0; i < 1500; i++) pool.push_back(random_value());
    gap_percent = 30;
    for (int i = 0; i < 4000; i++) send_value(pool[$urandom_range(pool.size() - 1, 0)]);
    phase_done("random overlap");

    // one bucket, with repeats
    find_one_bucket(40);
    gap_percent = 0;
    foreach (one_bucket[i]) send_value(one_bucket[i]);
    for (int i = 0; i < 200; i++) send_value(one_bucket[$urandom_range(39, 0)]);
    phase_done("one bucket");

    // equal values back to back and far apart
    for (int i = 0; i < 50; i++) begin
      longint unsigned v;
      v = fresh_value();
      repeat (1 + i % 4) send_value(v);
      for (int j = 0; j < i % 7; j++) send_value(fresh_value());
      send_value(v);
    end
    for (int i = 0; i < 300; i++) send_value(pool[i]);
    phase_done("equal values");

    // single-bit injection is corrected
    single_value = fresh_value();
    inject = '{arm: 1'b1, bit_a: 7'd40, bit_b: 7'd0, double_bit: 1'b0};
    model_inject_pending = 1'b1;
    model_inject_double  = 1'b0;
    send_value(single_value);
    phase_done("single injection");
    for (int i = 0; i < 5; i++) send_value(single_value);
    phase_done("single lookups");
    if (injections != 1) fail("single injection not taken");
    if (status.ecc_corrected < 5) fail("corrected errors not counted");
    if (trace_corrected < 5) fail("corrected errors not traced");

    // double-bit injection fails the value, and no second code is given
    corrupt_value = fresh_value();
    inject = '{arm: 1'b1, bit_a: 7'd3, bit_b: 7'd84, double_bit: 1'b1};
    model_inject_pending = 1'b1;
    model_inject_double  = 1'b1;
    send_value(corrupt_value);
    phase_done("double injection");
    for (int i = 0; i < 4; i++) send_value(corrupt_value);
    send_value(fresh_value());
    send_value(corrupt_value);
    phase_done("double lookups");
    if (injections != 2) fail("double injection not taken");
    if (status.ecc_uncorrectable < 5) fail("uncorrectable errors not counted");
    if (trace_uncorrectable < 5) fail("uncorrectable errors not traced");
    if (outcome_count[int'(OUTCOME_ECC_ERROR)] < 5) fail("no ECC_ERROR retirements");

    // clear and reinsertion
    clear_table();
    for (int i = 0; i < 2000; i++) send_value(pool[i % pool.size()]);
    phase_done("clear and reinsert");
    if (code_of[pool[0]] != 0) fail("first value after the clear did not take code 0");

    // fill above 75 %, then measure the rate at full dispatch
    gap_percent = 0;
    while (model_codes_used + stimulus.size() + in_flight.size() < 12400) begin
      send_value(fresh_value());
      if (stimulus.size() > 2000) @(negedge clk);
    end
    phase_done("fill to 75 %");
    // Values of one dictionary are distinct, so the found values of each mix
    // are drawn without repeats.
    begin
      int codes [$];
      for (int c = 0; c < model_codes_used; c++) codes.push_back(c);
      codes.shuffle();
      for (int i = 0; i < 6000; i++)
        if (i % 2 == 0) send_value(slot_value[codes[i / 2]]);
        else            send_value(fresh_value());
    end
    measure_rate("half new");

    // full table, then found values still succeed
    while (model_codes_used + stimulus.size() + in_flight.size() < SLOTS + 700) begin
      send_value(fresh_value());
      if (stimulus.size() > 2000) @(negedge clk);
    end
    phase_done("table full");
    for (int i = 0; i < 1000; i++) send_value(slot_value[$urandom_range(SLOTS - 1, 0)]);
    for (int i = 0; i < 100; i++) send_value(fresh_value());
    phase_done("found after full");
    begin
      int codes [$];
      for (int c = 0; c < 4096; c++) codes.push_back(c);
      codes.shuffle();
      foreach (codes[i]) send_value(slot_value[codes[i]]);
    end
    measure_rate("oldest found");
    if (outcome_count[int'(OUTCOME_TABLE_FULL)] < 700) fail("TABLE_FULL not reached");

    // a chain closed into a loop ends at the walk limit, found values on it
    // still succeed and nothing is written
    clear_table();
    one_bucket.delete();
    find_one_bucket(4);
    send_value(one_bucket[0]);
    send_value(one_bucket[1]);
    phase_done("loop setup");
    backdoor_slot0({1'b0, 14'd1, one_bucket[0]});
    chain_loops[bucket_of(one_bucket[0])] = 1'b1;
    send_value(one_bucket[2]);
    send_value(one_bucket[1]);
    send_value(one_bucket[0]);
    send_value(one_bucket[3]);
    phase_done("walk limit");
    if (outcome_count[int'(OUTCOME_WALK_LIMIT)] != 2) fail("WALK_LIMIT not reached twice");

    // uncorrectable entry on a found walk: no second code (ecc_walk_no_insert)
    clear_table();
    corrupt_value = fresh_value();
    inject = '{arm: 1'b1, bit_a: 7'd3, bit_b: 7'd70, double_bit: 1'b1};
    model_inject_pending = 1'b1;
    model_inject_double  = 1'b1;
    send_value(corrupt_value);
    phase_done("ecc walk insert");
    send_value(corrupt_value);
    send_value(fresh_value());
    phase_done("ecc walk no insert");
    if (status.codes_used != 15'd2) fail("ecc_walk_no_insert: codes_used not 2");
    if (trace_last[31:24] != 8'h20 || trace_last[23:12] != 12'd0)
      fail($sformatf("ecc_walk_no_insert: last ERROR word %h", trace_last));

    // long walk at the queue head with new values behind it (queue_reserve_long_walk)
    clear_table();
    one_bucket.delete();
    find_one_bucket(40);
    foreach (one_bucket[i]) send_value(one_bucket[i]);
    phase_done("long chain");
    send_value(one_bucket[0]);
    begin
      bit taken [BUCKETS];
      int added;
      taken[bucket_of(one_bucket[0])] = 1'b1;
      added = 0;
      while (added < 40) begin
        longint unsigned v;
        v = fresh_value();
        if (!taken[bucket_of(v)]) begin
          taken[bucket_of(v)] = 1'b1;
          send_value(v);
          added++;
        end
      end
    end
    phase_done("long walk first");
    if (status.codes_used != 15'd80) fail("queue_reserve_long_walk: codes_used not 80");

    $display("outcomes: found %0d inserted %0d table full %0d ecc %0d walk limit %0d, %0d bank reads, %0d walk starts",
             outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3],
             outcome_count[4], read_count, walk_starts);
    if (errors == 0 && retired == dispatched && dispatched > 0)
      $display("PASS tb_insertion_engine, %0d values", retired);
    else
      $display("FAIL tb_insertion_engine with %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_insertion_engine time-out");
    $finish;
  end

endmodule
