// -----------------------------------------------------------------------------
// tb_bank_scoreboard.sv : read-before-write checks on the hash banks
// -----------------------------------------------------------------------------

module tb_bank_scoreboard
  import hythe_pkg::*;
  import hythe_tables_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        dispatch_fire,
  input  logic [63:0]                 dispatch_value,
  input  logic                        retire_valid,
  input  retire_t                     retire,
  input  logic                        walk_start,
  input  logic [BUCKET_BITS-1:0]      walk_bucket,

  input  logic [BANKS-1:0]            read_valid,
  input  logic [BANKS-1:0]            read_head,
  input  logic [BANKS-1:0][10:0]      read_row,
  input  logic [BANKS-1:0]            entry_write,
  input  logic [BANKS-1:0][10:0]      entry_row,
  input  logic [BANKS-1:0][63:0]      entry_value,
  input  logic [BANKS-1:0]            head_write,
  input  logic [BANKS-1:0][9:0]       head_row,
  input  logic [BANKS-1:0]            entry_write_done,
  input  logic [BANKS-1:0]            head_write_done,
  input  logic                        clear_start,

  output int                          reads_checked,
  output int                          errors
);

  // slot and bucket state since the last clear
  logic       entry_written [TABLE_SLOTS];
  logic       head_pending  [BUCKETS];
  int         in_flight     [BUCKETS];
  int         walking       [BUCKETS];
  int         early_writes  [BUCKETS];
  // rows of writes issued and not yet done, oldest first, because the bank may
  // register a write before it performs it
  int         head_rows  [BANKS][$];
  int         entry_rows [BANKS][$];

  task automatic forget_table();
    for (int slot = 0; slot < TABLE_SLOTS; slot++) entry_written[slot] = 1'b0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      head_pending[bucket] = 1'b0;
      early_writes[bucket] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      head_rows[bank].delete();
      entry_rows[bank].delete();
    end
  endtask

  int watch_bucket = -1;

  initial begin
    void'($value$plusargs("watch_bucket=%d", watch_bucket));
    forget_table();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      in_flight[bucket] = 0;
      walking[bucket]   = 0;
    end
    reads_checked = 0;
    errors        = 0;
  end

  always @(posedge clk) begin
    int bucket;
    int slot;
    int released [$];

    if (!reset_n) begin
      forget_table();
      for (int index = 0; index < BUCKETS; index++) begin
        in_flight[index] = 0;
        walking[index]   = 0;
      end
    end else begin
      released.delete();

      // writes performed one clock ago
      for (int bank = 0; bank < BANKS; bank++) begin
        if (entry_write_done[bank]) begin
          if (entry_rows[bank].size() == 0) begin
            $display("ERROR scoreboard: entry write-done without a write in bank %0d at %t", bank, $realtime);
            errors++;
          end else begin
            entry_written[entry_rows[bank].pop_front() * BANKS + bank] = 1'b1;
          end
        end
        if (head_write_done[bank] && head_rows[bank].size() == 0) begin
          $display("ERROR scoreboard: head write-done without a write in bank %0d at %t", bank, $realtime);
          errors++;
        end else if (head_write_done[bank]) begin
          bucket = head_rows[bank].pop_front() * BANKS + bank;
          if (!head_pending[bucket]) early_writes[bucket]++;
          if (head_pending[bucket]) released.push_back(bucket);
          head_pending[bucket] = 1'b0;
        end
      end

      // retirement
      if (retire_valid) begin
        bucket = h3_hash(retire.value);
        if (walking[bucket] > 0) walking[bucket]--;
        if (in_flight[bucket] > 0) in_flight[bucket]--;
        else begin
          $display("ERROR scoreboard: retirement of %h with no dispatch at %t", retire.value, $realtime);
          errors++;
        end
        // The retirement may be reported after its writes are performed.
        if (retire.outcome == OUTCOME_INSERTED) begin
          if (early_writes[bucket] > 0) early_writes[bucket]--;
          else                          head_pending[bucket] = 1'b1;
        end
      end

      // accepted values count as in flight until they retire
      if (dispatch_fire) in_flight[h3_hash(dispatch_value)]++;

      // A walk takes the lock of its bucket when it starts. The lock is held
      // until its retirement, and for a new value until the clock after its
      // head write-done, so a release seen in this clock still counts.
      if (walk_start) begin
        bucket = int'(walk_bucket);
        if (walking[bucket] > 0 || head_pending[bucket] || bucket inside {released}) begin
          $display("ERROR scoreboard: walk of bucket %0d started while its bucket was locked (%0d walking, head write %s) at %t",
                   bucket, walking[bucket],
                   head_pending[bucket] || bucket inside {released} ? "pending" : "done", $realtime);
          errors++;
        end
        walking[bucket]++;
      end

      if (watch_bucket >= 0) begin
        if (retire_valid && h3_hash(retire.value) == watch_bucket)
          $display("scoreboard %t retire %h outcome %0d code %0d", $realtime, retire.value, retire.outcome, retire.code);
        if (dispatch_fire && h3_hash(dispatch_value) == watch_bucket)
          $display("scoreboard %t dispatch %h", $realtime, dispatch_value);
        for (int bank = 0; bank < BANKS; bank++) begin
          if (read_valid[bank] && read_head[bank] && int'(read_row[bank]) * BANKS + bank == watch_bucket)
            $display("scoreboard %t head read", $realtime);
          if (head_write[bank] && int'(head_row[bank]) * BANKS + bank == watch_bucket)
            $display("scoreboard %t head write", $realtime);
        end
      end

      // reads issued this clock
      for (int bank = 0; bank < BANKS; bank++) if (read_valid[bank]) begin
        reads_checked++;
        if (read_head[bank]) begin
          bucket = int'(read_row[bank]) * BANKS + bank;
          if (bucket >= BUCKETS || head_pending[bucket]) begin
            $display("ERROR scoreboard: read of head %0d before its write at %t", bucket, $realtime);
            errors++;
          end else if (in_flight[bucket] == 0 || walking[bucket] == 0) begin
            $display("ERROR scoreboard: read of head %0d with no walk holding its lock at %t",
                     bucket, $realtime);
            errors++;
          end
        end else begin
          slot = int'(read_row[bank]) * BANKS + bank;
          if (!entry_written[slot]) begin
            $display("ERROR scoreboard: read of slot %0d before its write at %t", slot, $realtime);
            errors++;
          end
        end
      end

      // writes issued this clock
      for (int bank = 0; bank < BANKS; bank++) begin
        if (entry_write[bank]) entry_rows[bank].push_back(int'(entry_row[bank]));
        if (head_write[bank])  head_rows[bank].push_back(int'(head_row[bank]));
      end

      if (clear_start) forget_table();
    end
  end

endmodule
