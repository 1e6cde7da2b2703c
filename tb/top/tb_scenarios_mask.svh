// -----------------------------------------------------------------------------
// tb_scenarios_mask.svh : trace source mask and snapshot send scenarios
// -----------------------------------------------------------------------------

  // periods as in tb/directed_mask.py
  localparam logic [31:0] MASK_PERIODS       = 32'h0000_0A08;
  localparam int          SNAPSHOT_IDLE_SPAN = 1 + 2 * COUNTERS;

  // send time from the snapshot clock at line rate, specification 11.4
  localparam int          SEND_LIMIT_LINE    = 746;

  function automatic logic [31:0] trace_control(input logic [5:0] mask, input logic [31:0] periods);
    return {10'h0, mask, 16'h0} | periods;
  endfunction

  // +mask_fault=NAME spoils one scenario, so that the check that it exists for
  // can be seen to fail. segment writes each mask of top_mask_each and
  // top_mask_order after the traffic of its segment, change makes the INSERT
  // writes of top_mask_change once all traffic has ended, and period raises
  // both idle TIMESTAMP periods of top_snapshot_timestamp by one. backlog runs
  // the traffic of top_snapshot_backlog at a TIMESTAMP every 16 clocks. stamp
  // is a fault of the design rather than of the scenario: it holds the take
  // in place of a TIMESTAMP in the trace merge off for the whole run.
  string mask_fault;

  initial begin
    if (!$value$plusargs("mask_fault=%s", mask_fault)) mask_fault = "none";
    if (mask_fault != "none" && mask_fault != "segment" && mask_fault != "change"
        && mask_fault != "period" && mask_fault != "backlog" && mask_fault != "stamp")
      fail($sformatf("unknown mask fault %s", mask_fault));
    if (mask_fault == "stamp") force `TB_TRACE_MERGE.take_stamp = 1'b0;
  end

  // ===========================================================================
  // One source after another
  // ===========================================================================
  // Hold n + 1 of both streams ends segment n, which runs under masks[n]. Every
  // source that a segment masks must have met the mask at least once.
  task automatic mask_segments(input logic [5:0] masks [$], input logic [31:0] periods);
    longint met_before [MASK_SOURCES];
    foreach (masks[segment]) begin
      wait (holding == 2'b11);
      if (segment > 0) check_segment(segment - 1, masks[segment - 1], met_before);

      if (mask_fault == "segment") begin
        release_streams();
        wait (holding != 2'b11);
        wait (holding == 2'b11);
      end
      met_before = masked_words;
      write_ok(REG_TRACE_CONTROL, trace_control(masks[segment], periods));
      if (mask_fault != "segment") begin
        release_streams();
        wait (holding != 2'b11);
      end
    end
    wait (holding == 2'b11);
    check_segment(masks.size() - 1, masks[masks.size() - 1], met_before);
    write_ok(REG_TRACE_CONTROL, trace_control(masks[masks.size() - 1], TRACE_CONTROL_RESET[15:0]));
    release_streams();
  endtask

  function automatic void check_segment(input int segment, input logic [5:0] mask,
                                        input longint met_before [MASK_SOURCES]);
    for (int source = 0; source < MASK_SOURCES; source++)
      if (!mask[source] && masked_words[source] == met_before[source])
        fail($sformatf("segment %0d under mask %h: no %s word met the mask", segment, mask,
                       source_name(source)));
  endfunction

  task automatic scenario_mask_each();
    logic [5:0] masks [$];
    masks = {6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h3F};
    mask_segments(masks, MASK_PERIODS);
  endtask

  task automatic scenario_mask_order();
    logic [5:0] masks [$];
    masks = {6'h3E, 6'h3D, 6'h3F};
    mask_segments(masks, MASK_PERIODS);
  endtask

  // ===========================================================================
  // Mask writes in mid-traffic
  // ===========================================================================
  // INSERT words reach the merge in most clocks of a dictionary at line rate,
  // so some of the writes that toggle the INSERT bit fall in the clock of one.
  task automatic toggle_insert();
    for (int round = 0; round < 4; round++) begin
      write_ok(REG_TRACE_CONTROL, trace_control(6'h3D, MASK_PERIODS));
      write_ok(REG_TRACE_CONTROL, trace_control(6'h3F, MASK_PERIODS));
    end
    if (write_clock_kept == 0) fail("no INSERT word reached the merge in the clock of a mask write");
    if (write_clock_dropped == 0) fail("no INSERT word reached the merge in the clock of an enable");
  endtask

  task automatic scenario_mask_change();
    longint inserts, pages;
    if (mask_fault != "change") begin
      wait (marker[0] >= 1);
      inserts = produced_words[1];
      wait (produced_words[1] >= inserts + 200);
      toggle_insert();
    end

    wait (marker[0] >= 2);
    pages = masked_words[3];
    write_ok(REG_TRACE_CONTROL, trace_control(6'h37, MASK_PERIODS));
    wait (masked_words[3] >= pages + 2);
    write_ok(REG_TRACE_CONTROL, trace_control(6'h3F, MASK_PERIODS));

    // A send still running when the trace is disabled at the end of the run
    // stops short, so the default period comes back before then.
    wait (stream_done == 2'b11);
    if (mask_fault == "change") toggle_insert();
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
  endtask

  // ===========================================================================
  // Snapshots at a TIMESTAMP every clock and every second clock
  // ===========================================================================
  // With the trace otherwise idle a send leaves in consecutive clocks. With
  // traffic it is held to the time from its snapshot clock.
  task automatic check_sends(input string what, input int first, input int count,
                             input longint limit);
    for (int index = first; index < first + count; index++) begin
      $display("tb: %s: snapshot from clock %0d in %0d clocks, %0d from its copy, %0d other words",
               what, send_start[index], send_span[index], send_from_copy[index],
               send_others[index]);
      if (limit == 0 && (send_span[index] != SNAPSHOT_IDLE_SPAN || send_others[index] != 0))
        fail($sformatf("%s: snapshot from clock %0d took %0d clocks with %0d other words", what,
                       send_start[index], send_span[index], send_others[index]));
      if (limit != 0 && send_from_copy[index] > limit)
        fail($sformatf("%s: snapshot from clock %0d sent %0d clocks after its copy, limit %0d",
                       what, send_start[index], send_from_copy[index], limit));
    end
  endtask

  task automatic wait_sends(input string what, input int count, output int first);
    realtime started;
    first   = send_span.size();
    started = $realtime;
    while (send_span.size() < first + count && $realtime - started < 200000.0) #1000.0;
    if (send_span.size() < first + count)
      fail($sformatf("%s: %0d of %0d snapshots sent whole", what, send_span.size() - first, count));
  endtask

  // The first send after a period write may straddle it, so it is left out.
  task automatic idle_sends(input string what, input logic [4:0] period, input int low,
                            input int high);
    int     first;
    longint replaced;
    write_ok(REG_TRACE_CONTROL,
             trace_control(6'h3F, 32'h0A00 | 32'(period) + 32'(mask_fault == "period")));
    wait_sends(what, 1, first);
    replaced = timestamps_replaced;
    wait_sends(what, 3, first);
    if (send_span.size() >= first + 3) begin
      check_sends(what, first, 3, 0);
      replaced = timestamps_replaced - replaced;
      if (replaced < 3 * low || replaced > 3 * high)
        fail($sformatf("%s: %0d TIMESTAMP words replaced over three snapshots, expected %0d to %0d",
                       what, replaced, 3 * low, 3 * high));
    end
  endtask

  task automatic scenario_snapshot_timestamp();
    int first;
    wait (holding == 2'b11);
    // No TIMESTAMP copy is loaded in the clock that uses one, so at both
    // periods every second snapshot word takes the place of a TIMESTAMP.
    idle_sends("TIMESTAMP every clock", 5'd0, SNAPSHOT_IDLE_SPAN / 2, SNAPSHOT_IDLE_SPAN / 2 + 1);
    idle_sends("TIMESTAMP every second clock", 5'd1, SNAPSHOT_IDLE_SPAN / 2,
               SNAPSHOT_IDLE_SPAN / 2 + 1);

    first = send_span.size();
    release_streams();
    wait (holding != 2'b11);
    wait (holding == 2'b11);
    if (send_span.size() < first + 2)
      fail($sformatf("%0d snapshots sent whole during traffic", send_span.size() - first));
    else
      check_sends("TIMESTAMP every second clock, with traffic", first, send_span.size() - first,
                  SEND_LIMIT_LINE);
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
    release_streams();
  endtask

  // ===========================================================================
  // Backlog at a TIMESTAMP every clock
  // ===========================================================================
  // Data pages on both ports at period 0, then an idle trace at the same
  // period. The drain monitor bounds the backlog after the traffic and fails a
  // row lost once it has drained, and the idle sends must leave whole in
  // consecutive clocks. The traffic must keep some TIMESTAMP pending past the
  // next one due, or it never made the TIMESTAMP words wait for idle clocks.
  task automatic scenario_snapshot_backlog();
    int     first;
    longint held_before;
    wait (holding == 2'b11);
    write_ok(REG_TRACE_CONTROL, trace_control(6'h3F, mask_fault == "backlog" ? 32'h0A04 : 32'h0A00));
    held_before = timestamps_held;
    first       = send_span.size();
    release_streams();
    wait (holding != 2'b11);
    wait (holding == 2'b11);
    if (send_span.size() < first + 2)
      fail($sformatf("%0d snapshots sent whole during traffic", send_span.size() - first));
    else
      check_sends("TIMESTAMP every clock, with traffic", first, send_span.size() - first,
                  SEND_LIMIT_LINE);
    if (timestamps_held == held_before) fail("no TIMESTAMP held during the traffic");

    // The first send after the traffic may straddle its end, so it is left out.
    if (mask_fault == "backlog") write_ok(REG_TRACE_CONTROL, trace_control(6'h3F, 32'h0A00));
    wait_sends("TIMESTAMP every clock, idle after traffic", 1, first);
    wait_sends("TIMESTAMP every clock, idle after traffic", 3, first);
    if (send_span.size() >= first + 3)
      check_sends("TIMESTAMP every clock, idle after traffic", first, 3, 0);
    $display("tb: backlog: %0d TIMESTAMP words held, %0d drains from more than one row, at most %0d words sent, %0d rows lost idle",
             timestamps_held - held_before, drains, drain_words_most, idle_rows_lost);
    write_ok(REG_TRACE_CONTROL, TRACE_CONTROL_RESET);
    release_streams();
  endtask

  // ===========================================================================
  // Errors and snapshots only
  // ===========================================================================
  // Each send runs in consecutive clocks apart from the ERROR words that
  // enter during it.
  task automatic scenario_mask_error_only(input logic [31:0] periods, input int least);
    wait (holding == 2'b11);
    write_ok(REG_TRACE_CONTROL, trace_control(6'h10, periods));
    release_streams();
    wait (holding != 2'b11);
    wait (holding == 2'b11);
    if (sends_broken != 0) fail($sformatf("%0d snapshots not sent whole", sends_broken));
    if (send_span.size() < least)
      fail($sformatf("%0d snapshots sent whole, expected at least %0d", send_span.size(), least));
    foreach (send_span[index])
      if (send_span[index] != SNAPSHOT_IDLE_SPAN + send_others[index])
        fail($sformatf("snapshot from clock %0d took %0d clocks with %0d other words",
                       send_start[index], send_span[index], send_others[index]));
    write_ok(REG_TRACE_CONTROL, trace_control(6'h10, TRACE_CONTROL_RESET[15:0]));
    release_streams();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  task automatic run_scenario_mask(output bit handled);
    handled = 1'b1;
    if      (scenario == "mask_each")          scenario_mask_each();
    else if (scenario == "mask_order")         scenario_mask_order();
    else if (scenario == "mask_change")        scenario_mask_change();
    else if (scenario == "snapshot_timestamp") scenario_snapshot_timestamp();
    else if (scenario == "snapshot_backlog")   scenario_snapshot_backlog();
    else if (scenario == "mask_error_only")    scenario_mask_error_only(MASK_PERIODS, 3);
    else if (scenario == "mask_error_only_long")
      scenario_mask_error_only(TRACE_CONTROL_RESET[15:0], 10);
    else handled = 1'b0;
  endtask
