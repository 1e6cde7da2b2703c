// -----------------------------------------------------------------------------
// tb_virtual_bridge.svh : host side of the bridge model on a socket
// -----------------------------------------------------------------------------

  localparam int IDLE_CLOCKS = 2000;

  bit virtual_host;
  int virtual_poll_clocks;
  int virtual_poll_count;
  int virtual_idle_count;

  initial begin
    virtual_host        = tb_virtual_board_pkg::enabled();
    virtual_poll_clocks = tb_virtual_board_pkg::poll_clocks();
    virtual_poll_count  = 0;
    virtual_idle_count  = IDLE_CLOCKS;
  end

  task automatic virtual_exchange();
    int word;

    // socket to the host queue
    while (command_level < DEPTH - 1 && tb_virtual_board_pkg::vb_bridge_take(word) != 0) begin
      command_queue[command_tail] = word;
      command_tail  = (command_tail + 1) % DEPTH;
      command_level = command_level + 1;
    end

    // response queue to the socket, sent once a burst ends
    if (response_level > 0) virtual_idle_count = 0;
    else if (virtual_idle_count < IDLE_CLOCKS) virtual_idle_count++;
    while (response_level > 0) begin
      tb_virtual_board_pkg::vb_bridge_give(response_queue[response_head]);
      response_head  = (response_head + 1) % DEPTH;
      response_level = response_level - 1;
    end
    if (virtual_idle_count == 1) tb_virtual_board_pkg::vb_bridge_flush();

    // A new client is taken only after IDLE_CLOCKS without a response and
    // with no command waiting, which ends whatever an earlier client left.
    virtual_poll_count++;
    if (virtual_poll_count >= virtual_poll_clocks) begin
      virtual_poll_count = 0;
      void'(tb_virtual_board_pkg::vb_bridge_poll(int'(virtual_idle_count >= IDLE_CLOCKS &&
                                                      command_level == 0)));
    end
  endtask
