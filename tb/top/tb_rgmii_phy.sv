// -----------------------------------------------------------------------------
// tb_rgmii_phy.sv : RGMII-ID PHY and host port model
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       phy_reset_n,
  input  logic       start,
  input  logic       clock_stop,
  input  logic       tolerate_cut,
  input  int         release_count,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output int         frames_sent,
  output int         replies_expected,
  output int         replies_received,
  output int         marker,
  output logic       stream_done,
  output logic       holding,
  output int         cut_frames,
  output int         errors
);

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real NOMINAL_PERIOD  = 8.0;
  localparam real DRIFT_PPM       = 20.0;
  localparam real DRIFT_HALF_TIME = 200000.0;   // ns from one drift extreme to the other
  localparam int  SYMBOL_DEPTH    = 4096;
  localparam int  MAX_FRAME       = 2048;

  real    offset_ppm;
  real    drift_peak_ppm;
  string  stimulus_name;
  string  dump_name;
  integer stimulus_file;
  integer reply_file;

  initial begin
    int ppm_int;
    ppm_int = 0;
    void'($value$plusargs($sformatf("ppm%0d=%%d", PORT), ppm_int));
    offset_ppm = ppm_int;
    ppm_int = int'(DRIFT_PPM);
    void'($value$plusargs("drift_ppm=%d", ppm_int));
    drift_peak_ppm = ppm_int;
    if (!$value$plusargs($sformatf("stim%0d=%%s", PORT), stimulus_name))
      stimulus_name = "";
    if (!$value$plusargs("dump=%s", dump_name)) dump_name = ".";
    reply_file = $fopen($sformatf("%s/port%0d.replies", dump_name, PORT), "w");
    if (reply_file == 0) begin
      $display("ERROR port%0d: cannot open reply file in %s", PORT, dump_name);
      $fatal(1);
    end
  end

  // ===========================================================================
  // PAUSE record
  // ===========================================================================
  localparam int  PAUSE_RECORDS = 256;
  localparam real QUANTUM_TIME  = 512.0;   // ns, 512 bit times

  real         pause_until;
  int          pause_received;
  real         pause_time [PAUSE_RECORDS];
  logic [15:0] pause_quanta [PAUSE_RECORDS];

  initial begin
    pause_until    = 0.0;
    pause_received = 0;
  end

  // ===========================================================================
  // Management registers
  // ===========================================================================
  localparam logic [4:0]  PHY_ADDRESS      = 5'(PORT + 1);
  localparam logic [4:0]  REG_CONTROL      = 5'h00;
  localparam logic [4:0]  REG_STATUS       = 5'h01;
  localparam logic [4:0]  REG_ID_HIGH      = 5'h02;
  localparam logic [4:0]  REG_ID_LOW       = 5'h03;
  localparam logic [4:0]  REG_RGMII        = 5'h14;
  localparam logic [15:0] CONTROL_DEFAULT  = 16'h1140;   // autonegotiation, 1000 full duplex
  localparam logic [15:0] STATUS_VALUE     = 16'h792D;   // link up, autonegotiation complete
  localparam logic [15:0] ID_HIGH_VALUE    = 16'h4859;
  localparam logic [15:0] ID_LOW_VALUE     = 16'h5C11;
  localparam logic [15:0] RGMII_DEFAULT    = 16'h0002;   // receive delay on, transmit delay off
  localparam real         MDIO_OUTPUT_TIME = 20.0;       // ns after the MDC rising edge
  localparam real         MDC_HALF_MIN     = 160.0;
  localparam real         MDIO_SETUP_MIN   = 10.0;

  logic [15:0] control_register;
  logic [15:0] rgmii_register;
  logic        rx_delay;
  logic        tx_delay;

  assign rx_delay = rgmii_register[1];
  assign tx_delay = rgmii_register[0];

  always @(phy_reset_n) if (!phy_reset_n) begin
    control_register = CONTROL_DEFAULT;
    rgmii_register   = RGMII_DEFAULT;
  end

  initial begin
    control_register = CONTROL_DEFAULT;
    rgmii_register   = RGMII_DEFAULT;
  end

  function automatic logic [15:0] register_value(input logic [4:0] address);
    case (address)
      REG_CONTROL: return control_register;
      REG_STATUS:  return STATUS_VALUE;
      REG_ID_HIGH: return ID_HIGH_VALUE;
      REG_ID_LOW:  return ID_LOW_VALUE;
      REG_RGMII:   return rgmii_register;
      default:     return 16'h0000;
    endcase
  endfunction

  task automatic register_write(input logic [4:0] address, input logic [15:0] value);
    case (address)
      // bit 15 is the self-clearing soft reset, which restores this register
      REG_CONTROL: control_register = value[15] ? CONTROL_DEFAULT : value & 16'h7FC0;
      REG_RGMII:   rgmii_register   = value & 16'h0003;
      default: ;
    endcase
  endtask

  // ===========================================================================
  // Management frames, IEEE 802.3 clause 22
  // ===========================================================================
  // mdc and mdio_pin are driven by the board wiring in tb_dut.svh, which also
  // places mdio_value on the pin while mdio_drive is set.
  logic        mdc;
  logic        mdio_pin;
  logic        mdio_drive;
  logic        mdio_value;

  // The last frame as sampled on the pin: ST, OP, PHYAD, REGAD, TA and data,
  // ST in bit 31. A read records what the pin carried while the PHY drove it.
  int          management_frames;
  logic [31:0] management_bits;
  int          management_preamble;

  typedef enum logic [1:0] {MDIO_IDLE, MDIO_HEADER, MDIO_READ, MDIO_WRITE} mdio_state_t;

  mdio_state_t mdio_state;
  int          mdio_ones;
  int          mdio_count;
  logic [31:0] mdio_shift;
  logic [15:0] mdio_data;
  logic        mdio_answer;
  realtime     mdc_rise_time;
  realtime     mdc_fall_time;
  realtime     mdio_change_time;

  initial begin
    mdio_drive          = 1'b0;
    mdio_value          = 1'b1;
    mdio_state          = MDIO_IDLE;
    mdio_ones           = 0;
    mdio_count          = 0;
    mdio_answer         = 1'b0;
    management_frames   = 0;
    management_bits     = '0;
    management_preamble = 0;
    mdc_rise_time       = -1000.0;
    mdc_fall_time       = -1000.0;
    mdio_change_time    = -1000.0;
  end

  task automatic management_fault(input string text);
    $display("ERROR port%0d: MDIO %s at %t", PORT, text, $realtime);
    errors++;
  endtask

  task automatic drive_mdio(input logic drive, input logic value);
    #(MDIO_OUTPUT_TIME);
    mdio_value = value;
    mdio_drive = drive;
  endtask

  // A change in the same time step as the MDC rise may be seen after the
  // rising-edge process has run, so it is caught here as well.
  always @(mdio_pin) if (!mdio_drive) begin
    mdio_change_time = $realtime;
    if (phy_reset_n && mdio_state != MDIO_READ && $realtime == mdc_rise_time)
      management_fault("setup to MDC short");
  end

  always @(negedge mdc) if (phy_reset_n) begin
    if ($realtime - mdc_rise_time < MDC_HALF_MIN) management_fault("MDC high time short");
    mdc_fall_time = $realtime;
  end

  always @(posedge mdc) begin
    logic sample;
    sample = mdio_pin;
    if (!phy_reset_n) begin
      mdio_state = MDIO_IDLE;
      mdio_ones  = 0;
    end else begin
      if ($realtime - mdc_fall_time < MDC_HALF_MIN) management_fault("MDC low time short");
      if (!mdio_drive && mdio_state != MDIO_READ && $realtime - mdio_change_time < MDIO_SETUP_MIN)
        management_fault("setup to MDC short");
      mdc_rise_time = $realtime;

      case (mdio_state)
        MDIO_IDLE: begin
          if (sample) begin
            mdio_ones++;
          end else begin
            // ST begins with a zero, and fewer than 32 ones before it are no
            // preamble, so the frame is ignored.
            if (mdio_ones >= 32) begin
              management_preamble = mdio_ones;
              mdio_shift = 32'h0;
              mdio_count = 1;
              mdio_state = MDIO_HEADER;
            end
            mdio_ones = 0;
          end
        end

        MDIO_HEADER: begin
          mdio_shift = {mdio_shift[30:0], sample};
          mdio_count++;
          if (mdio_count == 14) begin
            // ST, OP, PHYAD, REGAD
            mdio_answer = mdio_shift[9:5] == PHY_ADDRESS;
            if (mdio_shift[13:12] != 2'b01) begin
              management_fault($sformatf("start %b", mdio_shift[13:12]));
              mdio_state = MDIO_IDLE;
            end else if (mdio_shift[11:10] == 2'b10) begin
              mdio_data  = register_value(mdio_shift[4:0]);
              mdio_state = MDIO_READ;
            end else if (mdio_shift[11:10] == 2'b01) begin
              mdio_state = MDIO_WRITE;
            end else begin
              management_fault($sformatf("opcode %b", mdio_shift[11:10]));
              mdio_state = MDIO_IDLE;
            end
          end
        end

        MDIO_READ: begin
          // The first turnaround bit is left released. The PHY drives zero
          // for the second and then the data, each after the MDC rising edge.
          mdio_shift = {mdio_shift[30:0], sample};
          mdio_count++;
          if (mdio_answer) begin
            if (mdio_count == 15)      fork drive_mdio(1'b1, 1'b0); join_none
            else if (mdio_count < 32)  fork drive_mdio(1'b1, mdio_data[31 - mdio_count]); join_none
            else                       fork drive_mdio(1'b0, 1'b1); join_none
          end
          if (mdio_count == 32) finish_management_frame();
        end

        MDIO_WRITE: begin
          mdio_shift = {mdio_shift[30:0], sample};
          mdio_count++;
          if (mdio_count == 32) begin
            if (mdio_shift[17:16] != 2'b10)
              management_fault($sformatf("write turnaround %b", mdio_shift[17:16]));
            else if (mdio_answer)
              register_write(mdio_shift[22:18], mdio_shift[15:0]);
            finish_management_frame();
          end
        end
      endcase
    end
  end

  task automatic finish_management_frame();
    management_bits = mdio_shift;
    management_frames++;
    mdio_state = MDIO_IDLE;
    mdio_ones  = 0;
  endtask

  // ===========================================================================
  // Symbol queue, one entry a byte time
  // ===========================================================================
  // [10] frame start, [9] error, [8] data valid, [7:0] byte
  logic [10:0] symbol_queue [SYMBOL_DEPTH];
  int         symbol_head, symbol_tail, symbol_level;

  initial begin
    symbol_head  = 0;
    symbol_tail  = 0;
    symbol_level = 0;
  end

  task automatic push_symbol(input logic [10:0] symbol);
    while (symbol_level >= SYMBOL_DEPTH) #(NOMINAL_PERIOD * 64);
    symbol_queue[symbol_tail] = symbol;
    symbol_tail  = (symbol_tail + 1) % SYMBOL_DEPTH;
    symbol_level = symbol_level + 1;
  endtask

  // ===========================================================================
  // Receive clock with offset and drift
  // ===========================================================================
  // With its receive delay on, the PHY places RXC edges a quarter period
  // (2 ns) after the data changes, so the data is centred on both edges.
  // With the delay off, RXC edges coincide with the data changes. The data is
  // then changed EDGE_SKEW after each edge, within the skew that RGMII allows,
  // so the zero-delay capture of the design takes the previous half, as a
  // real capture without the delay would fail.
  localparam real EDGE_SKEW = 0.2;

  real period_now;
  real ppm_now;
  int  pause_deferrals;

  function automatic real drift_ppm(input real now);
    real phase;
    real ppm;
    phase = now / DRIFT_HALF_TIME;
    phase = phase - 2.0 * $floor(phase / 2.0);
    ppm = offset_ppm + drift_peak_ppm * (phase < 1.0 ? 2.0 * phase - 1.0 : 3.0 - 2.0 * phase);
    if (ppm > 200.0)  ppm = 200.0;
    if (ppm < -200.0) ppm = -200.0;
    return ppm;
  endfunction

  initial begin
    logic [10:0] symbol;
    rxc              = 1'b0;
    rxd              = 4'h0;
    rx_ctl           = 1'b0;
    pause_deferrals  = 0;
    forever begin
      if (!phy_reset_n || clock_stop) begin
        rxc = 1'b0;
        #(NOMINAL_PERIOD);
      end else begin
        ppm_now    = drift_ppm($realtime);
        period_now = NOMINAL_PERIOD / (1.0 + ppm_now * 1.0e-6);
        symbol     = 11'h000;

        // A received PAUSE holds the next frame start on the wire, and a
        // frame already started runs to its end.
        if (symbol_level > 0) begin
          if (symbol_queue[symbol_head][10] && $realtime < pause_until) begin
            pause_deferrals++;
          end else begin
            symbol       = symbol_queue[symbol_head];
            symbol_head  = (symbol_head + 1) % SYMBOL_DEPTH;
            symbol_level = symbol_level - 1;
          end
        end
        if (symbol[10] && $realtime < pause_until) begin
          $display("ERROR port%0d: frame started inside a PAUSE at %t", PORT, $realtime);
          errors++;
        end

        if (rx_delay) begin
          rxd    = symbol[3:0];
          rx_ctl = symbol[8];
          #(period_now / 4.0) rxc = 1'b1;
          #(period_now / 4.0);
          rxd    = symbol[7:4];
          rx_ctl = symbol[8] ^ symbol[9];
          #(period_now / 4.0) rxc = 1'b0;
          #(period_now / 4.0);
        end else begin
          rxc = 1'b1;
          #(EDGE_SKEW);
          rxd    = symbol[3:0];
          rx_ctl = symbol[8];
          #(period_now / 2.0 - EDGE_SKEW) rxc = 1'b0;
          #(EDGE_SKEW);
          rxd    = symbol[7:4];
          rx_ctl = symbol[8] ^ symbol[9];
          #(period_now / 2.0 - EDGE_SKEW);
        end
      end
    end
  end

  // ===========================================================================
  // Frame check sequence
  // ===========================================================================
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // ===========================================================================
  // Stimulus stream
  // ===========================================================================
  // Token words from the case converter:
  //   1 frame      [27] no reply expected, [26:16] RX_ER byte + 1, [15:0] bytes,
  //                then the frame packed four bytes a word, first byte high
  //   2 idle       [27:0] byte times
  //   3 wait       until every earlier request has its reply
  //   4 marker     [27:0] marker number
  //   5 hold       until the testbench release count reaches [27:0]
  //   F end
  initial begin
    frames_sent      = 0;
    replies_expected = 0;
    marker           = 0;
    stream_done      = 1'b0;
    holding          = 1'b0;
  end

  task automatic send_frame(input logic [31:0] token);
    int          length;
    int          error_byte;
    logic [31:0] word;
    logic [7:0]  frame [MAX_FRAME];
    length     = token[15:0];
    error_byte = int'(token[26:16]) - 1;
    for (int index = 0; index < length; index += 4) begin
      if ($fscanf(stimulus_file, "%h\n", word) != 1) begin
        $display("ERROR port%0d: stimulus ends inside a frame", PORT);
        errors++;
        return;
      end
      for (int lane = 0; lane < 4; lane++)
        if (index + lane < MAX_FRAME) frame[index + lane] = word[31 - 8 * lane -: 8];
    end
    if (length > MAX_FRAME) begin
      $display("ERROR port%0d: stimulus frame of %0d bytes", PORT, length);
      errors++;
      return;
    end

    push_symbol({3'b101, 8'h55});
    for (int index = 1; index < 7; index++) push_symbol({3'b001, 8'h55});
    push_symbol({3'b001, 8'hD5});
    for (int index = 0; index < length; index++)
      push_symbol({1'b0, index == error_byte, 1'b1, frame[index]});
    for (int index = 0; index < 12; index++) push_symbol(11'h000);

    frames_sent++;
    if (!token[27]) replies_expected++;
  endtask

  initial begin
    logic [31:0] token;
    int          status;
    errors = 0;
    wait (start);
    if (stimulus_name == "") begin
      stream_done = 1'b1;
    end else begin
      stimulus_file = $fopen(stimulus_name, "r");
      if (stimulus_file == 0) begin
        $display("ERROR port%0d: cannot open %s", PORT, stimulus_name);
        errors++;
        stream_done = 1'b1;
      end
      while (!stream_done) begin
        status = $fscanf(stimulus_file, "%h\n", token);
        if (status != 1) begin
          $display("ERROR port%0d: stimulus ends without an end token", PORT);
          errors++;
          stream_done = 1'b1;
        end else begin
          case (token[31:28])
            4'h1: send_frame(token);
            4'h2: for (int index = 0; index < token[27:0]; index++) push_symbol(11'h000);
            4'h3: wait (replies_received >= replies_expected && symbol_level == 0);
            4'h4: begin
              wait (symbol_level == 0);
              marker = token[27:0];
            end
            4'h5: begin
              wait (symbol_level == 0);
              holding = 1'b1;
              wait (release_count >= token[27:0]);
              holding = 1'b0;
            end
            4'hF: stream_done = 1'b1;
            default: begin
              $display("ERROR port%0d: unknown stimulus token %h", PORT, token);
              errors++;
              stream_done = 1'b1;
            end
          endcase
        end
      end
      wait (symbol_level == 0);
    end
  end

  // ===========================================================================
  // Transmit decode
  // ===========================================================================
  logic [3:0] low_nibble;
  logic       enable_at_rise;
  logic [7:0] reply [MAX_FRAME + 8];
  int         reply_length;
  int         gap_bytes;

  initial begin
    replies_received = 0;
    cut_frames       = 0;
    reply_length     = 0;
    gap_bytes        = 12;
  end

`ifdef VERILATOR
`include "tb_virtual_phy.svh"
`endif

  always @(posedge txc) begin
    low_nibble     <= txd;
    enable_at_rise <= tx_ctl;
  end

  always @(negedge txc) begin
    if (enable_at_rise) begin
      if ((tx_ctl ^ enable_at_rise) == 1'b1) begin
        $display("ERROR port%0d: TX_ER asserted at %t", PORT, $realtime);
        errors++;
      end
      if (reply_length == 0 && gap_bytes < 12) begin
        $display("ERROR port%0d: inter-frame gap of %0d bytes at %t", PORT, gap_bytes, $realtime);
        errors++;
      end
      if (reply_length < MAX_FRAME + 8) reply[reply_length] = {txd, low_nibble};
      reply_length++;
    end else begin
      if (reply_length > 0) finish_reply();
      reply_length = 0;
      if (gap_bytes < 1000) gap_bytes++;
    end
  end

  task automatic finish_reply();
    logic [31:0] crc;
    string       text;
    string       fault;
    int          length;
    gap_bytes = 0;
    length    = reply_length - 8;
    fault     = "";
    for (int index = 0; index < 7; index++)
      if (reply[index] != 8'h55) fault = $sformatf("bad preamble byte %0d", index);
    if (reply[7] != 8'hD5) fault = "bad start delimiter";
    if (length < 64 || length > 1518) fault = $sformatf("reply of %0d bytes", length);
    if (fault == "") begin
      crc = 32'hFFFFFFFF;
      for (int index = 8; index < reply_length; index++) crc = crc32_byte(crc, reply[index]);
      if (crc != 32'hDEBB20E3) fault = "reply FCS wrong";
    end

    // A transmit reset may cut a frame on the wire, which is expected then.
    if (fault != "") begin
      if (tolerate_cut) begin
        cut_frames++;
      end else begin
        $display("ERROR port%0d: %s at %t", PORT, fault, $realtime);
        errors++;
      end
      return;
    end

    // PAUSE from the design holds this port's transmitter
    if (reply[8] == 8'h01 && reply[9] == 8'h80 && reply[10] == 8'hC2 &&
        reply[20] == 8'h88 && reply[21] == 8'h08 && reply[22] == 8'h00 && reply[23] == 8'h01) begin
      if (pause_received < PAUSE_RECORDS) begin
        pause_time[pause_received]   = $realtime;
        pause_quanta[pause_received] = {reply[24], reply[25]};
      end
      pause_received++;
      pause_until = $realtime + QUANTUM_TIME * real'({reply[24], reply[25]});
      return;
    end

`ifdef VERILATOR
    if (virtual_port) begin
      virtual_transmit();
      replies_received++;
      return;
    end
`endif

    text = "";
    for (int index = 8; index < reply_length; index++)
      text = {text, $sformatf("%02x", reply[index])};
    $fdisplay(reply_file, "%s", text);
    $fflush(reply_file);
    replies_received++;
  endtask

endmodule
