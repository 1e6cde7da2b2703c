// -----------------------------------------------------------------------------
// tb_counter_checks.sv : top-level counter checks fed bad inputs
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

interface tb_check_engine;
  import hythe_pkg::*;
  logic                   clk_core = 1'b0;
  logic [LANES-1:0]       request_valid = '0;
  logic [LANES-1:0]       request_grant = '0;
  logic [LANES-1:0]       request_head  = '0;
  logic [LANES-1:0][2:0]  request_context = '0;
  logic [LANES-1:0][2:0]  request_bank    = '0;
  logic                   candidate_valid  = 1'b0;
  logic                   candidate_locked = 1'b0;
  logic [13:0]            candidate_bucket = '0;
endinterface

interface tb_check_lane;
  logic        start_valid;
  logic [2:0]  start_context;
  logic [13:0] start_bucket;
  logic        return_valid;
  logic        walk_ends;
  logic [2:0]  returning;
  logic        done_valid;
  logic [1:0]  done_outcome;
endinterface

interface tb_check_counters;
  import hythe_pkg::*;
  logic              reset_n         = 1'b0;
  counter_read_t     read            = '0;
  counter_response_t response        = '0;
  counter_control_t  control         = '0;
  logic              trace_enable    = 1'b1;
  logic [4:0]        snapshot_period = '0;
  logic [31:0]       cycle_count     = '0;
  logic              snapshot_copy   = 1'b0;
endinterface

interface tb_check_merge;
  logic        reset_n        = 1'b1;
  logic [4:0]  row_write      = '0;
  logic [4:0]  row_read       = '0;
  logic [7:0]  remaining      = '0;
  logic        fifo_valid     = 1'b0;
  logic        fifo_ready     = 1'b1;
  logic [35:0] fifo_word      = '0;
  struct packed {
    logic [7:0] valid;
  }            arriving       = '0;
  logic [31:0] lost           = '0;
  logic        snapshot_valid = 1'b0;
  logic [35:0] snapshot_word  = '0;
  logic        snapshot_take  = 1'b0;
endinterface

