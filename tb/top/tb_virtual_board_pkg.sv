// -----------------------------------------------------------------------------
// tb_virtual_board_pkg.sv : socket calls of the virtual board
// -----------------------------------------------------------------------------

package tb_virtual_board_pkg;

`ifdef VERILATOR
  localparam int FRAME_BYTES = 2048;

  import "DPI-C" function int  vb_bridge_open(input string path);
  import "DPI-C" function int  vb_bridge_poll(input int idle);
  import "DPI-C" function int  vb_bridge_take(output int word);
  import "DPI-C" function void vb_bridge_give(input int word);
  import "DPI-C" function void vb_bridge_flush();

  import "DPI-C" function int  vb_port_open(input int port, input string send_to,
                                            input string listen_on, input string local_end,
                                            input string host_end);
  import "DPI-C" function int  vb_port_receive(input int port, output byte unsigned frame [FRAME_BYTES]);
  import "DPI-C" function int  vb_port_transmit(input int port, input byte unsigned frame [FRAME_BYTES],
                                                input int length);

  import "DPI-C" function int  vb_stop_requested();
  import "DPI-C" function void vb_close(input string summary, input int testbench_errors,
                                        input longint sim_ns);

  function automatic bit enabled();
    return $test$plusargs("virtual_board") != 0;
  endfunction

  // Socket poll interval in bridge clocks
  function automatic int poll_clocks();
    int clocks;
    if (!$value$plusargs("vb_poll=%d", clocks) || clocks < 1) clocks = 10;
    return clocks;
  endfunction
`endif

endpackage
