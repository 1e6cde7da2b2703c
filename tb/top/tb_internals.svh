// -----------------------------------------------------------------------------
// tb_internals.svh : hash bank scoreboard wiring inside the engine
// -----------------------------------------------------------------------------

  logic [BANKS-1:0]       bank_read_valid, bank_read_head;
  logic [BANKS-1:0][10:0] bank_read_row, bank_entry_row;
  logic [BANKS-1:0]       bank_entry_write, bank_head_write;
  logic [BANKS-1:0][63:0] bank_entry_value;
  logic [BANKS-1:0][9:0]  bank_head_row;
  logic [BANKS-1:0]       bank_entry_done, bank_head_done, bank_clear;
  int                     scoreboard_reads;
  int                     scoreboard_errors;

  for (genvar b = 0; b < BANKS; b++) begin : bank_watch
    assign bank_read_valid[b]  = `TB_BANK(b).read_valid;
    assign bank_read_head[b]   = `TB_BANK(b).read_head;
    assign bank_read_row[b]    = `TB_BANK(b).read_row;
    assign bank_entry_write[b] = `TB_BANK(b).entry_write;
    assign bank_entry_row[b]   = `TB_BANK(b).entry_row;
    assign bank_entry_value[b] = `TB_BANK(b).entry_data[63:0];
    assign bank_head_write[b]  = `TB_BANK(b).head_write;
    assign bank_head_row[b]    = `TB_BANK(b).head_row;
    assign bank_entry_done[b]  = `TB_BANK(b).entry_write_done;
    assign bank_head_done[b]   = `TB_BANK(b).head_write_done;
    assign bank_clear[b]       = `TB_BANK(b).clear_start;
  end

  tb_bank_scoreboard scoreboard (
    .clk              (`TB_ENGINE.clk_core),
    .reset_n          (`TB_ENGINE.reset_n),
    .dispatch_fire    (`TB_ENGINE.dispatch_valid && `TB_ENGINE.dispatch_ready),
    .dispatch_value   (`TB_ENGINE.dispatch.value),
    .retire_valid     (`TB_ENGINE.retire_valid),
    .retire           (`TB_ENGINE.retire),
    .walk_start       (`TB_ENGINE.dispatch_go),
    .walk_bucket      (`TB_ENGINE.candidate_bucket),
    .read_valid       (bank_read_valid),
    .read_head        (bank_read_head),
    .read_row         (bank_read_row),
    .entry_write      (bank_entry_write),
    .entry_row        (bank_entry_row),
    .entry_value      (bank_entry_value),
    .head_write       (bank_head_write),
    .head_row         (bank_head_row),
    .entry_write_done (bank_entry_done),
    .head_write_done  (bank_head_done),
    .clear_start      (|bank_clear),
    .reads_checked    (scoreboard_reads),
    .errors           (scoreboard_errors)
  );

  // ===========================================================================
  // Trace accounting
  // ===========================================================================
  // Every event word that the merge registers is counted at the edge that
  // registers it, and so is every snapshot word it takes and every ECC word
  // that the engine reports as lost. Words of a masked source are not
  // produced. A snapshot word that takes the place of a lone TIMESTAMP is not
  // counted again, because that TIMESTAMP was counted at its edge and is then
  // not produced.
  // OVERFLOW words are not counted, because their payloads are the loss.
  longint trace_events_made = 0;

  function automatic bit trace_source_on(input logic [3:0] kind, input logic [5:0] mask);
    if (kind >= 4'h1 && kind <= 4'h6) return mask[kind - 4'h1] === 1'b1;
    return 1'b1;
  endfunction

  always @(posedge `TB_ENGINE.clk_core) if (`TB_TRACE_MERGE.reset_n === 1'b1) begin
    if (`TB_TRACE_MERGE.trace_enable === 1'b1) begin
      for (int source = 0; source < 6; source++)
        trace_events_made += longint'(`TB_TRACE_MERGE.events[source].valid === 1'b1
                                      && trace_source_on(`TB_TRACE_MERGE.events[source].kind,
                                                         `TB_TRACE_MERGE.source_mask));
      trace_events_made += longint'(`TB_TRACE_MERGE.timestamp_due === 1'b1
                                    && `TB_TRACE_MERGE.source_mask[5] === 1'b1);
      if (`TB_TRACE_MERGE.source_mask[4] === 1'b1)
        trace_events_made += longint'(`TB_TRACE_MERGE.upstream_lost);
      trace_events_made += longint'(`TB_TRACE_MERGE.snapshot_take === 1'b1
                                    && `TB_TRACE_MERGE.arriving.valid !== 8'h80);
    end
  end

  final begin
    integer file;
    file = $fopen({dump_name, "/trace_count.json"}, "w");
    if (file != 0) begin
      $fdisplay(file, "{");
      $fdisplay(file, "  \"events_made\": %0d", trace_events_made);
      $fdisplay(file, "}");
      $fclose(file);
    end
  end