// The counter checks of the top-level testbench are included as they are,
// with the design paths pointed at the stubs above. A clean sequence must
// pass them, and each bad input must fail its own check.
module tb_counter_checks;

  import hythe_pkg::*;

  `define TB_ENGINE       engine
  `define TB_LANE(l)      lane[l]
  `define TB_COUNTERS     counters
  `define TB_TRACE_MERGE  merge

  tb_check_engine   engine ();
  tb_check_lane     lane [LANES] ();
  tb_check_counters counters ();
  tb_check_merge    merge ();

  // ===========================================================================
  // Scope of the top-level testbench
  // ===========================================================================
  localparam int COUNTER_CODES = 16 * COUNTER_UNITS;

  int     tb_errors = 0;
  string  dump_name = ".";
  string  messages [$];
  int     counter_list  [COUNTERS];
  longint counter_reads [COUNTERS];

  function automatic void fail(input string text);
    messages.push_back(text);
    tb_errors++;
  endfunction

  function automatic bit counter_exists(input int code);
    int unit, number;
    unit   = code / 16;
    number = code % 16;
    if (unit < LANES)         return number < LANE_COUNTERS;
    if (unit < COUNTER_UNITS) return number < BANK_COUNTERS;
    return 1'b0;
  endfunction

  initial begin
    int index;
    index = 0;
    for (int code = 0; code < COUNTER_CODES; code++)
      if (counter_exists(code)) begin
        counter_list[index] = code;
        index++;
      end
  end

  `include "tb_counter_model.svh"

  `undef TB_ENGINE
  `undef TB_LANE
  `undef TB_COUNTERS
  `undef TB_TRACE_MERGE

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  // Inputs change at the falling edge and the checks sample at the rising
  // edge. Lane signals are driven through these copies, because an
  // interface array takes only constant indices.
  logic [LANES-1:0]      drive_start, drive_return, drive_ends, drive_done;
  logic [LANES-1:0][2:0] drive_context;

  for (genvar l = 0; l < LANES; l++) begin : lane_drive
    assign lane[l].start_valid   = drive_start[l];
    assign lane[l].start_context = drive_context[l];
    assign lane[l].start_bucket  = 14'(l + 3);
    assign lane[l].return_valid  = drive_return[l];
    assign lane[l].walk_ends     = drive_ends[l];
    assign lane[l].returning     = drive_context[l];
    assign lane[l].done_valid    = drive_done[l];
    assign lane[l].done_outcome  = 2'd0;
  end

  bit finished = 1'b0;
  int check_errors = 0;

  initial
    if ($test$plusargs("counter_checks"))
      while (!finished) #10 engine.clk_core = ~engine.clk_core;

  task automatic step(input int clocks = 1);
    repeat (clocks) begin
      @(negedge engine.clk_core);
      counters.cycle_count = counters.cycle_count + 32'd1;
      drive_start  = '0;
      drive_return = '0;
      drive_ends   = '0;
      drive_done   = '0;
      engine.request_valid   = '0;
      engine.request_grant   = '0;
      counters.read          = '0;
      counters.response      = '0;
      counters.control       = '0;
      counters.snapshot_copy = 1'b0;
      merge.snapshot_valid   = 1'b0;
      merge.snapshot_take    = 1'b0;
    end
  endtask

  // A walk of one entry read on a lane, with its result a given number of
  // clocks after its end
  task automatic walk(input int lane_index, input int result_delay);
    step();
    drive_start[lane_index]   = 1'b1;
    drive_context[lane_index] = 3'd1;
    step();
    engine.request_valid[lane_index]   = 1'b1;
    engine.request_grant[lane_index]   = 1'b1;
    engine.request_head[lane_index]    = 1'b0;
    engine.request_context[lane_index] = 3'd1;
    engine.request_bank[lane_index]    = 3'(lane_index);
    step();
    drive_return[lane_index] = 1'b1;
    drive_ends[lane_index]    = 1'b1;
    step(result_delay);
    drive_done[lane_index] = 1'b1;
    step(8);
  endtask

  // The answer carries the own count of the clock before it, so only the
  // delay can fail.
  task automatic counter_read(input int answer_delay);
    step();
    counters.read = '{valid: 1'b1, address: 9'h000};
    step(answer_delay);
    counters.response = '{valid: 1'b1, unmapped: 1'b0, data: live[0][31:0]};
    step(2);
  endtask

  // A requested snapshot whose first word is taken with or without an offer
  task automatic snapshot(input logic offered);
    logic [35:0] header;
    step();
    counters.control       = '{write: 1'b1, clear: 1'b0};
    counters.snapshot_copy = 1'b1;
    step(4);
    header = {TRACE_SNAPSHOT, 12'(sent_count), 16'(copy_skipped), 2'b00, send_requested, send_cleared};
    for (int index = 0; index < SNAPSHOT_WORDS; index++) begin
      merge.snapshot_valid = offered || index > 0;
      merge.snapshot_take  = 1'b1;
      merge.snapshot_word  = index == 0 ? header : expected_snapshot_word(index);
      step();
    end
    step(4);
  endtask

  task automatic expect_messages(input string what, input string text);
    int found;
    found = 0;
    foreach (messages[index])
      if (text == "" || messages[index].substr(0, text.len() - 1) == text) found++;
    if (text == "" && messages.size() != 0) begin
      $display("FAIL counter checks, %s: %0d failures, first: %s", what, messages.size(), messages[0]);
      check_errors++;
    end else if (text != "" && found == 0) begin
      $display("FAIL counter checks, %s: no failure beginning \"%s\" among %0d", what, text, messages.size());
      foreach (messages[index]) $display("  %s", messages[index]);
      check_errors++;
    end else if (text != "") begin
      $display("counter checks, %s: failed with \"%s\"", what, messages[0]);
    end
    messages.delete();
  endtask

  initial begin
    drive_start   = '0;
    drive_return  = '0;
    drive_ends    = '0;
    drive_done    = '0;
    drive_context = '0;
    if ($test$plusargs("counter_checks")) begin
      step(3);
      counters.reset_n = 1'b1;
      step(4);

      // clean sequence
      walk(0, 1);
      counter_read(5);
      counter_read(8);
      snapshot(1'b1);
      expect_messages("clean sequence", "");

      // one bad input each
      walk(1, 2);
      expect_messages("walk result two clocks after its walk end", "lane 1 done_valid 0 a clock after walk end 1");
      step();
      counters.cycle_count = counters.cycle_count + 32'd1;
      step(2);
      expect_messages("CYCLE_COUNT stepping by two", "CYCLE_COUNT steps from");
      counter_read(9);
      expect_messages("counter read answered after nine clocks", "counter read of 0200 answered after 9 clocks");
      snapshot(1'b0);
      expect_messages("snapshot word taken while none is offered", "snapshot word taken while not offered");

      if (check_errors == 0) $display("PASS counter checks");
      else                   $display("FAIL counter checks with %0d errors", check_errors);
    end
    finished = 1'b1;
  end

endmodule
