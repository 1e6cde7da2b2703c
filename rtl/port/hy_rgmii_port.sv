// -----------------------------------------------------------------------------
// hy_rgmii_port.sv : RGMII port with receive and transmit buffers
// -----------------------------------------------------------------------------

module hy_rgmii_port
  import hythe_pkg::*;
#(
  parameter int PORT           = 0,
  parameter int RX_DELAY_STEPS = 79
) (
  input  logic         clk_rx,
  input  logic         clk_tx,
  input  logic         clk_tx90,
  input  logic         clk_core,
  input  logic         board_reset_n,
  input  logic         tx_reset_n,
  input  logic         tx_reset_request,
  input  logic         core_reset_n,

  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  output logic         rgmii_txc,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,

  input  port_config_t port_config,
  output port_status_t status,

  output logic         rx_valid,
  output rx_word_t     rx_word,
  input  logic         rx_ready,
  output logic         port_reset_request,

  output logic         tx_ready,
  output logic         tx_space,
  input  logic         tx_write,
  input  logic [31:0]  tx_data,
  input  logic         tx_header_write,
  input  logic [1:0]   tx_header_index,
  input  logic [31:0]  tx_header_data,
  input  logic         tx_commit,
  input  logic [10:0]  tx_length,

  output trace_event_t trace_drop
);

  // ===========================================================================
  // Receive pins
  // ===========================================================================
  logic [4:0] rx_pad;
  logic [4:0] rx_delayed;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pad = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar b = 0; b < 5; b++) begin : rx_pin
    hy_io_delay #(.STEPS(RX_DELAY_STEPS)) delay (
      .pad     (rx_pad[b]),
      .delayed (rx_delayed[b])
    );

    hy_io_iddr capture (
      .clk    (clk_rx),
      .pad    (rx_delayed[b]),
      .q_rise (rx_rise[b]),
      .q_fall (rx_fall[b])
    );
  end

  // ===========================================================================
  // Receive clock watchdog
  // ===========================================================================
  // The divider sees only the board reset, because the port reset that the
  // watchdog releases would otherwise stop the toggle it waits for.
  logic [4:0] rx_divider;
  logic       rx_toggle_core;
  logic       rx_toggle_last;
  logic [6:0] quiet_count;
  logic [8:0] alive_count;
  logic       rx_lost;
  logic       rx_alive;

  always_ff @(posedge clk_rx or negedge board_reset_n)
    if (!board_reset_n) rx_divider <= '0;
    else                rx_divider <= rx_divider + 1'b1;

  hy_sync2 toggle_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .clear   (1'b0),
    .in      (rx_divider[4]),
    .out     (rx_toggle_core)
  );

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      rx_toggle_last <= 1'b0;
      quiet_count    <= 7'd64;
      alive_count    <= '0;
    end else begin
      rx_toggle_last <= rx_toggle_core;
      if (rx_toggle_core != rx_toggle_last) quiet_count <= '0;
      else if (quiet_count != 7'd64)        quiet_count <= quiet_count + 1'b1;
      if (rx_lost)                          alive_count <= '0;
      else if (alive_count != 9'd256)       alive_count <= alive_count + 1'b1;
    end

  assign rx_lost  = quiet_count == 7'd64;
  assign rx_alive = alive_count == 9'd256;

  // ===========================================================================
  // Port reset sequence
  // ===========================================================================
  typedef enum logic [1:0] {
    PORT_RUN,
    PORT_DRAIN,
    PORT_HOLD
  } port_state_e;

  port_state_e port_state;
  logic [3:0]  settle_count;
  logic        mac_run;
  logic        mac_stopped;
  logic        mac_run_seen;
  logic        buffer_run;
  logic        reader_drained;
  logic        reader_active;
  logic        trace_request;
  logic        trace_release;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      port_state    <= PORT_HOLD;
      settle_count  <= '0;
      mac_run       <= 1'b0;
      mac_stopped   <= 1'b1;
      buffer_run    <= 1'b0;
      trace_request <= 1'b0;
      trace_release <= 1'b0;
    end else begin
      trace_request <= 1'b0;
      trace_release <= 1'b0;
      if (settle_count != 4'hF) settle_count <= settle_count + 1'b1;

      case (port_state)
        PORT_RUN:
          if (rx_lost || port_config.reset) begin
            port_state    <= PORT_DRAIN;
            mac_run       <= 1'b0;
            settle_count  <= '0;
            trace_request <= 1'b1;
          end

        // The MAC reset waits until the stop has been seen in clk_rx, or the
        // clock is lost and no edge can take a commit. The drain is judged
        // once the last commit has crossed.
        PORT_DRAIN: begin
          if (!mac_run_seen || rx_lost) mac_stopped <= 1'b1;
          if (settle_count == 4'hF && mac_stopped && (reader_drained || !reader_active)) begin
            port_state   <= PORT_HOLD;
            buffer_run   <= 1'b0;
            settle_count <= '0;
          end
        end

        PORT_HOLD:
          if (settle_count == 4'hF && rx_alive && !port_config.reset) begin
            port_state    <= PORT_RUN;
            mac_run       <= 1'b1;
            mac_stopped   <= 1'b0;
            buffer_run    <= 1'b1;
            trace_release <= 1'b1;
          end

        default:
          port_state <= PORT_HOLD;
      endcase
    end

  assign port_reset_request = port_state != PORT_RUN;

  // ===========================================================================
  // Receive domain resets
  // ===========================================================================
  logic rx_mac_reset_n;
  logic rx_buffer_reset_n;
  logic rx_buffer_ready_core;
  logic rx_run;

  hy_reset_sync rx_mac_reset (
    .clk         (clk_rx),
    .reset_in_n  (board_reset_n & !mac_stopped),
    .reset_out_n (rx_mac_reset_n)
  );

  hy_reset_sync rx_buffer_reset (
    .clk         (clk_rx),
    .reset_in_n  (board_reset_n & buffer_run),
    .reset_out_n (rx_buffer_reset_n)
  );

  hy_sync2 rx_buffer_ready_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .clear   (1'b0),
    .in      (rx_buffer_reset_n),
    .out     (rx_buffer_ready_core)
  );

  // stop of the MAC, taken in clk_rx and returned
  hy_sync2 rx_run_sync (
    .clk     (clk_rx),
    .reset_n (rx_buffer_reset_n),
    .clear   (1'b0),
    .in      (mac_run),
    .out     (rx_run)
  );

  hy_sync2 rx_run_seen_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .clear   (1'b0),
    .in      (rx_run),
    .out     (mac_run_seen)
  );

  assign reader_active = buffer_run && rx_buffer_ready_core;

  // ===========================================================================
  // Configuration into the line clocks
  // ===========================================================================
  logic rx_enable;
  logic tx_enable_sync;

  hy_sync2 rx_enable_sync (
    .clk     (clk_rx),
    .reset_n (rx_mac_reset_n),
    .clear   (1'b0),
    .in      (port_config.enable),
    .out     (rx_enable)
  );

  // ===========================================================================
  // Receive MAC
  // ===========================================================================
  logic        rx_write_enable;
  logic [9:0]  rx_write_address;
  logic [63:0] rx_write_data;
  logic        rx_length_write;
  logic [5:0]  rx_length_write_index;
  logic [10:0] rx_length_write_data;
  logic [6:0]  rx_frames_written;
  logic [10:0] rx_read_pointer_line;
  logic [6:0]  rx_frames_read_line;
  logic [3:0]  rx_drop_event;
  logic        rx_pause_request;
  logic [10:0] rx_fill_peak_line;

  hy_port_rx_mac rx_mac (
    .clk             (clk_rx),
    .mac_reset_n     (rx_mac_reset_n),
    .buffer_reset_n  (rx_buffer_reset_n),
    .enable          (rx_enable),
    .run             (rx_run),
    .local_mac       (port_config.local_mac),
    .local_ip        (port_config.local_ip),
    .local_udp       (port_config.local_udp),
    .rx_byte         ({rx_fall[3:0], rx_rise[3:0]}),
    .rx_dv           (rx_rise[4]),
    .rx_er           (rx_rise[4] ^ rx_fall[4]),
    .write_enable    (rx_write_enable),
    .write_address   (rx_write_address),
    .write_data      (rx_write_data),
    .length_write    (rx_length_write),
    .length_index    (rx_length_write_index),
    .length_data     (rx_length_write_data),
    .frames_written  (rx_frames_written),
    .read_pointer    (rx_read_pointer_line),
    .frames_read     (rx_frames_read_line),
    .drop_event      (rx_drop_event),
    .pause_request   (rx_pause_request),
    .fill_peak       (rx_fill_peak_line)
  );

  // ===========================================================================
  // Receive buffer and length queue
  // ===========================================================================
  logic        rx_read_enable;
  logic [9:0]  rx_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] rx_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  rx_length_read_index;
  logic        rx_length_read;
  logic [10:0] rx_length_read_data;

  hy_sram_2clk #(.WIDTH(72), .DEPTH(1024)) rx_buffer (
    .write_clk     (clk_rx),
    .write_enable  (rx_write_enable),
    .write_address (rx_write_address),
    .write_data    ({8'h00, rx_write_data}),
    .read_clk      (clk_core),
    .read_enable   (rx_read_enable),
    .read_address  (rx_read_address),
    .read_data     (rx_read_data)
  );

  hy_sram_2clk #(.WIDTH(11), .DEPTH(64)) rx_length_queue (
    .write_clk     (clk_rx),
    .write_enable  (rx_length_write),
    .write_address (rx_length_write_index),
    .write_data    (rx_length_write_data),
    .read_clk      (clk_core),
    .read_enable   (rx_length_read),
    .read_address  (rx_length_read_index),
    .read_data     (rx_length_read_data)
  );

  // ===========================================================================
  // Receive crossings
  // ===========================================================================
  logic [6:0]  rx_frames_committed_core;
  logic [10:0] rx_read_pointer_core;
  logic [6:0]  rx_frames_read_core;
  logic [10:0] rx_fill_peak_core;

  hy_port_gray_cross #(.WIDTH(7)) rx_commit_cross (
    .source_clk     (clk_rx),
    .source_reset_n (rx_buffer_reset_n),
    .source_clear   (1'b0),
    .source_value   (rx_frames_written),
    .dest_clk       (clk_core),
    .dest_reset_n   (core_reset_n),
    .dest_clear     (1'b0),
    .dest_value     (rx_frames_committed_core)
  );

  hy_port_gray_cross #(.WIDTH(11), .DECODE_REG(1'b1)) rx_pointer_cross (
    .source_clk     (clk_core),
    .source_reset_n (core_reset_n),
    .source_clear   (!reader_active),
    .source_value   (rx_read_pointer_core),
    .dest_clk       (clk_rx),
    .dest_reset_n   (rx_buffer_reset_n),
    .dest_clear     (1'b0),
    .dest_value     (rx_read_pointer_line)
  );

  hy_port_gray_cross #(.WIDTH(7), .DECODE_REG(1'b1)) rx_frames_read_cross (
    .source_clk     (clk_core),
    .source_reset_n (core_reset_n),
    .source_clear   (!reader_active),
    .source_value   (rx_frames_read_core),
    .dest_clk       (clk_rx),
    .dest_reset_n   (rx_buffer_reset_n),
    .dest_clear     (1'b0),
    .dest_value     (rx_frames_read_line)
  );

  hy_port_gray_cross #(.WIDTH(11)) rx_peak_cross (
    .source_clk     (clk_rx),
    .source_reset_n (rx_buffer_reset_n),
    .source_clear   (1'b0),
    .source_value   (rx_fill_peak_line),
    .dest_clk       (clk_core),
    .dest_reset_n   (core_reset_n),
    .dest_clear     (1'b0),
    .dest_value     (rx_fill_peak_core)
  );

  // ===========================================================================
  // Receive stream
  // ===========================================================================
  hy_port_rx_reader rx_reader (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .active           (reader_active),
    .frames_committed (rx_frames_committed_core),
    .length_index     (rx_length_read_index),
    .length_read      (rx_length_read),
    .length_data      (rx_length_read_data),
    .read_enable      (rx_read_enable),
    .read_address     (rx_read_address),
    .read_data        (rx_read_data[63:0]),
    .read_pointer     (rx_read_pointer_core),
    .frames_read      (rx_frames_read_core),
    .rx_valid         (rx_valid),
    .rx_word          (rx_word),
    .rx_ready         (rx_ready),
    .drained          (reader_drained)
  );

  // ===========================================================================
  // Transmit buffer resets
  // ===========================================================================
  // The line side is reset by both domain resets. The core side keeps the
  // core reset as its only asynchronous reset and is cleared at clk_core
  // edges instead, from tx_reset_request at once and from a line reset of
  // any other source once it has been seen, because an asynchronous clear
  // would reach the sequencer through tx_ready untimed. The copy of the line
  // reset is trusted again three clocks after the request ends, by when it
  // shows the reset that the request caused. The line side waits for the
  // core side in turn.
  logic       tx_union_n;
  logic       tx_line_reset_n;
  logic       tx_line_up_core;
  logic [2:0] tx_request_history;
  logic       tx_core_up;
  logic       tx_core_clear;
  logic       tx_core_seen_line;
  logic       tx_line_ready;
  logic       tx_core_ready;

  assign tx_union_n = tx_reset_n & core_reset_n;

  hy_reset_sync tx_line_reset (
    .clk         (clk_tx),
    .reset_in_n  (tx_union_n),
    .reset_out_n (tx_line_reset_n)
  );

  hy_sync2 tx_line_up_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .clear   (1'b0),
    .in      (tx_line_reset_n),
    .out     (tx_line_up_core)
  );

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      tx_request_history <= '0;
      tx_core_up         <= 1'b0;
    end else begin
      tx_request_history <= {tx_request_history[1:0], tx_reset_request};
      tx_core_up         <= !tx_reset_request && tx_request_history == '0 && tx_line_up_core;
    end

  assign tx_core_clear = tx_reset_request || !tx_core_up;

  hy_sync2 tx_core_seen_sync (
    .clk     (clk_tx),
    .reset_n (tx_line_reset_n),
    .clear   (1'b0),
    .in      (tx_core_up),
    .out     (tx_core_seen_line)
  );

  assign tx_line_ready = tx_core_seen_line;
  assign tx_core_ready = tx_core_up;
  assign tx_ready      = tx_core_ready;

  // ===========================================================================
  // Transmit write side
  // ===========================================================================
  logic        tx_write_enable;
  logic [9:0]  tx_write_address;
  logic [35:0] tx_write_data;
  logic        tx_length_write;
  logic [4:0]  tx_length_write_index;
  logic [10:0] tx_length_write_data;
  logic [5:0]  tx_frames_committed_core;
  logic [10:0] tx_read_pointer_core;
  logic [5:0]  tx_frames_sent_core;
  logic [10:0] tx_fill_peak;

  hy_port_tx_writer tx_writer (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .clear            (tx_core_clear),
    .ready            (tx_core_ready),
    .tx_write         (tx_write),
    .tx_data          (tx_data),
    .tx_header_write  (tx_header_write),
    .tx_header_index  (tx_header_index),
    .tx_header_data   (tx_header_data),
    .tx_commit        (tx_commit),
    .tx_length        (tx_length),
    .tx_space         (tx_space),
    .write_enable     (tx_write_enable),
    .write_address    (tx_write_address),
    .write_data       (tx_write_data),
    .length_write     (tx_length_write),
    .length_index     (tx_length_write_index),
    .length_data      (tx_length_write_data),
    .frames_committed (tx_frames_committed_core),
    .read_pointer     (tx_read_pointer_core),
    .frames_sent      (tx_frames_sent_core),
    .fill_peak        (tx_fill_peak)
  );

  // ===========================================================================
  // Transmit buffer and length queue
  // ===========================================================================
  logic        tx_read_enable;
  logic [9:0]  tx_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] tx_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  tx_length_read_index;
  logic        tx_length_read;
  logic [10:0] tx_length_read_data;

  hy_sram_2clk #(.WIDTH(36), .DEPTH(1024), .OUTPUT_REG(1'b1)) tx_buffer (
    .write_clk     (clk_core),
    .write_enable  (tx_write_enable),
    .write_address (tx_write_address),
    .write_data    (tx_write_data),
    .read_clk      (clk_tx),
    .read_enable   (tx_read_enable),
    .read_address  (tx_read_address),
    .read_data     (tx_read_data)
  );

  hy_sram_2clk #(.WIDTH(11), .DEPTH(32)) tx_length_queue (
    .write_clk     (clk_core),
    .write_enable  (tx_length_write),
    .write_address (tx_length_write_index),
    .write_data    (tx_length_write_data),
    .read_clk      (clk_tx),
    .read_enable   (tx_length_read),
    .read_address  (tx_length_read_index),
    .read_data     (tx_length_read_data)
  );

  // ===========================================================================
  // Transmit crossings
  // ===========================================================================
  logic [5:0]  tx_frames_committed_line;
  logic [10:0] tx_read_pointer_line;
  logic [5:0]  tx_frames_sent_line;
  logic        tx_pause_request;

  hy_port_gray_cross #(.WIDTH(6)) tx_commit_cross (
    .source_clk     (clk_core),
    .source_reset_n (core_reset_n),
    .source_clear   (tx_core_clear),
    .source_value   (tx_frames_committed_core),
    .dest_clk       (clk_tx),
    .dest_reset_n   (tx_line_reset_n),
    .dest_clear     (1'b0),
    .dest_value     (tx_frames_committed_line)
  );

  hy_port_gray_cross #(.WIDTH(11)) tx_pointer_cross (
    .source_clk     (clk_tx),
    .source_reset_n (tx_line_reset_n),
    .source_clear   (1'b0),
    .source_value   (tx_read_pointer_line),
    .dest_clk       (clk_core),
    .dest_reset_n   (core_reset_n),
    .dest_clear     (tx_core_clear),
    .dest_value     (tx_read_pointer_core)
  );

  hy_port_gray_cross #(.WIDTH(6)) tx_frames_sent_cross (
    .source_clk     (clk_tx),
    .source_reset_n (tx_line_reset_n),
    .source_clear   (1'b0),
    .source_value   (tx_frames_sent_line),
    .dest_clk       (clk_core),
    .dest_reset_n   (core_reset_n),
    .dest_clear     (tx_core_clear),
    .dest_value     (tx_frames_sent_core)
  );

  hy_sync2 tx_pause_sync (
    .clk     (clk_tx),
    .reset_n (tx_line_reset_n),
    .clear   (1'b0),
    .in      (rx_pause_request),
    .out     (tx_pause_request)
  );

  hy_sync2 tx_enable_cross (
    .clk     (clk_tx),
    .reset_n (tx_line_reset_n),
    .clear   (1'b0),
    .in      (port_config.enable),
    .out     (tx_enable_sync)
  );

  // ===========================================================================
  // Transmit MAC and pins
  // ===========================================================================
  logic [7:0] tx_byte;
  logic       tx_byte_enable;
  logic       tx_frame_done;
  logic       tx_pause_done;

  hy_port_tx_mac tx_mac (
    .clk              (clk_tx),
    .reset_n          (tx_line_reset_n),
    .ready            (tx_line_ready),
    .enable           (tx_enable_sync),
    .local_mac        (port_config.local_mac),
    .local_ip         (port_config.local_ip),
    .local_udp        (port_config.local_udp),
    .host_mac         (port_config.host_mac),
    .host_ip          (port_config.host_ip),
    .host_udp         (port_config.host_udp),
    .pause_quanta     (port_config.pause_quanta),
    .pause_request    (tx_pause_request),
    .frames_committed (tx_frames_committed_line),
    .length_index     (tx_length_read_index),
    .length_read      (tx_length_read),
    .length_data      (tx_length_read_data),
    .read_enable      (tx_read_enable),
    .read_address     (tx_read_address),
    .read_data        (tx_read_data[31:0]),
    .read_pointer     (tx_read_pointer_line),
    .frames_sent      (tx_frames_sent_line),
    .tx_byte          (tx_byte),
    .tx_enable        (tx_byte_enable),
    .frame_done       (tx_frame_done),
    .pause_done       (tx_pause_done)
  );

  for (genvar b = 0; b < 4; b++) begin : tx_pin
    hy_io_oddr drive (
      .clk    (clk_tx),
      .d_rise (tx_byte[b]),
      .d_fall (tx_byte[b + 4]),
      .pad    (rgmii_txd[b])
    );
  end

  hy_io_oddr tx_ctl_drive (
    .clk    (clk_tx),
    .d_rise (tx_byte_enable),
    .d_fall (tx_byte_enable),
    .pad    (rgmii_tx_ctl)
  );

  hy_io_oddr tx_clock_drive (
    .clk    (clk_tx90),
    .d_rise (1'b1),
    .d_fall (1'b0),
    .pad    (rgmii_txc)
  );

  // ===========================================================================
  // Events into clk_core
  // ===========================================================================
  // receive events: CRC, filter, overflow, short or bad magic
  logic [3:0] rx_event_core;
  logic [1:0] tx_event_core;
  logic       drop_enable;

  assign drop_enable = reader_active && !trace_request && !trace_release;

  hy_port_event_cross #(.EVENTS(4), .WIDTH(4)) rx_events (
    .source_clk     (clk_rx),
    .source_reset_n (rx_buffer_reset_n),
    .source_event   (rx_drop_event),
    .dest_clk       (clk_core),
    .dest_reset_n   (core_reset_n),
    .dest_clear     (1'b0),
    .dest_enable    (drop_enable),
    .dest_event     (rx_event_core)
  );

  hy_port_event_cross #(.EVENTS(2), .WIDTH(4)) tx_events (
    .source_clk     (clk_tx),
    .source_reset_n (tx_line_reset_n),
    .source_event   ({tx_pause_done, tx_frame_done}),
    .dest_clk       (clk_core),
    .dest_reset_n   (core_reset_n),
    .dest_clear     (tx_core_clear),
    .dest_enable    (1'b1),
    .dest_event     (tx_event_core)
  );

  // ===========================================================================
  // Status counters
  // ===========================================================================
  logic [6:0]  committed_seen;
  logic [31:0] frames_committed;
  logic [31:0] frames_crc_error;
  logic [31:0] frames_filtered;
  logic [31:0] frames_overflow;
  logic [31:0] frames_sent;
  logic [31:0] pause_sent;
  logic [10:0] rx_fifo_peak;
  logic [10:0] tx_fifo_peak;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      committed_seen   <= '0;
      frames_committed <= '0;
      frames_crc_error <= '0;
      frames_filtered  <= '0;
      frames_overflow  <= '0;
      frames_sent      <= '0;
      pause_sent       <= '0;
      rx_fifo_peak     <= '0;
      tx_fifo_peak     <= '0;
    end else begin
      committed_seen <= rx_frames_committed_core;
      if (reader_active)
        frames_committed <= frames_committed + 32'(7'(rx_frames_committed_core - committed_seen));
      if (rx_event_core[0])                     frames_crc_error <= frames_crc_error + 1'b1;
      if (rx_event_core[1] || rx_event_core[3]) frames_filtered  <= frames_filtered + 1'b1;
      if (rx_event_core[2])                     frames_overflow  <= frames_overflow + 1'b1;
      if (tx_event_core[0])                     frames_sent      <= frames_sent + 1'b1;
      if (tx_event_core[1])                     pause_sent       <= pause_sent + 1'b1;
      if (reader_active && rx_fill_peak_core > rx_fifo_peak) rx_fifo_peak <= rx_fill_peak_core;
      if (tx_fill_peak > tx_fifo_peak)                       tx_fifo_peak <= tx_fill_peak;
    end

  assign status.frames_committed = frames_committed;
  assign status.frames_crc_error = frames_crc_error;
  assign status.frames_filtered  = frames_filtered;
  assign status.frames_overflow  = frames_overflow;
  assign status.frames_sent      = frames_sent;
  assign status.pause_sent       = pause_sent;
  assign status.rx_fifo_peak     = rx_fifo_peak;
  assign status.tx_fifo_peak     = tx_fifo_peak;
  assign status.rx_clock_alive   = rx_alive;
  assign status.rx_in_reset    = port_reset_request;

  // ===========================================================================
  // Trace
  // ===========================================================================
  logic [2:0] drop_reason;

  always_comb begin
    drop_reason = 3'd0;
    for (int e = 3; e >= 0; e--)
      if (rx_event_core[e]) drop_reason = 3'(e);
  end

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) trace_drop <= '0;
    else begin
      trace_drop <= '0;
      if (trace_request || trace_release) begin
        trace_drop.valid   <= 1'b1;
        trace_drop.kind    <= TRACE_ERROR;
        trace_drop.payload <= {4'h4, 1'(PORT), trace_request, 26'h0};
      end else if (rx_event_core != '0) begin
        trace_drop.valid   <= 1'b1;
        trace_drop.kind    <= TRACE_ERROR;
        trace_drop.payload <= {4'h3, 1'(PORT), drop_reason, 24'h0};
      end
    end

  // ===========================================================================
  // Checks
  // ===========================================================================
`ifndef SYNTHESIS
  localparam int STATIC_BITS = $bits(port_config_t) - 2;

  logic [STATIC_BITS-1:0] static_last;
  logic                   enable_last;

  initial enable_last = 1'b0;

  // Every field but enable and reset must hold while the port is enabled.
  always @(posedge clk_core) begin
    if (core_reset_n && enable_last)
      assert (port_config[STATIC_BITS:1] == static_last)
        else $error("%m: port configuration changed while enable was set");
    static_last <= port_config[STATIC_BITS:1];
    enable_last <= core_reset_n && port_config.enable;
  end
`endif

endmodule
