// -----------------------------------------------------------------------------
// tb_sequencer_xcheck.sv : four-state check of sequencer control outputs
// -----------------------------------------------------------------------------

module tb_sequencer_xcheck;

  import hythe_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #10 clk = ~clk;

  logic [1:0]             rx_valid;
  rx_word_t [1:0]         rx_word;
  logic [1:0]             rx_ready;
  logic [1:0]             tx_write;
  logic [1:0][31:0]       tx_data;
  logic [1:0]             tx_header_write;
  logic [1:0][1:0]        tx_header_index;
  logic [1:0][31:0]       tx_header_data;
  logic [1:0]             tx_commit;
  logic [1:0][10:0]       tx_length;
  logic                   dispatch_valid;
  dispatch_t              dispatch;
  logic                   clear_start;
  engine_status_t         engine_status;
  trace_event_t           trace_dispatch;
  trace_event_t           trace_insert;
  trace_event_t           trace_page;
  sequencer_status_t      status;

  logic [12:0] control;
  logic [31:0] header_word;
  logic [31:0] payload_word;
  int errors  = 0;
  int commits = 0;

  always_comb begin
    engine_status      = '0;
    engine_status.idle = 1'b1;
  end

  hy_sequencer dut (
    .clk_core           (clk),
    .reset_n            (reset_n),
    .rx_valid           (rx_valid),
    .rx_word            (rx_word),
    .rx_ready           (rx_ready),
    .port_reset_request (2'b00),
    .tx_ready           (2'b11),
    .tx_space           (2'b11),
    .tx_write           (tx_write),
    .tx_data            (tx_data),
    .tx_header_write    (tx_header_write),
    .tx_header_index    (tx_header_index),
    .tx_header_data     (tx_header_data),
    .tx_commit          (tx_commit),
    .tx_length          (tx_length),
    .dispatch_valid     (dispatch_valid),
    .dispatch           (dispatch),
    .dispatch_ready     (1'b1),
    .retire_valid       (1'b0),
    .retire             ('0),
    .clear_start        (clear_start),
    .engine_status      (engine_status),
    .trace_dispatch     (trace_dispatch),
    .trace_insert       (trace_insert),
    .trace_page         (trace_page),
    .status             (status)
  );

  // ===========================================================================
  // Control outputs, every clock
  // ===========================================================================
  always @(negedge clk) begin
    control = {rx_ready, tx_write, tx_header_write, tx_commit, dispatch_valid, clear_start,
               trace_dispatch.valid, trace_insert.valid, trace_page.valid};
    if (^control === 1'bx) begin
      errors++;
      $display("ERROR %0t: unknown control output %b", $time, control);
    end
    if (tx_header_write[0] && tx_header_index[0] == 2'd0) header_word = tx_header_data[0];
    if (tx_write[0]) payload_word = tx_data[0];
    if (tx_commit[0]) begin
      commits++;
      if (header_word !== {PAGE_MAGIC, 8'h82, STATUS_NO_REMAP} || payload_word !== 32'h0005_0006 ||
          tx_length[0] !== 11'd20) begin
        errors++;
        $display("ERROR %0t: reply %h %h length %0d", $time, header_word, payload_word, tx_length[0]);
      end
      if (^{tx_length[0], tx_header_data[0]} === 1'bx)
        $display("ERROR %0t: unknown reply field", $time);
    end
  end

  // ===========================================================================
  // One data page with no remap, offered in the first clock after reset
  // ===========================================================================
  initial begin
    rx_valid = 2'b00;
    rx_word  = '0;
    repeat (4) @(posedge clk);
    #1;
    rx_valid[0] = 1'b1;
    rx_word[0]  = {64'h4854_0102_0000_0007, 1'b1, 1'b0, 11'd28};
    @(negedge clk);
    reset_n = 1'b1;
    for (int word = 0; word < 4; word++) begin
      @(posedge clk);
      while (!(rx_valid[0] && rx_ready[0])) @(posedge clk);
      #1;
      case (word)
        0: rx_word[0] = {64'h0003_0000_0002_0000, 1'b0, 1'b0, 11'd28};
        1: rx_word[0] = {64'h0000_0000_0000_0000, 1'b0, 1'b0, 11'd28};
        2: rx_word[0] = {64'h0005_0006_0000_0000, 1'b0, 1'b1, 11'd28};
        default: rx_valid[0] = 1'b0;
      endcase
    end
    repeat (40) @(posedge clk);
    if (commits != 1) begin
      errors++;
      $display("ERROR: %0d replies, expected 1", commits);
    end
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

endmodule
