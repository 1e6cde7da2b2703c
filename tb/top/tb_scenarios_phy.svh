// -----------------------------------------------------------------------------
// tb_scenarios_phy.svh : PHY management and flow-control scenarios
// -----------------------------------------------------------------------------

  // Release 1 starts the traffic of both streams. Both streams end with hold 2,
  // so the final checks run before the run record is written.

  localparam logic [15:0] PORT_CONTROL           = 16'h00;
  localparam logic [15:0] PORT_PAUSE_QUANTA      = 16'h09;
  localparam logic [15:0] PORT_MDIO_CONTROL      = 16'h0A;
  localparam logic [15:0] PORT_FRAMES_COMMITTED  = 16'h10;
  localparam logic [15:0] PORT_FRAMES_CRC_ERROR  = 16'h11;
  localparam logic [15:0] PORT_FRAMES_FILTERED   = 16'h12;
  localparam logic [15:0] PORT_FRAMES_OVERFLOW   = 16'h13;
  localparam logic [15:0] PORT_PAUSE_SENT        = 16'h15;
  localparam logic [15:0] PORT_FIFO_PEAK         = 16'h16;

  function automatic logic [15:0] port_register(input int port, input logic [15:0] offset);
    return REG_PORT_BASE + REG_PORT_STRIDE * port + offset;
  endfunction

  // ===========================================================================
  // Planted host faults
  // ===========================================================================
  // +phy_fault=NAME makes the host break one rule, so that the check of that
  // rule can be seen to fail. In top_mdio the first management frame has an
  // MDC low or high half under 160 ns (mdc_low, mdc_high), MDIO changed with
  // the MDC rise (setup), start bits 00 (start), opcode 11 (opcode) or MDIO
  // left driven low after it (hold). MDIO_CONTROL is written before the value
  // at start is read (control_at_start), or written with the MDIO output bit
  // inverted from the value that the host then expects (readback). In
  // top_pause PAUSE_QUANTA is written with bit 0 inverted (pause_quanta).
  string phy_fault = "";

  initial void'($value$plusargs("phy_fault=%s", phy_fault));

  // A failed check ends the scenario and the run, so that a run on a faulty
  // design or a broken host frame stops early.
  task automatic stop_after_failure();
    if (tb_errors + phy_errors[0] + phy_errors[1] > 0) begin
      $display("tb: scenario %s stopped after a failed check", scenario);
      finish_run();
    end
  endtask

  // ===========================================================================
  // PHY model records
  // ===========================================================================
  function automatic int model_pause_count(input int port);
    return port == 0 ? phy[0].model.pause_received : phy[1].model.pause_received;
  endfunction

  function automatic real model_pause_time(input int port, input int index);
    return port == 0 ? phy[0].model.pause_time[index] : phy[1].model.pause_time[index];
  endfunction

  function automatic logic [15:0] model_pause_quanta(input int port, input int index);
    return port == 0 ? phy[0].model.pause_quanta[index] : phy[1].model.pause_quanta[index];
  endfunction

  function automatic int model_pause_deferrals(input int port);
    return port == 0 ? phy[0].model.pause_deferrals : phy[1].model.pause_deferrals;
  endfunction

  function automatic int model_management_frames(input int port);
    return port == 0 ? phy[0].model.management_frames : phy[1].model.management_frames;
  endfunction

  function automatic logic [31:0] model_management_bits(input int port);
    return port == 0 ? phy[0].model.management_bits : phy[1].model.management_bits;
  endfunction

  function automatic int model_management_preamble(input int port);
    return port == 0 ? phy[0].model.management_preamble : phy[1].model.management_preamble;
  endfunction

  function automatic logic [15:0] model_rgmii_register(input int port);
    return port == 0 ? phy[0].model.rgmii_register : phy[1].model.rgmii_register;
  endfunction

  // ===========================================================================
  // PAUSE marks of the receive MAC
  // ===========================================================================
  // The request must follow the fill of the clock before: set at 512 words or
  // 16 frames, cleared below 256 words and 8 frames, held in between.
  localparam int PAUSE_ON_WORDS   = 512;
  localparam int PAUSE_OFF_WORDS  = 256;
  localparam int PAUSE_ON_FRAMES  = 16;
  localparam int PAUSE_OFF_FRAMES = 8;

  logic [1:0] pause_marks_watched = 2'b00;
  int         pause_requests [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : pause_marks
    logic        request_before = 1'b0;
    int          fill_before    = 0;
    int          frames_before  = 0;
    logic        expected;

    always @(negedge `TB_RGMII(p).rx_mac.clk) if (pause_marks_watched[p]) begin
      expected = request_before;
      if (fill_before >= PAUSE_ON_WORDS || frames_before >= PAUSE_ON_FRAMES)
        expected = 1'b1;
      else if (fill_before < PAUSE_OFF_WORDS && frames_before < PAUSE_OFF_FRAMES)
        expected = 1'b0;
      if (`TB_RGMII(p).rx_mac.pause_request !== expected)
        fail($sformatf("port %0d PAUSE request %b after a fill of %0d words and %0d frames",
                       p, `TB_RGMII(p).rx_mac.pause_request, fill_before, frames_before));
      if (`TB_RGMII(p).rx_mac.pause_request && !request_before) pause_requests[p]++;
      request_before = `TB_RGMII(p).rx_mac.pause_request;
      fill_before    = `TB_RGMII(p).rx_mac.fill;
      frames_before  = `TB_RGMII(p).rx_mac.frames_pending;
    end
  end

  // ===========================================================================
  // PAUSE under a slow insertion engine
  // ===========================================================================
  localparam logic [15:0] PAUSE_TEST_QUANTA = 16'h0080;
  localparam int          PAUSE_RECORDS     = 256;
  localparam int          REPLY_LIMIT_US    = 3000;
  localparam real         CLK_TX_PERIOD     = 8.0;
  localparam real         LONGEST_FRAME     = 1538.0 * 8.0;   // ns on the wire, with gap

  task automatic check_pause_frames(input int port, input logic [15:0] quanta);
    int  count;
    real refresh;
    real spacing;
    real previous;
    logic [15:0] value;
    logic        open;
    count   = model_pause_count(port);
    refresh = real'(quanta) * 32.0 * CLK_TX_PERIOD;
    if (count < 3) begin
      fail($sformatf("port %0d sent %0d PAUSE frames, a refresh and a release need 3",
                     port, count));
      return;
    end
    if (count > PAUSE_RECORDS) begin
      fail($sformatf("port %0d sent %0d PAUSE frames, more than the model records", port, count));
      return;
    end

    // Each episode is a PAUSE with the quanta, refreshes with the quanta after
    // half the pause time, and a release with zero quanta.
    open     = 1'b0;
    previous = 0.0;
    for (int index = 0; index < count; index++) begin
      value = model_pause_quanta(port, index);
      if (value == quanta) begin
        if (open) begin
          spacing = model_pause_time(port, index) - previous;
          if (spacing < refresh - CLK_TX_PERIOD || spacing > refresh + LONGEST_FRAME + 100.0)
            fail($sformatf("port %0d PAUSE %0d refreshed after %0.1f ns, expected %0.1f ns",
                           port, index, spacing, refresh));
        end
        open     = 1'b1;
        previous = model_pause_time(port, index);
      end else if (value == 16'h0000) begin
        if (!open) fail($sformatf("port %0d PAUSE %0d releases no open PAUSE", port, index));
        open = 1'b0;
      end else begin
        fail($sformatf("port %0d PAUSE %0d carries quanta %h, PAUSE_QUANTA is %h",
                       port, index, value, quanta));
      end
    end
    if (open) fail($sformatf("port %0d ends without a PAUSE with zero quanta", port));
  endtask

  task automatic scenario_pause();
    logic [31:0] value;
    int          waited;

    // PAUSE_QUANTA is configuration, written with the port disabled
    for (int port = 0; port < 2; port++) begin
      write_ok(port_register(port, PORT_CONTROL), 32'h0);
      write_ok(port_register(port, PORT_PAUSE_QUANTA),
               {16'h0, PAUSE_TEST_QUANTA ^ 16'(phy_fault == "pause_quanta")});
      write_ok(port_register(port, PORT_CONTROL), 32'h1);
      read_ok(port_register(port, PORT_PAUSE_QUANTA), value);
      if (value != {16'h0, PAUSE_TEST_QUANTA})
        fail($sformatf("port %0d PAUSE_QUANTA reads %h", port, value));
    end
    stop_after_failure();
    pause_marks_watched = 2'b11;
    release_streams();

    // Every frame is on the wire at hold 2. The replies are awaited with a
    // limit, so the checks below still run when a frame has been dropped.
    wait (holding == 2'b00);
    wait (holding == 2'b11);
    waited = 0;
    while ((replies_received[0] < replies_expected[0] || replies_received[1] < replies_expected[1])
           && waited < REPLY_LIMIT_US) begin
      #1000.0;
      waited++;
    end
    pause_marks_watched = 2'b00;
    #2000.0;
    for (int port = 0; port < 2; port++) begin
      if (pause_requests[port] == 0) fail($sformatf("port %0d never raised its PAUSE request", port));
      if (model_pause_deferrals(port) == 0)
        fail($sformatf("port %0d PHY model never held a frame for a PAUSE", port));
      check_pause_frames(port, PAUSE_TEST_QUANTA);

      read_ok(port_register(port, PORT_PAUSE_SENT), value);
      if (value != model_pause_count(port))
        fail($sformatf("port %0d PAUSE_SENT %0d, the PHY model received %0d",
                       port, value, model_pause_count(port)));
      read_ok(port_register(port, PORT_FRAMES_OVERFLOW), value);
      if (value != 0) fail($sformatf("port %0d FRAMES_OVERFLOW %0d", port, value));
      read_ok(port_register(port, PORT_FIFO_PEAK), value);
      if (value[10:0] < PAUSE_ON_WORDS || value[10:0] > 11'd1023)
        fail($sformatf("port %0d receive peak %0d words", port, value[10:0]));
      $display("tb: port %0d PAUSE frames %0d, request rises %0d, frame starts held %0d clocks, receive peak %0d words",
               port, model_pause_count(port), pause_requests[port], model_pause_deferrals(port),
               value[10:0]);
    end
    release_streams();
  endtask

  // ===========================================================================
  // MDIO bit-banging through MDIO_CONTROL
  // ===========================================================================
  // The MDIO input passes the I/O register, a flop and a two-flop synchronizer
  // in clk_core, so a read waits five core clocks after the pin may change.
  localparam real         MDIO_INPUT_SETTLE = 200.0;
  localparam logic [4:0]  MODEL_REG_CONTROL = 5'h00;
  localparam logic [4:0]  MODEL_REG_STATUS  = 5'h01;
  localparam logic [4:0]  MODEL_REG_ID_HIGH = 5'h02;
  localparam logic [4:0]  MODEL_REG_ID_LOW  = 5'h03;
  localparam logic [4:0]  MODEL_REG_RGMII   = 5'h14;
  localparam logic [1:0]  MDIO_OP_WRITE     = 2'b01;
  localparam logic [1:0]  MDIO_OP_READ      = 2'b10;

  logic [3:0] mdio_written [2] = '{4'h8, 4'h8};

  // [3] PHY reset stays released
  task automatic mdio_set(input int port, input logic mdc, input logic drive, input logic value);
    mdio_written[port] = {1'b1, drive, value, mdc};
    write_ok(port_register(port, PORT_MDIO_CONTROL),
             {28'h0, mdio_written[port] ^ {2'b00, phy_fault == "readback", 1'b0}});
  endtask

  // Every write of a burst is sent before any answer is awaited, so their
  // pin changes are as close as the register path allows.
  task automatic mdio_set_burst(input int port, input logic [3:0] values [$]);
    logic [31:0] header;
    logic        ok;
    acquire_host();
    foreach (values[index]) begin
      host_send({OP_REG_WRITE, 12'h000, port_register(port, PORT_MDIO_CONTROL)});
      host_send({28'h0, values[index]});
    end
    foreach (values[index]) begin
      host_receive(header, ok, RESPONSE_TIMEOUT);
      if (!ok || header[27:24] != 0) fail($sformatf("port %0d MDIO_CONTROL burst write failed", port));
    end
    release_host();
    mdio_written[port] = values[$];
  endtask

  task automatic mdio_sample(input int port, output logic value);
    logic [31:0] word;
    #(MDIO_INPUT_SETTLE);
    read_ok(port_register(port, PORT_MDIO_CONTROL), word);
    if (word[3:0] != mdio_written[port])
      fail($sformatf("port %0d MDIO_CONTROL reads %h after %h was written",
                     port, word[3:0], mdio_written[port]));
    if (word[31:5] != 0) fail($sformatf("port %0d MDIO_CONTROL reads %h", port, word));
    value = word[4];
  endtask

  task automatic mdio_send(input int port, input logic [31:0] bits, input int count);
    for (int index = count - 1; index >= 0; index--) begin
      if (phy_fault == "mdc_low") begin
        mdio_set_burst(port, '{{2'b11, bits[index], 1'b0}, {2'b11, bits[index], 1'b1}});
      end else if (phy_fault == "mdc_high") begin
        mdio_set(port, 1'b0, 1'b1, bits[index]);
        mdio_set_burst(port, '{{2'b11, bits[index], 1'b1}, {2'b11, bits[index], 1'b0}});
      end else if (phy_fault == "setup" && index < count - 1 && bits[index] != bits[index + 1]) begin
        mdio_set(port, 1'b0, 1'b1, bits[index + 1]);
        mdio_set(port, 1'b1, 1'b1, bits[index]);
      end else begin
        mdio_set(port, 1'b0, 1'b1, bits[index]);
        mdio_set(port, 1'b1, 1'b1, bits[index]);
      end
    end
  endtask

  // One clause 22 frame. The pin bits seen by the host and by the PHY model are
  // both checked against expected_ta and the data.
  task automatic mdio_frame(input int port, input logic [1:0] opcode, input logic [4:0] phy_address,
                            input logic [4:0] register, input logic [15:0] write_data,
                            input logic [1:0] expected_ta, output logic [15:0] read_data);
    int          frames_before;
    logic [1:0]  turnaround;
    logic [31:0] expected;
    logic        sample;
    frames_before = model_management_frames(port);
    read_data     = 16'h0000;

    mdio_send(port, 32'hFFFFFFFF, 32);
    mdio_send(port, {18'h0, phy_fault == "start" ? 2'b00 : 2'b01,
                     phy_fault == "opcode" ? 2'b11 : opcode, phy_address, register}, 14);
    if (opcode == MDIO_OP_WRITE) begin
      mdio_send(port, {14'h0, 2'b10, write_data}, 18);
      turnaround = 2'b10;
    end else begin
      // released in the first turnaround bit, driven by the PHY from the second
      mdio_set(port, 1'b0, 1'b0, 1'b1);
      mdio_sample(port, turnaround[1]);
      mdio_set(port, 1'b1, 1'b0, 1'b1);
      mdio_set(port, 1'b0, 1'b0, 1'b1);
      mdio_sample(port, turnaround[0]);
      for (int index = 15; index >= 0; index--) begin
        mdio_set(port, 1'b1, 1'b0, 1'b1);
        mdio_set(port, 1'b0, 1'b0, 1'b1);
        mdio_sample(port, sample);
        read_data[index] = sample;
      end
      mdio_set(port, 1'b1, 1'b0, 1'b1);
      if (turnaround != expected_ta)
        fail($sformatf("port %0d MDIO read of %h.%h: turnaround %b at the host, expected %b",
                       port, phy_address, register, turnaround, expected_ta));
    end
    if (phy_fault == "hold") mdio_set(port, 1'b0, 1'b1, 1'b0);
    else                      mdio_set(port, 1'b0, 1'b0, 1'b1);
    mdio_sample(port, sample);
    if (sample !== 1'b1) fail($sformatf("port %0d MDIO not released after a frame", port));

    expected = {2'b01, opcode, phy_address, register, expected_ta,
                opcode == MDIO_OP_WRITE ? write_data : read_data};
    if (model_management_frames(port) != frames_before + 1)
      fail($sformatf("port %0d PHY model took %0d frames, expected one",
                     port, model_management_frames(port) - frames_before));
    else if (model_management_bits(port) != expected)
      fail($sformatf("port %0d PHY model saw frame %b, sent %b",
                     port, model_management_bits(port), expected));
    if (model_management_preamble(port) != 32)
      fail($sformatf("port %0d PHY model counted a preamble of %0d",
                     port, model_management_preamble(port)));
  endtask

  // Every frame is run by this one process, because Verilator inlines a task
  // at each of its calls. With mdio_frame inlined at every call in
  // scenario_mdio, that scenario alone made a C++ file of 17 MB.
  logic        frame_pending = 1'b0;
  int          frame_port;
  logic [1:0]  frame_opcode, frame_expected_ta;
  logic [4:0]  frame_address, frame_register;
  logic [15:0] frame_write_data, frame_read_data;

  initial forever begin
    wait (frame_pending);
    mdio_frame(frame_port, frame_opcode, frame_address, frame_register, frame_write_data,
               frame_expected_ta, frame_read_data);
    frame_pending = 1'b0;
  end

  task automatic mdio_request(input int port, input logic [1:0] opcode, input logic [4:0] phy_address,
                              input logic [4:0] register, input logic [15:0] write_data,
                              input logic [1:0] expected_ta, output logic [15:0] read_data);
    frame_port        = port;
    frame_opcode      = opcode;
    frame_address     = phy_address;
    frame_register    = register;
    frame_write_data  = write_data;
    frame_expected_ta = expected_ta;
    frame_pending     = 1'b1;
    wait (!frame_pending);
    read_data = frame_read_data;
  endtask

  task automatic mdio_read(input int port, input logic [4:0] register, output logic [15:0] value);
    mdio_request(port, MDIO_OP_READ, 5'(port + 1), register, 16'h0, 2'b10, value);
  endtask

  task automatic mdio_write(input int port, input logic [4:0] register, input logic [15:0] value);
    logic [15:0] unused;
    mdio_request(port, MDIO_OP_WRITE, 5'(port + 1), register, value, 2'b10, unused);
  endtask

  task automatic mdio_expect(input int port, input logic [4:0] register, input logic [15:0] expected);
    logic [15:0] value;
    mdio_read(port, register, value);
    if (value != expected)
      fail($sformatf("port %0d PHY register %h reads %h, expected %h", port, register, value, expected));
  endtask

  // Receive delay on and transmit delay off, by read-modify-write
  task automatic rgmii_id_setup(input int port);
    logic [15:0] value;
    mdio_read(port, MODEL_REG_RGMII, value);
    mdio_write(port, MODEL_REG_RGMII, (value | 16'h0002) & ~16'h0001);
    mdio_expect(port, MODEL_REG_RGMII, (value | 16'h0002) & ~16'h0001);
    if (model_rgmii_register(port)[1:0] != 2'b10)
      fail($sformatf("port %0d PHY delays %b after the RGMII-ID setup", port,
                     model_rgmii_register(port)[1:0]));
  endtask

  // ===========================================================================
  // MDIO management and the RGMII-ID setup
  // ===========================================================================
  task automatic scenario_mdio();
    logic [31:0] value;
    logic [15:0] data;
    logic [31:0] committed, dropped;

    if (phy_fault == "control_at_start") write_ok(port_register(0, PORT_MDIO_CONTROL), 32'h9);
    for (int port = 0; port < 2; port++) begin
      read_ok(port_register(port, PORT_MDIO_CONTROL), value);
      if (value != 32'h18) fail($sformatf("port %0d MDIO_CONTROL reads %h at start", port, value));
      stop_after_failure();

      mdio_expect(port, MODEL_REG_ID_HIGH, 16'h4859);
      stop_after_failure();
      if (phy_fault != "") finish_run();
      mdio_expect(port, MODEL_REG_ID_LOW,  16'h5C11);
      mdio_expect(port, MODEL_REG_STATUS,  16'h792D);
      mdio_expect(port, MODEL_REG_CONTROL, 16'h1140);
      mdio_write(port, MODEL_REG_CONTROL, 16'h0140);
      mdio_expect(port, MODEL_REG_CONTROL, 16'h0140);
      mdio_write(port, MODEL_REG_CONTROL, 16'h1140);

      // another PHY address gets no answer, so the line stays pulled up
      mdio_request(port, MDIO_OP_READ, 5'(port + 9), MODEL_REG_ID_HIGH, 16'h0, 2'b11, data);
      if (data != 16'hFFFF) fail($sformatf("port %0d read of an absent PHY gave %h", port, data));
    end

    // Port 0 with its receive delay off must lose the frames sent before the
    // setup, and port 1 starts with both delays on.
    mdio_write(0, MODEL_REG_RGMII, 16'h0000);
    mdio_expect(0, MODEL_REG_RGMII, 16'h0000);
    mdio_write(1, MODEL_REG_RGMII, 16'h0003);
    mdio_expect(1, MODEL_REG_RGMII, 16'h0003);
    release_streams();
    wait (marker[0] >= 1);
    #5000.0;
    read_ok(port_register(0, PORT_FRAMES_COMMITTED), committed);
    read_ok(port_register(0, PORT_FRAMES_CRC_ERROR), dropped);
    read_ok(port_register(0, PORT_FRAMES_FILTERED), value);
    if (committed != 0) fail($sformatf("port 0 committed %0d frames with its receive delay off", committed));
    if (dropped + value == 0) fail("port 0 counted no bad frame with its receive delay off");
    $display("tb: port 0 with the receive delay off: %0d committed, %0d CRC errors, %0d filtered",
             committed, dropped, value);

    rgmii_id_setup(0);
    rgmii_id_setup(1);
    release_streams();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  task automatic run_scenario_phy(output bit handled);
    handled = 1'b1;
    if      (scenario == "pause") scenario_pause();
    else if (scenario == "mdio")  scenario_mdio();
    else                          handled = 1'b0;
  endtask
