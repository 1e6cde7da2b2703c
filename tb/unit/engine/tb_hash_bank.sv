// -----------------------------------------------------------------------------
// tb_hash_bank.sv : hash bank unit testbench
// -----------------------------------------------------------------------------

module tb_hash_bank;

  import hythe_tables_pkg::*;

  localparam int TAG_BITS     = 17;
  localparam int READ_LATENCY = 4;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #10 clk = ~clk;

  logic                       read_valid = 1'b0, read_head = 1'b0;
  logic [10:0]                read_row = '0;
  logic [TAG_BITS-1:0]        read_tag = '0;
  logic                       result_valid, result_corrected, result_uncorrectable;
  logic [TAG_BITS-1:0]        result_tag;
  logic [ENTRY_DATA_BITS-1:0] result_data;
  logic                       entry_write = 1'b0, entry_inject = 1'b0, head_write = 1'b0;
  logic [10:0]                entry_row = '0;
  logic [9:0]                 head_row = '0;
  logic [ENTRY_DATA_BITS-1:0] entry_data = '0;
  logic [HEAD_DATA_BITS-1:0]  head_data = '0;
  hythe_pkg::inject_config_t  inject = '0;
  logic                       entry_write_done, head_write_done;
  logic                       clear_start = 1'b0, clear_busy;

  hy_hash_bank #(.TAG_BITS(TAG_BITS)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t %s", $time, message);
    errors++;
  endtask

  // ===========================================================================
  // Reference memories
  // ===========================================================================
  logic [ENTRY_DATA_BITS-1:0] entry_model [2048];
  logic [HEAD_DATA_BITS-1:0]  head_model  [1024];
  logic [2047:0]              entry_known = '0;

  // ===========================================================================
  // Read checker
  // ===========================================================================
  // expected results and issue clocks, in issue order
  typedef struct {
    longint                     cycle;
    logic [TAG_BITS-1:0]        tag;
    logic [ENTRY_DATA_BITS-1:0] data;
    logic                       corrected;
    logic                       uncorrectable;
  } expect_t;

  expect_t expected [$];
  longint  read_cycle [$];
  longint  cycle = 0;
  longint  write_cycle_entry [$];
  longint  write_cycle_head  [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_valid) read_cycle.push_back(cycle);
    if (entry_write) write_cycle_entry.push_back(cycle);
    if (head_write) write_cycle_head.push_back(cycle);
    if (result_valid) begin
      if (expected.size() == 0) fail("result with no read");
      else begin
        expect_t e;
        e = expected.pop_front();
        e.cycle = read_cycle.pop_front();
        if (cycle - e.cycle != READ_LATENCY)
          fail($sformatf("read latency %0d", cycle - e.cycle));
        if (result_tag != e.tag) fail("tag");
        if (!e.uncorrectable && result_data != e.data)
          fail($sformatf("data %h expected %h", result_data, e.data));
        if (result_corrected != e.corrected) fail("corrected flag");
        if (result_uncorrectable != e.uncorrectable) fail("uncorrectable flag");
      end
    end
    if (entry_write_done) begin
      if (write_cycle_entry.size() == 0) fail("entry write-done with no write");
      else if (cycle - write_cycle_entry.pop_front() != 2) fail("entry write-done timing");
    end
    if (head_write_done) begin
      if (write_cycle_head.size() == 0) fail("head write-done with no write");
      else if (cycle - write_cycle_head.pop_front() != 2) fail("head write-done timing");
    end
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================
  task automatic idle_clock();
    read_valid  = 1'b0;
    entry_write = 1'b0;
    head_write  = 1'b0;
    entry_inject = 1'b0;
    @(negedge clk);
  endtask

  task automatic write_entry(input int row, input logic [ENTRY_DATA_BITS-1:0] data,
                             input logic do_inject);
    entry_write  = 1'b1;
    entry_row    = 11'(row);
    entry_data   = data;
    entry_inject = do_inject;
    entry_model[row] = data;
    entry_known[row] = 1'b1;
    @(negedge clk);
    entry_write  = 1'b0;
    entry_inject = 1'b0;
  endtask

  task automatic write_head(input int row, input logic [HEAD_DATA_BITS-1:0] data);
    head_write = 1'b1;
    head_row   = 10'(row);
    head_data  = data;
    head_model[row] = data;
    @(negedge clk);
    head_write = 1'b0;
  endtask

  task automatic read_word(input logic head, input int row, input logic corrected,
                           input logic uncorrectable);
    expect_t e;
    read_valid = 1'b1;
    read_head  = head;
    read_row   = 11'(row);
    read_tag   = TAG_BITS'({row[10:0], head, 5'(row)});
    e.cycle         = 0;
    e.tag           = TAG_BITS'({row[10:0], head, 5'(row)});
    e.data          = head ? ENTRY_DATA_BITS'(head_model[row]) : entry_model[row];
    e.corrected     = corrected;
    e.uncorrectable = uncorrectable;
    expected.push_back(e);
    @(negedge clk);
    read_valid = 1'b0;
  endtask

  function automatic logic [ENTRY_DATA_BITS-1:0] random_entry();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // ===========================================================================
  // Test sequence
  // ===========================================================================
  initial begin
    int row;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);

    // clear heads
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    for (int i = 0; i < 1024; i++) head_model[i] = '0;
    begin
      int busy_clocks = 0;
      while (clear_busy) begin
        busy_clocks++;
        @(negedge clk);
      end
      if (busy_clocks != 1024) fail($sformatf("clear took %0d clocks", busy_clocks));
    end

    // entries and heads, back-to-back reads
    for (int i = 0; i < 400; i++) begin
      write_entry(i * 5 % 2048, random_entry(), 1'b0);
      write_head(i * 3 % 1024, 15'($urandom()));
    end
    repeat (4) idle_clock();
    for (int i = 0; i < 400; i++) begin
      read_word(1'b0, i * 5 % 2048, 1'b0, 1'b0);
      read_word(1'b1, i * 3 % 1024, 1'b0, 1'b0);
    end
    repeat (8) idle_clock();

    // a read in the clock after a write returns the new word
    write_entry(7, random_entry(), 1'b0);
    read_word(1'b0, 7, 1'b0, 1'b0);
    repeat (8) idle_clock();

    // single-bit injection at every codeword position
    for (int position = 0; position < ENTRY_DATA_BITS + ENTRY_CHECK_BITS; position++) begin
      row = 100 + position;
      inject.bit_a      = 7'(position);
      inject.bit_b      = 7'(position);
      inject.double_bit = 1'b0;
      inject.arm        = 1'b1;
      write_entry(row, random_entry(), 1'b1);
      repeat (2) idle_clock();
      read_word(1'b0, row, 1'b1, 1'b0);
    end
    repeat (8) idle_clock();

    // double-bit injection
    for (int trial = 0; trial < 200; trial++) begin
      int a, b;
      a = $urandom_range(86, 0);
      do b = $urandom_range(86, 0); while (b == a);
      row = 300 + trial;
      inject.bit_a      = 7'(a);
      inject.bit_b      = 7'(b);
      inject.double_bit = 1'b1;
      inject.arm        = 1'b1;
      write_entry(row, random_entry(), 1'b1);
      repeat (2) idle_clock();
      read_word(1'b0, row, 1'b0, 1'b1);
    end
    repeat (8) idle_clock();

    // clear again, every head reads as invalid
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    for (int i = 0; i < 1024; i++) head_model[i] = '0;
    while (clear_busy) @(negedge clk);
    for (int i = 0; i < 1024; i++) read_word(1'b1, i, 1'b0, 1'b0);
    repeat (8) idle_clock();

    if (expected.size() != 0) fail($sformatf("%0d reads without result", expected.size()));
    if (errors == 0) $display("PASS tb_hash_bank");
    else $display("FAIL tb_hash_bank with %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_hash_bank time-out");
    $finish;
  end

endmodule
