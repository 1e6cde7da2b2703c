// -----------------------------------------------------------------------------
// tb_virtual_board.svh : run-time mode for the host software
// -----------------------------------------------------------------------------

`ifdef VERILATOR
  bit virtual_board;

  initial virtual_board = tb_virtual_board_pkg::enabled();

  // Opens every socket once the board reset has ended, serves the host until
  // a stop signal arrives and then writes virtual_board.json.
  task automatic virtual_board_serve();
    string bridge_path;
    string send_to, listen_on, local_end, host_end;

    if (!$value$plusargs("vb_bridge=%s", bridge_path)) begin
      $display("ERROR tb: +virtual_board without +vb_bridge");
      $fatal(1);
    end
    if (tb_virtual_board_pkg::vb_bridge_open(bridge_path) != 0) $fatal(1);

    for (int p = 0; p < 2; p++) begin
      if (!$value$plusargs($sformatf("vb_send%0d=%%s", p), send_to) ||
          !$value$plusargs($sformatf("vb_listen%0d=%%s", p), listen_on) ||
          !$value$plusargs($sformatf("vb_local%0d=%%s", p), local_end) ||
          !$value$plusargs($sformatf("vb_host%0d=%%s", p), host_end)) begin
        $display("ERROR tb: +virtual_board without the addresses of port %0d", p);
        $fatal(1);
      end
      if (tb_virtual_board_pkg::vb_port_open(p, send_to, listen_on, local_end, host_end) != 0)
        $fatal(1);
    end

    $display("virtual board: sockets open at %t", $realtime);
    $fflush();

    while (tb_virtual_board_pkg::vb_stop_requested() == 0) #10000.0;

    tb_virtual_board_pkg::vb_close({dump_name, "/virtual_board.json"}, total_errors(),
                                   longint'($realtime));
    $display("virtual board: stopped at %t with %0d testbench errors", $realtime, total_errors());
    $fclose(trace_file);
    $finish;
  endtask
`else
  localparam bit virtual_board = 1'b0;

  task automatic virtual_board_serve();
  endtask
`endif
