// -----------------------------------------------------------------------------
// tb_scenarios_counters.svh : lane and bank counter scenarios
// -----------------------------------------------------------------------------

  // buckets as in tb/directed_counters.py
  localparam logic [12:0] LOOP_BUCKET       = 13'h05C3;
  localparam int          LOOP_ENTRIES      = 6;
  localparam logic [12:0] DAMAGED_BUCKET    = 13'h0B17;
  localparam int          DAMAGED_ENTRIES   = 4;
  localparam int          DAMAGED_DEPTH     = 3;
  localparam int          ENTRY_WORD_BITS   = hythe_tables_pkg::ENTRY_DATA_BITS
                                              + hythe_tables_pkg::ENTRY_CHECK_BITS;
  localparam int          ENTRY_SLICES      = (ENTRY_WORD_BITS + 8) / 9;

  function automatic logic [15:0] counter_register(input int unit, input int number,
                                                   input bit high);
    return REG_COUNTER_BASE + 16'(32 * unit + 2 * number) + 16'(high);
  endfunction

  task automatic read_counter(input int unit, input int number, output longint value);
    logic [31:0] low, high;
    read_ok(counter_register(unit, number, 1'b0), low);
    read_ok(counter_register(unit, number, 1'b1), high);
    value = {16'h0, high[15:0], low};
  endtask

  task automatic expect_unmapped(input logic [15:0] address);
    logic [31:0] value;
    logic [3:0]  status;
    acquire_host();
    reg_read(address, value, status);
    release_host();
    expect_status($sformatf("REG_READ of counter address %h", address), status, 4'h2);
  endtask

  // ===========================================================================
  // Reads and clears during traffic
  // ===========================================================================
  // Each read is checked against the own counts at the counter block's read
  // port, so the scenario only places them.
  task automatic scenario_counter_clear();
    longint      value;
    logic [31:0] word;
    longint      walks_before;

    // Both clears must drop events, so each waits for walks to be counted.
    wait (marker[0] >= 1);
    wait (walks_counted >= 100);

    read_counter(0, COUNTER_CHAIN_READS, value);
    read_counter(1, COUNTER_CONFLICTS, value);
    read_counter(LANES + 2, COUNTER_READS_SERVED, value);
    read_counter(LANES + 5, COUNTER_LOCK_WAITS, value);
    read_counter(LANES + 7, 0, value);

    // clear between the low and the high word of one counter
    read_ok(counter_register(LANES + 3, COUNTER_CHAIN_READS, 1'b0), word);
    write_ok(REG_COUNTER_CONTROL, 32'h1);
    read_ok(counter_register(LANES + 3, COUNTER_CHAIN_READS, 1'b1), word);

    walks_before = walks_counted;
    wait (walks_counted >= walks_before + 100);
    read_counter(LANES + 1, COUNTER_CONFLICTS, value);
    write_ok(REG_COUNTER_CONTROL, 32'h3);
    if (dropping_clears != 2) fail($sformatf("%0d of 2 clears dropped events", dropping_clears));

    // a write with both bits clear does nothing, and the register reads zero
    write_ok(REG_COUNTER_CONTROL, 32'h0);
    read_ok(REG_COUNTER_CONTROL, word);
    if (word != 0) fail($sformatf("COUNTER_CONTROL reads %h", word));

    expect_unmapped(counter_register(0, LANE_COUNTERS, 1'b0));
    expect_unmapped(counter_register(3, 15, 1'b1));
    expect_unmapped(counter_register(LANES, BANK_COUNTERS, 1'b0));
    expect_unmapped(counter_register(COUNTER_UNITS, 0, 1'b0));
    expect_unmapped(16'h3FF);
    read_counter(LANES + 4, COUNTER_CHAIN_LONGEST, value);
  endtask

  // ===========================================================================
  // Snapshots meeting sends, writes and a disabled trace
  // ===========================================================================
  // The host is taken first, so that no trace read delays the write past
  // the end of the send.
  task automatic write_during_send(input logic [31:0] value);
    logic [3:0] status;
    acquire_host();
    wait (send_active && send_index > 30 && send_index < 100);
    reg_write(REG_COUNTER_CONTROL, value, status);
    release_host();
    expect_status("COUNTER_CONTROL write during a send", status, 4'h0);
  endtask

  task automatic scenario_counter_snapshot();
    int aborts;

    // A 256-clock period is shorter than one send, so periods fall due
    // while a snapshot is being sent.
    wait (marker[0] >= 1);
    write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL | 32'h0810);
    #30000.0;
    if (due_skips == 0) fail("no snapshot period fell due during a send");

    aborts = write_aborts;
    write_during_send(32'h2);
    write_during_send(32'h3);
    if (write_aborts < aborts + 2)
      fail($sformatf("%0d of 2 COUNTER_CONTROL writes met a send", write_aborts - aborts));
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);

    // With the trace disabled, periods and writes are skipped and a clear
    // still applies. The next snapshot sent after the enable shows both.
    wait (holding == 2'b11);
    write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL | 32'h0610);
    write_ok(REG_CONTROL, 32'h0);
    #3000.0;
    write_ok(REG_COUNTER_CONTROL, 32'h2);
    write_ok(REG_COUNTER_CONTROL, 32'h1);
    #3000.0;
    write_ok(REG_CONTROL, 32'h1);
    #10000.0;
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
    if (disabled_skips < 3 || disabled_clears != 1)
      fail($sformatf("trace disabled: %0d snapshots skipped and %0d clears seen",
                     disabled_skips, disabled_clears));
    release_streams();
  endtask

  // ===========================================================================
  // Core reset and a counter read in its first clock
  // ===========================================================================
  // The read is issued by the parser after the release and before the first
  // clk_core edge, as in scenario_first_core, so it is refused with status 1.
  task automatic scenario_first_counter();
    logic [31:0] header;
    logic [31:0] value;
    logic [3:0]  status;
    logic        ok;
    logic [15:0] address;
    realtime     decided, core_edge;
    longint      served_before;

    address = counter_register(LANES + 2, COUNTER_READS_SERVED, 1'b0);
    wait (marker[0] >= 1);
    #3000.0;
    read_counter(LANES + 2, COUNTER_READS_SERVED, served_before);
    if (served_before == 0) fail("READS_SERVED of bank 2 is zero before the core reset");

    acquire_host();
    force `TB_CORE_RESET_N = 1'b0;
    wait (holding == 2'b11);
    #2000.0;

    host_send({OP_REG_READ, 12'h000, address});
    wait (`TB_PARSER.parse_state == PARSER_ISSUE);
    #9.0;
    release `TB_CORE_RESET_N;
    fork
      begin
        @(posedge usb_clk);
        decided = $realtime;
      end
      begin
        @(posedge `TB_ENGINE.clk_core);
        core_edge = $realtime;
      end
    join
    if (decided > core_edge)
      fail($sformatf("counter read issued at %t, after the first core edge at %t", decided, core_edge));

    host_receive(header, ok, RESPONSE_TIMEOUT);
    if (!ok) fail("no response to a counter read in the first core clock");
    else begin
      check_header(header, OP_REG_READ, address, 1'b1);
      expect_status("counter read in the first core clock", header[27:24], 4'h1);
      host_receive(value, ok, 100);
    end

    // nothing has walked since the reset
    reg_read(address, value, status);
    expect_status("counter read after a refused one", status, 4'h0);
    if (value != 0) fail($sformatf("READS_SERVED of bank 2 reads %0d after a core reset", value));
    reg_read(address + 16'h1, value, status);
    if (value != 0) fail($sformatf("READS_SERVED of bank 2 high word reads %h after a core reset", value));
    release_host();
    start_second_half();
  endtask

  // ===========================================================================
  // Walk limit and an uncorrectable entry inside chains
  // ===========================================================================
  // A bank entry is read and written through the RAM wrappers of its slices,
  // with the check bits of hythe_tables_pkg, so the walks read a good word.
  logic [8:0]  entry_slice_seen [BANKS][ENTRY_SLICES];
  logic [20:0] head_seen [BANKS];
  logic [ENTRY_WORD_BITS-1:0] entry_new_word;
  int          entry_bank, entry_row;
  event        entry_peek, entry_poke, head_peek;

  for (genvar b = 0; b < BANKS; b++) begin : entry_access
    always @(head_peek)
      if (entry_bank == b)
        head_seen[b] = {`TB_BANK(b).head_ram_high.memory[entry_row],
                        `TB_BANK(b).head_ram_low.memory[entry_row]};

    for (genvar s = 0; s < ENTRY_SLICES; s++) begin : slice
      localparam int LOW   = 9 * s;
      localparam int WIDTH = ENTRY_WORD_BITS - LOW < 9 ? ENTRY_WORD_BITS - LOW : 9;

      always @(entry_peek)
        if (entry_bank == b)
          entry_slice_seen[b][s] = 9'(`TB_BANK(b).entry_ram[s].ram.memory[entry_row]);

      always @(entry_poke)
        if (entry_bank == b)
          `TB_BANK(b).entry_ram[s].ram.memory[entry_row] = entry_new_word[LOW +: WIDTH];
    end
  end

  function automatic logic [7:0] entry_check_bits(input logic [78:0] data);
    logic [7:0] check;
    check = '0;
    for (int index = 0; index < 79; index++)
      if (data[index]) check ^= hythe_tables_pkg::ENTRY_COLUMN[index];
    return check;
  endfunction

  task automatic read_entry(input int slot, output logic [ENTRY_WORD_BITS-1:0] word);
    entry_bank = slot % BANKS;
    entry_row  = slot / BANKS;
    -> entry_peek;
    #1.0;
    for (int s = 0; s < ENTRY_SLICES; s++)
      for (int bit_index = 0; bit_index < 9 && 9 * s + bit_index < ENTRY_WORD_BITS; bit_index++)
        word[9 * s + bit_index] = entry_slice_seen[entry_bank][s][bit_index];
  endtask

  task automatic write_word(input int slot, input logic [ENTRY_WORD_BITS-1:0] word);
    entry_bank     = slot % BANKS;
    entry_row      = slot / BANKS;
    entry_new_word = word;
    -> entry_poke;
    #1.0;
  endtask

  task automatic write_entry(input int slot, input logic [78:0] data);
    write_word(slot, {entry_check_bits(data), data});
  endtask

  function automatic bit good_entry(input logic [ENTRY_WORD_BITS-1:0] word,
                                    input logic [12:0] bucket);
    return word[86:79] == entry_check_bits(word[78:0])
           && hythe_tables_pkg::h3_hash(word[63:0]) == bucket;
  endfunction

  // Slots of the chain of a bucket, head first, followed from its head word.
  task automatic chain_slots(input logic [12:0] bucket, output int slots [$]);
    logic [20:0]                head;
    logic [ENTRY_WORD_BITS-1:0] word;
    int                         slot;
    slots.delete();
    entry_bank = bucket % BANKS;
    entry_row  = bucket / BANKS;
    -> head_peek;
    #1.0;
    head = head_seen[entry_bank];
    if (!head[14]) return;
    slot = int'(head[13:0]);
    while (slots.size() < 64) begin
      slots.push_back(slot);
      read_entry(slot, word);
      if (!good_entry(word, bucket)) begin
        fail($sformatf("slot %0d of the chain of bucket %h holds %h", slot, bucket, word));
        return;
      end
      if (word[78]) return;
      slot = int'(word[77:64]);
    end
  endtask

  task automatic damage_chains();
    int                         slots [$];
    logic [ENTRY_WORD_BITS-1:0] word, check;

    // loop: the last entry points back at the head of its chain
    chain_slots(LOOP_BUCKET, slots);
    if (slots.size() != LOOP_ENTRIES) begin
      fail($sformatf("bucket %h holds %0d entries, not %0d", LOOP_BUCKET, slots.size(), LOOP_ENTRIES));
      return;
    end
    read_entry(slots[LOOP_ENTRIES - 1], word);
    write_entry(slots[LOOP_ENTRIES - 1], {1'b0, 14'(slots[0]), word[63:0]});
    read_entry(slots[LOOP_ENTRIES - 1], check);
    if (check[78:0] != {1'b0, 14'(slots[0]), word[63:0]} || !good_entry(check, LOOP_BUCKET))
      fail($sformatf("slot %0d reads %h after the loop was written", slots[LOOP_ENTRIES - 1], check));

    // The bits flipped are those of the double-bit INJECT cases, so the walk
    // reads the entries ahead of this one and then an uncorrectable word.
    chain_slots(DAMAGED_BUCKET, slots);
    if (slots.size() != DAMAGED_ENTRIES) begin
      fail($sformatf("bucket %h holds %0d entries, not %0d", DAMAGED_BUCKET, slots.size(),
                     DAMAGED_ENTRIES));
      return;
    end
    read_entry(slots[DAMAGED_DEPTH - 1], word);
    word[10] = !word[10];
    word[75] = !word[75];
    write_word(slots[DAMAGED_DEPTH - 1], word);
  endtask

  task automatic scenario_chain_damage();
    longint value;
    int     bank;
    bit     retired;
    bank = int'(LOOP_BUCKET[2:0]);

    wait (marker[0] >= 1);
    damage_chains();

    // The reply of the two walking values is being built when tx enters
    // reset, so it is discarded and the model never has to follow the damage.
    @(posedge `TB_ENGINE.clk_core iff `TB_ENGINE.dispatch_go
                                   && `TB_ENGINE.candidate_bucket == LOOP_BUCKET);
    tx_cut_window = 1'b1;
    write_ok(REG_DOMAIN_RESET, 32'h4);

    retired = 1'b0;
    fork
      begin
        @(posedge `TB_ENGINE.clk_core iff `TB_ENGINE.retire_valid
                                       && `TB_ENGINE.retire.outcome == OUTCOME_WALK_LIMIT);
        retired = 1'b1;
      end
      #3000000.0;
    join_any
    disable fork;
    if (!retired) fail("no value retired with WALK_LIMIT within 3 ms");
    if (limit_walks != 1) fail($sformatf("%0d walks of %0d entry reads counted", limit_walks, WALK_LIMIT));
    if (ecc_walk_reads.size() != 1 || ecc_walk_reads[0] != DAMAGED_DEPTH)
      fail($sformatf("walks ended at the damaged entry after %p entry reads, expected one of %0d",
                     ecc_walk_reads, DAMAGED_DEPTH));

    #2000.0;
    read_counter(LANES + bank, COUNTER_CHAIN_LONGEST, value);
    if (value != WALK_LIMIT) fail($sformatf("CHAIN_LONGEST of bank %0d reads %0d", bank, value));
    read_counter(LANES + bank, 7, value);
    if (value != 1) fail($sformatf("CHAIN_BIN7 of bank %0d reads %0d", bank, value));
    write_ok(REG_COUNTER_CONTROL, 32'h2);
    wait_snapshot_sent();

    write_ok(REG_DOMAIN_RESET, 32'h0);
    wait (`TB_TX_RESET_N === 1'b1);
    #15000.0;
    tx_cut_window = 1'b0;

    wait (holding == 2'b11);
    core_reset_pulse();
    start_second_half();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  task automatic run_scenario_counters(output bit handled);
    handled = 1'b1;
    if      (scenario == "counter_clear")      scenario_counter_clear();
    else if (scenario == "counter_snapshot")   scenario_counter_snapshot();
    else if (scenario == "first_counter")      scenario_first_counter();
    else if (scenario == "chain_damage")       scenario_chain_damage();
    else                                       handled = 1'b0;
  endtask
