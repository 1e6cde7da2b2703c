// -----------------------------------------------------------------------------
// tb_rgmii_port.sv : unit testbench of the RGMII port
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_rgmii_port;
  import hythe_pkg::*;

  typedef logic [7:0] byte_queue_t [$];

  // ===========================================================================
  // Frame faults
  // ===========================================================================
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_RX_ERROR,
    FAULT_PREAMBLE,
    FAULT_MAC,
    FAULT_TYPE,
    FAULT_IP,
    FAULT_CHECKSUM,
    FAULT_FRAGMENT,
    FAULT_UDP_PORT,
    FAULT_LONG,
    FAULT_UDP_LENGTH,
    FAULT_IP_LENGTH,
    FAULT_BROADCAST
  } fault_e;

  localparam logic [47:0] LOCAL_MAC = 48'h0248_5954_4800;
  localparam logic [47:0] HOST_MAC  = 48'h0248_5954_4880;
  localparam logic [31:0] LOCAL_IP  = 32'h0A00_0002;
  localparam logic [31:0] HOST_IP   = 32'h0A00_0001;
  localparam logic [15:0] UDP_PORT  = 16'h4854;
  localparam logic [15:0] QUANTA    = 16'h0100;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  rx_half_period;
  int   ppm;
  bit   rx_clock_run;
  logic clk_rx   = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_tx90 = 1'b0;
  logic clk_core = 1'b0;

  always #4.0  clk_tx   = ~clk_tx;
  always #10.0 clk_core = ~clk_core;
  always @(clk_tx) clk_tx90 <= #2.0 clk_tx;

  initial begin
    rx_clock_run = 1'b1;
    forever begin
      if (rx_clock_run) begin
        #(rx_half_period) clk_rx = 1'b1;
        #(rx_half_period) clk_rx = 1'b0;
      end else begin
        #1.0;
      end
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         board_reset_n;
  logic         tx_reset_n;
  logic         tx_reset_request;
  logic         core_reset_n;
  logic [3:0]   rgmii_rxd;
  logic         rgmii_rx_ctl;
  logic         rgmii_txc;
  logic [3:0]   rgmii_txd;
  logic         rgmii_tx_ctl;
  port_config_t port_config;
  port_status_t status;
  logic         rx_valid;
  rx_word_t     rx_word;
  logic         rx_ready;
  logic         port_reset_request;
  logic         tx_ready;
  logic         tx_space;
  logic         tx_write;
  logic [31:0]  tx_data;
  logic         tx_header_write;
  logic [1:0]   tx_header_index;
  logic [31:0]  tx_header_data;
  logic         tx_commit;
  logic [10:0]  tx_length;
  trace_event_t trace_drop;

  hy_rgmii_port #(.PORT(1)) dut (.*);

  // ===========================================================================
  // Check bookkeeping
  // ===========================================================================
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $time, message);
  endtask

  // ===========================================================================
  // Frame building
  // ===========================================================================
  function automatic logic [31:0] crc32(input byte_queue_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input byte_queue_t data, input int first);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {data[first + i], data[first + i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic byte_queue_t make_payload(input int length, input int tag,
                                               input bit bad_magic);
    byte_queue_t payload;
    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    payload[0] = 8'h48;
    payload[1] = bad_magic ? 8'h00 : 8'h54;
    if (length >= 20) begin
      payload[16] = tag[31:24];
      payload[17] = tag[23:16];
      payload[18] = tag[15:8];
      payload[19] = tag[7:0];
    end
    return payload;
  endfunction

  function automatic byte_queue_t make_frame(input byte_queue_t payload, input fault_e fault);
    byte_queue_t frame;
    logic [47:0] destination = fault == FAULT_MAC       ? LOCAL_MAC ^ 48'h1
                             : fault == FAULT_BROADCAST ? 48'hFFFF_FFFF_FFFF : LOCAL_MAC;
    logic [31:0] ip_address  = fault == FAULT_IP ? LOCAL_IP + 1 : LOCAL_IP;
    logic [15:0] udp_port    = fault == FAULT_UDP_PORT ? UDP_PORT + 1 : UDP_PORT;
    int          udp_length  = payload.size() + 8;
    int          ip_length   = udp_length + 20 + (fault == FAULT_IP_LENGTH ? 8 : 0);
    int          udp_field   = udp_length + (fault == FAULT_UDP_LENGTH ? 4 : 0);
    logic [15:0] checksum;
    logic [31:0] fcs;

    for (int i = 5; i >= 0; i--) frame.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h08);
    frame.push_back(fault == FAULT_TYPE ? 8'h06 : 8'h00);
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    frame.push_back(8'(ip_length >> 8));
    frame.push_back(8'(ip_length));
    frame.push_back(8'h12);
    frame.push_back(8'h34);
    frame.push_back(fault == FAULT_FRAGMENT ? 8'h20 : 8'h40);
    frame.push_back(8'h00);
    frame.push_back(8'h40);
    frame.push_back(8'h11);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    for (int i = 3; i >= 0; i--) frame.push_back(HOST_IP[8*i +: 8]);
    for (int i = 3; i >= 0; i--) frame.push_back(ip_address[8*i +: 8]);
    checksum = ip_checksum(frame, 14);
    if (fault == FAULT_CHECKSUM) checksum ^= 16'h0100;
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    frame.push_back(UDP_PORT[15:8]);
    frame.push_back(UDP_PORT[7:0]);
    frame.push_back(udp_port[15:8]);
    frame.push_back(udp_port[7:0]);
    frame.push_back(8'(udp_field >> 8));
    frame.push_back(8'(udp_field));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (payload[i]) frame.push_back(payload[i]);
    if (fault == FAULT_LONG) while (frame.size() < 1515) frame.push_back(8'h00);
    while (frame.size() < 60) frame.push_back(8'h00);

    fcs = crc32(frame);
    if (fault == FAULT_CRC) fcs ^= 32'h0000_0400;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);

    for (int i = 0; i < 7; i++) frame.push_front(8'h55);
    frame.insert(7, 8'hD5);
    if (fault == FAULT_PREAMBLE) frame.delete(0);
    return frame;
  endfunction

  // ===========================================================================
  // RGMII transmitter model
  // ===========================================================================
  // Each nibble is driven 1 ns after the opposite clock edge, so it is stable
  // at the edge that samples it.
  bit abort_frame;

  task automatic drive_byte(input logic [7:0] value, input logic valid, input logic error);
    @(negedge clk_rx);
    #1.0;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge clk_rx);
    #1.0;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  task automatic send_frame(input byte_queue_t frame, input fault_e fault,
                            input int stop_after = -1);
    foreach (frame[i]) begin
      if (i == stop_after) begin
        rx_clock_run = 1'b0;
        wait (abort_frame);
      end
      if (abort_frame) break;
      drive_byte(frame[i], 1'b1, fault == FAULT_RX_ERROR && i == 40);
    end
    repeat (12) drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Receive stream checker
  // ===========================================================================
  byte_queue_t expected_payload [$];
  bit          expected_required [$];
  int          delivered_frames;
  int          skipped_frames;
  int          ready_percent;
  byte_queue_t received;
  bit          in_frame;

  task automatic expect_frame(input byte_queue_t payload, input bit required);
    expected_payload.push_back(payload);
    expected_required.push_back(required);
  endtask

  always @(posedge clk_core) rx_ready <= ($urandom % 100) < ready_percent;

  always @(posedge clk_core)
    if (rx_valid && rx_ready) begin
      if (rx_word.sop != !in_frame) fail("sop out of place");
      if (rx_word.sop) received.delete();
      in_frame = 1'b1;
      for (int i = 7; i >= 0; i--) received.push_back(rx_word.data[8*i +: 8]);
      if (rx_word.eop) begin
        in_frame = 1'b0;
        check_received(rx_word.length);
      end
    end

  task automatic check_received(input int length);
    byte_queue_t want;
    bit          found = 1'b0;

    while (expected_payload.size() != 0 && !found) begin
      want = expected_payload.pop_front();
      if (want.size() == length && received.size() == (length + 7) / 8 * 8) begin
        found = 1'b1;
        for (int i = 0; i < received.size(); i++)
          if (received[i] != (i < length ? want[i] : 8'h00)) found = 1'b0;
      end
      if (!found) begin
        if (expected_required[0]) fail($sformatf("frame of %0d bytes not delivered", want.size()));
        skipped_frames++;
      end
      void'(expected_required.pop_front());
    end
    if (!found) fail($sformatf("unexpected frame of %0d bytes", length));
    delivered_frames++;
  endtask

  // ===========================================================================
  // Trace monitor
  // ===========================================================================
  int trace_drops [4];
  int trace_requests;
  int trace_releases;

  always @(posedge clk_core)
    if (trace_drop.valid) begin
      if (trace_drop.kind != TRACE_ERROR)    fail("trace word of the wrong type");
      if (trace_drop.payload[27] != 1'b1)    fail("trace word with the wrong port");
      case (trace_drop.payload[31:28])
        4'h3: trace_drops[trace_drop.payload[26:24]]++;
        4'h4: if (trace_drop.payload[26]) trace_requests++; else trace_releases++;
        default: fail("trace word with an unknown source");
      endcase
    end

  // The sequencer holds its grants on this delay, so the port reset word
  // must come exactly one clock after port_reset_request rises.
  logic request_last = 1'b0;
  logic request_rose = 1'b0;
  logic request_word;

  assign request_word = trace_drop.valid && trace_drop.payload[31:28] == 4'h4 && trace_drop.payload[26];

  always @(posedge clk_core)
    if (!core_reset_n) begin
      request_last = port_reset_request;
      request_rose = 1'b0;
    end else begin
      if (request_word != request_rose)
        fail(request_word ? "port reset word without a request rising one clock before"
                          : "no port reset word one clock after the request rose");
      request_rose = port_reset_request && !request_last;
      request_last = port_reset_request;
    end

  // ===========================================================================
  // Receive MAC outputs into the buffer side
  // ===========================================================================
  // The buffer side takes these outputs at clk_rx edges, so while the receive
  // clock runs they may change only at a rising edge. A port reset that
  // cleared them between edges could give a commit to part of the buffer side.
  realtime rx_edge_time;

  always @(posedge clk_rx) rx_edge_time = $realtime;

  always @(dut.rx_write_enable or dut.rx_length_write or dut.rx_drop_event)
    if (board_reset_n && rx_clock_run && dut.rx_buffer_reset_n && $realtime != rx_edge_time)
      fail("receive MAC output into the buffer changed between clk_rx edges");

  // ===========================================================================
  // Transmit monitor
  // ===========================================================================
  typedef enum int {
    LINE_REPLY,
    LINE_PAUSE,
    LINE_ZERO
  } line_kind_e;

  byte_queue_t expected_reply [$];
  int          replies_checked;
  int          pauses_on;
  int          pauses_off;
  int          idle_run;
  byte_queue_t line;
  logic [3:0]  low_nibble;
  logic        low_enable;
  logic [15:0] quanta;
  realtime     line_start;

  // frame record of the PAUSE refresh cases
  bit          record_lines;
  line_kind_e  line_kinds [$];
  realtime     line_starts [$];
  realtime     line_ends [$];
  realtime     commit_times [$];

  // TXC is centred on the data, so the PHY-side view samples the low nibble
  // at its rising edge and the high nibble at its falling edge.
  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc)
    if (tx_reset_n) begin
      if (low_enable != rgmii_tx_ctl) fail("TX_CTL differs between the halves");
      if (low_enable) begin
        if (line.size() == 0 && idle_run < 12) fail($sformatf("gap of %0d bytes", idle_run));
        if (line.size() == 0) line_start = $realtime;
        line.push_back({rgmii_txd, low_nibble});
        idle_run = 0;
      end else begin
        if (line.size() != 0) check_line();
        line.delete();
        idle_run++;
      end
    end

  task automatic check_line();
    byte_queue_t frame;
    byte_queue_t want;
    logic [31:0] fcs;
    int          ip_length;

    for (int i = 0; i < 7; i++) if (line[i] != 8'h55) fail("transmit preamble");
    if (line[7] != 8'hD5) fail("transmit SFD");
    for (int i = 8; i < line.size() - 4; i++) frame.push_back(line[i]);
    fcs = crc32(frame);
    if ({line[line.size()-1], line[line.size()-2], line[line.size()-3], line[line.size()-4]} != fcs)
      fail("transmit FCS");
    if (frame.size() < 60) fail("transmit frame under 64 bytes");

    if ({frame[12], frame[13]} == 16'h8808) begin
      if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != 48'h0180C2000001)
        fail("PAUSE destination");
      if ({frame[14], frame[15]} != 16'h0001) fail("PAUSE opcode");
      if ({frame[16], frame[17]} == 16'h0) begin
        pauses_off++;
        record_line(LINE_ZERO);
      end else if ({frame[16], frame[17]} == quanta) begin
        pauses_on++;
        record_line(LINE_PAUSE);
      end else begin
        fail("PAUSE quanta");
      end
      return;
    end
    record_line(LINE_REPLY);

    if (expected_reply.size() == 0) begin
      fail("unexpected reply frame");
      return;
    end
    want = expected_reply.pop_front();
    for (int i = 0; i < 6; i++) begin
      if (frame[i] != HOST_MAC[8*(5-i) +: 8])      fail("reply destination MAC");
      if (frame[6 + i] != LOCAL_MAC[8*(5-i) +: 8]) fail("reply source MAC");
    end
    ip_length = want.size() + 28;
    if ({frame[12], frame[13]} != 16'h0800)           fail("reply type");
    if ({frame[14], frame[15]} != 16'h4500)           fail("reply IPv4 version");
    if ({frame[16], frame[17]} != 16'(ip_length))     fail("reply IPv4 length");
    if ({frame[18], frame[19], frame[20], frame[21]} != 32'h0000_4000) fail("reply IPv4 id or DF");
    if ({frame[22], frame[23]} != 16'h4011)           fail("reply TTL or protocol");
    if (ip_checksum(frame, 14) != 16'h0000)           fail("reply IPv4 checksum");
    if ({frame[26], frame[27], frame[28], frame[29]} != LOCAL_IP) fail("reply source IP");
    if ({frame[30], frame[31], frame[32], frame[33]} != HOST_IP)  fail("reply destination IP");
    if ({frame[34], frame[35], frame[36], frame[37]} != {UDP_PORT, UDP_PORT}) fail("reply UDP ports");
    if ({frame[38], frame[39]} != 16'(want.size() + 8)) fail("reply UDP length");
    if ({frame[40], frame[41]} != 16'h0000)           fail("reply UDP checksum");
    if (frame.size() != (want.size() + 42 < 60 ? 60 : want.size() + 42)) fail("reply frame length");
    foreach (want[i]) if (frame[42 + i] != want[i]) begin
      fail($sformatf("reply payload byte %0d is %h, expected %h", i, frame[42 + i], want[i]));
      break;
    end
    for (int i = 42 + want.size(); i < frame.size(); i++)
      if (frame[i] != 8'h00) fail("reply padding");
    replies_checked++;
  endtask

  function automatic void record_line(input line_kind_e kind);
    if (!record_lines) return;
    line_kinds.push_back(kind);
    line_starts.push_back(line_start);
    line_ends.push_back($realtime);
  endfunction

  // ===========================================================================
  // Core-side reply writer
  // ===========================================================================
  task automatic send_reply(input int length);
    byte_queue_t payload;
    logic [31:0] word;
    int          words = (length + 3) / 4;

    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    @(negedge clk_core);
    while (!(tx_ready && tx_space)) @(negedge clk_core);

    for (int w = 4; w < words; w++) begin
      for (int b = 0; b < 4; b++) word[31 - 8*b -: 8] = 4*w + b < length ? payload[4*w + b] : 8'h00;
      tx_write = 1'b1;
      tx_data  = word;
      @(negedge clk_core);
      tx_write = 1'b0;
      if ($urandom % 4 == 0) @(negedge clk_core);
    end

    // header after the payload, with the status word written last
    for (int h = 3; h >= 0; h--) begin
      for (int b = 0; b < 4; b++) word[31 - 8*b -: 8] = payload[4*h + b];
      tx_header_write = 1'b1;
      tx_header_index = 2'(h);
      tx_header_data  = word;
      tx_commit       = h == 0;
      tx_length       = 11'(length);
      @(negedge clk_core);
    end
    tx_header_write = 1'b0;
    tx_commit       = 1'b0;
    expected_reply.push_back(payload);
    commit_times.push_back($realtime);
  endtask

  // ===========================================================================
  // Sequence tasks
  // ===========================================================================
  int tag;

  // +wrong_expected spoils one expected byte, and the run must then fail
  task automatic send_good(input int length, input bit required = 1'b1);
    byte_queue_t payload = make_payload(length, tag++, 1'b0);
    byte_queue_t want    = payload;
    if (tag == 4 && $test$plusargs("wrong_expected")) want[9] = ~want[9];
    expect_frame(want, required);
    send_frame(make_frame(payload, FAULT_NONE), FAULT_NONE);
  endtask

  task automatic send_bad(input fault_e fault, input int length = 200);
    byte_queue_t payload = make_payload(length, tag++, 1'b0);
    if (fault == FAULT_BROADCAST) expect_frame(payload, 1'b1);
    send_frame(make_frame(payload, fault), fault);
  endtask

  task automatic wait_core(input int clocks);
    repeat (clocks) @(posedge clk_core);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected_payload.size() != 0 || rx_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected_payload.size() != 0) fail($sformatf("%0d frames never delivered", expected_payload.size()));
    wait_core(20);
  endtask

  task automatic wait_release(input int limit);
    int waited = 0;
    while (port_reset_request && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (port_reset_request) fail("port never left reset");
    wait_core(2);
  endtask

  task automatic check_count(input string name, input int got, input int want);
    if (got != want) fail($sformatf("%s is %0d, expected %0d", name, got, want));
  endtask

  // ===========================================================================
  // PAUSE refresh against waiting replies
  // ===========================================================================
  localparam realtime TX_CLOCK = 8.0;

  task automatic set_quanta(input logic [15:0] value);
    port_config.enable = 1'b0;
    wait_core(20);
    port_config.pause_quanta = value;
    quanta                   = value;
    wait_core(2);
    port_config.enable = 1'b1;
    wait_core(20);
  endtask

  // Margins of a few clk_tx clocks cover the registered start decision and
  // the clock crossing of a commit.
  task automatic check_refresh_lines();
    realtime refresh      = real'(quanta) * 32.0 * TX_CLOCK;
    realtime latest;
    int      last_pause   = 0;
    int      refreshes    = 0;
    int      replies_seen = 0;
    int      late_replies = 0;
    int      starved      = 0;

    if (line_kinds.size() == 0 || line_kinds[0] == LINE_REPLY) begin
      fail("no PAUSE when the request rose");
      return;
    end

    for (int i = 1; i < line_kinds.size(); i++) begin
      if (line_kinds[i] == LINE_REPLY) begin
        if (line_starts[i] > line_starts[last_pause] + refresh + 5.0 * TX_CLOCK) late_replies++;
        replies_seen++;
        continue;
      end

      if (line_kinds[i] == LINE_ZERO) fail("zero PAUSE while the request is up");
      refreshes++;

      if (line_starts[i] - line_starts[last_pause] < refresh)
        fail($sformatf("refresh after %0.1f ns, half the pause time is %0.1f ns",
                       line_starts[i] - line_starts[last_pause], refresh));
      if (late_replies > 1)
        fail($sformatf("%0d replies went ahead of a due refresh", late_replies));
      latest = line_starts[last_pause] + refresh + 6.0 * TX_CLOCK;
      if (line_ends[i - 1] + 20.0 * TX_CLOCK > latest) latest = line_ends[i - 1] + 20.0 * TX_CLOCK;
      if (line_starts[i] > latest) fail("refresh held back after it fell due");

      if (line_kinds[i - 1] != LINE_REPLY && replies_seen < commit_times.size() &&
          commit_times[replies_seen] < line_ends[i - 1] - 40.0)
        starved++;

      last_pause   = i;
      late_replies = 0;
    end

    if (starved != 0) fail($sformatf("%0d PAUSE frames followed a PAUSE while a reply waited", starved));
    if (quanta != 0 && refreshes < 2) fail($sformatf("only %0d refreshes", refreshes));
    $display("PAUSE_QUANTA %0d: %0d frames, %0d refreshes, %0d replies", quanta,
             line_kinds.size(), refreshes, replies_seen);
  endtask

  task automatic pause_with_replies(input logic [15:0] value);
    int reply_lengths [8] = '{16, 300, 17, 100, 40, 64, 200, 30};
    int waited;
    int pauses_before;

    set_quanta(value);
    ready_percent = 0;
    wait_core(10);
    line_kinds.delete();
    line_starts.delete();
    line_ends.delete();
    commit_times.delete();
    record_lines  = 1'b1;
    pauses_before = pauses_on + pauses_off;

    // 16 frames in the receive buffer raise the request
    for (int i = 0; i < 18; i++) send_good(24);
    waited = 0;
    while (pauses_on + pauses_off == pauses_before && waited < 2000) begin
      wait_core(1);
      waited++;
    end

    foreach (reply_lengths[i]) send_reply(reply_lengths[i]);
    waited = 0;
    while (expected_reply.size() != 0 && waited < 4000) begin
      wait_core(1);
      waited++;
    end
    if (expected_reply.size() != 0)
      fail($sformatf("%0d replies held back at PAUSE_QUANTA %0d", expected_reply.size(), value));
    wait_core(1000);

    record_lines = 1'b0;
    check_refresh_lines();
    pauses_before = pauses_off;
    ready_percent = 70;
    wait_drained(4000);
    wait (expected_reply.size() == 0);
    wait_core(400);
    if (pauses_off == pauses_before) fail("no zero PAUSE after the drain");
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================
  int committed_before;
  int overflow_before;
  int filtered_before;
  int expected_commits;
  int lengths [$];
  byte_queue_t partial;
  bit          partial_done;
  realtime     core_edge_gap;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 200;
    rx_half_period = 4.0 * (1.0 - real'(ppm) * 1.0e-6);
    $display("receive clock offset %0d ppm", ppm);

    errors          = 0;
    idle_run        = 100;
    tag             = 1;
    ready_percent   = 70;
    abort_frame     = 1'b0;
    rgmii_rxd       = '0;
    rgmii_rx_ctl    = 1'b0;
    tx_write        = 1'b0;
    tx_data         = '0;
    tx_header_write = 1'b0;
    tx_header_index = '0;
    tx_header_data  = '0;
    tx_commit       = 1'b0;
    tx_length       = '0;
    tx_reset_request = 1'b0;

    port_config              = '0;
    port_config.enable       = 1'b1;
    port_config.local_mac    = LOCAL_MAC;
    port_config.local_ip     = LOCAL_IP;
    port_config.local_udp    = UDP_PORT;
    port_config.host_mac     = HOST_MAC;
    port_config.host_ip      = HOST_IP;
    port_config.host_udp     = UDP_PORT;
    port_config.pause_quanta = QUANTA;
    quanta                   = QUANTA;
    record_lines             = 1'b0;

    board_reset_n = 1'b0;
    core_reset_n  = 1'b0;
    tx_reset_n    = 1'b0;
    #200.0;
    board_reset_n = 1'b1;
    @(negedge clk_core) core_reset_n = 1'b1;
    @(negedge clk_tx)   tx_reset_n   = 1'b1;

    // power-on release needs 256 clocks of a live receive clock
    wait_release(1000);
    if (!status.rx_clock_alive) fail("receive clock not alive after release");
    check_count("release words", trace_releases, 1);

    // -------------------------------------------------------------------------
    $display("good frames");
    lengths = '{24, 25, 31, 32, 33, 100, 1472, 47, 64, 333};
    foreach (lengths[i]) send_good(lengths[i]);
    send_bad(FAULT_BROADCAST);
    wait_drained(4000);
    check_count("delivered frames", delivered_frames, 11);
    check_count("FRAMES_COMMITTED", status.frames_committed, 11);

    // -------------------------------------------------------------------------
    $display("bad CRC and receive errors");
    send_bad(FAULT_CRC);
    send_good(80);
    send_bad(FAULT_CRC, 1472);
    send_bad(FAULT_RX_ERROR);
    wait_drained(4000);
    check_count("FRAMES_CRC_ERROR", status.frames_crc_error, 3);

    // -------------------------------------------------------------------------
    $display("filtered frames");
    send_bad(FAULT_PREAMBLE);
    send_bad(FAULT_MAC);
    send_bad(FAULT_TYPE);
    send_bad(FAULT_IP);
    send_bad(FAULT_CHECKSUM);
    send_bad(FAULT_FRAGMENT);
    send_bad(FAULT_UDP_PORT);
    send_bad(FAULT_LONG);
    send_bad(FAULT_UDP_LENGTH);
    send_bad(FAULT_IP_LENGTH);
    send_good(120);
    send_frame(make_frame(make_payload(20, tag++, 1'b0), FAULT_NONE), FAULT_NONE);
    send_frame(make_frame(make_payload(64, tag++, 1'b1), FAULT_NONE), FAULT_NONE);
    wait_drained(4000);
    check_count("FRAMES_FILTERED", status.frames_filtered, 12);
    check_count("short or bad magic trace words", trace_drops[3], 2);

    // -------------------------------------------------------------------------
    $display("frames that do not fit, PAUSE");
    committed_before = status.frames_committed;
    ready_percent    = 0;
    wait_core(10);
    for (int i = 0; i < 8; i++) send_good(1472, 1'b0);
    send_good(200, 1'b0);
    wait_core(50);
    if (status.frames_overflow == 0) fail("no frame counted as overflow");
    if (pauses_on == 0) fail("no PAUSE sent above the high-water mark");
    ready_percent = 60;
    wait_drained(20000);
    wait_core(400);
    check_count("frames skipped against overflows", skipped_frames, status.frames_overflow);
    check_count("committed against delivered", status.frames_committed - committed_before,
                9 - status.frames_overflow);
    if (pauses_off == 0) fail("no zero PAUSE sent below the low-water mark");
    if (status.rx_fifo_peak < 11'd900) fail($sformatf("receive peak only %0d words", status.rx_fifo_peak));

    // -------------------------------------------------------------------------
    $display("transmit loopback");
    lengths = '{16, 17, 40, 100, 1464, 1464, 1464, 30, 255};
    foreach (lengths[i]) send_reply(lengths[i]);
    wait (expected_reply.size() == 0);
    wait_core(100);
    check_count("FRAMES_SENT", status.frames_sent, 9);
    check_count("replies checked", replies_checked, 9);
    if (status.tx_fifo_peak < 11'd366) fail("transmit peak below one full reply");

    // -------------------------------------------------------------------------
    $display("PAUSE refresh with replies waiting");
    pause_with_replies(16'd1);
    pause_with_replies(16'd2);
    pause_with_replies(16'd3);
    pause_with_replies(16'd24);
    pause_with_replies(16'd0);
    set_quanta(QUANTA);

    // -------------------------------------------------------------------------
    $display("receive clock stop with committed frames");
    ready_percent = 0;
    wait_core(10);
    expected_commits = status.frames_committed + 3;
    send_good(400);
    send_good(30);
    send_good(1000);
    partial = make_frame(make_payload(600, tag++, 1'b0), FAULT_NONE);
    partial_done = 1'b0;
    fork
      begin
        send_frame(partial, FAULT_NONE, 300);
        partial_done = 1'b1;
      end
    join_none
    wait (!rx_clock_run);
    wait_core(80);
    if (!port_reset_request)   fail("no port reset request after the clock stopped");
    if (status.rx_clock_alive) fail("clock still alive after 80 core clocks");
    if (!status.rx_in_reset)   fail("STATUS does not show the port in reset");
    check_count("request words", trace_requests, 1);
    ready_percent = 70;
    wait_drained(4000);
    check_count("FRAMES_COMMITTED after the stop", status.frames_committed, expected_commits);
    wait_core(200);
    if (!port_reset_request) fail("port released without a receive clock");
    abort_frame  = 1'b1;
    rx_clock_run = 1'b1;
    wait (partial_done);
    abort_frame = 1'b0;
    wait_release(1000);
    check_count("release words", trace_releases, 2);
    send_good(500);
    wait_drained(4000);

    // -------------------------------------------------------------------------
    $display("CSR port reset held in mid-traffic");
    ready_percent = 0;
    wait_core(10);
    expected_commits = status.frames_committed + 2;
    send_good(200);
    send_good(64);
    partial = make_frame(make_payload(900, tag++, 1'b0), FAULT_NONE);
    partial_done = 1'b0;
    fork
      begin
        send_frame(partial, FAULT_NONE);
        partial_done = 1'b1;
      end
    join_none
    repeat (200) @(negedge clk_rx);
    port_config.reset = 1'b1;
    wait_core(200);
    if (!port_reset_request) fail("no port reset request from the CSR bit");
    ready_percent = 70;
    wait_drained(4000);
    wait (partial_done);
    check_count("FRAMES_COMMITTED after the CSR reset", status.frames_committed, expected_commits);
    wait_core(100);
    if (!port_reset_request) fail("port released while the CSR bit is set");
    port_config.reset = 1'b0;
    wait_release(100);
    check_count("request words", trace_requests, 2);
    check_count("release words", trace_releases, 3);
    send_good(36);
    send_good(1472);
    wait_drained(4000);

    // -------------------------------------------------------------------------
    $display("port reset in the clock of a buffer write");
    partial = make_frame(make_payload(1000, tag++, 1'b0), FAULT_NONE);
    partial_done = 1'b0;
    fork
      begin
        send_frame(partial, FAULT_NONE);
        partial_done = 1'b1;
      end
    join_none
    // The CSR bit is set just after a clk_rx edge that starts a buffer write,
    // and the clk_core edge that takes it falls inside that same write clock.
    do begin
      @(posedge clk_rx);
      core_edge_gap = 20.0 - ($realtime - 10.0 - 20.0 * $floor(($realtime - 10.0) / 20.0));
      #0.1;
    end while (!partial_done
               && !(dut.rx_write_enable && core_edge_gap > 1.0
                    && core_edge_gap < 2.0 * rx_half_period - 1.0));
    if (partial_done) fail("no buffer write found with a core edge in its clock");
    port_config.reset = 1'b1;
    wait_core(100);
    if (!port_reset_request) fail("no port reset request from the CSR bit");
    wait (partial_done);
    port_config.reset = 1'b0;
    wait_release(400);
    send_good(100);
    wait_drained(4000);

    // -------------------------------------------------------------------------
    $display("transmit reset alone");
    @(posedge clk_core) tx_reset_request <= 1'b1;
    #3.0 tx_reset_n = 1'b0;
    wait_core(2);
    if (tx_ready) fail("tx_ready high while tx is in reset");
    wait_core(20);
    @(posedge clk_core) tx_reset_request <= 1'b0;
    @(negedge clk_tx) tx_reset_n = 1'b1;
    send_reply(64);
    wait (expected_reply.size() == 0);
    wait_core(100);

    // -------------------------------------------------------------------------
    wait_core(100);
    check_count("trace CRC words", trace_drops[0], status.frames_crc_error);
    check_count("trace filter words", trace_drops[1] + trace_drops[3], status.frames_filtered);
    check_count("trace overflow words", trace_drops[2], status.frames_overflow);
    $display("frames delivered %0d, CRC %0d, filtered %0d, overflow %0d, replies %0d",
             delivered_frames, status.frames_crc_error, status.frames_filtered,
             status.frames_overflow, replies_checked);
    $display("PAUSE sent %0d, with quanta %0d, zero %0d, receive peak %0d words",
             status.pause_sent, pauses_on, pauses_off, status.rx_fifo_peak);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAILED: time-out");
    $finish;
  end

endmodule
