// -----------------------------------------------------------------------------
// tb_scenarios_counters.svh : lane and bank counter scenarios
// -----------------------------------------------------------------------------

  localparam logic [12:0] WALK_LIMIT_BUCKET = 13'h05C3;   // as in tb/directed_counters.py
  localparam int          LOOP_SLOT         = 0;
  localparam int          LOOP_NEXT         = 5;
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

  task automatic wait_replies_in();
    wait (stream_done == 2'b11);
    #1000.0;
    wait (replies_received[0] >= replies_expected[0] &&
          replies_received[1] >= replies_expected[1]);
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

    wait (marker[0] >= 1);
    #4000.0;

    read_counter(0, COUNTER_CHAIN_READS, value);
    read_counter(1, COUNTER_CONFLICTS, value);
    read_counter(LANES + 2, COUNTER_READS_SERVED, value);
    read_counter(LANES + 5, COUNTER_LOCK_WAITS, value);
    read_counter(LANES + 7, 0, value);

    // clear between the low and the high word of one counter
    read_ok(counter_register(LANES + 3, COUNTER_CHAIN_READS, 1'b0), word);
    write_ok(REG_COUNTER_CONTROL, 32'h1);
    read_ok(counter_register(LANES + 3, COUNTER_CHAIN_READS, 1'b1), word);
    if (busy_clears == 0) fail("the clear did not fall while values were in flight");

    #4000.0;
    read_counter(LANES + 1, COUNTER_CONFLICTS, value);
    write_ok(REG_COUNTER_CONTROL, 32'h3);
    walks_before = walks_counted;
    #4000.0;
    if (walks_counted == walks_before) fail("no walk counted after the clear with a snapshot");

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
  task automatic write_during_send(input logic [31:0] value);
    wait (send_active && send_index > 30 && send_index < SNAPSHOT_WORDS - 100);
    write_ok(REG_COUNTER_CONTROL, value);
  endtask

  task automatic scenario_counter_snapshot();
    int aborts;

    // A 256-clock period is shorter than one send, so periods fall due
    // while a snapshot is being sent.
    wait (marker[0] >= 1);
    write_ok(REG_TRACE_CONTROL, 32'h0810);
    #30000.0;
    if (due_skips == 0) fail("no snapshot period fell due during a send");

    aborts = write_aborts;
    write_during_send(32'h2);
    write_during_send(32'h3);
    if (write_aborts < aborts + 2)
      fail($sformatf("%0d of 2 COUNTER_CONTROL writes met a send", write_aborts - aborts));
    write_ok(REG_TRACE_CONTROL, 32'h1010);

    // With the trace disabled, periods and writes are skipped and a clear
    // still applies. The next snapshot sent after the enable shows both.
    wait (holding == 2'b11);
    write_ok(REG_TRACE_CONTROL, 32'h0610);
    write_ok(REG_CONTROL, 32'h0);
    #3000.0;
    write_ok(REG_COUNTER_CONTROL, 32'h2);
    write_ok(REG_COUNTER_CONTROL, 32'h1);
    #3000.0;
    write_ok(REG_CONTROL, 32'h1);
    #10000.0;
    write_ok(REG_TRACE_CONTROL, 32'h1010);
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
  task automatic scenario_counter_first_core();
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
  // Uncorrectable entry inside a chain
  // ===========================================================================
  task automatic scenario_counter_ecc();
    logic [31:0] value;

    wait (holding == 2'b11);
    write_ok(REG_INJECT, inject_word(10, 75, 1'b1));
    release_streams();

    wait_both_holding();
    read_ok(REG_INJECT, value);
    if (value[0]) fail("double-bit injection was not taken by an entry write");
    release_streams();

    wait_replies_in();
    if (ecc_walk_reads.size() != 2)
      fail($sformatf("%0d walks ended at the uncorrectable entry, expected 2", ecc_walk_reads.size()));
    foreach (ecc_walk_reads[index])
      if (ecc_walk_reads[index] != 3)
        fail($sformatf("walk ended at the uncorrectable entry after %0d entry reads, expected 3",
                       ecc_walk_reads[index]));
  endtask

  // ===========================================================================
  // Walk limit on a chain closed into a loop
  // ===========================================================================
  // A bank entry is read and written through the RAM wrappers of its slices,
  // with the check bits of hythe_tables_pkg, so the walks read a good word.
  logic [8:0] entry_slice_seen [BANKS][ENTRY_SLICES];
  logic [ENTRY_WORD_BITS-1:0] entry_new_word;
  int         entry_bank, entry_row;
  event       entry_peek, entry_poke;

  for (genvar b = 0; b < BANKS; b++) begin : entry_access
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

  task automatic write_entry(input int slot, input logic [78:0] data);
    entry_bank     = slot % BANKS;
    entry_row      = slot / BANKS;
    entry_new_word = {entry_check_bits(data), data};
    -> entry_poke;
    #1.0;
  endtask

  task automatic close_chain_loop();
    logic [ENTRY_WORD_BITS-1:0] tail, head;
    read_entry(LOOP_SLOT, tail);
    read_entry(LOOP_NEXT, head);
    if (tail[86:79] != entry_check_bits(tail[78:0]) || !tail[78]
        || hythe_tables_pkg::h3_hash(tail[63:0]) != WALK_LIMIT_BUCKET)
      fail($sformatf("slot %0d holds %h, not the good last entry of bucket %h", LOOP_SLOT, tail,
                     WALK_LIMIT_BUCKET));
    if (hythe_tables_pkg::h3_hash(head[63:0]) != WALK_LIMIT_BUCKET)
      fail($sformatf("slot %0d holds %h, not an entry of bucket %h", LOOP_NEXT, head,
                     WALK_LIMIT_BUCKET));
    write_entry(LOOP_SLOT, {1'b0, 14'(LOOP_NEXT), tail[63:0]});
    read_entry(LOOP_SLOT, head);
    if (head[78:0] != {1'b0, 14'(LOOP_NEXT), tail[63:0]})
      fail($sformatf("slot %0d reads %h after the loop was written", LOOP_SLOT, head));
  endtask

  task automatic scenario_walk_limit();
    longint value;
    int     bank;
    bit     retired;
    bank = int'(WALK_LIMIT_BUCKET[2:0]);

    wait (marker[0] >= 1);
    close_chain_loop();

    // The reply of the looping value is being built when tx enters reset, so
    // it is discarded and the model never has to follow the loop.
    @(posedge `TB_ENGINE.clk_core iff `TB_ENGINE.dispatch_go
                                   && `TB_ENGINE.candidate_bucket == WALK_LIMIT_BUCKET);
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
    else if (scenario == "counter_first_core") scenario_counter_first_core();
    else if (scenario == "counter_ecc")        scenario_counter_ecc();
    else if (scenario == "walk_limit")         scenario_walk_limit();
    else                                       handled = 1'b0;
  endtask
