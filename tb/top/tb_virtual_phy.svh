// -----------------------------------------------------------------------------
// tb_virtual_phy.svh : host port of a PHY model on a UDP socket
// -----------------------------------------------------------------------------

  bit  virtual_port;
  real virtual_poll_time;

  initial begin
    byte unsigned frame [tb_virtual_board_pkg::FRAME_BYTES];
    int           length;
    virtual_port      = tb_virtual_board_pkg::enabled();
    virtual_poll_time = 10.0 * tb_virtual_board_pkg::poll_clocks();
    if (virtual_port) forever begin
      #(virtual_poll_time);

      // A datagram is taken only when its whole frame fits, so the socket
      // holds the rest while a PAUSE or a stopped RXC keeps the queue full.
      length = 1;
      while (length > 0 && SYMBOL_DEPTH - symbol_level >= MAX_FRAME + 20) begin
        length = tb_virtual_board_pkg::vb_port_receive(PORT, frame);
        if (length > 0) begin
          push_symbol({3'b101, 8'h55});
          for (int index = 1; index < 7; index++) push_symbol({3'b001, 8'h55});
          push_symbol({3'b001, 8'hD5});
          for (int index = 0; index < length; index++) push_symbol({3'b001, frame[index]});
          for (int index = 0; index < 12; index++) push_symbol(11'h000);
          frames_sent++;
        end
      end
    end
  end

  task automatic virtual_transmit();
    byte unsigned frame [tb_virtual_board_pkg::FRAME_BYTES];
    for (int index = 8; index < reply_length && index - 8 < tb_virtual_board_pkg::FRAME_BYTES; index++)
      frame[index - 8] = reply[index];
    void'(tb_virtual_board_pkg::vb_port_transmit(PORT, frame, reply_length - 8));
  endtask
