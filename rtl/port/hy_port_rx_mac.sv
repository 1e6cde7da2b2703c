// -----------------------------------------------------------------------------
// hy_port_rx_mac.sv : receive MAC, frame filter and buffer writer
// -----------------------------------------------------------------------------

module hy_port_rx_mac (
  input  logic        clk,
  input  logic        mac_reset_n,
  input  logic        buffer_reset_n,
  input  logic        enable,
  input  logic        run,

  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  input  logic [15:0] local_udp,

  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [63:0] write_data,

  output logic        length_write,
  output logic [5:0]  length_index,
  output logic [10:0] length_data,

  output logic [6:0]  frames_written,
  input  logic [10:0] read_pointer,
  input  logic [6:0]  frames_read,

  output logic [3:0]  drop_event,
  output logic        pause_request,
  output logic [10:0] fill_peak
);

  // ===========================================================================
  // Limits
  // ===========================================================================
  localparam logic [31:0] CRC_RESIDUE      = 32'hDEBB20E3;
  localparam int          MAX_FRAME_BYTES  = 1518;
  localparam int          QUEUE_DEPTH      = 64;
  localparam int          PAUSE_ON_WORDS   = 512;
  localparam int          PAUSE_OFF_WORDS  = 256;
  localparam int          PAUSE_ON_FRAMES  = 16;
  localparam int          PAUSE_OFF_FRAMES = 8;

  localparam int DROP_CRC      = 0;
  localparam int DROP_FILTER   = 1;
  localparam int DROP_OVERFLOW = 2;
  localparam int DROP_SHORT    = 3;

  // ===========================================================================
  // Input stage
  // ===========================================================================
  logic [7:0] in_byte;
  logic       in_dv;
  logic       in_er;
  logic       in_preamble;
  logic       in_delimiter;

  // preamble and delimiter bytes are decoded before the input register
  always_ff @(posedge clk) begin
    in_byte      <= rx_byte;
    in_dv        <= rx_dv;
    in_er        <= rx_er;
    in_preamble  <= rx_byte == 8'h55;
    in_delimiter <= rx_byte == 8'hD5;
  end

  // ===========================================================================
  // Frame state
  // ===========================================================================
  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    BODY,
    FINISH,
    COMMIT,
    DISCARD
  } state_e;

  state_e      state;
  logic [3:0]  preamble_count;
  logic [10:0] byte_count;
  logic        too_long;
  logic [31:0] crc;
  logic [31:0] crc_next;

  logic        unicast_match;
  logic        broadcast_match;
  logic        header_bad;
  logic        type_bad;
  logic        address_bad;
  logic        length_bad;
  logic        magic_bad;
  logic [47:0] mac_shift;
  logic        short_bad;
  logic        error_seen;
  logic        overflow;

  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [16:0] ip_end;
  logic [7:0]  sum_high;
  logic [19:0] header_sum;
  logic [10:0] payload_left;
  logic        payload_active;
  logic [7:0]  lane_select;
  logic [63:0] pack;
  logic        word_ready;
  logic [10:0] frame_words;

  logic [10:0] commit_pointer;
  logic [10:0] open_words;
  logic [10:0] fill;
  logic        full;
  logic [6:0]  frames_pending;
  logic        queue_full;

  hy_port_crc32 crc_step (
    .crc_in  (crc),
    .data    (in_byte),
    .crc_out (crc_next)
  );

  // ===========================================================================
  // Header fields
  // ===========================================================================
  logic [5:0]  position;
  logic        byte_taken;
  logic [16:0] sum_folded;
  logic [15:0] sum_final;

  assign position   = byte_count[5:0];
  assign byte_taken = state == BODY && in_dv;

  // The header sum settles at byte 34 and the folds run every clock, so the
  // checksum is judged at byte 38.
  always_ff @(posedge clk) begin
    sum_folded <= {1'b0, header_sum[15:0]} + 17'(header_sum[19:16]);
    sum_final  <= sum_folded[15:0] + 16'(sum_folded[16]);
    ip_end     <= 17'(ip_total) + 17'd18;
  end

  // ===========================================================================
  // End of frame decision
  // ===========================================================================
  // The checks are registered when the frame ends, judged in FINISH and
  // acted on in COMMIT, so each step stays a few gates deep.
  logic       frame_end;
  logic       crc_fail;
  logic       filter_fail;
  logic       commit_ok;
  logic       commit;
  logic [3:0] drop_flags;

  assign frame_end = state == BODY && !in_dv;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) commit_ok <= 1'b0;
    else              commit_ok <= !crc_fail && !filter_fail && !short_bad && !magic_bad
                                && !overflow && !queue_full;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) begin
      crc_fail    <= 1'b0;
      filter_fail <= 1'b0;
    end else if (frame_end) begin
      crc_fail    <= error_seen || crc != CRC_RESIDUE;
      filter_fail <= header_bad || type_bad || address_bad || length_bad || too_long
                  || byte_count < 11'd46
                  || 17'(byte_count) < ip_end || !(unicast_match || broadcast_match);
    end

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) drop_flags <= '0;
    else begin
      drop_flags <= '0;
      if (state == FINISH) begin
        if (crc_fail)                    drop_flags[DROP_CRC]      <= 1'b1;
        else if (filter_fail)            drop_flags[DROP_FILTER]   <= 1'b1;
        else if (short_bad || magic_bad) drop_flags[DROP_SHORT]    <= 1'b1;
        else if (overflow || queue_full) drop_flags[DROP_OVERFLOW] <= 1'b1;
      end
      if (state == DISCARD && !in_dv && header_bad) drop_flags[DROP_FILTER] <= 1'b1;
    end

  // ===========================================================================
  // Header checks
  // ===========================================================================
  // Each checked byte has its own registered miss bit, and the sticky flags
  // take the OR of those bits one clock later, to keep both steps shallow.
  logic        udp_fits;
  logic [17:0] udp_limit;
  logic        header_window;
  logic        header_byte;
  logic [15:0] miss;

  assign header_byte = header_window && byte_taken;

  // The limit is taken from the IPv4 length first, and the compare is a
  // registered subtraction, so each step is one carry chain. A borrow marks
  // a length under 20 or a UDP length beyond the limit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] udp_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    udp_limit  <= 18'(ip_total) - 18'd20;
    udp_margin <= udp_limit - 18'(udp_length);
  end

  assign udp_fits = !udp_limit[17] && !udp_margin[17];

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) miss <= '0;
    else begin
      miss[0]  <= header_byte && position == 6'd12 && in_byte != 8'h08;
      miss[1]  <= header_byte && position == 6'd13 && in_byte != 8'h00;
      miss[2]  <= header_byte && position == 6'd14 && in_byte != 8'h45;
      miss[3]  <= header_byte && position == 6'd20 && in_byte[5:0] != 6'h00;
      miss[4]  <= header_byte && position == 6'd21 && in_byte != 8'h00;
      miss[5]  <= header_byte && position == 6'd23 && in_byte != 8'h11;
      miss[6]  <= header_byte && position == 6'd30 && in_byte != local_ip[31:24];
      miss[7]  <= header_byte && position == 6'd31 && in_byte != local_ip[23:16];
      miss[8]  <= header_byte && position == 6'd32 && in_byte != local_ip[15:8];
      miss[9]  <= header_byte && position == 6'd33 && in_byte != local_ip[7:0];
      miss[10] <= header_byte && position == 6'd36 && in_byte != local_udp[15:8];
      miss[11] <= header_byte && position == 6'd37 && in_byte != local_udp[7:0];
      miss[12] <= header_byte && position == 6'd38 && sum_final != 16'hFFFF;
      miss[13] <= header_byte && position == 6'd41 && !udp_fits;
      miss[14] <= header_byte && position == 6'd42 && in_byte != 8'h48;
      miss[15] <= header_byte && position == 6'd43 && in_byte != 8'h54;
    end

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) begin
      type_bad    <= 1'b0;
      address_bad <= 1'b0;
      length_bad  <= 1'b0;
      magic_bad   <= 1'b0;
    end else if (state == IDLE) begin
      type_bad    <= 1'b0;
      address_bad <= 1'b0;
      length_bad  <= 1'b0;
      magic_bad   <= 1'b0;
    end else begin
      type_bad    <= type_bad    || |miss[5:0];
      address_bad <= address_bad || |miss[11:6];
      length_bad  <= length_bad  || |miss[13:12];
      magic_bad   <= magic_bad   || |miss[15:14];
    end

  // ===========================================================================
  // Field positions
  // ===========================================================================
  // Each flag is set one clock ahead of the byte it marks, from the count of
  // the byte before it, so no wide position compare sits on a load enable.
  logic       mac_window;
  logic       sum_window;
  logic [5:0] at_field;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) begin
      mac_window    <= 1'b0;
      sum_window    <= 1'b0;
      header_window <= 1'b0;
      at_field      <= '0;
    end else begin
      header_window <= byte_taken && byte_count < 11'd63;
      mac_window    <= state == PREAMBLE || (byte_taken && byte_count < 11'd5);
      sum_window    <= byte_taken && byte_count >= 11'd13 && byte_count < 11'd33;
      at_field      <= {6{byte_taken}} & {byte_count == 11'd40, byte_count == 11'd39,
                                          byte_count == 11'd38, byte_count == 11'd37,
                                          byte_count == 11'd16, byte_count == 11'd15};
    end

  // frame limit flag, set from the count of the byte before
  logic at_limit;

  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n)                 at_limit <= 1'b0;
    else if (state == IDLE)           at_limit <= 1'b0;
    else if (byte_taken && !at_limit) at_limit <= byte_count == 11'(MAX_FRAME_BYTES - 1);

  // ===========================================================================
  // Parser
  // ===========================================================================
  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) begin
      state           <= WAIT_IDLE;
      preamble_count  <= '0;
      byte_count      <= '0;
      too_long        <= 1'b0;
      crc             <= '1;
      unicast_match   <= 1'b1;
      broadcast_match <= 1'b1;
      mac_shift       <= '0;
      header_bad      <= 1'b0;
      short_bad       <= 1'b0;
      error_seen      <= 1'b0;
      ip_total        <= '0;
      udp_length      <= '0;
      sum_high        <= '0;
      header_sum      <= '0;
      payload_left    <= '0;
      payload_active  <= 1'b0;
      lane_select     <= 8'h01;
      pack            <= '0;
      word_ready      <= 1'b0;
    end else begin
      word_ready <= 1'b0;

      case (state)
        WAIT_IDLE:
          if (!in_dv) state <= IDLE;

        IDLE: begin
          preamble_count  <= '0;
          byte_count      <= '0;
          too_long        <= 1'b0;
          crc             <= '1;
          unicast_match   <= 1'b1;
          broadcast_match <= 1'b1;
          mac_shift       <= local_mac;
          header_bad      <= 1'b0;
          short_bad       <= 1'b0;
          error_seen      <= 1'b0;
          ip_total        <= '0;
          udp_length      <= '0;
          header_sum      <= '0;
          payload_left    <= '0;
          payload_active  <= 1'b0;
          lane_select     <= 8'h01;
          if (in_dv) begin
            if (!enable)               state <= WAIT_IDLE;
            else if (in_preamble) begin
              state          <= PREAMBLE;
              preamble_count <= 4'd1;
            end else begin
              state      <= DISCARD;
              header_bad <= 1'b1;
            end
          end
        end

        PREAMBLE:
          if (!in_dv) begin
            state      <= DISCARD;
            header_bad <= 1'b1;
          end else if (in_preamble && preamble_count < 4'd7) begin
            preamble_count <= preamble_count + 1'b1;
          end else if (in_delimiter && preamble_count == 4'd7) begin
            state <= BODY;
          end else begin
            state      <= DISCARD;
            header_bad <= 1'b1;
          end

        BODY:
          if (!in_dv) begin
            state <= FINISH;
          end else begin
            crc <= crc_next;
            if (in_er) error_seen <= 1'b1;
            if (at_limit) too_long   <= 1'b1;
            else          byte_count <= byte_count + 1'b1;

            // destination, type and IPv4 fields
            if (mac_window) begin
              mac_shift <= mac_shift << 8;
              if (in_byte != mac_shift[47:40]) unicast_match   <= 1'b0;
              if (in_byte != 8'hFF)            broadcast_match <= 1'b0;
            end
            if (at_field[0]) ip_total[15:8]   <= in_byte;
            if (at_field[1]) ip_total[7:0]    <= in_byte;
            if (at_field[2]) udp_length[15:8] <= in_byte;
            if (at_field[3]) udp_length[7:0]  <= in_byte;
            if (at_field[4]) begin
              if (udp_length < 16'd32) short_bad <= 1'b1;
              payload_left <= 11'(udp_length - 16'd8);
            end

            // IPv4 header checksum
            if (sum_window) begin
              if (!position[0]) sum_high   <= in_byte;
              else              header_sum <= header_sum + 20'({sum_high, in_byte});
            end

            // payload packing
            if (at_field[5]) payload_active <= payload_left != '0 && !short_bad;
            if (payload_active) begin
              payload_active <= payload_left != 11'd1;
              if (lane_select[0]) pack <= {in_byte, 56'h0};
              for (int b = 0; b < 7; b++)
                if (lane_select[7 - b]) pack[8*b +: 8] <= in_byte;
              lane_select  <= {lane_select[6:0], lane_select[7]};
              payload_left <= payload_left - 1'b1;
              word_ready   <= lane_select[7] || payload_left == 11'd1;
            end
          end

        FINISH:
          state <= COMMIT;

        COMMIT:
          state <= IDLE;

        DISCARD:
          if (!in_dv) state <= IDLE;

        default:
          state <= WAIT_IDLE;
      endcase
    end

  // ===========================================================================
  // Buffer writes
  // ===========================================================================
  always_ff @(posedge clk or negedge mac_reset_n)
    if (!mac_reset_n) begin
      frame_words <= '0;
      overflow    <= 1'b0;
    end else if (state == IDLE || state == COMMIT) begin
      frame_words <= '0;
      overflow    <= 1'b0;
    end else if (word_ready) begin
      if (full) overflow    <= 1'b1;
      else      frame_words <= frame_words + 1'b1;
    end

  assign write_address = 10'(commit_pointer + frame_words);
  assign write_data    = pack;

  // ===========================================================================
  // Stop gate
  // ===========================================================================
  // The MAC reset asserts without a clk_rx edge. Every MAC register that
  // reaches the buffer side therefore passes an AND with run, which falls at
  // a clk_rx edge before the MAC reset may assert, so a frame is committed
  // whole or not at all and no drop is counted half.
  assign write_enable = run && word_ready && !full && state == BODY;
  assign commit       = run && state == COMMIT && commit_ok;
  assign open_words   = run ? frame_words : '0;
  assign drop_event   = run ? drop_flags : '0;

  // ===========================================================================
  // Commit
  // ===========================================================================
  always_ff @(posedge clk or negedge buffer_reset_n)
    if (!buffer_reset_n) begin
      commit_pointer <= '0;
      frames_written <= '0;
    end else if (commit) begin
      commit_pointer <= commit_pointer + frame_words;
      frames_written <= frames_written + 1'b1;
    end

  assign length_write = commit;
  assign length_index = frames_written[5:0];
  assign length_data  = 11'(udp_length - 16'd8);

  // ===========================================================================
  // Level, PAUSE request and peak
  // ===========================================================================
  // The fill rises by one a clock at most, so it can pass the peak only by
  // reaching the peak plus one. An equality compare with a second count
  // (peak_above) therefore takes the place of a magnitude compare.
  logic [10:0] peak_above;

  // The full flag shows the fill of two clocks earlier, and the last two
  // words of a payload can be written in successive clocks, so the buffer
  // counts as full at 1,022 words and never holds more than 1,023.
  always_ff @(posedge clk or negedge buffer_reset_n)
    if (!buffer_reset_n) begin
      fill           <= '0;
      full           <= 1'b0;
      frames_pending <= '0;
      queue_full     <= 1'b0;
      pause_request  <= 1'b0;
      fill_peak      <= '0;
      peak_above     <= 11'd1;
    end else begin
      fill           <= commit_pointer + open_words - read_pointer;
      full           <= fill >= 11'd1022;
      frames_pending <= frames_written - frames_read;
      queue_full     <= frames_pending >= 7'(QUEUE_DEPTH);
      if (fill >= 11'(PAUSE_ON_WORDS) || frames_pending >= 7'(PAUSE_ON_FRAMES))
        pause_request <= 1'b1;
      else if (fill < 11'(PAUSE_OFF_WORDS) && frames_pending < 7'(PAUSE_OFF_FRAMES))
        pause_request <= 1'b0;
      if (fill == peak_above) begin
        fill_peak  <= peak_above;
        peak_above <= peak_above + 1'b1;
      end
    end

endmodule
