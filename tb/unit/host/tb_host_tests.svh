// -----------------------------------------------------------------------------
// tb_host_tests.svh : directed and random tests of hy_host
// -----------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [3:0]  status;
    int          sent;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // =========================================================================
    // Power-up
    // =========================================================================
    #200;
    core_reset_raw_n = 1'b1;
    sram_reset_raw_n = 1'b1;
    usb_reset_raw_n  = 1'b1;
    repeat (20) @(posedge clk_core);

    // =========================================================================
    // Global registers
    // =========================================================================
    expect_read(16'h000, 32'h48595448);
    expect_read(16'h001, 32'h00010302);
    expect_read(16'h002, 32'h00000001);
    expect_read(16'h003, 32'h00000000);
    expect_read(16'h004, 32'h00000067);
    expect_read(16'h005, 32'd1234);
    expect_read(16'h006, 32'h6666_0006);
    expect_read(16'h007, 32'h1111_0001);
    expect_read(16'h008, 32'h2222_0002);
    expect_read(16'h009, 32'h3333_0003);
    expect_read(16'h00A, 32'h4444_0004);
    expect_read(16'h00B, 32'h5555_0005);
    expect_read(16'h00C, 32'h00000000);
    expect_read(16'h080, 32'h003F1010);
    expect_read(16'h081, 32'h00000001);
    expect_read(16'h082, 32'h00000000);

    // read-only registers ignore writes
    write_ok(16'h000, 32'h0);
    expect_read(16'h000, 32'h48595448);
    write_ok(16'h005, 32'h0);
    expect_read(16'h005, 32'd1234);

    // read-write registers
    write_ok(16'h080, 32'hFFFF_FFFF);
    expect_read(16'h080, 32'h003F1F1F);
    write_ok(16'h080, 32'hFFC0_E0E0);
    expect_read(16'h080, 32'h0000_0000);
    write_ok(16'h080, 32'h0015_0A03);
    expect_read(16'h080, 32'h0015_0A03);
    write_ok(16'h080, 32'h003F_1F1F);
    write_ok(16'h003, 32'h0000000F);
    expect_read(16'h003, 32'h0000000C);
    check("domain_reset output", 32'({domain_reset.tx, domain_reset.sram}), 32'b11);
    write_ok(16'h003, 32'h0000_0000);
    check("domain_reset output", 32'({domain_reset.tx, domain_reset.sram}), 32'b00);

    // INJECT arm clears on the taken pulse
    write_ok(16'h00C, 32'h0000_A5A5);
    expect_read(16'h00C, 32'h0000_A5A5);
    check("inject output", 32'(inject), 32'({1'b1, 7'h52, 7'h25, 1'b1}));
    @(posedge clk_core) inject_taken <= 1'b1;
    @(posedge clk_core) inject_taken <= 1'b0;
    expect_read(16'h00C, 32'h0000_A5A4);

    // cycle count advances
    begin
      logic [31:0] first;
      register_read(16'h00D, first, status);
      repeat (100) @(posedge clk_core);
      register_read(16'h00D, data, status);
      if (data - first < 100) begin
        $display("ERROR CYCLE_COUNT moved by %0d in 100 core clocks", data - first);
        errors++;
      end
    end

    // unmapped addresses and unknown opcodes
    register_read(16'h00E, data, status);
    check("status of unmapped 00E", 32'(status), 32'd2);
    register_read(16'h085, data, status);
    check("status of unmapped 085", 32'(status), 32'd2);
    register_read(16'h04B, data, status);
    check("status of unmapped 04B", 32'(status), 32'd2);
    register_write(16'h1000, 32'h0, status);
    check("status of unmapped write", 32'(status), 32'd2);
    bridge.send({4'h9, 12'h0, 16'h1234});
    receive(data);
    check("unknown opcode header", data, 32'h9300_1234);

    // =========================================================================
    // Port registers
    // =========================================================================
    for (int p = 0; p < 2; p++) begin
      logic [15:0] base;
      base = 16'h040 + 16'(p * 32);
      expect_read(base + 16'h00, 32'h0000_0001);
      expect_read(base + 16'h01, 32'h0000_0248);
      expect_read(base + 16'h02, 32'h5954_4800 + p);
      expect_read(base + 16'h03, 32'h0A00_0002 + (p << 8));
      expect_read(base + 16'h04, 32'h0000_4854);
      expect_read(base + 16'h05, 32'h0000_0248);
      expect_read(base + 16'h06, 32'h5954_4880 + p);
      expect_read(base + 16'h07, 32'h0A00_0001 + (p << 8));
      expect_read(base + 16'h08, 32'h0000_4854);
      expect_read(base + 16'h09, 32'h0000_FFFF);
      expect_read(base + 16'h0A, 32'h0000_0008 | (p << 4));
      expect_read(base + 16'h10, 32'h0100_0000 + p);
      expect_read(base + 16'h11, 32'h0200_0000 + p);
      expect_read(base + 16'h12, 32'h0300_0000 + p);
      expect_read(base + 16'h13, 32'h0400_0000 + p);
      expect_read(base + 16'h14, 32'h0500_0000 + p);
      expect_read(base + 16'h15, 32'h0600_0000 + p);
      expect_read(base + 16'h16, {5'h0, 11'h456 + 11'(p), 5'h0, 11'h123 + 11'(p)});
      expect_read(base + 16'h17, 32'h7000_0007 + (p << 24));
      expect_read(base + 16'h18, 32'h8000_0008 + (p << 24));

      // configuration is held while the port is enabled
      write_ok(base + 16'h03, 32'hC0A8_0001);
      expect_read(base + 16'h03, 32'h0A00_0002 + (p << 8));
      write_ok(base + 16'h00, 32'h0000_0002);
      check("port reset output", 32'(port_config[p].reset), 32'd1);
      check("port enable output", 32'(port_config[p].enable), 32'd0);
      write_ok(base + 16'h03, 32'hC0A8_0001 + p);
      write_ok(base + 16'h01, 32'hFFFF_1234);
      write_ok(base + 16'h09, 32'h0001_0040);
      expect_read(base + 16'h03, 32'hC0A8_0001 + p);
      expect_read(base + 16'h01, 32'h0000_1234);
      expect_read(base + 16'h09, 32'h0000_0040);
      check("port local_ip output", port_config[p].local_ip, 32'hC0A8_0001 + p);
      check("port mac output", port_config[p].local_mac[47:16], 32'h1234_5954);
      write_ok(base + 16'h00, 32'h0000_0001);

      // MDIO control, input bit read only
      write_ok(base + 16'h0A, 32'h0000_0017);
      expect_read(base + 16'h0A, 32'h0000_0007 | (p << 4));
      check("mdio output", 32'({mdio_control[p].mdc, mdio_control[p].mdio_out,
                                mdio_control[p].mdio_drive, mdio_control[p].phy_reset_n}),
            32'b1110);
    end

    // =========================================================================
    // Core domain in reset
    // =========================================================================
    write_ok(16'h080, 32'h003F_001F);
    core_reset_start();
    repeat (10) @(posedge clk_usb);
    register_read(16'h000, data, status);
    check("status while core in reset", 32'(status), 32'd1);
    register_write(16'h002, 32'h0, status);
    check("write status while core in reset", 32'(status), 32'd1);

    // An access in the first clock after the reset ends.
    @(posedge clk_core) core_reset_raw_n = 1'b1;
    expect_read(16'h000, 32'h48595448);
    expect_read(16'h080, 32'h003F_1010);
    write_ok(16'h080, 32'h003F_001F);

    // A request in flight when the core is reset.
    bridge.send({4'h1, 12'h0, 16'h0001});
    wait (dut.register_cross.pending);
    core_reset_start();
    receive(data);
    check("in-flight header", data, 32'h1100_0001);
    receive(data);
    repeat (4) @(posedge clk_core);
    core_reset_raw_n = 1'b1;
    expect_read(16'h001, 32'h00010302);
    write_ok(16'h080, 32'h003F_001F);

    drain_trace();
    decode_trace("power-up and register phase");

    // =========================================================================
    // Trace capture with bursts and readout
    // =========================================================================
    trace_percent = '{50, 400, 40, 20, 10, 10};
    burst_every   = 97;
    sources_on    = 1'b1;
    for (int round = 0; round < 60; round++) begin
      repeat (80) @(posedge clk_core);
      trace_read(1 + $urandom_range(40), sent);
    end
    sources_on = 1'b0;
    repeat (50) @(posedge clk_core);
    drain_trace();
    decode_trace("capture with bursts");
    if (overflow_words != 0) begin
      $display("ERROR capture at %0d%% load lost %0d words", 54, overflow_total);
      errors++;
    end

    // one word a clock on average with several inputs at once
    burst_every = 50;
    paced       = 1'b1;
    sources_on  = 1'b1;
    for (int round = 0; round < 40; round++) begin
      repeat (100) @(posedge clk_core);
      trace_read(64, sent);
    end
    sources_on = 1'b0;
    paced      = 1'b0;
    repeat (50) @(posedge clk_core);
    drain_trace();
    decode_trace("one word a clock with bursts");
    if (overflow_words != 0) begin
      $display("ERROR capture at one word a clock lost %0d words", overflow_total);
      errors++;
    end

    // Above one word a clock the merge queue fills and drops whole rows.
    trace_percent = '{0, 1000, 0, 0, 0, 0};
    burst_every   = 50;
    sources_on    = 1'b1;
    for (int round = 0; round < 20; round++) begin
      repeat (100) @(posedge clk_core);
      trace_read(64, sent);
    end
    sources_on = 1'b0;
    repeat (50) @(posedge clk_core);
    drain_trace();
    decode_trace("merge overload");
    if (overflow_words == 0) begin
      $display("ERROR merge overload: no OVERFLOW word");
      errors++;
    end
    $display("merge overload: %0d OVERFLOW words, %0d words counted", overflow_words,
             overflow_total);
    repeat (100) @(posedge clk_core);
    expect_read(16'h082, overflow_total);

    // =========================================================================
    // Ring full
    // =========================================================================
    // With no readout the ring, the readout FIFO and the trace FIFO fill, and
    // the rest of the words are dropped and counted.
    begin
      int dropped_before;
      dropped_before = overflow_total;
      overflow_words = 0;
      trace_percent  = '{0, 1000, 0, 0, 0, 0};
      burst_every    = 0;
      sources_on     = 1'b1;
      repeat ((1 << RING_BITS) + 3000) @(posedge clk_core);
      sources_on = 1'b0;
      repeat (100) @(posedge clk_core);
      expect_read(16'h083, 32'(1 << RING_BITS));
      drain_trace();
      decode_trace("ring full");
      if (overflow_words == 0) begin
        $display("ERROR ring full: no OVERFLOW word");
        errors++;
      end
      $display("ring full: %0d OVERFLOW words, %0d words counted", overflow_words,
               overflow_total - dropped_before);
      repeat (100) @(posedge clk_core);
      expect_read(16'h082, overflow_total);
      expect_read(16'h083, 32'h0);
    end

    // A core reset while the ring is full leaves the SYNC word of the merge
    // waiting in the SRAM controller until the host reads.
    begin
      overflow_words = 0;
      trace_percent  = '{0, 1000, 0, 0, 0, 0};
      burst_every    = 0;
      sources_on     = 1'b1;
      repeat ((1 << RING_BITS) + 3000) @(posedge clk_core);
      core_reset_start();
      repeat (3) @(posedge clk_core);
      core_reset_raw_n = 1'b1;
      repeat (500) @(posedge clk_core);
      sources_on = 1'b0;
      repeat (100) @(posedge clk_core);
      write_ok(16'h080, 32'h003F_001F);
      drain_trace();
      decode_trace("core reset with the ring full");
      if (overflow_words == 0) begin
        $display("ERROR core reset with the ring full: no OVERFLOW word");
        errors++;
      end
      repeat (100) @(posedge clk_core);
      expect_read(16'h082, overflow_total);
    end

    // =========================================================================
    // Resets of the SRAM, core and usb domains in mid-traffic
    // =========================================================================
    // Every word lost to a reset must be counted exactly, and TRACE_DROPPED
    // must equal the sum of every OVERFLOW count read so far.
    begin
      int counted_before;
      counted_before = overflow_total;
      overflow_words = 0;
      burst_every    = 50;
      paced          = 1'b1;
      sources_on     = 1'b1;
      repeat (300) @(posedge clk_core);
      trace_read(8, sent);
      write_ok(16'h003, 32'h8);
      write_ok(16'h003, 32'h0);
      trace_read(8, sent);
      repeat (300) @(posedge clk_core);
      trace_read(8, sent);
      sources_on = 1'b0;
      repeat (50) @(posedge clk_core);
      drain_trace();
      decode_trace("SRAM reset in mid-traffic");
      if (overflow_words == 0) begin
        $display("ERROR SRAM reset: no OVERFLOW word");
        errors++;
      end
      repeat (100) @(posedge clk_core);
      expect_read(16'h082, overflow_total);

      counted_before = overflow_total;
      overflow_words = 0;
      trace_percent  = '{0, 1000, 0, 0, 0, 0};
      paced          = 1'b0;
      sources_on     = 1'b1;
      repeat (300) @(posedge clk_core);
      core_reset_start();
      repeat (3) @(posedge clk_core);
      core_reset_raw_n = 1'b1;
      repeat (3) @(posedge clk_core);
      write_ok(16'h080, 32'h003F_001F);
      repeat (300) @(posedge clk_core);
      sources_on = 1'b0;
      repeat (50) @(posedge clk_core);
      drain_trace();
      decode_trace("core reset in mid-traffic");
      if (overflow_words == 0) begin
        $display("ERROR core reset: no OVERFLOW word");
        errors++;
      end
      repeat (100) @(posedge clk_core);
      expect_read(16'h082, overflow_total);

      counted_before = overflow_total;
      overflow_words = 0;
      paced          = 1'b1;
      sources_on     = 1'b1;
      repeat (300) @(posedge clk_core);
      trace_read(4, sent);
      repeat (100) @(posedge clk_core);
      usb_reset_raw_n = 1'b0;
      repeat (20) @(posedge clk_usb);
      usb_reset_raw_n = 1'b1;
      bridge.to_host.delete();
      wait (usb_reset_n_pin);
      expect_read(16'h000, 32'h48595448);
      repeat (300) @(posedge clk_core);
      sources_on = 1'b0;
      paced      = 1'b0;
      repeat (50) @(posedge clk_core);
      drain_trace();
      decode_trace("usb reset in mid-traffic");
      if (overflow_words == 0) begin
        $display("ERROR usb reset: no OVERFLOW word");
        errors++;
      end
      repeat (100) @(posedge clk_core);
      expect_read(16'h082, overflow_total);
    end

    // =========================================================================
    // SRAM reset during the count copy
    // =========================================================================
    test_sram_reset_copy(32);

    // =========================================================================
    // Timestamps
    // =========================================================================
    timestamps.delete();
    write_ok(16'h080, 32'h003F_0004);
    repeat (400) @(posedge clk_core);
    write_ok(16'h080, 32'h003F_001F);
    drain_trace();
    decode_trace("timestamps");
    if (timestamps.size() < 20) begin
      $display("ERROR only %0d TIMESTAMP words in 400 core clocks at period 16", timestamps.size());
      errors++;
    end
    for (int i = 1; i < timestamps.size(); i++)
      if (timestamps[i] - timestamps[i-1] != 16 || timestamps[i] % 16 != 0) begin
        $display("ERROR TIMESTAMP %h after %h", timestamps[i], timestamps[i-1]);
        errors++;
      end

    // =========================================================================
    // TIMESTAMP hold and load, TRACE_READ cap
    // =========================================================================
    for (int period = 0; period < 3; period++) test_timestamp_hold(period);
    for (int period = 0; period < 7; period++) test_timestamp_line_rate(period);
    test_read_cap();

    // =========================================================================
    // Source mask
    // =========================================================================
    burst_every = 0;
    for (int source = 0; source < 6; source++) test_source_mask(source);
    test_unmasked_words();
    test_mask_write();

    // =========================================================================
    // Snapshot give-way
    // =========================================================================
    // Each test is called from one place, because a task with timing is
    // copied into every call.
    for (int index = 0; index < 5; index++)
      test_snapshot_idle(idle_periods[index], index == 4, index == 1);
    for (int period = 0; period < 2; period++) test_snapshot_events(period);
    test_snapshot_queue_full();
    test_snapshot_last_word();
    test_snapshot_reset();
    write_ok(16'h080, 32'h003F_001F);

    // =========================================================================
    // Result
    // =========================================================================
    errors += bridge.errors + sram.errors + model_errors;
    $display("bridge model errors %0d, SRAM model errors %0d, SRAM writes %0d, reads %0d",
             bridge.errors, sram.errors, sram.writes, sram.reads);
    $display("merge model errors %0d, merge held a word back in %0d core clocks", model_errors,
             stall_clocks);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out of the whole test");
    $display("TEST FAILED");
    $finish;
  end
