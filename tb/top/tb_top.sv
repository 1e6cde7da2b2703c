// -----------------------------------------------------------------------------
// tb_top.sv : self-checking top-level testbench of hythe_top
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

`include "tb_paths.svh"

module tb_top;

  import hythe_pkg::*;

  // ===========================================================================
  // Register addresses
  // ===========================================================================
  localparam logic [15:0] REG_ID             = 16'h000;
  localparam logic [15:0] REG_CONTROL        = 16'h002;
  localparam logic [15:0] REG_DOMAIN_RESET   = 16'h003;
  localparam logic [15:0] REG_STATUS         = 16'h004;
  localparam logic [15:0] REG_CODES_USED     = 16'h005;
  localparam logic [15:0] REG_DISPATCH_COUNT = 16'h006;
  localparam logic [15:0] REG_CYCLE_COUNT    = 16'h00D;
  localparam logic [15:0] REG_PORT_BASE      = 16'h040;
  localparam logic [15:0] REG_PORT_STRIDE    = 16'h020;
  localparam logic [15:0] REG_TRACE_CONTROL  = 16'h080;
  localparam logic [15:0] REG_TRACE_DROPPED  = 16'h082;
  localparam logic [15:0] REG_TRACE_LEVEL    = 16'h083;
  localparam logic [15:0] REG_COUNTER_CONTROL = 16'h084;
  localparam logic [15:0] REG_COUNTER_BASE   = 16'h200;

  localparam logic [31:0] ID_VALUE           = 32'h48595448;
  localparam logic [31:0] TRACE_CONTROL_RESET = 32'h003F1010;
  localparam logic [31:0] TRACE_SOURCES_ALL  = 32'h003F0000;

  localparam logic [3:0]  OP_REG_READ        = 4'h1;
  localparam logic [3:0]  OP_REG_WRITE       = 4'h2;
  localparam logic [3:0]  OP_TRACE_READ      = 4'h3;

  localparam int          RESPONSE_TIMEOUT   = 20000;   // bridge clocks

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string  case_name;
  string  dump_name;
  string  scenario;
  int     seed;
  int     timeout_us;
  int     stall_percent;
  integer trace_file;

  initial begin
    if (!$value$plusargs("case=%s", case_name))     case_name = "unnamed";
    if (!$value$plusargs("dump=%s", dump_name))     dump_name = ".";
    if (!$value$plusargs("scenario=%s", scenario))  scenario = "none";
    if (!$value$plusargs("seed=%d", seed))          seed = 1;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2000;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 14);
    trace_file = $fopen({dump_name, "/trace.words"}, "w");
    if (trace_file == 0) begin
      $display("ERROR tb: cannot write to %s", dump_name);
      $fatal(1);
    end
  end

  // ===========================================================================
  // Oscillator and board reset
  // ===========================================================================
  logic clk_osc = 1'b0;
  logic board_reset_n = 1'b0;

  always #20.0 clk_osc = ~clk_osc;

  initial #2000.0 board_reset_n = 1'b1;

  // ===========================================================================
  // Board nets
  // ===========================================================================
  logic [1:0]       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [1:0][3:0]  rgmii_rxd, rgmii_txd;
  logic [1:0]       phy_mdc, phy_reset_n;
  logic [3:0]       led;
  wire  [1:0]       phy_mdio;

  logic             usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_reset_n;
  wire  [31:0]      usb_data;
  wire  [3:0]       usb_be;

  logic             sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  logic [18:0]      sram_address;
  wire  [35:0]      sram_data;

  assign phy_mdio = 2'bzz;

  // ===========================================================================
  // Design
  // ===========================================================================
`include "tb_dut.svh"

  // ===========================================================================
  // PHY models
  // ===========================================================================
  logic       ports_start = 1'b0;
  logic [1:0] rxc_stop    = 2'b00;
  logic [1:0] phy_power   = 2'b11;
  int         release_count = 0;
  logic       tx_cut_window = 1'b0;
  int         frames_sent [2], replies_expected [2], replies_received [2], marker [2];
  int         cut_frames [2], phy_errors [2];
  logic [1:0] stream_done, holding;

  for (genvar p = 0; p < 2; p++) begin : phy
    tb_rgmii_phy #(.PORT(p)) model (
      .phy_reset_n      (phy_reset_n[p] === 1'b1 && phy_power[p]),
      .start            (ports_start),
      .clock_stop       (rxc_stop[p]),
      .tolerate_cut     (tx_cut_window),
      .release_count    (release_count),
      .rxc              (rgmii_rxc[p]),
      .rxd              (rgmii_rxd[p]),
      .rx_ctl           (rgmii_rx_ctl[p]),
      .txc              (rgmii_txc[p]),
      .txd              (rgmii_txd[p]),
      .tx_ctl           (rgmii_tx_ctl[p]),
      .frames_sent      (frames_sent[p]),
      .replies_expected (replies_expected[p]),
      .replies_received (replies_received[p]),
      .marker           (marker[p]),
      .stream_done      (stream_done[p]),
      .holding          (holding[p]),
      .cut_frames       (cut_frames[p]),
      .errors           (phy_errors[p])
    );
  end

  // ===========================================================================
  // SRAM model
  // ===========================================================================
  logic pins_checked = 1'b0;
  int   sram_writes, sram_reads, sram_errors;

  tb_sram sram (
    .sram_clk     (sram_clk),
    .address      (sram_address),
    .dq           (sram_data),
    .ce_n         (sram_ce_n),
    .we_n         (sram_we_n),
    .adv_ld       (sram_adv_ld),
    .oe_n         (sram_oe_n),
    .check_enable (pins_checked),
    .writes       (sram_writes),
    .reads        (sram_reads),
    .errors       (sram_errors)
  );

  // ===========================================================================
  // Bridge model and host driver
  // ===========================================================================
  logic        usb_clock_stop = 1'b0;
  logic        host_push = 1'b0, host_pop = 1'b0;
  logic [31:0] host_word = '0;
  logic        host_full, host_available;
  logic [31:0] host_read_word;
  int          bridge_errors;
  int          bridge_stall;

  tb_usb_bridge bridge (
    .clk            (usb_clk),
    .data           (usb_data),
    .be             (usb_be),
    .rxf_n          (usb_rxf_n),
    .txe_n          (usb_txe_n),
    .rd_n           (usb_rd_n),
    .wr_n           (usb_wr_n),
    .oe_n           (usb_oe_n),
    .reset_n        (usb_reset_n),
    .clock_stop     (usb_clock_stop),
    .check_enable   (pins_checked),
    .stall_percent  (bridge_stall),
    .host_push      (host_push),
    .host_word      (host_word),
    .host_full      (host_full),
    .host_available (host_available),
    .host_read_word (host_read_word),
    .host_pop       (host_pop),
    .errors         (bridge_errors)
  );

  initial bridge_stall = 0;

  // ===========================================================================
  // Error log
  // ===========================================================================
  int tb_errors = 0;

  function automatic void fail(input string text);
    $display("ERROR tb: %s at %t", text, $realtime);
    tb_errors++;
  endfunction

  // ===========================================================================
  // Host commands
  // ===========================================================================
  logic host_busy = 1'b0;

  int host_waiting = 0;

  task automatic acquire_host();
    host_waiting++;
    while (host_busy) @(negedge usb_clk);
    host_waiting--;
    host_busy = 1'b1;
  endtask

  task automatic release_host();
    host_busy = 1'b0;
  endtask

  task automatic host_send(input logic [31:0] word);
    @(negedge usb_clk);
    while (host_full) @(negedge usb_clk);
    host_word = word;
    host_push = 1'b1;
    @(negedge usb_clk);
    host_push = 1'b0;
  endtask

  task automatic host_receive(output logic [31:0] word, output logic ok, input int limit);
    int waited;
    waited = 0;
    ok     = 1'b0;
    @(negedge usb_clk);
    while (!host_available && waited < limit) begin
      @(negedge usb_clk);
      waited++;
    end
    if (host_available) begin
      word      = host_read_word;
      ok        = 1'b1;
      host_pop  = 1'b1;
      @(negedge usb_clk);
      host_pop  = 1'b0;
    end
  endtask

  // Flushes words left behind by a command that a reset cut short.
  task automatic host_flush();
    logic [31:0] word;
    logic        ok;
    ok = 1'b1;
    while (ok) host_receive(word, ok, 200);
  endtask

  task automatic check_header(input logic [31:0] header, input logic [3:0] opcode,
                              input logic [15:0] field, input logic check_field);
    if (header[31:28] != opcode)
      fail($sformatf("response opcode %h to command %h", header[31:28], opcode));
    if (check_field && header[15:0] != field)
      fail($sformatf("response field %h, expected %h", header[15:0], field));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value,
                          output logic [3:0] status);
    logic [31:0] header;
    logic        ok;
    value  = '0;
    status = 4'hF;
    host_send({OP_REG_READ, 12'h000, address});
    host_receive(header, ok, RESPONSE_TIMEOUT);
    if (!ok) begin
      fail($sformatf("no response to REG_READ %h", address));
      return;
    end
    check_header(header, OP_REG_READ, address, 1'b1);
    status = header[27:24];
    // The data word follows every header, but after an error it is accepted
    // as optional.
    host_receive(value, ok, status == 0 ? RESPONSE_TIMEOUT : 100);
    if (!ok && status == 0) fail($sformatf("REG_READ %h response without data", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value,
                           output logic [3:0] status);
    logic [31:0] header;
    logic        ok;
    status = 4'hF;
    host_send({OP_REG_WRITE, 12'h000, address});
    host_send(value);
    host_receive(header, ok, RESPONSE_TIMEOUT);
    if (!ok) begin
      fail($sformatf("no response to REG_WRITE %h", address));
      return;
    end
    check_header(header, OP_REG_WRITE, address, 1'b1);
    status = header[27:24];
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] value);
    logic [3:0] status;
    acquire_host();
    reg_read(address, value, status);
    release_host();
    if (status != 0) fail($sformatf("REG_READ %h status %0d", address, status));
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] value);
    logic [3:0] status;
    acquire_host();
    reg_write(address, value, status);
    release_host();
    if (status != 0) fail($sformatf("REG_WRITE %h status %0d", address, status));
  endtask

  // ===========================================================================
  // Trace readout
  // ===========================================================================
  int  trace_words_read    = 0;
  int  trace_overflow_words = 0;
  longint trace_overflow_total = 0;
  int  trace_groups_read   = 0;

  task automatic trace_read(input int groups, output int received, output logic [3:0] status);
    logic [31:0] header;
    logic [31:0] payload [8];
    logic [31:0] word;
    logic [31:0] types;
    logic        ok;
    logic        pad_seen;
    received = 0;
    pad_seen = 1'b0;
    status   = 4'hF;
    host_send({OP_TRACE_READ, 12'h000, groups[15:0]});
    host_receive(header, ok, RESPONSE_TIMEOUT);
    if (!ok) begin
      fail("no response to TRACE_READ");
      return;
    end
    check_header(header, OP_TRACE_READ, 16'h0, 1'b0);
    status   = header[27:24];
    received = header[15:0];
    if (received > groups) fail($sformatf("TRACE_READ returned %0d groups of %0d", received, groups));
    for (int group = 0; group < received; group++) begin
      // Each word is received into a plain variable and copied, because
      // Icarus evaluates the index of an output argument in the context of
      // the called task, which writes the wrong element or crashes vvp.
      for (int index = 0; index < 8; index++) begin
        host_receive(word, ok, RESPONSE_TIMEOUT);
        if (!ok) begin
          fail("TRACE_READ group cut short");
          return;
        end
        payload[index] = word;
      end
      host_receive(types, ok, RESPONSE_TIMEOUT);
      if (!ok) begin
        fail("TRACE_READ group without its type word");
        return;
      end
      trace_groups_read++;
      for (int index = 0; index < 8; index++) begin
        logic [3:0] kind;
        kind = types[4 * index +: 4];
        // PAD only completes a response, so no trace word follows one.
        if (kind == TRACE_PAD) begin
          if (payload[index] != 0) fail("PAD trace word with a payload");
          pad_seen = 1'b1;
        end else begin
          if (pad_seen) fail($sformatf("trace word %h%h after a PAD word", kind, payload[index]));
          if (kind == TRACE_SYNC || kind > TRACE_COUNT_HIGH)
            fail($sformatf("trace word of unknown type %h", kind));
          if (kind == TRACE_OVERFLOW) begin
            trace_overflow_words++;
            trace_overflow_total += payload[index];
            if (payload[index] == 0) fail("OVERFLOW trace word with a zero count");
          end
          $fdisplay(trace_file, "%h%h", kind, payload[index]);
          trace_words_read++;
        end
      end
    end
  endtask

  logic trace_reader_on = 1'b0;

  initial forever begin
    int         received;
    logic [3:0] status;
    received = 0;
    if (trace_reader_on) begin
      // The reader gives way to any other user of the host, because trace
      // that arrives as fast as it is read would otherwise keep it busy.
      while (host_waiting != 0) @(negedge usb_clk);
      acquire_host();
      trace_read(16, received, status);
      release_host();
    end
    if (received == 0) #5000.0;
  end

  task automatic drain_trace();
    int         received;
    int         empty_reads;
    logic [3:0] status;
    logic [31:0] level;
    empty_reads = 0;
    while (empty_reads < 3) begin
      acquire_host();
      trace_read(64, received, status);
      release_host();
      if (status != 0) fail($sformatf("TRACE_READ status %0d", status));
      if (received == 0) begin
        read_ok(REG_TRACE_LEVEL, level);
        if (level == 0) empty_reads++;
        #2000.0;
      end else begin
        empty_reads = 0;
      end
    end
    $fflush(trace_file);
  endtask

  // ===========================================================================
  // Counter readout
  // ===========================================================================
  localparam int COUNTER_CODES = 16 * COUNTER_UNITS;

  int     counter_list  [COUNTERS];
  longint counter_reads [COUNTERS];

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

  function automatic logic [15:0] counter_address(input int code, input bit high);
    return REG_COUNTER_BASE + 16'(2 * code) + 16'(high);
  endfunction

  // The reads are queued back to back and answered alongside, because one
  // command at a time costs a bridge round trip each.
  task automatic read_counter_block();
    logic [31:0] header, value;
    logic        ok;
    logic        broken;
    acquire_host();
    broken = 1'b0;
    fork
      for (int index = 0; index < COUNTERS; index++) begin
        host_send({OP_REG_READ, 12'h000, counter_address(counter_list[index], 1'b0)});
        host_send({OP_REG_READ, 12'h000, counter_address(counter_list[index], 1'b1)});
      end
      for (int index = 0; index < 2 * COUNTERS && !broken; index++) begin
        logic [15:0] address;
        address = counter_address(counter_list[index / 2], index % 2 == 1);
        host_receive(header, ok, RESPONSE_TIMEOUT);
        if (ok) begin
          check_header(header, OP_REG_READ, address, 1'b1);
          if (header[27:24] != 0) begin
            fail($sformatf("REG_READ %h status %0d", address, header[27:24]));
            broken = 1'b1;
          end
        end
        if (ok && !broken) host_receive(value, ok, RESPONSE_TIMEOUT);
        if (!ok && !broken) begin
          fail($sformatf("no response to REG_READ %h", address));
          broken = 1'b1;
        end
        if (!broken) begin
          if (index % 2 == 0) counter_reads[index / 2] = longint'(value);
          else                counter_reads[index / 2] |= longint'(value[15:0]) << 32;
        end
      end
    join
    if (broken) host_flush();
    release_host();
  endtask

  task automatic wait_engine_idle(input int limit_us);
    logic [31:0] status;
    int          tries;
    tries = 0;
    read_ok(REG_STATUS, status);
    while (!status[6] && tries < limit_us) begin
      #1000.0;
      read_ok(REG_STATUS, status);
      tries++;
    end
    if (!status[6]) fail($sformatf("engine not idle before the counter readout, STATUS %h", status));
  endtask

  // ===========================================================================
  // Unknown values on control outputs
  // ===========================================================================
  int unknown_outputs = 0;

  // The checks use an XOR reduction, because Icarus misreports $isunknown on
  // a concatenation.
  always @(posedge clk_osc) if (pins_checked) begin
    if (((^({rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, usb_rd_n, usb_wr_n,
                    usb_oe_n, usb_reset_n, sram_clk, sram_ce_n, sram_we_n, sram_adv_ld,
                    sram_oe_n})) === 1'bx)) begin
      if (unknown_outputs < 10)
        fail($sformatf("unknown control output: txc %b tx_ctl %b mdc %b phy_reset %b usb %b%b%b%b sram %b%b%b%b%b",
                       rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, usb_rd_n, usb_wr_n, usb_oe_n,
                       usb_reset_n, sram_clk, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n));
      unknown_outputs++;
    end
  end

  // ===========================================================================
  // Design checkers
  // ===========================================================================
`ifndef TB_NO_INTERNALS
`include "tb_internals.svh"
`include "tb_counter_model.svh"
`else
  int scoreboard_reads  = 0;
  int scoreboard_errors = 0;

  // Without the internals no own counts are kept, so counters.json is not
  // written and the last snapshot is given a fixed time.
  task automatic wait_snapshot_sent();
    #20000.0;
  endtask

  function automatic void check_final_counts();
  endfunction

  task automatic write_counter_record();
  endtask
`endif

  // ===========================================================================
  // Bring-up
  // ===========================================================================
  task automatic wait_ports_ready(input int limit_us);
    logic [31:0] status;
    int          tries;
    tries = 0;
    status = '0;
    while (tries < limit_us / 2) begin
      read_ok(REG_STATUS, status);
      if (status[3:0] == 4'hF && status[5:4] == 2'b00) break;
      #2000.0;
      tries++;
    end
    if (!(status[3:0] == 4'hF && status[5:4] == 2'b00))
      fail($sformatf("ports not ready, STATUS %h", status));
  endtask

  task automatic wait_port_ready(input int port, input int limit_us);
    logic [31:0] status;
    int          tries;
    tries = 0;
    status = '0;
    while (tries < limit_us / 2) begin
      read_ok(REG_STATUS, status);
      if (status[2 + port] && !status[4 + port]) break;
      #2000.0;
      tries++;
    end
    if (!(status[2 + port] && !status[4 + port]))
      fail($sformatf("port %0d not ready, STATUS %h", port, status));
  endtask

  // ===========================================================================
  // Directed scenarios
  // ===========================================================================
  // A model holds only the scenario groups whose define is given
  // (TB_SCENARIOS_BASE, _REGS, _PHY, _COUNTERS, _MASK, _PERIODS, _ORDER).
  // Its scenarios are inlined into one coroutine, which took g++ twelve
  // minutes at -O0 with every group in one model.
`ifndef TB_NO_INTERNALS
`include "tb_scenarios.svh"
`else
  task automatic run_scenario();
    if (scenario != "none") fail($sformatf("scenario %s is not built into this model", scenario));
  endtask

  task automatic power_on_no_rxc();
    fail("scenario power_on_no_rxc is not built into this model");
  endtask
`endif

  // ===========================================================================
  // Virtual board
  // ===========================================================================
`include "tb_virtual_board.svh"

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  logic        completed = 1'b0;
  logic        finished  = 1'b0;
  realtime     epoch_time = 0.0;
  int          epoch_replies [2];
  int          epoch_trace_words = -1;
  logic [31:0] final_registers [0:63];
  string       final_names [0:63];
  int          final_count = 0;

  task automatic record_register(input string name, input logic [15:0] address);
    logic [31:0] value;
    read_ok(address, value);
    final_names[final_count]     = name;
    final_registers[final_count] = value;
    final_count++;
  endtask

  initial begin
    logic [31:0] value;
    epoch_replies[0] = -1;
    epoch_replies[1] = -1;

    if (scenario == "power_on_no_rxc") phy_power = 2'b00;

    wait (board_reset_n);
    #3000.0;
    pins_checked = 1'b1;
    bridge_stall = stall_percent;
    if (virtual_board) virtual_board_serve();

    read_ok(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));

    if (scenario == "power_on_no_rxc") begin
      power_on_no_rxc();
    end

    wait_ports_ready(400);
    trace_reader_on = 1'b1;
    ports_start     = 1'b1;

    fork
      run_scenario();
    join_none

    // The reply counts are read 1 us after the streams end, because a stream
    // that is queued in one step raises its count and its end together.
    wait (stream_done == 2'b11);
    #1000.0;
    wait (replies_received[0] >= replies_expected[0] &&
          replies_received[1] >= replies_expected[1]);

    // Replies to frames that may be dropped count as well, so the run ends only
    // once no reply has arrived for 50 us.
    begin
      int seen;
      seen = -1;
      while (seen != replies_received[0] + replies_received[1]) begin
        seen = replies_received[0] + replies_received[1];
        #50000.0;
      end
    end
    completed = 1'b1;
    finish_run();
  end

  initial begin
    #(real'(timeout_us) * 1000.0);
    if (!finished && !virtual_board) begin
      fail($sformatf("time-out after %0d us, replies %0d/%0d and %0d/%0d", timeout_us,
                     replies_received[0], replies_expected[0],
                     replies_received[1], replies_expected[1]));
      finish_run();
    end
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;

    // counters, then one last snapshot of them into the trace
    wait_engine_idle(200);
    read_counter_block();
    check_final_counts();
    write_ok(REG_COUNTER_CONTROL, 32'h2);
    wait_snapshot_sent();

    for (int p = 0; p < 2; p++) begin
      logic [15:0] base;
      base = REG_PORT_BASE + REG_PORT_STRIDE * p;
      record_register($sformatf("port%0d_frames_committed", p),  base + 16'h10);
      record_register($sformatf("port%0d_frames_crc_error", p),  base + 16'h11);
      record_register($sformatf("port%0d_frames_filtered", p),   base + 16'h12);
      record_register($sformatf("port%0d_frames_overflow", p),   base + 16'h13);
      record_register($sformatf("port%0d_frames_sent", p),       base + 16'h14);
      record_register($sformatf("port%0d_pause_sent", p),        base + 16'h15);
      record_register($sformatf("port%0d_fifo_peak", p),         base + 16'h16);
      record_register($sformatf("port%0d_pages_bad", p),         base + 16'h17);
      record_register($sformatf("port%0d_row_groups_failed", p), base + 16'h18);
    end
    record_register("codes_used",        REG_CODES_USED);
    record_register("dispatch_count",    REG_DISPATCH_COUNT);
    record_register("values_retired",    16'h007);
    record_register("ecc_corrected",     16'h008);
    record_register("ecc_uncorrectable", 16'h009);
    record_register("walk_steps",        16'h00A);
    record_register("dispatch_stalls",   16'h00B);
    record_register("cycle_count",       REG_CYCLE_COUNT);
    record_register("status",            REG_STATUS);

    trace_reader_on = 1'b0;
    write_ok(REG_CONTROL, 32'h0);
    drain_trace();
    record_register("trace_written",     16'h081);
    record_register("trace_dropped",     REG_TRACE_DROPPED);

    write_run_record();
    write_counter_record();
`ifdef TB_RATE_MONITOR
    write_rate_record();
`endif
    $fclose(trace_file);
    $finish;
  endtask

  // ===========================================================================
  // Run record
  // ===========================================================================
  function automatic int total_errors();
    return tb_errors + phy_errors[0] + phy_errors[1] + sram_errors + bridge_errors +
           scoreboard_errors + tb_status_pkg::checker_errors;
  endfunction

  task automatic write_run_record();
    integer file;
    file = $fopen({dump_name, "/run.json"}, "w");
    $fdisplay(file, "{");
    $fdisplay(file, "  \"case\": \"%s\",", case_name);
    if (completed) $fdisplay(file, "  \"completed\": true,");
    else           $fdisplay(file, "  \"completed\": false,");
    $fdisplay(file, "  \"core_cycles\": %0d,", longint'($realtime / 20.0));
    $fdisplay(file, "  \"sim_time_ns\": %0d,", longint'($realtime));
    $fdisplay(file, "  \"seed\": %0d,", seed);
    $fdisplay(file, "  \"scenario\": \"%s\",", scenario);
    $fdisplay(file, "  \"errors\": %0d,", total_errors());
    $fdisplay(file, "  \"error_sources\": {\"tb\": %0d, \"phy0\": %0d, \"phy1\": %0d, \"sram\": %0d, \"bridge\": %0d, \"scoreboard\": %0d, \"checkers\": %0d, \"unknown_outputs\": %0d},",
              tb_errors, phy_errors[0], phy_errors[1], sram_errors, bridge_errors,
              scoreboard_errors, tb_status_pkg::checker_errors, unknown_outputs);
    $fdisplay(file, "  \"frames_sent\": [%0d, %0d],", frames_sent[0], frames_sent[1]);
    $fdisplay(file, "  \"replies_expected\": [%0d, %0d],", replies_expected[0], replies_expected[1]);
    $fdisplay(file, "  \"replies_received\": [%0d, %0d],", replies_received[0], replies_received[1]);
    $fdisplay(file, "  \"pause_received\": [%0d, %0d],", phy[0].model.pause_received, phy[1].model.pause_received);
    $fdisplay(file, "  \"cut_frames\": [%0d, %0d],", cut_frames[0], cut_frames[1]);
    $fdisplay(file, "  \"trace_words\": %0d,", trace_words_read);
    $fdisplay(file, "  \"trace_overflow_words\": %0d,", trace_overflow_words);
    $fdisplay(file, "  \"trace_overflow_total\": %0d,", trace_overflow_total);
    $fdisplay(file, "  \"sram_writes\": %0d,", sram_writes);
    $fdisplay(file, "  \"sram_reads\": %0d,", sram_reads);
    $fdisplay(file, "  \"gray_steps\": %0d,", tb_status_pkg::gray_steps);
    $fdisplay(file, "  \"scoreboard_reads\": %0d,", scoreboard_reads);
    $fdisplay(file, "  \"epoch\": {\"time_ns\": %0d, \"replies\": [%0d, %0d], \"trace_words\": %0d},",
              longint'(epoch_time), epoch_replies[0], epoch_replies[1], epoch_trace_words);
    $fdisplay(file, "  \"registers\": {");
    for (int index = 0; index < final_count; index++)
      $fdisplay(file, "    \"%s\": %0d%s", final_names[index], final_registers[index],
                index + 1 < final_count ? "," : "");
    $fdisplay(file, "  }");
    $fdisplay(file, "}");
    $fclose(file);
    $display("tb: %s finished, %0d errors, replies %0d and %0d, %0d trace words",
             case_name, total_errors(), replies_received[0], replies_received[1], trace_words_read);
  endtask

  // ===========================================================================
  // Rate figures
  // ===========================================================================
`ifdef TB_RATE_MONITOR
`include "tb_rate_monitor.svh"
`endif

endmodule
