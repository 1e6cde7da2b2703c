// -----------------------------------------------------------------------------
// hy_port_tx_mac.sv : transmit MAC, reply framing and PAUSE
// -----------------------------------------------------------------------------

module hy_port_tx_mac (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ready,
  input  logic        enable,

  input  logic [47:0] local_mac,
  input  logic [31:0] local_ip,
  input  logic [15:0] local_udp,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_udp,
  input  logic [15:0] pause_quanta,
  input  logic        pause_request,

  input  logic [5:0]  frames_committed,
  output logic [4:0]  length_index,
  output logic        length_read,
  input  logic [10:0] length_data,

  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,

  output logic [10:0] read_pointer,
  output logic [5:0]  frames_sent,

  output logic [7:0]  tx_byte,
  output logic        tx_enable,
  output logic        frame_done,
  output logic        pause_done
);

  // ===========================================================================
  // Frame constants
  // ===========================================================================
  localparam int          HEADER_BYTES   = 42;
  localparam int          MIN_BODY_BYTES = 60;
  localparam int          GAP_BYTES      = 12;
  localparam logic [47:0] PAUSE_MAC      = 48'h0180C2000001;
  localparam int          REFRESH_SHIFT  = 5;   // half a quantum, 32 clocks

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_LOAD,
    TX_PREAMBLE,
    TX_BODY,
    TX_FCS,
    TX_GAP
  } state_e;

  typedef enum logic [1:0] {
    KIND_IDLE,
    KIND_PREAMBLE,
    KIND_DATA,
    KIND_FCS
  } kind_e;

  state_e      state;
  logic [10:0] position;
  logic        is_pause;
  logic [15:0] pause_value;
  logic        pause_state;
  logic [20:0] pause_timer;
  logic        pause_due;

  logic [10:0] payload_length;
  logic [10:0] body_last;
  logic [10:0] payload_end;
  logic [10:0] payload_last;
  logic [10:0] payload_before;
  logic [10:0] body_before;
  logic [17:0] source_sum;
  logic [17:0] dest_sum;
  logic [8:0]  words_left;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [18:0] static_sum;
  logic [18:0] full_sum;
  logic [16:0] sum_folded;
  logic [15:0] checksum;
  logic [31:0] word;

  // ===========================================================================
  // Header arithmetic
  // ===========================================================================
  // Configuration is static while the port is enabled, so the constant part
  // of the IPv4 checksum is recomputed every clock without a handshake.
  always_ff @(posedge clk) begin
    source_sum     <= 18'(local_ip[31:16]) + 18'(local_ip[15:0]) + 18'h4500;
    dest_sum       <= 18'(host_ip[31:16])  + 18'(host_ip[15:0])  + 18'h8011;
    static_sum     <= 19'(source_sum) + 19'(dest_sum);
    ip_total       <= 16'(payload_length) + 16'd28;
    udp_length     <= 16'(payload_length) + 16'd8;
    full_sum       <= static_sum + 19'(ip_total);
    sum_folded     <= 17'(full_sum[15:0]) + 17'(full_sum[18:16]);
    checksum       <= ~(sum_folded[15:0] + 16'(sum_folded[16]));
    payload_end    <= payload_length + 11'(HEADER_BYTES);
    payload_last   <= payload_end - 1'b1;
    body_last      <= payload_end < 11'(MIN_BODY_BYTES) ? 11'(MIN_BODY_BYTES - 1) : payload_last;
    payload_before <= payload_last - 1'b1;
    body_before    <= body_last - 1'b1;
  end

  // ===========================================================================
  // Frame sequence
  // ===========================================================================
  // The start conditions are registered, one clock late, to keep the frame
  // start decision shallow.
  logic quanta_set;
  logic timer_zero;
  logic reply_waiting;
  logic reply_pending;
  logic pause_change;
  logic pause_refresh;

  assign quanta_set    = pause_quanta != '0;
  assign reply_pending = frames_sent != frames_committed;
  assign pause_change  = pause_request != pause_state;

  // A due refresh gives way to a waiting reply when the last frame was a
  // PAUSE. Quanta 1 and 2 run the timer out within one PAUSE frame, and the
  // replies would otherwise never leave.
  assign pause_refresh = pause_state && timer_zero && quanta_set && !(is_pause && reply_pending);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pause_due     <= 1'b0;
      reply_waiting <= 1'b0;
    end else begin
      pause_due     <= ready && enable && state == TX_IDLE && (pause_change || pause_refresh);
      reply_waiting <= ready && enable && state == TX_IDLE && reply_pending;
    end

  assign length_index = frames_sent[4:0];
  assign length_read  = state == TX_IDLE;

  // Every state ends on a flag set one clock ahead, from a compare of the
  // position against the value before the last one.
  logic state_last;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) state_last <= 1'b0;
    else          state_last <= (state == TX_PREAMBLE && position[2:0] == 3'd6)
                             || (state == TX_BODY     && position == body_before)
                             || (state == TX_FCS      && position[1:0] == 2'd2)
                             || (state == TX_GAP      && position[3:0] == 4'(GAP_BYTES - 2));

  // body zones, each flag true from its position to the end of the body
  logic past_fetch_start;
  logic past_header;
  logic before_payload_end;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      past_fetch_start   <= 1'b0;
      past_header        <= 1'b0;
      before_payload_end <= 1'b0;
    end else begin
      past_fetch_start   <= state == TX_BODY && !state_last
                         && (past_fetch_start || position[5:0] == 6'd37);
      past_header        <= state == TX_BODY && !state_last
                         && (past_header || position[5:0] == 6'(HEADER_BYTES - 2));
      before_payload_end <= state == TX_PREAMBLE
                         || (before_payload_end && position != payload_before);
    end

  // A payload word is read every fourth byte from position 39, decided one
  // clock ahead, and waits a clock in the block RAM output register before it
  // reaches word.
  logic fetch;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) fetch <= 1'b0;
    else          fetch <= past_fetch_start && !is_pause && position[1:0] == 2'd2
                        && words_left != '0;

  assign read_enable  = fetch;
  assign read_address = read_pointer[9:0];

  // pause timer at zero, kept one clock ahead of the count
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      timer_zero <= 1'b1;
    else if (state == TX_IDLE && pause_due)
      timer_zero <= !(pause_request && quanta_set);
    else
      timer_zero <= timer_zero || pause_timer == 21'd1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state          <= TX_IDLE;
      position       <= '0;
      is_pause       <= 1'b0;
      pause_value    <= '0;
      pause_state    <= 1'b0;
      pause_timer    <= '0;
      payload_length <= '0;
      words_left     <= '0;
      read_pointer   <= '0;
      frames_sent    <= '0;
      frame_done     <= 1'b0;
      pause_done     <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      pause_done <= 1'b0;
      if (!timer_zero) pause_timer <= pause_timer - 1'b1;

      if (state == TX_LOAD || state_last) position <= '0;
      else if (state != TX_IDLE)          position <= position + 1'b1;

      case (state)
        TX_IDLE:
          if (pause_due) begin
            is_pause    <= 1'b1;
            pause_state <= pause_request;
            pause_value <= pause_request ? pause_quanta : 16'h0000;
            pause_timer <= pause_request ? {pause_quanta, REFRESH_SHIFT'(0)} : '0;
            state       <= TX_LOAD;
          end else if (reply_waiting) begin
            is_pause    <= 1'b0;
            state       <= TX_LOAD;
          end

        // one clock for the side queue read, then the preamble covers the
        // checksum pipeline
        TX_LOAD: begin
          payload_length <= is_pause ? '0 : length_data;
          words_left     <= is_pause ? '0 : 9'((length_data + 11'd3) >> 2);
          state          <= TX_PREAMBLE;
        end

        TX_PREAMBLE:
          if (state_last) state <= TX_BODY;

        TX_BODY: begin
          if (fetch) begin
            read_pointer <= read_pointer + 1'b1;
            words_left   <= words_left - 1'b1;
          end
          if (state_last) state <= TX_FCS;
        end

        TX_FCS:
          if (state_last) begin
            state <= TX_GAP;
            if (is_pause) pause_done <= 1'b1;
            else begin
              frame_done  <= 1'b1;
              frames_sent <= frames_sent + 1'b1;
            end
          end

        TX_GAP:
          if (state_last) state <= TX_IDLE;

        default:
          state <= TX_IDLE;
      endcase
    end

  // ===========================================================================
  // Payload words
  // ===========================================================================
  // The transmit buffer is read through its block RAM output register, because
  // the array output alone takes about 5 ns from the clock.
  always_ff @(posedge clk)
    if (state == TX_BODY && position[1:0] == 2'd1) word <= read_data;

  // ===========================================================================
  // Byte selection
  // ===========================================================================
  // The 42 header bytes are loaded into a shift register at the end of the
  // preamble, when the checksum has settled, and leave one a clock.
  localparam int HEADER_BITS = 8 * HEADER_BYTES;

  logic [HEADER_BITS-1:0] header_shift;
  logic [HEADER_BITS-1:0] reply_header;
  logic [HEADER_BITS-1:0] pause_header;
  logic [7:0]             body_byte;
  logic [1:0]             word_lane;
  logic                   header_load;

  assign reply_header = {host_mac, local_mac, 16'h0800,
                         16'h4500, ip_total, 32'h0000_4000, 16'h4011, checksum,
                         local_ip, host_ip,
                         local_udp, host_udp, udp_length, 16'h0000};
  assign pause_header = {PAUSE_MAC, local_mac, 16'h8808, 16'h0001, pause_value,
                         192'h0};

  always_ff @(posedge clk) begin
    header_load <= state == TX_PREAMBLE && position[2:0] == 3'd6;
    if (header_load)            header_shift <= is_pause ? pause_header : reply_header;
    else if (state == TX_BODY)  header_shift <= header_shift << 8;
  end

  // payload byte 0 sits at position 42, in bits 31:24 of its word
  assign word_lane = position[1:0] ^ 2'd1;

  // byte source, one clock ahead
  logic from_header;
  logic from_payload;

  always_ff @(posedge clk) begin
    from_header  <= state == TX_PREAMBLE || (state == TX_BODY && !past_header);
    from_payload <= !is_pause && past_header && before_payload_end;
  end

  always_comb begin
    body_byte = 8'h00;
    if (from_header)       body_byte = header_shift[HEADER_BITS-1 -: 8];
    else if (from_payload) body_byte = word[{word_lane, 3'b000} +: 8];
  end

  // ===========================================================================
  // Output pipeline
  // ===========================================================================
  kind_e       stage_kind;
  logic [7:0]  stage_byte;
  logic [1:0]  stage_index;
  logic [31:0] crc;
  logic [31:0] crc_next;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_kind  <= KIND_IDLE;
      stage_byte  <= '0;
      stage_index <= '0;
    end else begin
      stage_index <= position[1:0];
      case (state)
        TX_PREAMBLE: begin
          stage_kind <= KIND_PREAMBLE;
          stage_byte <= state_last ? 8'hD5 : 8'h55;
        end
        TX_BODY: begin
          stage_kind <= KIND_DATA;
          stage_byte <= body_byte;
        end
        TX_FCS: begin
          stage_kind <= KIND_FCS;
          stage_byte <= '0;
        end
        default: begin
          stage_kind <= KIND_IDLE;
          stage_byte <= '0;
        end
      endcase
    end

  hy_port_crc32 crc_step (
    .crc_in  (crc),
    .data    (stage_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      crc       <= '1;
      tx_byte   <= '0;
      tx_enable <= 1'b0;
    end else begin
      case (stage_kind)
        KIND_PREAMBLE: begin
          crc       <= '1;
          tx_byte   <= stage_byte;
          tx_enable <= 1'b1;
        end
        KIND_DATA: begin
          crc       <= crc_next;
          tx_byte   <= stage_byte;
          tx_enable <= 1'b1;
        end
        KIND_FCS: begin
          tx_byte   <= ~crc[8*stage_index +: 8];
          tx_enable <= 1'b1;
        end
        default: begin
          tx_byte   <= '0;
          tx_enable <= 1'b0;
        end
      endcase
    end

endmodule
