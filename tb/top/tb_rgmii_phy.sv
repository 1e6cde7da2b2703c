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
  // Symbol queue, one entry a byte time
  // ===========================================================================
  // [9] error, [8] data valid, [7:0] byte
  logic [9:0] symbol_queue [SYMBOL_DEPTH];
  int         symbol_head, symbol_tail, symbol_level;

  initial begin
    symbol_head  = 0;
    symbol_tail  = 0;
    symbol_level = 0;
  end

  task automatic push_symbol(input logic [9:0] symbol);
    while (symbol_level >= SYMBOL_DEPTH) #(NOMINAL_PERIOD * 64);
    symbol_queue[symbol_tail] = symbol;
    symbol_tail  = (symbol_tail + 1) % SYMBOL_DEPTH;
    symbol_level = symbol_level + 1;
  endtask

  // ===========================================================================
  // Receive clock with offset and drift
  // ===========================================================================
  // The PHY runs RGMII-ID, so RXC edges sit a quarter period after the data
  // changes and the data is centred on both edges.
  real period_now;
  real ppm_now;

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
    logic [9:0] symbol;
    rxc    = 1'b0;
    rxd    = 4'h0;
    rx_ctl = 1'b0;
    forever begin
      if (!phy_reset_n || clock_stop) begin
        rxc = 1'b0;
        #(NOMINAL_PERIOD);
      end else begin
        ppm_now    = drift_ppm($realtime);
        period_now = NOMINAL_PERIOD / (1.0 + ppm_now * 1.0e-6);
        symbol     = 10'h000;
        if (symbol_level > 0) begin
          symbol       = symbol_queue[symbol_head];
          symbol_head  = (symbol_head + 1) % SYMBOL_DEPTH;
          symbol_level = symbol_level - 1;
        end
        rxd    = symbol[3:0];
        rx_ctl = symbol[8];
        #(period_now / 4.0) rxc = 1'b1;
        #(period_now / 4.0);
        rxd    = symbol[7:4];
        rx_ctl = symbol[8] ^ symbol[9];
        #(period_now / 4.0) rxc = 1'b0;
        #(period_now / 4.0);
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
  real pause_until;
  int  pause_frames;

  initial begin
    frames_sent      = 0;
    replies_expected = 0;
    marker           = 0;
    stream_done      = 1'b0;
    holding          = 1'b0;
    pause_until      = 0.0;
    pause_frames     = 0;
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

    while ($realtime < pause_until) #(NOMINAL_PERIOD);

    for (int index = 0; index < 7; index++) push_symbol({2'b01, 8'h55});
    push_symbol({2'b01, 8'hD5});
    for (int index = 0; index < length; index++)
      push_symbol({index == error_byte, 1'b1, frame[index]});
    for (int index = 0; index < 12; index++) push_symbol(10'h000);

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
            4'h2: for (int index = 0; index < token[27:0]; index++) push_symbol(10'h000);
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
  int         pause_received;

  initial begin
    replies_received = 0;
    cut_frames       = 0;
    reply_length     = 0;
    gap_bytes        = 12;
    pause_received   = 0;
  end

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
      pause_received++;
      pause_until = $realtime + 512.0 * real'({reply[24], reply[25]});
      return;
    end

    text = "";
    for (int index = 8; index < reply_length; index++)
      text = {text, $sformatf("%02x", reply[index])};
    $fdisplay(reply_file, "%s", text);
    $fflush(reply_file);
    replies_received++;
  endtask

endmodule
