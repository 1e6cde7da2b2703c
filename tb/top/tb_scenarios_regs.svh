// -----------------------------------------------------------------------------
// tb_scenarios_regs.svh : register, reset and trace scenarios
// -----------------------------------------------------------------------------

  localparam logic [15:0] REG_ECC_CORRECTED     = 16'h008;
  localparam logic [15:0] REG_ECC_UNCORRECTABLE = 16'h009;
  localparam logic [15:0] REG_INJECT            = 16'h00C;

  localparam real         LOCK_LOSS_LIMIT       = 5000.0;   // ns, assumed for PLL1
  localparam real         RESET_PIN_LIMIT       = 100.0;    // ns from the usb domain reset

  function automatic logic [31:0] inject_word(input int bit_a, input int bit_b,
                                              input logic double_bit);
    return {16'h0, double_bit, 7'(bit_b), 7'(bit_a), 1'b1};
  endfunction

  task automatic wait_both_holding();
    wait (holding != 2'b11);
    wait (holding == 2'b11);
  endtask

  // ===========================================================================
  // ECC errors placed through INJECT
  // ===========================================================================
  // Each injection is armed while both streams hold with every reply in, so
  // the first new value of the next dictionary takes it. The case lists the
  // dispatch number at each hold for the checker.
  task automatic scenario_ecc_inject();
    logic [31:0] value;

    wait (holding == 2'b11);
    write_ok(REG_INJECT, inject_word(5, 0, 1'b0));
    read_ok(REG_INJECT, value);
    if (!value[0]) fail($sformatf("INJECT reads %h after a single-bit arm", value));
    release_streams();

    wait_both_holding();
    read_ok(REG_INJECT, value);
    if (value[0]) fail("single-bit injection was not taken by an entry write");
    read_ok(REG_ECC_CORRECTED, value);
    if (value == 0) fail("ECC_CORRECTED is zero after a walk over a single-bit error");
    read_ok(REG_ECC_UNCORRECTABLE, value);
    if (value != 0) fail($sformatf("ECC_UNCORRECTABLE %0d after a single-bit error", value));
    write_ok(REG_INJECT, inject_word(10, 75, 1'b1));
    release_streams();

    wait_both_holding();
    read_ok(REG_INJECT, value);
    if (value[0]) fail("double-bit injection was not taken by an entry write");
    read_ok(REG_ECC_UNCORRECTABLE, value);
    if (value == 0) fail("ECC_UNCORRECTABLE is zero after a walk over a double-bit error");
    release_streams();
  endtask

  // ===========================================================================
  // Core: a register write issued in the first core clock
  // ===========================================================================
  // The write is issued by the parser after the release and before the first
  // clk_core edge. The request link stays in reset for two more clocks of
  // each side, so the write must be refused with status 1 and not performed.
  task automatic scenario_first_core();
    logic [31:0] header;
    logic [31:0] value;
    logic [3:0]  status;
    logic        ok;
    realtime     released, decided, core_edge;

    wait (marker[0] >= 1);
    #3000.0;

    acquire_host();
    force `TB_CORE_RESET_N = 1'b0;
    wait (holding == 2'b11);
    #2000.0;

    host_send({OP_REG_WRITE, 12'h000, REG_TRACE_CONTROL});
    host_send(32'h5);
    wait (`TB_PARSER.parse_state == PARSER_ISSUE);
    #9.0;
    release `TB_CORE_RESET_N;
    released = $realtime;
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
      fail($sformatf("write issued at %t, after the first core edge at %t (release %t)",
                     decided, core_edge, released));

    host_receive(header, ok, RESPONSE_TIMEOUT);
    if (!ok) fail("no response to a write in the first core clock");
    else begin
      check_header(header, OP_REG_WRITE, REG_TRACE_CONTROL, 1'b1);
      expect_status("REG_WRITE in the first core clock", header[27:24], 4'h1);
    end

    reg_read(REG_TRACE_CONTROL, value, status);
    expect_status("REG_READ after a refused write", status, 4'h0);
    if (value != TRACE_CONTROL_RESET)
      fail($sformatf("refused write was performed, TRACE_CONTROL %h", value));
    reg_read(REG_ID, value, status);
    expect_status("REG_READ after a core reset", status, 4'h0);
    if (value != ID_VALUE) fail($sformatf("ID after a core reset reads %h", value));
    release_host();
    start_second_half();
  endtask

  // ===========================================================================
  // Transmit: requests waiting when the transmit domain leaves reset
  // ===========================================================================
  // The pages that arrive during the reset must wait in the receive buffers,
  // not be discarded, and be answered once the transmit side is back.
  task automatic scenario_first_tx();
    int replies_before [2];

    wait (holding == 2'b11);
    force `TB_TX_RESET_N = 1'b0;
    replies_before = replies_received;
    release_streams();

    wait_both_holding();
    #20000.0;
    for (int p = 0; p < 2; p++)
      if (replies_received[p] != replies_before[p])
        fail($sformatf("port %0d sent %0d replies while tx was in reset", p,
                       replies_received[p] - replies_before[p]));

    @(negedge `TB_TX_CLOCK);
    release `TB_TX_RESET_N;
    @(posedge `TB_TX_CLOCK);
    if (`TB_RX_VALID !== 2'b11)
      fail($sformatf("no request waiting in the first transmit clock, rx_valid %b", `TB_RX_VALID));

    wait (replies_received[0] >= replies_expected[0] &&
          replies_received[1] >= replies_expected[1]);
    release_streams();
  endtask

  // ===========================================================================
  // SRAM: trace words waiting when the SRAM domain leaves reset
  // ===========================================================================
  // A timestamp every core clock keeps words waiting in the merge. The ring is
  // emptied by the reset, so the first word written after it must be the
  // OVERFLOW word that counts the loss.
  task automatic scenario_first_sram();
    logic [35:0] first_word;

    wait (holding == 2'b11);
    write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL);
    #2000.0;

    acquire_host();
    force `TB_SRAM_RESET_N = 1'b0;
    #4000.0;
    @(negedge `TB_SRAM_CLOCK);
    release `TB_SRAM_RESET_N;
    @(posedge `TB_SRAM_CLOCK);
    if (!`TB_TRACE_MERGE.fifo_valid)
      fail("no trace word waiting in the first SRAM clock");

    // The readout turns the position word into the OVERFLOW word of the loss,
    // which the trace loss check then counts.
    @(posedge `TB_SRAM_CLOCK iff `TB_SRAM_CTRL.cycle_write);
    first_word = `TB_SRAM_CTRL.write_word;
    if (first_word[35:32] != TRACE_SYNC)
      fail($sformatf("first SRAM write after its reset is %h, not the position word", first_word));
    release_host();

    #2000.0;
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
    drain_trace();
    core_reset_pulse();
    start_second_half();
  endtask

  // ===========================================================================
  // TRACE_READ group cap
  // ===========================================================================
  // With the reader stopped, TIMESTAMP words fill the readout FIFO, its
  // read-ahead slots and the parser stage, so more than 512 words are visible
  // to the plan of a TRACE_READ that asks for 100 groups. It must get 64.
  // +read_cap_fault leaves the period at its default, so the readout FIFO
  // does not fill and the check that the case was met must fail.
  task automatic scenario_trace_read_cap();
    int         received, visible, waited;
    logic [3:0] status;

    wait (holding == 2'b11);
    trace_reader_on = 1'b0;
    acquire_host();
    release_host();
    if (!$test$plusargs("read_cap_fault")) write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL);
    waited = 0;
    while (int'(`TB_PARSER.trace_level) + int'(`TB_PARSER.stage_valid) <= 512 && waited < 400) begin
      #1000.0;
      waited++;
    end
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);

    visible = -1;
    acquire_host();
    fork
      begin
        wait (`TB_PARSER.parse_state == 4'd4);    // PARSE_PLAN, level held
        @(negedge usb_clk);
        visible = int'(`TB_PARSER.plan_level);
      end
      trace_read(100, received, status);
    join
    release_host();
    $display("tb: read cap: %0d groups for 100 asked with %0d words visible", received, visible);
    if (status != 0) fail($sformatf("TRACE_READ for 100 groups answered with status %0d", status));
    if (visible <= 512) fail($sformatf("%0d words visible to the TRACE_READ plan, not more than 512", visible));
    if (received != 64) fail($sformatf("TRACE_READ for 100 groups returned %0d, expected 64", received));

    trace_reader_on = 1'b1;
    release_streams();
  endtask

  // ===========================================================================
  // Bridge clock stopped
  // ===========================================================================
  // The trace is read out before the stop, and the pages of the stop are
  // sent only once the usb domain is in reset, so no trace word is in the
  // readout FIFO when its reader is reset.
  task automatic scenario_bridge_clock_stop();
    realtime stopped, domain_low, pin_low, restarted;
    logic    lock_forced;
    logic    pin_went_low;
    int      edges;
    logic [31:0] value;

    wait (holding == 2'b11);
    drain_trace();
    acquire_host();
    #1000.0;

    usb_clock_stop = 1'b1;
    stopped = $realtime;
    lock_forced = 1'b0;

    // PLL1 lock, as STATUS bit 1 shows it once the bridge runs again
    fork
      wait (`TB_PLL_LOCK[1] === 1'b0);
      #(LOCK_LOSS_LIMIT);
    join_any
    disable fork;
    if (`TB_PLL_LOCK[1] !== 1'b0) begin
      fail($sformatf("PLL1 lock held %0.0f ns after the bridge clock stopped", LOCK_LOSS_LIMIT));
      // The loss of lock is forced so that the reset pin is still checked.
      force `TB_USB_LOCK = 1'b0;
      lock_forced = 1'b1;
    end

    wait (`TB_USB_RESET_N === 1'b0);
    domain_low = $realtime;
    fork
      wait (usb_reset_n === 1'b0);
      #(RESET_PIN_LIMIT);
    join_any
    disable fork;
    pin_went_low = (usb_reset_n === 1'b0);
    pin_low = $realtime;
    if (!pin_went_low)
      fail($sformatf("RESET_N still high %0.0f ns after the usb domain reset with the clock stopped",
                     RESET_PIN_LIMIT));

    // pages while the bridge is down
    release_streams();
    wait_both_holding();
    wait (replies_received[0] >= replies_expected[0] &&
          replies_received[1] >= replies_expected[1]);
    #5000.0;
    if (pin_went_low && usb_reset_n !== 1'b0) fail("RESET_N released while the bridge clock was stopped");

    usb_clock_stop = 1'b0;
    restarted = $realtime;
    if (lock_forced) release `TB_USB_LOCK;
    edges = 0;
    if (pin_went_low) begin
      while (usb_reset_n !== 1'b1 && edges < 1000) begin
        @(posedge usb_clk);
        edges++;
      end
      if (edges < 2) fail($sformatf("RESET_N released after %0d clk_usb edges", edges));
      if (usb_reset_n !== 1'b1) fail("RESET_N not released after the bridge clock returned");
    end
    $display("tb: bridge clock stopped at %t, usb reset at %t, RESET_N low %0d at %t, released after %0d edges",
             stopped, domain_low, pin_went_low, pin_low, edges);

    #2000.0;
    host_flush();
    release_host();
    read_ok(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID after the bridge clock returned reads %h", value));
    read_ok(REG_STATUS, value);
    if (!value[1]) fail($sformatf("PLL1 not locked after the bridge clock returned, STATUS %h", value));
    release_streams();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  task automatic run_scenario_regs(output bit handled);
    handled = 1'b1;
    if      (scenario == "ecc_inject")        scenario_ecc_inject();
    else if (scenario == "first_core")        scenario_first_core();
    else if (scenario == "first_tx")          scenario_first_tx();
    else if (scenario == "first_sram")        scenario_first_sram();
    else if (scenario == "bridge_clock_stop") scenario_bridge_clock_stop();
    else if (scenario == "trace_read_cap")    scenario_trace_read_cap();
    else                                      handled = 1'b0;
  endtask
