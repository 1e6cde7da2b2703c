// -----------------------------------------------------------------------------
// tb_scenarios_order.svh : record swap and column reset order scenarios
// -----------------------------------------------------------------------------

  // Both streams end with marker 1 and one more hold, so the final checks run
  // before the run record is written.

  // port reset delays after the column reset frame, as in tb/directed_order.py
  localparam int          RESET_DELAYS_NS [4]    = '{1000, 2000, 3000, 4000};
  localparam real         RESET_HOLD_NS          = 3000.0;
  localparam logic [15:0] PORT_ROW_GROUPS_FAILED = 16'h18;

  // port reset sweep against the grant, rounds a port as in tb/directed_order.py
  localparam int          GRANT_STEPS            = 17;
  localparam real         GRANT_STEP_NS          = 10.0;
  localparam real         GRANT_FIRST_NS         = -100.0;

  // ===========================================================================
  // Swap, grant and port reset watch
  // ===========================================================================
  // Both ports leave power-on through a port reset, which is not counted.
  longint     sequencer_clock = 0;
  int         swaps_seen [2][128];
  logic [1:0] reset_request_before = 2'b11;
  int         reset_requests_in_clear [2];
  realtime    column_word_time  = 0.0;
  longint     column_word_clock = 0;
  realtime    request_time [2];
  longint     request_clock [2];

  initial
    for (int port = 0; port < 2; port++) begin
      reset_requests_in_clear[port] = 0;
      for (int status = 0; status < 128; status++) swaps_seen[port][status] = 0;
    end

  always @(negedge `TB_SEQUENCER.clk_core) begin
    trace_event_t dispatch_word, page_word;
    logic [1:0]   request;
    dispatch_word = `TB_SEQUENCER.trace_dispatch;
    page_word     = `TB_SEQUENCER.trace_page;
    request       = `TB_SEQUENCER.port_reset_request;
    sequencer_clock++;

    if (dispatch_word.valid && dispatch_word.kind == TRACE_DISPATCH && dispatch_word.payload[30:28] == 3'd1) begin
      column_word_time  = $realtime;
      column_word_clock = sequencer_clock;
      $display("tb: %s: column reset of port %0d granted, DISPATCH word at clock %0d", scenario,
               dispatch_word.payload[31], sequencer_clock);
    end
    if (page_word.valid && page_word.kind == TRACE_ROW_GROUP) begin
      swaps_seen[page_word.payload[31]][page_word.payload[30:24]]++;
      $display("tb: %s: port %0d swapped in row group %0d with status %0d, ROW_GROUP word at clock %0d",
               scenario, page_word.payload[31], page_word.payload[23:0], page_word.payload[30:24],
               sequencer_clock);
    end

    for (int port = 0; port < 2; port++)
      if (request[port] && !reset_request_before[port]) begin
        request_time[port]  = $realtime;
        request_clock[port] = sequencer_clock;
        if (`TB_SEQUENCER.engine_status.clear_busy) reset_requests_in_clear[port]++;
        $display("tb: %s: port reset of port %0d requested at clock %0d, clear busy %0d", scenario,
                 port, sequencer_clock, `TB_SEQUENCER.engine_status.clear_busy);
      end
    reset_request_before = request;
  end

  function automatic int swaps_with(input int port, input logic [7:0] status);
    return swaps_seen[port][status[6:0]];
  endfunction

  // The drift is stopped, so that both receive clocks keep the phase that
  // they have reached against the core clock.
  task automatic stop_drift();
    phy[0].model.drift_peak_ppm = 0.0;
    phy[1].model.drift_peak_ppm = 0.0;
  endtask

  // Rounds start on a 40 ns boundary, a whole number of core, bridge and
  // receive clock periods, so every round meets these clocks at one phase.
  function automatic real grid_time(input real after);
    return 40.0 * ($floor(after / 40.0) + 1.0);
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // Each round is released at the first RXC rise of port 0 after the
  // boundary, so that both streams start on the same receive clock edge.
  task automatic release_aligned();
    wait_until(grid_time($realtime));
    @(posedge phy[0].model.rxc);
    release_streams();
  endtask

  // The PHY model queues the frame in the time step of the release, after
  // holding falls, so the queue is looked at 1 ns later.
  task automatic wait_frame_sent(input int port);
    #1.0;
    if (port == 0) wait (phy[0].model.symbol_level == 0);
    else           wait (phy[1].model.symbol_level == 0);
  endtask

  function automatic logic at_final_hold();
    return holding == 2'b11 && marker[0] >= 1 && marker[1] >= 1;
  endfunction

  // ===========================================================================
  // Swap against a column reset grant
  // ===========================================================================
  // The sweep must reach both outcomes on each port, the swap ahead of the
  // grant (DICT_INCOMPLETE) and the swap held to the reopen (COLUMN_RESET),
  // so it passes the grant one clock after the swap.
  task automatic scenario_swap_order();
    int rounds;
    rounds = 0;
    stop_drift();
    wait (holding == 2'b11);
    while (!at_final_hold()) begin
      release_aligned();
      rounds++;
      wait (holding != 2'b11);
      wait (holding == 2'b11);
    end

    for (int port = 0; port < 2; port++) begin
      int incomplete, column;
      incomplete = swaps_with(port, STATUS_DICT_INCOMPLETE);
      column     = swaps_with(port, STATUS_COLUMN_RESET);
      $display("tb: swap_order: port %0d swapped %0d times ahead of the grant and %0d times after the reopen",
               port, incomplete, column);
      if (incomplete == 0 || column == 0)
        fail($sformatf("swap_order: the sweep of port %0d reached %0d swaps ahead of the grant and %0d after the reopen",
                       port, incomplete, column));
    end
    $display("tb: swap_order: %0d rounds", rounds);
    release_streams();
  endtask

  // ===========================================================================
  // Port reset during the clear of a column reset
  // ===========================================================================
  task automatic scenario_port_reset_clear();
    logic [31:0] failed_before [2];
    logic [31:0] failed_after;
    int          resets_expected [2];

    for (int port = 0; port < 2; port++) begin
      read_ok(REG_PORT_BASE + REG_PORT_STRIDE * 16'(port) + PORT_ROW_GROUPS_FAILED,
              failed_before[port]);
      resets_expected[port] = 0;
    end

    for (int number = 0; number < $size(RESET_DELAYS_NS); number++) begin
      int          reset_port, column_port;
      int          in_clear;
      logic [15:0] control;
      reset_port  = number % 2;
      column_port = 1 - reset_port;
      control     = reset_port == 0 ? REG_PORT0_CONTROL : REG_PORT1_CONTROL;

      // column reset from one port, port reset of the other during its clear
      wait (holding == 2'b11);
      in_clear = reset_requests_in_clear[reset_port];
      release_streams();
      wait (holding != 2'b11);
      wait_frame_sent(column_port);
      #(real'(RESET_DELAYS_NS[number]));
      write_ok(control, 32'h3);
      #(RESET_HOLD_NS);
      write_ok(control, 32'h1);
      wait_port_ready(reset_port, 200);
      resets_expected[reset_port]++;

      if (reset_requests_in_clear[reset_port] != in_clear + 1)
        fail($sformatf("port_reset_clear: the port reset of port %0d %0d ns after the column reset frame missed the clear",
                       reset_port, RESET_DELAYS_NS[number]));

      // data page of the failed row group
      wait (holding == 2'b11);
      release_streams();
      wait (holding != 2'b11);
    end

    wait (at_final_hold());
    for (int port = 0; port < 2; port++) begin
      int column, total;
      read_ok(REG_PORT_BASE + REG_PORT_STRIDE * 16'(port) + PORT_ROW_GROUPS_FAILED, failed_after);
      if (failed_after != failed_before[port] + 32'(resets_expected[port]))
        fail($sformatf("port_reset_clear: ROW_GROUPS_FAILED of port %0d rose by %0d, expected %0d",
                       port, failed_after - failed_before[port], resets_expected[port]));
      column = swaps_with(port, STATUS_COLUMN_RESET);
      total  = 0;
      for (int status = 0; status < 128; status++) total += swaps_seen[port][status];
      if (column != resets_expected[port] || total != column)
        fail($sformatf("port_reset_clear: port %0d swapped in %0d row groups, %0d of them with COLUMN_RESET, expected %0d",
                       port, total, column, resets_expected[port]));
    end
    release_streams();
  endtask

  // ===========================================================================
  // Port reset against a column reset grant
  // ===========================================================================
  // The host is held from before the release, and the bridge does not stall,
  // so the write reaches PORTn_CONTROL after a fixed time. The first round
  // measures that time and the time from the release to the DISPATCH word,
  // and the rounds after it place the request from 4 clocks before to 4
  // clocks after the grant.
  task automatic reset_round(input int reset_port, input real delay, output real release_lead,
                             output real write_lead);
    logic [15:0] control;
    logic [3:0]  status;
    real         start, release_time, write_time;
    control = reset_port == 0 ? REG_PORT0_CONTROL : REG_PORT1_CONTROL;

    // column reset and port reset
    wait (holding == 2'b11);
    acquire_host();
    start = grid_time($realtime + 2000.0 + (delay < 0.0 ? -delay : 0.0));
    fork
      begin
        wait_until(start);
        @(posedge phy[0].model.rxc);
        release_time = $realtime;
        release_streams();
      end
      begin
        wait_until(start + delay);
        write_time = $realtime;
        reg_write(control, 32'h3, status);
        expect_status("PORTn_CONTROL write", status, 4'h0);
      end
    join
    #(RESET_HOLD_NS);
    reg_write(control, 32'h1, status);
    expect_status("PORTn_CONTROL write", status, 4'h0);
    release_host();
    wait_port_ready(reset_port, 200);
    release_lead = column_word_time - release_time;
    write_lead   = request_time[reset_port] - write_time;
    $display("tb: port_reset_grant: port %0d reset request %0d clocks after the column reset DISPATCH word",
             reset_port, request_clock[reset_port] - column_word_clock);

    // data page of the row group
    wait (holding == 2'b11);
    release_streams();
    wait (holding != 2'b11);
  endtask

  task automatic scenario_port_reset_grant();
    real release_lead, write_lead, offset, delay;
    stop_drift();
    bridge_stall = 0;

    reset_round(0, 0.0, release_lead, write_lead);
    offset = release_lead - write_lead + GRANT_FIRST_NS;
    for (int port = 0; port < 2; port++)
      for (int step = 0; step < GRANT_STEPS; step++) begin
        delay = GRANT_STEP_NS * $floor((offset + GRANT_STEP_NS * step) / GRANT_STEP_NS + 0.5);
        reset_round(port, delay, release_lead, write_lead);
      end

    wait (at_final_hold());
    for (int port = 0; port < 2; port++) begin
      int first, column;
      first  = swaps_with(port, STATUS_PORT_RESET);
      column = swaps_with(port, STATUS_COLUMN_RESET);
      $display("tb: port_reset_grant: port %0d swapped in %0d row groups with PORT_RESET and %0d with COLUMN_RESET",
               port, first, column);
      if (first == 0 || column == 0)
        fail($sformatf("port_reset_grant: the sweep of port %0d reached %0d port resets ahead of the column reset and %0d after it",
                       port, first, column));
    end
    release_streams();
  endtask

  task automatic run_scenario_order(output bit handled);
    handled = 1'b1;
    if      (scenario == "swap_order")       scenario_swap_order();
    else if (scenario == "port_reset_clear") scenario_port_reset_clear();
    else if (scenario == "port_reset_grant") scenario_port_reset_grant();
    else handled = 1'b0;
  endtask
