// -----------------------------------------------------------------------------
// tb_scenarios.svh : shared scenario tasks, reset scenarios, dispatch
// -----------------------------------------------------------------------------

  // Marker 1 on port 0 starts the scenario in mid-traffic. Release 1 lets both
  // ports go on with the traffic that follows the hold in their streams.

  localparam logic [15:0] REG_PORT0_CONTROL = REG_PORT_BASE;
  localparam logic [15:0] REG_PORT1_CONTROL = REG_PORT_BASE + REG_PORT_STRIDE;
  localparam logic [3:0]  PARSER_ISSUE      = 4'd2;

  task automatic expect_status(input string what, input logic [3:0] status,
                               input logic [3:0] expected);
    if (status != expected)
      fail($sformatf("%s answered with status %0d, expected %0d", what, status, expected));
  endtask

  // Records where the second half of a run starts, once the trace of the first
  // half has been read.
  task automatic mark_epoch();
    drain_trace();
    epoch_time        = $realtime;
    epoch_replies[0]  = replies_received[0];
    epoch_replies[1]  = replies_received[1];
    epoch_trace_words = trace_words_read;
  endtask

  task automatic release_streams();
    release_count = release_count + 1;
  endtask

  task automatic core_reset_pulse();
    acquire_host();
    force `TB_CORE_RESET_N = 1'b0;
    wait (holding == 2'b11);
    #2000.0;
    release `TB_CORE_RESET_N;
    release_host();
  endtask

  // A core reset loses every record, so the run is checked in two halves.
  task automatic start_second_half();
    #40000.0;
    wait_ports_ready(100);
    mark_epoch();
    release_streams();
  endtask

