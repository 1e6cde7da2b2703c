// -----------------------------------------------------------------------------
// hy_port_tx_writer.sv : transmit buffer write side in clk_core
// -----------------------------------------------------------------------------

module hy_port_tx_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        ready,

  input  logic        tx_write,
  input  logic [31:0] tx_data,
  input  logic        tx_header_write,
  input  logic [1:0]  tx_header_index,
  input  logic [31:0] tx_header_data,
  input  logic        tx_commit,
  input  logic [10:0] tx_length,
  output logic        tx_space,

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [35:0] write_data,

  output logic        length_write,
  output logic [4:0]  length_index,
  output logic [10:0] length_data,

  output logic [5:0]  frames_committed,
  input  logic [10:0] read_pointer,
  input  logic [5:0]  frames_sent,

  output logic [10:0] fill_peak
);

  // ===========================================================================
  // Limits
  // ===========================================================================
  localparam int HEADER_WORDS   = 4;
  localparam int QUEUE_DEPTH    = 32;
  localparam int BUFFER_WORDS   = 1024;
  // largest reply, 16-byte header and 724 codes, in 32-bit words
  localparam int MAX_REPLY_WORDS = 366;

  logic [10:0] open_base;
  logic [9:0]  payload_words;
  logic [10:0] reply_words;
  logic [10:0] used;

  assign used = open_base - read_pointer;
  logic [10:0] fill;

  assign reply_words = (tx_length + 11'd3) >> 2;

  // ===========================================================================
  // Writes into the open reply
  // ===========================================================================
  always_comb begin
    write_enable  = 1'b0;
    write_address = 10'(open_base + 11'(HEADER_WORDS) + 11'(payload_words));
    write_data    = {4'h0, tx_data};
    if (ready && tx_header_write) begin
      write_enable  = 1'b1;
      write_address = 10'(open_base + tx_header_index);
      write_data    = {4'h0, tx_header_data};
    end else if (ready && tx_write) begin
      write_enable  = 1'b1;
    end
  end

  assign length_write = ready && tx_commit;
  assign length_index = frames_committed[4:0];
  assign length_data  = tx_length;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      open_base        <= '0;
      payload_words    <= '0;
      frames_committed <= '0;
    end else if (clear) begin
      open_base        <= '0;
      payload_words    <= '0;
      frames_committed <= '0;
    end else if (ready) begin
      if (tx_write && !tx_header_write) payload_words <= payload_words + 1'b1;
      if (tx_commit) begin
        open_base        <= open_base + reply_words;
        payload_words    <= '0;
        frames_committed <= frames_committed + 1'b1;
      end
    end

  // ===========================================================================
  // Space and peak
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      fill      <= '0;
      tx_space  <= 1'b0;
      fill_peak <= '0;
    end else if (clear) begin
      fill      <= '0;
      tx_space  <= 1'b0;
      fill_peak <= '0;
    end else begin
      fill      <= open_base + 11'(HEADER_WORDS) + 11'(payload_words) - read_pointer;
      tx_space  <= ready && !tx_commit
                && used <= 11'(BUFFER_WORDS - MAX_REPLY_WORDS)
                && 6'(frames_committed - frames_sent) < 6'(QUEUE_DEPTH - 1);
      if (fill > fill_peak) fill_peak <= fill;
    end

  // ===========================================================================
  // Checks
  // ===========================================================================
`ifndef SYNTHESIS
  always @(posedge clk)
    if (reset_n && !clear && ready) begin
      assert (!(tx_write && tx_header_write))
        else $error("%m: tx_write and tx_header_write in one clock");
      if (tx_commit)
        assert (reply_words >= 11'(HEADER_WORDS) + 11'(payload_words + (tx_write ? 1 : 0)))
          else $error("%m: tx_length %0d shorter than the words written", tx_length);
    end
`endif

endmodule
