// -----------------------------------------------------------------------------
// tb_scenarios_periods.svh : PAUSE refresh and TIMESTAMP at short periods
// -----------------------------------------------------------------------------

  // Release 1 starts the traffic of both streams, and each later hold ends a
  // phase. The last release lets both streams end.

  localparam logic [15:0] PERIOD_PORT_CONTROL = 16'h00;
  localparam logic [15:0] PERIOD_PAUSE_QUANTA = 16'h09;

  // +phy_fault=NAME breaks one host rule of top_pause_short, so that the PAUSE
  // checks can be seen to fail. quanta_swap writes the PAUSE_QUANTA of each
  // port with the value of the other, and early_check checks the PAUSE frames
  // of port 0 at its first PAUSE, while its request is still high.
  string period_fault = "";

  initial void'($value$plusargs("phy_fault=%s", period_fault));

  function automatic logic [15:0] period_port_register(input int port, input logic [15:0] offset);
    return REG_PORT_BASE + REG_PORT_STRIDE * port + offset;
  endfunction

  // ===========================================================================
  // Replies held behind PAUSE frames
  // ===========================================================================
  // A PAUSE frame that ends while a committed reply waits counts against that
  // reply until a reply leaves. A refresh may pass a waiting reply once, and
  // a change of the request once more, so a third PAUSE in a row is starvation.
  localparam int PAUSES_PASSING_LIMIT = 2;

  logic [1:0] starve_watched = 2'b00;
  logic [1:0] starved        = 2'b00;
  int         pauses_passing [2]      = '{0, 0};
  int         pauses_passing_most [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : starve_watch
    always @(posedge `TB_RGMII(p).tx_mac.clk) if (starve_watched[p]) begin
      if (`TB_RGMII(p).tx_mac.frame_done === 1'b1) begin
        pauses_passing[p] = 0;
      end else if (`TB_RGMII(p).tx_mac.pause_done === 1'b1) begin
        if (`TB_RGMII(p).tx_mac.frames_sent != `TB_RGMII(p).tx_mac.frames_committed)
          pauses_passing[p]++;
        else
          pauses_passing[p] = 0;
        if (pauses_passing[p] > pauses_passing_most[p]) pauses_passing_most[p] = pauses_passing[p];
        if (pauses_passing[p] == PAUSES_PASSING_LIMIT + 1 && !starved[p]) begin
          starved[p] = 1'b1;
          fail($sformatf("port %0d sent %0d PAUSE frames in a row while a reply waited",
                         p, pauses_passing[p]));
        end
      end
    end
  end

  // ===========================================================================
  // PAUSE frames at the PHY models
  // ===========================================================================
  // The PHY model sets pause_until from the quanta of each PAUSE it receives,
  // in the time step of its arrival, which gives the quanta of every frame
  // beyond the 256 that the model records.
  localparam logic [15:0] SHORT_QUANTA [2]     = '{16'd1, 16'd2};
  localparam int          SHORT_REPLY_LIMIT_US = 2000;
  localparam real         PAUSE_QUANTUM_NS     = 512.0;

  int pauses_seen [2]        = '{0, 0};
  int pauses_wrong [2]       = '{0, 0};
  int pause_last_quanta [2]  = '{-1, -1};

  for (genvar p = 0; p < 2; p++) begin : pause_watch
    always @(phy[p].model.pause_until)
      if (scenario == "pause_short" && phy[p].model.pause_received > pauses_seen[p]) begin
        pauses_seen[p]       = phy[p].model.pause_received;
        pause_last_quanta[p] = $rtoi((phy[p].model.pause_until - $realtime) / PAUSE_QUANTUM_NS + 0.5);
        if (pause_last_quanta[p] != 0 && pause_last_quanta[p] != int'(SHORT_QUANTA[p])) begin
          if (pauses_wrong[p] == 0)
            fail($sformatf("port %0d PAUSE %0d carries quanta %0d, PAUSE_QUANTA is %0d", p,
                           pauses_seen[p] - 1, pause_last_quanta[p], SHORT_QUANTA[p]));
          pauses_wrong[p]++;
        end
      end
  end

  // ===========================================================================
  // PAUSE refresh at quanta 1 and 2
  // ===========================================================================
  task automatic check_short_pauses(input int port);
    if (pauses_seen[port] == 0) fail($sformatf("port %0d sent no PAUSE frame", port));
    else if (pause_last_quanta[port] != 0)
      fail($sformatf("port %0d ends without a PAUSE with zero quanta", port));
  endtask

  function automatic bit short_port_done(input int port);
    return starved[port] || (holding[port] && replies_received[port] >= replies_expected[port]);
  endfunction

  task automatic scenario_pause_short();
    logic [31:0] value;
    int          waited;

    for (int port = 0; port < 2; port++) begin
      write_ok(period_port_register(port, PERIOD_PORT_CONTROL), 32'h0);
      write_ok(period_port_register(port, PERIOD_PAUSE_QUANTA),
               {16'h0, SHORT_QUANTA[period_fault == "quanta_swap" ? 1 - port : port]});
      write_ok(period_port_register(port, PERIOD_PORT_CONTROL), 32'h1);
      read_ok(period_port_register(port, PERIOD_PAUSE_QUANTA), value);
      if (value != {16'h0, SHORT_QUANTA[port]})
        fail($sformatf("port %0d PAUSE_QUANTA reads %h", port, value));
    end
    starve_watched = 2'b11;
    release_streams();

    if (period_fault == "early_check") begin
      wait (pauses_seen[0] > 0);
      check_short_pauses(0);
      finish_run();
    end

    // The replies are awaited with a limit, and a port stops waiting once it
    // has starved a reply, so that a port that no longer answers ends the run
    // instead of running into the time-out.
    wait (holding == 2'b00);
    waited = 0;
    while (!(short_port_done(0) && short_port_done(1)) && waited < SHORT_REPLY_LIMIT_US
           && !(period_fault != "" && tb_errors > 0)) begin
      #1000.0;
      waited++;
    end
    for (int port = 0; port < 2; port++) begin
      $display("tb: port %0d PAUSE_QUANTA %0d: %0d PAUSE frames, at most %0d in a row while a reply waited, replies %0d of %0d",
               port, SHORT_QUANTA[port], pauses_seen[port], pauses_passing_most[port],
               replies_received[port], replies_expected[port]);
      if (replies_received[port] < replies_expected[port])
        fail($sformatf("port %0d answered %0d of %0d requests %0d us after the traffic started",
                       port, replies_received[port], replies_expected[port], waited));
    end
    if (tb_errors > 0) begin
      $display("tb: scenario %s stopped after a failed check", scenario);
      finish_run();
    end

    // Wait for the release PAUSE once the receive buffers have drained.
    #20000.0;
    starve_watched = 2'b00;
    for (int port = 0; port < 2; port++) check_short_pauses(port);
    release_streams();
  endtask

  // ===========================================================================
  // TIMESTAMP periods 0 to 4 under line-rate dictionaries
  // ===========================================================================
  // Each phase runs its traffic at one period with no periodic snapshot, and
  // the trace is read out before the next, so that a loss is placed in its
  // phase.
  task automatic scenario_stamp_period(input logic [4:0] periods [$]);
    longint lost_before;
    longint words_before;
    foreach (periods[phase]) begin
      wait (holding == 2'b11);
      write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL | 32'(periods[phase]));
      lost_before  = trace_overflow_total;
      words_before = trace_words_read;
      release_streams();
      wait (holding != 2'b11);
      wait (holding == 2'b11);

      // The read-out is slower than a TIMESTAMP every clock, so the period is
      // set back before the drain.
      write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
      drain_trace();
      $display("tb: TIMESTAMP period %0d: %0d trace words read, %0d lost", periods[phase],
               trace_words_read - words_before, trace_overflow_total - lost_before);
      if (trace_overflow_total != lost_before)
        fail($sformatf("TIMESTAMP period %0d: OVERFLOW words count %0d lost words",
                       periods[phase], trace_overflow_total - lost_before));
    end
    release_streams();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  // periods as in tb/directed_periods.py
  task automatic run_scenario_periods(output bit handled);
    handled = 1'b1;
    if      (scenario == "pause_short")      scenario_pause_short();
    else if (scenario == "stamp_period_0_1") scenario_stamp_period('{5'd0, 5'd1});
    else if (scenario == "stamp_period_2_4") scenario_stamp_period('{5'd2, 5'd4});
    else                                     handled = 1'b0;
  endtask