`ifdef TB_SCENARIOS_BASE
  // ===========================================================================
  // Core reset alone
  // ===========================================================================
  task automatic scenario_reset_core();
    logic [31:0] value;
    logic [3:0]  status;
    wait (marker[0] >= 1);
    #3000.0;

    // The reset is held until both streams have stopped, so no page reaches a
    // core that has lost its remaps.
    acquire_host();
    force `TB_CORE_RESET_N = 1'b0;
    #500.0;
    reg_read(REG_ID, value, status);
    expect_status("REG_READ during a core reset", status, 4'h1);
    wait (holding == 2'b11);
    #2000.0;

    // First request in the first core clocks after the release. The release
    // falls between two edges, so that no checker samples it in a race with
    // the design's flops.
    @(negedge `TB_ENGINE.clk_core);
    release `TB_CORE_RESET_N;
    reg_read(REG_ID, value, status);
    expect_status("REG_READ after a core reset", status, 4'h0);
    if (value != ID_VALUE) fail($sformatf("ID after a core reset reads %h", value));
    reg_read(REG_DISPATCH_COUNT, value, status);
    if (value != 0) fail($sformatf("DISPATCH_COUNT %0d after a core reset", value));
    reg_read(REG_CODES_USED, value, status);
    if (value != 0) fail($sformatf("CODES_USED %0d after a core reset", value));
    release_host();
    start_second_half();
  endtask

  // ===========================================================================
  // Bridge domain reset alone
  // ===========================================================================
  task automatic scenario_reset_usb();
    logic [31:0] value;
    logic [3:0]  status;
    wait (marker[0] >= 1);
    #3000.0;

    acquire_host();
    host_send({OP_REG_READ, 12'h000, REG_STATUS});
    force `TB_USB_RESET_N = 1'b0;
    #1000.0;
    host_flush();

    // RESET_N went low with the domain, so the STATUS command was never taken
    // and is answered first, then a command sent during the reset.
    host_send({OP_REG_READ, 12'h000, REG_ID});
    @(posedge usb_clk);
    release `TB_USB_RESET_N;
    begin
      logic [31:0] header;
      logic        ok;
      host_receive(header, ok, RESPONSE_TIMEOUT);
      if (!ok) fail("no response to a command held across a bridge reset");
      else begin
        check_header(header, OP_REG_READ, REG_STATUS, 1'b1);
        host_receive(value, ok, RESPONSE_TIMEOUT);
        host_receive(header, ok, RESPONSE_TIMEOUT);
        if (!ok) fail("no response to a command waiting across a bridge reset");
        else begin
          check_header(header, OP_REG_READ, REG_ID, 1'b1);
          host_receive(value, ok, RESPONSE_TIMEOUT);
          if (!ok || value != ID_VALUE) fail($sformatf("ID after a bridge reset reads %h", value));
        end
      end
    end
    release_host();

    read_ok(REG_ID, value);
    release_streams();
  endtask

  // ===========================================================================
  // Transmit domain reset alone
  // ===========================================================================
  task automatic scenario_reset_tx();
    logic [31:0] value;
    wait (marker[0] >= 1);
    #3000.0;

    tx_cut_window = 1'b1;
    write_ok(REG_DOMAIN_RESET, 32'h4);
    #3000.0;
    write_ok(REG_DOMAIN_RESET, 32'h0);
    wait (`TB_TX_RESET_N === 1'b1);
    #15000.0;
    tx_cut_window = 1'b0;

    read_ok(REG_ID, value);
    release_streams();
  endtask

  // ===========================================================================
  // SRAM domain reset alone
  // ===========================================================================
  task automatic scenario_reset_sram();
    logic [3:0] status;
    int         received;
    wait (marker[0] >= 1);
    write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL | 32'h4);
    #3000.0;

    write_ok(REG_DOMAIN_RESET, 32'h8);
    #1000.0;
    acquire_host();
    trace_read(4, received, status);
    release_host();
    // Which domain a trace read belongs to is not specified, so status 0 is
    // accepted as well, but no group may come out of a buffer in reset.
    if (status != 4'h0 && status != 4'h1)
      fail($sformatf("TRACE_READ during an SRAM reset answered with status %0d", status));
    if (received != 0) fail("trace groups returned during an SRAM reset");
    #4000.0;
    write_ok(REG_DOMAIN_RESET, 32'h0);
    wait (`TB_SRAM_RESET_N === 1'b1);
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);

    #20000.0;
    core_reset_pulse();
    start_second_half();
  endtask

  // ===========================================================================
  // Receive port reset from the CSR
  // ===========================================================================
  task automatic scenario_reset_rx(input int port, input logic long_hold);
    logic [15:0] control;
    control = port == 0 ? REG_PORT0_CONTROL : REG_PORT1_CONTROL;
    wait (marker[port] >= 1);

    // A short reset is requested between frames, a long one in mid-frame and
    // held until the stream has stopped and for 5 us after.
    if (long_hold) #5000.0;
    else           wait (holding[port]);
    write_ok(control, 32'h3);
    wait (holding[port]);
    #(long_hold ? 5000.0 : 200.0);

    // The held frame starts in the first receive clock after the MAC reset
    // ends, which may come before the write is answered.
    fork
      begin
        if (port == 0) wait (`TB_RX_MAC_RESET_N(0) === 1'b1);
        else           wait (`TB_RX_MAC_RESET_N(1) === 1'b1);
        release_streams();
      end
    join_none
    write_ok(control, 32'h1);
    wait_port_ready(port, 100);
  endtask

  // ===========================================================================
  // Receive clock stop in mid-frame
  // ===========================================================================
  task automatic scenario_rxc_stop();
    wait (marker[0] >= 1);
    #5000.0;

    rxc_stop[0] = 1'b1;
    #10000.0;
    rxc_stop[0] = 1'b0;

    // The port stays in reset until the core has drained its committed pages,
    // which wait behind the slow dictionary.
    wait_port_ready(0, 2000);
    release_streams();
  endtask

  // ===========================================================================
  // Power-on with both receive clocks absent
  // ===========================================================================
  task automatic power_on_no_rxc();
    logic [31:0] status;
    #50000.0;
    read_ok(REG_STATUS, status);
    if (status[3:2] != 2'b00) fail($sformatf("receive clocks alive without RXC, STATUS %h", status));
    if (status[5:4] != 2'b11) fail($sformatf("ports out of reset without RXC, STATUS %h", status));
    phy_power = 2'b11;
  endtask

  // ===========================================================================
  // Trace overflow
  // ===========================================================================
  task automatic scenario_trace_overflow();
    logic [31:0] dropped;
    int          overflow_before;
    wait (marker[0] >= 1);
    overflow_before = trace_overflow_words;

    // A TIMESTAMP every core clock while the SRAM side is held. The hold
    // keeps the merge from filling, so the words lost are those that the
    // reset clears from the trace FIFO and the ring.
    write_ok(REG_TRACE_CONTROL, TRACE_SOURCES_ALL);
    write_ok(REG_DOMAIN_RESET, 32'h8);
    #40000.0;
    write_ok(REG_DOMAIN_RESET, 32'h0);
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
    drain_trace();

    read_ok(REG_TRACE_DROPPED, dropped);
    if (trace_overflow_words == overflow_before)
      fail("no OVERFLOW trace word after words were dropped");
    if (dropped == 0) fail("TRACE_DROPPED is zero after an overflow");
    if (trace_overflow_total > dropped)
      fail($sformatf("OVERFLOW words count %0d, TRACE_DROPPED %0d", trace_overflow_total, dropped));
    core_reset_pulse();
    start_second_half();
  endtask

  task automatic run_scenario_base(output bit handled);
    handled = 1'b1;
    if      (scenario == "reset_core")        scenario_reset_core();
    else if (scenario == "reset_usb")         scenario_reset_usb();
    else if (scenario == "reset_tx")          scenario_reset_tx();
    else if (scenario == "reset_sram")        scenario_reset_sram();
    else if (scenario == "reset_rx0")         scenario_reset_rx(0, 1'b0);
    else if (scenario == "reset_rx1")         scenario_reset_rx(1, 1'b0);
    else if (scenario == "port_reset_long")   scenario_reset_rx(0, 1'b1);
    else if (scenario == "rxc_stop")          scenario_rxc_stop();
    else if (scenario == "trace_overflow")    scenario_trace_overflow();
    else if (scenario != "power_on_no_rxc")   handled = 1'b0;
  endtask
`else
  task automatic power_on_no_rxc();
    fail("scenario power_on_no_rxc is not built into this model");
    finish_run();
  endtask
`endif

  // ===========================================================================
  // Other groups
  // ===========================================================================
`ifdef TB_SCENARIOS_REGS
`include "tb_scenarios_regs.svh"
`endif
`ifdef TB_SCENARIOS_PHY
`include "tb_scenarios_phy.svh"
`endif
`ifdef TB_SCENARIOS_COUNTERS
`include "tb_scenarios_counters.svh"
`endif
`ifdef TB_SCENARIOS_MASK
`include "tb_scenarios_mask.svh"
`endif
`ifdef TB_SCENARIOS_PERIODS
`include "tb_scenarios_periods.svh"
`endif
`ifdef TB_SCENARIOS_ORDER
`include "tb_scenarios_order.svh"
`endif

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  // A scenario that no group of this model holds ends the run at once, because
  // its streams would otherwise wait at their first hold until the time-out.
  task automatic run_scenario();
    bit handled;
    handled = scenario == "none";
`ifdef TB_SCENARIOS_BASE
    if (!handled) run_scenario_base(handled);
`endif
`ifdef TB_SCENARIOS_REGS
    if (!handled) run_scenario_regs(handled);
`endif
`ifdef TB_SCENARIOS_PHY
    if (!handled) run_scenario_phy(handled);
`endif
`ifdef TB_SCENARIOS_COUNTERS
    if (!handled) run_scenario_counters(handled);
`endif
`ifdef TB_SCENARIOS_MASK
    if (!handled) run_scenario_mask(handled);
`endif
`ifdef TB_SCENARIOS_PERIODS
    if (!handled) run_scenario_periods(handled);
`endif
`ifdef TB_SCENARIOS_ORDER
    if (!handled) run_scenario_order(handled);
`endif
    if (!handled) begin
      fail($sformatf("scenario %s is not built into this model", scenario));
      finish_run();
    end
  endtask
