// -----------------------------------------------------------------------------
// tb_host.sv : self-checking testbench of hy_host
// -----------------------------------------------------------------------------

module tb_host;

  import hythe_pkg::*;

  localparam int RING_BITS = 12;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic          clk_core = 1'b0;
  logic          clk_sram = 1'b0;
  logic          clk_usb  = 1'b0;
  logic          core_reset_raw_n = 1'b0;
  logic          sram_reset_raw_n = 1'b0;
  logic          usb_reset_raw_n  = 1'b0;
  logic          core_reset_n;
  logic          sram_reset_n;
  logic          usb_reset_n;
  domain_reset_t domain_reset;

  always #10 clk_core = ~clk_core;
  always #5  clk_sram = ~clk_sram;
  initial begin
    #1.7;
    forever #5.05 clk_usb = ~clk_usb;
  end

  // The sram reset source is that of hy_clock_reset, passed through a path
  // delay that a test sets. Verilator holds an intra-assignment delay inside
  // the process and would drop a pulse shorter than the delay, so each edge
  // is carried by a process of its own.
  realtime sram_reset_delay = 0.0;
  logic    sram_reset_source_n;
  logic    sram_reset_delayed_n = 1'b0;

  assign sram_reset_source_n = sram_reset_raw_n & ~domain_reset.sram;

  // verilator lint_off ZERODLY
  initial forever begin
    @(sram_reset_source_n);
    fork
      automatic logic level = sram_reset_source_n;
      #(sram_reset_delay) sram_reset_delayed_n = level;
    join_none
  end
  // verilator lint_on ZERODLY

  hy_reset_sync core_sync (.clk(clk_core), .reset_in_n(core_reset_raw_n),     .reset_out_n(core_reset_n));
  hy_reset_sync sram_sync (.clk(clk_sram), .reset_in_n(sram_reset_delayed_n), .reset_out_n(sram_reset_n));
  hy_reset_sync usb_sync  (.clk(clk_usb),  .reset_in_n(usb_reset_raw_n),      .reset_out_n(usb_reset_n));

  // ===========================================================================
  // DUT and models
  // ===========================================================================
  wire  [31:0]       usb_data;
  wire  [3:0]        usb_be;
  logic              usb_rxf_n;
  logic              usb_txe_n;
  logic              usb_rd_n;
  logic              usb_wr_n;
  logic              usb_oe_n;
  logic              usb_reset_n_pin;
  logic              sram_clk;
  logic [18:0]       sram_address;
  wire  [35:0]       sram_data;
  logic              sram_ce_n;
  logic              sram_we_n;
  logic              sram_adv_ld;
  logic              sram_oe_n;
  logic [1:0]        pll_lock = 2'b11;
  port_config_t      port_config [2];
  port_status_t      port_status [2];
  mdio_control_t     mdio_control [2];
  logic [1:0]        mdio_in = 2'b10;
  engine_status_t    engine_status;
  inject_config_t    inject;
  logic              inject_taken = 1'b0;
  sequencer_status_t sequencer_status;
  trace_event_t      trace_dispatch;
  trace_event_t      trace_insert;
  trace_event_t      trace_page;
  trace_event_t      trace_ecc;
  trace_event_t      trace_drop [2];
  logic [3:0]        ecc_lost_in       = '0;
  logic              snapshot_valid_in = 1'b0;
  logic [35:0]       snapshot_word_in  = '0;
  logic              snapshot_take_out;
  logic [31:0]       cycle_count_out;
  int                drain_percent = 70;

  hy_host #(.RING_BITS(RING_BITS)) dut (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .clk_sram         (clk_sram),
    .sram_reset_n     (sram_reset_n),
    .clk_usb          (clk_usb),
    .usb_reset_n      (usb_reset_n),
    .usb_data         (usb_data),
    .usb_be           (usb_be),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_reset_n_pin  (usb_reset_n_pin),
    .sram_clk         (sram_clk),
    .sram_address     (sram_address),
    .sram_data        (sram_data),
    .sram_ce_n        (sram_ce_n),
    .sram_we_n        (sram_we_n),
    .sram_adv_ld      (sram_adv_ld),
    .sram_oe_n        (sram_oe_n),
    .pll_lock         (pll_lock),
    .port_config      (port_config),
    .port_status      (port_status),
    .mdio_control     (mdio_control),
    .mdio_in          (mdio_in),
    .domain_reset     (domain_reset),
    .engine_status    (engine_status),
    .inject           (inject),
    .inject_taken     (inject_taken),
    .sequencer_status (sequencer_status),
    .trace_dispatch   (trace_dispatch),
    .trace_insert     (trace_insert),
    .trace_page       (trace_page),
    .trace_ecc        (trace_ecc),
    .trace_ecc_lost   (ecc_lost_in),
    .trace_drop       (trace_drop),
    .counter_control  (),
    .counter_read     (),
    .counter_response ('0),
    .snapshot_period  (),
    .trace_enable     (),
    .cycle_count      (cycle_count_out),
    .snapshot_valid   (snapshot_valid_in),
    .snapshot_word    (snapshot_word_in),
    .snapshot_take    (snapshot_take_out)
  );

  tb_host_bridge_model bridge (
    .clk             (clk_usb),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_reset_n_pin (usb_reset_n_pin),
    .design_driving  (dut.bridge.data_cells[0].near.pad_cell.driving),
    .drain_percent   (drain_percent)
  );

  tb_host_sram_model sram (
    .sram_clk     (sram_clk),
    .sram_address (sram_address),
    .sram_data    (sram_data),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_adv_ld  (sram_adv_ld),
    .sram_oe_n    (sram_oe_n)
  );

  // ===========================================================================
  // Check tasks
  // ===========================================================================
  int errors      = 0;
  int error_limit = 20;

  // +error_limit=N lets a run with a planted fault reach every later check.
  initial void'($value$plusargs("error_limit=%d", error_limit));

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic receive(output logic [31:0] word);
    int waited = 0;
    while (bridge.to_host.size() == 0) begin
      @(posedge clk_usb);
      waited++;
      if (waited > 200000) begin
        $display("ERROR time-out waiting for a word from the design");
        $finish;
      end
    end
    word = bridge.to_host.pop_front();
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data,
                               output logic [3:0] status);
    logic [31:0] header;
    bridge.send({4'h1, 12'h0, address});
    receive(header);
    receive(data);
    status = header[27:24];
    if (header[31:28] != 4'h1 || header[15:0] != address) begin
      $display("ERROR REG_READ header %h for address %h", header, address);
      errors++;
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                output logic [3:0] status);
    logic [31:0] header;
    bridge.send({4'h2, 12'h0, address});
    bridge.send(data);
    receive(header);
    status = header[27:24];
    if (header[31:28] != 4'h2 || header[15:0] != address) begin
      $display("ERROR REG_WRITE header %h for address %h", header, address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [3:0]  status;
    register_read(address, data, status);
    check($sformatf("status of read %h", address), 32'(status), 32'd0);
    check($sformatf("register %h", address), data, expected);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    register_write(address, data, status);
    check($sformatf("status of write %h", address), 32'(status), 32'd0);
  endtask

  // ===========================================================================
  // Trace sources and scoreboard
  // ===========================================================================
  logic [35:0] expected_trace [$];
  logic [35:0] received_trace [$];
  int          trace_percent [6] = '{0, 0, 0, 0, 0, 0};
  int          burst_every = 0;
  logic        paced = 1'b0;
  logic        sources_on = 1'b0;
  int          clock_index = 0;

  // The page input carries ROW_GROUP, DATA_PAGE and frame-drop ERROR words,
  // so the mask is tested by word kind and not by input.
  function automatic trace_event_t make_event(input int source, input int serial);
    trace_event_t event_word;
    trace_type_e  kinds [6] = '{TRACE_DISPATCH, TRACE_INSERT, TRACE_DATA_PAGE, TRACE_ERROR,
                                TRACE_ERROR, TRACE_ERROR};
    trace_type_e  page_kinds [3] = '{TRACE_ROW_GROUP, TRACE_DATA_PAGE, TRACE_ERROR};
    event_word.valid   = 1'b1;
    event_word.kind    = source == 2 ? page_kinds[serial % 3] : kinds[source];
    event_word.payload = {4'(source), 28'(serial)};
    return event_word;
  endfunction

  // ===========================================================================
  // Stimulus plan
  // ===========================================================================
  // A planned clock overrides the random sources, so that one stimulus can be
  // repeated with and without a snapshot.
  typedef struct {
    logic [5:0] fire;
    logic [3:0] ecc_lost;
    logic       snapshot;
  } plan_step_t;

  // +check_fault=compare moves the first DISPATCH word of the run without a
  // snapshot by a clock, so the comparison of the two runs must fail.
  // +check_fault=quiet silences every trace input and snapshot, so every
  // test that checks that it reached its case must fail.
  // +check_fault=sparse raises the TIMESTAMP period of the idle send at 2^5
  // clocks to 2^9, so the clocks logged around the send hold at most one
  // TIMESTAMP word. +check_fault=reset_idle gives the core reset of the
  // mid-send test no send and no word in flight, so nothing is lost.
  // +check_fault=hold_burst cuts the burst of the TIMESTAMP hold test to two
  // clocks, which leave the queue short of full, and hold_stampless runs that
  // test with no TIMESTAMP. +check_fault=cap_small asks for 64 groups in the
  // TRACE_READ cap test instead of 100, and cap_empty leaves the ring empty
  // before it.
  string       check_fault;

  initial if (!$value$plusargs("check_fault=%s", check_fault)) check_fault = "none";

  plan_step_t  plan [$];
  int          random_ecc_percent = 0;
  longint      ecc_lost_driven    = 0;
  int          snapshot_serial    = 0;
  logic [35:0] offer_words [$];
  logic        take_seen = 1'b0;

  function automatic void queue_snapshot();
    if (check_fault == "quiet") return;
    offer_words.push_back({TRACE_SNAPSHOT, 12'(snapshot_serial), 16'h0, 4'h0});
    for (int code = 1; code < SNAPSHOT_WORDS; code++)
      offer_words.push_back({code % 2 == 1 ? TRACE_COUNT_LOW : TRACE_COUNT_HIGH, 8'(code / 2),
                             12'(snapshot_serial), 12'(code)});
    snapshot_serial++;
  endfunction

  // Events are driven just after the core edge and stay for the whole clock.
  // The merge model reads them from driven_events half a clock later.
  trace_event_t driven_events [6];

  initial for (int i = 0; i < 6; i++) driven_events[i] = '0;

  always @(negedge clk_core) take_seen = snapshot_take_out;

  always @(posedge clk_core) begin
    trace_event_t next_events [6];
    logic [3:0]   next_lost;
    logic         burst;
    logic         planned;
    plan_step_t   step;

    clock_index++;
    burst   = (burst_every != 0) && ((clock_index % burst_every) < 2);
    planned = plan.size() > 0;
    if (planned) step = plan.pop_front();
    for (int i = 0; i < 6; i++) begin
      logic fire;
      // Paced load: a burst of six inputs for two clocks, ten quiet clocks,
      // then one insert a clock, exactly one word a clock on average.
      if (planned)    fire = step.fire[i];
      else if (paced) fire = burst || (i == 1 && (clock_index % burst_every) >= 12);
      else            fire = burst || ($urandom_range(999) < trace_percent[i]);
      next_events[i] = '0;
      if ((sources_on || planned) && core_reset_n && fire && check_fault != "quiet")
        next_events[i] = make_event(i, clock_index);
    end
    next_lost = '0;
    if (planned) next_lost = step.ecc_lost;
    else if (sources_on && $urandom_range(999) < random_ecc_percent) next_lost = 4'($urandom_range(1, 15));
    if (!core_reset_n || check_fault == "quiet") next_lost = '0;
    ecc_lost_driven += longint'(next_lost);

    // snapshot words as the counter block offers them
    if (take_seen && offer_words.size() > 0) void'(offer_words.pop_front());
    take_seen = 1'b0;
    if (!core_reset_n) offer_words.delete();
    else if (planned && step.snapshot) queue_snapshot();

    driven_events = next_events;
    trace_dispatch    <= next_events[0];
    trace_insert      <= next_events[1];
    trace_page        <= next_events[2];
    trace_ecc         <= next_events[3];
    trace_drop[0]     <= next_events[4];
    trace_drop[1]     <= next_events[5];
    ecc_lost_in       <= next_lost;
    snapshot_valid_in <= offer_words.size() > 0;
    snapshot_word_in  <= offer_words.size() > 0 ? offer_words[0] : '0;
  end

  `include "tb_host_merge_model.svh"

  // Core resets are asserted half a clock after an edge, after the merge
  // model has sampled that clock.
  task automatic core_reset_start();
    @(negedge clk_core);
    #1;
    core_reset_raw_n = 1'b0;
  endtask

  task automatic trace_read(input int groups_wanted, output int groups_sent);
    logic [31:0] header;
    logic [31:0] payloads [8];
    logic [31:0] types;
    bridge.send({4'h3, 12'h0, 16'(groups_wanted)});
    receive(header);
    if (header[31:28] != 4'h3 || header[27:24] != 4'h0) begin
      $display("ERROR TRACE_READ header %h", header);
      errors++;
    end
    groups_sent = int'(header[15:0]);
    if (groups_sent > groups_wanted) begin
      $display("ERROR TRACE_READ sent %0d groups for %0d wanted", groups_sent, groups_wanted);
      errors++;
    end
    for (int g = 0; g < groups_sent; g++) begin
      for (int k = 0; k < 8; k++) receive(payloads[k]);
      receive(types);
      for (int k = 0; k < 8; k++)
        if (types[4*k +: 4] != TRACE_PAD) received_trace.push_back({types[4*k +: 4], payloads[k]});
    end
  endtask

  task automatic drain_trace();
    int sent;
    int idle = 0;
    while (idle < 4) begin
      trace_read(64, sent);
      if (sent == 0) begin
        idle++;
        repeat (200) @(posedge clk_usb);
      end else idle = 0;
    end
  endtask

  // Compare the received words with the expected ones. Every run of
  // OVERFLOW words must count exactly the expected words missing before the
  // next word received, or before the end of the phase.
  int overflow_words = 0;
  int overflow_total = 0;
  int timestamps [$];

  task automatic decode_trace(input string phase);
    int matched = 0;
    int counted = 0;
    int phase_counted = 0;
    int phase_missing = 0;
    while (received_trace.size() > 0) begin
      logic [35:0] word;
      int          found;
      word = received_trace.pop_front();
      if (word[35:32] == TRACE_OVERFLOW) begin
        if (word[31:0] == '0) begin
          $display("ERROR %s: OVERFLOW word with a zero count", phase);
          errors++;
        end
        overflow_words++;
        overflow_total += int'(word[31:0]);
        counted        += int'(word[31:0]);
        phase_counted  += int'(word[31:0]);
        continue;
      end
      if (word[35:32] == TRACE_TIMESTAMP) timestamps.push_back(int'(word[31:0]));

      found = -1;
      for (int i = 0; i < expected_trace.size(); i++)
        if (expected_trace[i] == word) begin
          found = i;
          break;
        end
      if (found < 0) begin
        $display("ERROR %s: trace word %h was never produced", phase, word);
        errors++;
        if (errors > error_limit) $finish;
        continue;
      end
      if (found != counted) begin
        $display("ERROR %s: OVERFLOW words count %0d, %0d words missing before %h", phase,
                 counted, found, word);
        errors++;
        if (errors > error_limit) $finish;
      end
      phase_missing += found;
      repeat (found + 1) void'(expected_trace.pop_front());
      matched++;
      counted = 0;
    end
    if (expected_trace.size() != counted) begin
      $display("ERROR %s: OVERFLOW words count %0d, %0d words missing at the end", phase,
               counted, expected_trace.size());
      errors++;
    end
    phase_missing += expected_trace.size();
    expected_trace.delete();
    $display("%s: %0d trace words matched, %0d lost, OVERFLOW counts %0d", phase, matched,
             phase_missing, phase_counted);
  endtask

  // ===========================================================================
  // Drive enables of both bridge banks
  // ===========================================================================
  always @(posedge clk_usb)
    if (dut.bridge.data_cells[31].far.pad_cell.driving !== dut.bridge.data_cells[0].near.pad_cell.driving ||
        dut.bridge.be_cells[0].pad_cell.driving !== dut.bridge.data_cells[0].near.pad_cell.driving) begin
      $display("ERROR bridge: bank 4 and bank 7 drive enables differ");
      errors++;
    end

  // ===========================================================================
  // Static inputs
  // ===========================================================================
  initial begin
    trace_dispatch = '0;
    trace_insert   = '0;
    trace_page     = '0;
    trace_ecc      = '0;
    trace_drop     = '{default: '0};
    engine_status  = '{idle: 1'b1, clear_busy: 1'b0, codes_used: 15'd1234,
                       values_retired: 32'h1111_0001, ecc_corrected: 32'h2222_0002,
                       ecc_uncorrectable: 32'h3333_0003, walk_steps: 32'h4444_0004,
                       dispatch_stalls: 32'h5555_0005};
    sequencer_status.dispatch_count       = 32'h6666_0006;
    sequencer_status.pages_bad[0]         = 32'h7000_0007;
    sequencer_status.pages_bad[1]         = 32'h7100_0007;
    sequencer_status.row_groups_failed[0] = 32'h8000_0008;
    sequencer_status.row_groups_failed[1] = 32'h8100_0008;
    for (int p = 0; p < 2; p++) begin
      port_status[p].rx_clock_alive   = (p == 0);
      port_status[p].rx_in_reset      = (p == 1);
      port_status[p].frames_committed = 32'h0100_0000 + p;
      port_status[p].frames_crc_error = 32'h0200_0000 + p;
      port_status[p].frames_filtered  = 32'h0300_0000 + p;
      port_status[p].frames_overflow  = 32'h0400_0000 + p;
      port_status[p].frames_sent      = 32'h0500_0000 + p;
      port_status[p].pause_sent       = 32'h0600_0000 + p;
      port_status[p].rx_fifo_peak     = 11'h123 + 11'(p);
      port_status[p].tx_fifo_peak     = 11'h456 + 11'(p);
    end
  end

  // ===========================================================================
  // Test sequence
  // ===========================================================================
  `include "tb_host_trace_tests.svh"
  `include "tb_host_reset_tests.svh"
  `include "tb_host_tests.svh"

endmodule
