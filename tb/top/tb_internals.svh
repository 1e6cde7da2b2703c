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

`include "tb_trace_sources.svh"
