// -----------------------------------------------------------------------------
// tb_trace_sources.svh : trace source mask, produced words, snapshot sends
// -----------------------------------------------------------------------------

  localparam int         MASK_SOURCES   = 6;
  localparam int         SNAPSHOT_COUNT = MASK_SOURCES;     // index of the snapshot words
  localparam logic [5:0] MASK_ALL       = 6'h3F;

  function automatic int mask_source(input logic [3:0] kind);
    case (kind)
      TRACE_DISPATCH:  return 0;
      TRACE_INSERT:    return 1;
      TRACE_ROW_GROUP: return 2;
      TRACE_DATA_PAGE: return 3;
      TRACE_ERROR:     return 4;
      TRACE_TIMESTAMP: return 5;
      default:         return -1;
    endcase
  endfunction

  function automatic string source_name(input int source);
    case (source)
      0:       return "DISPATCH";
      1:       return "INSERT";
      2:       return "ROW_GROUP";
      3:       return "DATA_PAGE";
      4:       return "ERROR";
      5:       return "TIMESTAMP";
      default: return "SNAPSHOT";
    endcase
  endfunction

  // ===========================================================================
  // Mask and produced words
  // ===========================================================================
  // The mask is followed from the register requests that the CSRs perform, so
  // a write applies from the clock after the one in which it is performed.
  // Every word that the merge takes is counted at the edge that takes it, the
  // snapshot word of a clock before the loss and the event words of that
  // clock, which is the order in which they leave the merge.
  logic [5:0]  trace_mask          = MASK_ALL;
  longint      trace_events_made   = 0;
  longint      produced_words      [MASK_SOURCES + 1];
  longint      masked_words        [MASK_SOURCES];
  longint      timestamps_replaced = 0;
  longint      trace_clock         = 0;
  int          write_clock_kept    = 0;      // word of a source just masked, produced
  int          write_clock_dropped = 0;      // word of a source just enabled, not produced
  int          mask_errors         = 0;
  longint      timestamps_held     = 0;      // due while an earlier one is pending
  logic [7:1]  input_expected;
  bit          input_known         = 1'b0;
  string       mask_records        [$];

  initial begin
    foreach (produced_words[source]) produced_words[source] = 0;
    foreach (masked_words[source])   masked_words[source]   = 0;
  end

  function automatic void mask_fail(input string text);
    if (mask_errors < 20) fail(text);
    else                  tb_errors++;
    mask_errors++;
  endfunction

  function automatic void record_mask(input logic [5:0] mask);
    mask_records.push_back($sformatf("    {\"clock\": %0d, \"produced\": %0d, \"mask\": %0d}",
                                     trace_clock, trace_events_made, mask));
  endfunction

  // A TIMESTAMP is pending from the clock in which it falls due until a copy
  // of it enters the queue, or a snapshot word takes its place, in an idle
  // clock. A copy is loaded in every pending clock except the one that uses
  // the last. The TIMESTAMP is produced when its copy enters the queue.
  bit          stamp_pending = 1'b0;

  always @(posedge `TB_ENGINE.clk_core) begin
    logic [5:0]  next_mask;
    logic [31:0] stamp_mask;
    bit          enabled, writing, stamp_used, stamp_due;
    int          source;

    next_mask = trace_mask;
    writing   = 1'b0;
    if (`TB_CSR.reset_n !== 1'b1) begin
      next_mask = MASK_ALL;
    end else if (`TB_CSR.request.valid && `TB_CSR.request.write
                 && `TB_CSR.request.address == REG_TRACE_CONTROL) begin
      next_mask = `TB_CSR.request.data[21:16];
      writing   = 1'b1;
    end

    if (`TB_TRACE_MERGE.reset_n !== 1'b1) begin
      input_known   = 1'b0;
      stamp_pending = 1'b0;
    end else begin
      enabled    = `TB_TRACE_MERGE.trace_enable === 1'b1;
      stamp_used = `TB_TRACE_MERGE.arriving.valid[7] === 1'b1 && merge_idle_clock();

      // input stage loaded at the last edge
      if (input_known && `TB_TRACE_MERGE.arriving.valid[7:1] !== input_expected)
        mask_fail($sformatf("trace input stage holds %b, expected %b under mask %h",
                            `TB_TRACE_MERGE.arriving.valid[7:1], input_expected, trace_mask));

      // snapshot or TIMESTAMP word entering the queue alone
      if (`TB_TRACE_MERGE.snapshot_take === 1'b1) begin
        produced_words[SNAPSHOT_COUNT]++;
        trace_events_made++;
        if (stamp_used) timestamps_replaced++;
      end else if (stamp_used) begin
        produced_words[5]++;
        trace_events_made++;
      end

      // ECC events without an ERROR word, produced and lost at once
      if (enabled && trace_mask[4]) begin
        produced_words[4] += longint'(`TB_TRACE_MERGE.upstream_lost);
        trace_events_made += longint'(`TB_TRACE_MERGE.upstream_lost);
      end

      // event words at the merge inputs, under the mask before any write
      for (int index = 0; index < 6; index++) begin
        input_expected[index + 1] = 1'b0;
        if (enabled && `TB_TRACE_MERGE.events[index].valid === 1'b1) begin
          source = mask_source(`TB_TRACE_MERGE.events[index].kind);
          if (source < 0) begin
            mask_fail($sformatf("trace input %0d offers a word of type %h", index,
                                `TB_TRACE_MERGE.events[index].kind));
          end else if (trace_mask[source]) begin
            produced_words[source]++;
            trace_events_made++;
            input_expected[index + 1] = 1'b1;
            if (writing && !next_mask[source]) write_clock_kept++;
          end else begin
            masked_words[source]++;
            if (writing && next_mask[source]) write_clock_dropped++;
          end
        end
      end

      // TIMESTAMP copy of this clock
      stamp_mask        = (32'd1 << `TB_TRACE_MERGE.trace_period) - 32'd1;
      stamp_due         = enabled && (`TB_TRACE_MERGE.cycle_count & stamp_mask) == 0;
      input_expected[7] = enabled && trace_mask[5] && (stamp_due || stamp_pending) && !stamp_used;
      if (stamp_due && !trace_mask[5]) begin
        masked_words[5]++;
        if (writing && next_mask[5]) write_clock_dropped++;
      end else if (stamp_due && stamp_pending && !stamp_used) begin
        timestamps_held++;
      end else if (stamp_due && input_expected[7] && writing && !next_mask[5]) begin
        write_clock_kept++;
      end
      stamp_pending = enabled && trace_mask[5] && (stamp_due || (stamp_pending && !stamp_used));
      input_known   = 1'b1;
    end

    if (next_mask != trace_mask) record_mask(next_mask);
    trace_mask = next_mask;
    trace_clock++;
  end

  // ===========================================================================
  // Backlog drain
  // ===========================================================================
  // From each clock in which an event row is in the merge input stage, the
  // words that the merge sends are counted up to the first later clock with
  // one queue row or none (Specification, section 11.4). From then until the
  // next event row no row may be lost.
  localparam int DRAIN_WORDS = 17 * 7;

  bit     drain_open       = 1'b0;
  bit     drain_idle       = 1'b0;
  int     drain_words      = 0;
  int     drain_rows_first = 0;
  int     drain_words_most = 0;
  int     drains           = 0;      // drains that started with more than one row
  int     idle_rows_lost   = 0;
  int     drain_errors     = 0;

  always @(posedge `TB_ENGINE.clk_core) begin
    if (`TB_TRACE_MERGE.reset_n !== 1'b1) begin
      drain_open = 1'b0;
      drain_idle = 1'b0;
    end else begin
      if (`TB_TRACE_MERGE.arriving.valid[6:1] !== '0) begin
        drain_open       = 1'b1;
        drain_idle       = 1'b0;
        drain_words      = 0;
        drain_rows_first = int'(`TB_TRACE_MERGE.row_used);
      end else if (drain_open && `TB_TRACE_MERGE.row_used <= 1) begin
        drain_open = 1'b0;
        drain_idle = 1'b1;
        if (drain_rows_first > 1) drains++;
        if (drain_words > drain_words_most) drain_words_most = drain_words;
      end

      if (drain_open && `TB_TRACE_MERGE.fifo_valid === 1'b1 && `TB_TRACE_MERGE.fifo_ready === 1'b1
          && `TB_TRACE_MERGE.fifo_word[35:32] != TRACE_SYNC) begin
        drain_words++;
        if (drain_words == DRAIN_WORDS + 1) begin
          if (drain_errors < 5)
            fail($sformatf("merge queue still holds %0d rows after %0d words sent from the last event row",
                           `TB_TRACE_MERGE.row_used, DRAIN_WORDS));
          drain_errors++;
        end
      end

      if (drain_idle && `TB_TRACE_MERGE.arriving.valid !== '0 && `TB_TRACE_MERGE.queue_full === 1'b1) begin
        idle_rows_lost++;
        if (drain_errors < 5) fail("trace row lost at a full merge queue in an idle trace");
        drain_errors++;
      end
    end
  end

  // ===========================================================================
  // Snapshot sends at the merge output
  // ===========================================================================
  // A send runs from its SNAPSHOT word to the COUNTER_HIGH word of the last
  // counter code, both leaving the merge, and is whole with all 297 words.
  localparam int SEND_WORDS = 1 + 2 * COUNTERS;

  bit     send_open         = 1'b0;
  longint send_first        = 0;
  longint send_copy         = 0;
  longint copy_seen         = 0;
  int     send_words        = 0;
  int     send_between      = 0;
  longint send_span         [$];
  longint send_from_copy    [$];
  longint send_start        [$];
  int     send_others       [$];
  int     sends_broken      = 0;

  always @(posedge `TB_ENGINE.clk_core) begin
    logic [3:0] kind;
    if (`TB_TRACE_MERGE.reset_n !== 1'b1) begin
      if (send_open) sends_broken++;
      send_open = 1'b0;
    end else begin
      if (`TB_COUNTERS.snapshot_copy === 1'b1) copy_seen = trace_clock;
      if (`TB_TRACE_MERGE.fifo_valid === 1'b1 && `TB_TRACE_MERGE.fifo_ready === 1'b1) begin
        kind = `TB_TRACE_MERGE.fifo_word[35:32];
        if (kind == TRACE_SNAPSHOT) begin
          if (send_open) sends_broken++;
          send_open    = 1'b1;
          send_first   = trace_clock;
          send_copy    = copy_seen;
          send_words   = 1;
          send_between = 0;
        end else if (send_open && (kind == TRACE_COUNT_LOW || kind == TRACE_COUNT_HIGH)) begin
          send_words++;
          if (kind == TRACE_COUNT_HIGH
              && `TB_TRACE_MERGE.fifo_word[31:24] == 8'(counter_list[COUNTERS - 1])) begin
            if (send_words == SEND_WORDS) begin
              send_span.push_back(trace_clock - send_first + 1);
              send_from_copy.push_back(trace_clock - send_copy + 1);
              send_start.push_back(send_first);
              send_others.push_back(send_between);
            end else begin
              sends_broken++;
            end
            send_open = 1'b0;
          end
        end else if (send_open) begin
          send_between++;
        end
      end
    end
  end

  function automatic string send_summary(input longint values [$]);
    longint least, most, total;
    if (values.size() == 0) return "{\"count\": 0}";
    least = values[0];
    most  = values[0];
    total = 0;
    foreach (values[index]) begin
      if (values[index] < least) least = values[index];
      if (values[index] > most)  most  = values[index];
      total += values[index];
    end
    return $sformatf("{\"count\": %0d, \"least\": %0d, \"mean\": %.1f, \"most\": %0d}",
                     values.size(), least, real'(total) / real'(values.size()), most);
  endfunction

  // ===========================================================================
  // Record
  // ===========================================================================
  final begin
    integer file;
    file = $fopen({dump_name, "/trace_count.json"}, "w");
    if (file != 0) begin
      $fdisplay(file, "{");
      $fdisplay(file, "  \"events_made\": %0d,", trace_events_made);
      $fwrite(file, "  \"produced\": {");
      for (int source = 0; source <= MASK_SOURCES; source++)
        $fwrite(file, "\"%s\": %0d%s", source_name(source), produced_words[source],
                source < MASK_SOURCES ? ", " : "},\n");
      $fwrite(file, "  \"masked\": {");
      for (int source = 0; source < MASK_SOURCES; source++)
        $fwrite(file, "\"%s\": %0d%s", source_name(source), masked_words[source],
                source + 1 < MASK_SOURCES ? ", " : "},\n");
      $fdisplay(file, "  \"timestamps_replaced\": %0d,", timestamps_replaced);
      $fdisplay(file, "  \"timestamps_held\": %0d,", timestamps_held);
      $fdisplay(file, "  \"drain\": {\"drains\": %0d, \"words_most\": %0d, \"idle_rows_lost\": %0d},",
                drains, drain_words_most, idle_rows_lost);
      $fdisplay(file, "  \"write_clock_words\": {\"kept\": %0d, \"dropped\": %0d},",
                write_clock_kept, write_clock_dropped);
      $fdisplay(file, "  \"mask_changes\": [");
      foreach (mask_records[index])
        $fdisplay(file, "%s%s", mask_records[index], index + 1 < mask_records.size() ? "," : "");
      $fdisplay(file, "  ],");
      $fdisplay(file, "  \"snapshot_sends\": {\"span\": %s,", send_summary(send_span));
      $fdisplay(file, "                     \"from_copy\": %s,", send_summary(send_from_copy));
      $fdisplay(file, "                     \"broken\": %0d}", sends_broken);
      $fdisplay(file, "}");
      $fclose(file);
    end
  end
