// -----------------------------------------------------------------------------
// tb_host_reset_tests.svh : SRAM reset against the count copy
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Count copy monitors
  // ===========================================================================
  typedef struct {
    bit      in_reset;
    bit      released;
    realtime time_performed;
  } count_read_t;

  logic [63:0] count_history [$];
  logic [63:0] counts_at_write [$];
  count_read_t count_reads [$];
  logic        count_reads_watched  = 1'b0;
  realtime     count_round_start    = 0.0;
  logic        sram_bit_seen        = 1'b0;
  logic        copy_due_seen        = 1'b0;
  logic        copy_taken_at_write  = 1'b0;
  logic        copy_due_after_write = 1'b0;
  realtime     sram_bit_rise_time   = 0.0;
  realtime     sram_bit_hold        = 0.0;
  realtime     sram_reset_fall_time = 0.0;
  realtime     sram_reset_rise_time = 0.0;

  // source values as the held register would load them
  always @(negedge clk_sram)
    if (sram_reset_n) begin
      count_history.push_back(dut.sram_counts);
      if (count_history.size() > 256) void'(count_history.pop_front());
    end

  // Copy state around the write of DOMAIN_RESET.sram. The reset request must
  // leave one core clock after the CSR bit, and no copy may be taken from
  // then until the sram reset is released.
  logic core_up_seen     = 1'b0;
  logic copy_closed      = 1'b0;
  logic acknowledge_seen = 1'b0;

  always @(negedge clk_core) begin
    logic copy_due;
    copy_due = dut.count_cross.request_synced != dut.count_cross.acknowledge;
    if (core_reset_n && core_up_seen && domain_reset.sram !== sram_bit_seen)
      test_fail($sformatf("DOMAIN_RESET.sram output %b at %0.0f ns, CSR bit %b a clock before",
                          domain_reset.sram, $realtime, sram_bit_seen));
    if (copy_closed && dut.count_cross.acknowledge !== acknowledge_seen)
      test_fail($sformatf("count copy taken at %0.0f ns, %0.0f ns after DOMAIN_RESET.sram was set",
                          $realtime, $realtime - sram_bit_rise_time));
    if (dut.csr.domain_reset.sram && !sram_bit_seen) begin
      counts_at_write      = count_history;
      copy_taken_at_write  = copy_due_seen;
      copy_due_after_write = copy_due;
      sram_bit_rise_time   = $realtime;
      copy_closed          = core_reset_n;
    end
    if (!dut.csr.domain_reset.sram && sram_bit_seen) sram_bit_hold = $realtime - sram_bit_rise_time;
    sram_bit_seen    = dut.csr.domain_reset.sram;
    copy_due_seen    = copy_due;
    acknowledge_seen = dut.count_cross.acknowledge;
    core_up_seen     = core_reset_n;
    if (!core_reset_n) copy_closed = 1'b0;
  end

  always @(negedge sram_reset_n) sram_reset_fall_time = $realtime;
  always @(posedge sram_reset_n) begin
    sram_reset_rise_time = $realtime;
    copy_closed          = 1'b0;
  end

  // The CSRs see each request for one clock, so every count read is tagged
  // with the sram reset state of the clock in which it is performed.
  always @(negedge clk_core)
    if (count_reads_watched && dut.csr.request.valid && !dut.csr.request.write &&
        (dut.csr.request.address == 16'h081 || dut.csr.request.address == 16'h083))
      count_reads.push_back('{in_reset:       !sram_reset_n,
                              released:       sram_reset_rise_time > count_round_start,
                              time_performed: $realtime});

  function automatic bit held_before_write(input logic [63:0] counts);
    foreach (counts_at_write[i]) if (counts_at_write[i] == counts) return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Count read rules
  // ===========================================================================
  // A read performed before the release returns the last copy. After the
  // release it returns that copy or the restarted count, which cannot exceed
  // the sram clocks since the release.
  int          count_round = 0;
  logic [31:0] count_frozen [2];
  bit          count_frozen_known [2];
  bit          count_restarted [2];
  int          count_reads_closed   = 0;
  int          count_reads_in_reset = 0;

  function automatic void judge_count_read(input logic [15:0] address, input logic [31:0] value);
    int          index = address == 16'h081 ? 0 : 1;
    count_read_t tag;
    realtime     limit;

    if (count_reads.size() == 0) begin
      test_fail($sformatf("SRAM copy round %0d: count read not seen at the CSRs", count_round));
      return;
    end
    tag = count_reads.pop_front();
    if (tag.in_reset) count_reads_in_reset++;

    if (!tag.released) begin
      count_reads_closed++;
      if (!count_frozen_known[index]) begin
        count_frozen[index]       = value;
        count_frozen_known[index] = 1'b1;
      end else if (value !== count_frozen[index]) begin
        test_fail($sformatf("SRAM copy round %0d: register %h read %0d, then %0d before release",
                            count_round, address, count_frozen[index], value));
      end
      return;
    end

    limit = (tag.time_performed - sram_reset_rise_time) / 10.0 + 1.0;
    if (!count_frozen_known[index]) begin
      test_fail($sformatf("SRAM copy round %0d: register %h not read before the release",
                          count_round, address));
    end else if (value === count_frozen[index]) begin
      if (count_restarted[index])
        test_fail($sformatf("SRAM copy round %0d: register %h back to %0d after the restart",
                            count_round, address, value));
    end else begin
      if (real'(value) > limit || value >= count_frozen[index])
        test_fail($sformatf("SRAM copy round %0d: register %h read %0d, %0d before the reset, %s",
                            count_round, address, value, count_frozen[index],
                            $sformatf("%0.0f sram clocks after it", limit)));
      count_restarted[index] = 1'b1;
    end
  endfunction

  // ===========================================================================
  // SRAM reset during the count copy
  // ===========================================================================
  // Each round writes DOMAIN_RESET.sram with the sram reset path at one of four
  // delays. On the longest path both writes are sent back to back with the
  // count reads queued behind them, so the bit falls before the reset arrives
  // and the reads run on through the reset.
  task automatic test_sram_reset_copy(input int rounds);
    string   phase           = "SRAM reset during the count copy";
    string   path_names [4]  = '{"0 ns", "1 to 9 ns", "20 to 60 ns", "300 to 600 ns"};
    int      path_rounds [4] = '{0, 0, 0, 0};
    int      pending_rounds  = 0;
    int      taken_rounds    = 0;
    int      long_reads_in_reset = 0;
    realtime shortest_hold   = 1.0e9;
    realtime longest_hold    = 0.0;
    realtime longest_pulse   = 0.0;
    int      sent;

    count_reads_closed   = 0;
    count_reads_in_reset = 0;
    overflow_words       = 0;
    burst_every          = 50;
    paced                = 1'b1;
    sources_on           = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      int          path  = round % 4;
      int          lead  = (round / 4) % 8;
      bit          pulse = path == 3;
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      int          in_reset_before;
      int          waited = 0;

      // The readout FIFO fills after 512 words, so the ring level grows
      // before the reset.
      repeat (800) @(posedge clk_core);
      case (path)
        0:       sram_reset_delay = 0.0;
        1:       sram_reset_delay = real'($urandom_range(1, 9));
        2:       sram_reset_delay = real'($urandom_range(20, 60));
        default: sram_reset_delay = real'($urandom_range(300, 600));
      endcase
      path_rounds[path]++;
      count_round        = round;
      count_frozen_known = '{1'b0, 1'b0};
      count_restarted    = '{1'b0, 1'b0};
      in_reset_before    = count_reads_in_reset;

      // write at a varied phase of the copy handshake
      count_reads.delete();
      count_round_start   = $realtime;
      count_reads_watched = 1'b1;
      repeat (lead) @(posedge clk_core);
      if (pulse) begin
        logic [31:0] header;
        bridge.send({4'h2, 12'h0, 16'h003});
        bridge.send(32'h8);
        bridge.send({4'h2, 12'h0, 16'h003});
        bridge.send(32'h0);
        for (int read = 0; read < 16; read++) begin
          addresses.push_back(read % 2 == 0 ? 16'h081 : 16'h083);
          bridge.send({4'h1, 12'h0, addresses[$]});
        end
        repeat (2) begin
          receive(header);
          check("DOMAIN_RESET write header", header, 32'h2000_0003);
        end
        foreach (addresses[read]) begin
          logic [31:0] data;
          receive(header);
          check("count read header", header, {8'h10, 8'h0, addresses[read]});
          receive(data);
          values.push_back(data);
        end
        if (sram_bit_hold >= sram_reset_delay)
          test_fail($sformatf("SRAM copy round %0d: bit held %0.0f ns, path only %0.0f ns", round,
                              sram_bit_hold, sram_reset_delay));
        longest_pulse = sram_bit_hold > longest_pulse ? sram_bit_hold : longest_pulse;
      end else begin
        write_ok(16'h003, 32'h8);
        while (sram_reset_n && waited < 100) begin
          @(posedge clk_core);
          waited++;
        end
        for (int read = 0; read < 6; read++) begin
          logic [31:0] data;
          logic [3:0]  status;
          addresses.push_back(read % 2 == 0 ? 16'h081 : 16'h083);
          register_read(addresses[$], data, status);
          check("status of a count read", 32'(status), 32'd0);
          values.push_back(data);
        end
        write_ok(16'h003, 32'h0);
      end
      if (copy_due_after_write) pending_rounds++;
      if (copy_taken_at_write)  taken_rounds++;
      if (sram_reset_fall_time <= count_round_start)
        test_fail($sformatf("SRAM copy round %0d: no sram reset", round));
      shortest_hold = sram_bit_hold < shortest_hold ? sram_bit_hold : shortest_hold;
      longest_hold  = sram_bit_hold > longest_hold ? sram_bit_hold : longest_hold;

      // last copy held through the reset
      foreach (addresses[read]) judge_count_read(addresses[read], values[read]);
      if (!count_frozen_known[0] || !count_frozen_known[1])
        test_fail($sformatf("SRAM copy round %0d: no count pair read before the release", round));
      else if (!held_before_write({count_frozen[0], count_frozen[1]}))
        test_fail($sformatf("SRAM copy round %0d: counts %0d and %0d never held before the write",
                            round, count_frozen[0], count_frozen[1]));
      if (pulse) long_reads_in_reset += count_reads_in_reset - in_reset_before;
      else if (count_reads_in_reset - in_reset_before < 6)
        test_fail($sformatf("SRAM copy round %0d: %0d count reads in the reset", round,
                            count_reads_in_reset - in_reset_before));

      // restart from the cleared counts
      waited = 0;
      while (sram_reset_rise_time <= count_round_start && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      for (int read = 0; read < 40 && !(count_restarted[0] && count_restarted[1]); read++) begin
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  status;
        address = read % 2 == 0 ? 16'h081 : 16'h083;
        register_read(address, data, status);
        check("status of a count read", 32'(status), 32'd0);
        judge_count_read(address, data);
      end
      if (!(count_restarted[0] && count_restarted[1]))
        test_fail($sformatf("SRAM copy round %0d: counts not restarted after the reset", round));
      count_reads_watched = 1'b0;
    end

    // traffic after the last reset
    sram_reset_delay = 0.0;
    repeat (300) @(posedge clk_core);
    trace_read(8, sent);
    sources_on = 1'b0;
    paced      = 1'b0;
    repeat (50) @(posedge clk_core);
    drain_trace();
    decode_trace(phase);
    if (overflow_words == 0) test_fail({phase, ": no OVERFLOW word"});
    repeat (100) @(posedge clk_core);
    expect_read(16'h082, overflow_total);

    $display("%s: %0d resets, path %s x%0d, %s x%0d, %s x%0d, %s x%0d", phase, rounds,
             path_names[0], path_rounds[0], path_names[1], path_rounds[1], path_names[2],
             path_rounds[2], path_names[3], path_rounds[3]);
    $display("%s: copy pending after the write in %0d, taken at the write in %0d", phase,
             pending_rounds, taken_rounds);
    $display("%s: %0d count reads before the release, %0d in the reset, %0d on the long path",
             phase, count_reads_closed, count_reads_in_reset, long_reads_in_reset);
    $display("%s: bit held %0.0f to %0.0f ns, at most %0.0f ns on the long path", phase,
             shortest_hold, longest_hold, longest_pulse);
    if (pending_rounds == 0)
      test_fail({phase, ": no round had a copy pending after the write"});
  endtask
