// -----------------------------------------------------------------------------
// hy_hash_bank.sv : entry and head storage with SECDED
// -----------------------------------------------------------------------------

module hy_hash_bank
  import hythe_tables_pkg::*;
#(
  parameter int TAG_BITS = 16
) (
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       read_valid,
  input  logic                       read_head,
  input  logic [10:0]                read_row,
  input  logic [TAG_BITS-1:0]        read_tag,

  output logic                       result_valid,
  output logic [TAG_BITS-1:0]        result_tag,
  output logic [ENTRY_DATA_BITS-1:0] result_data,
  output logic                       result_corrected,
  output logic                       result_uncorrectable,

  input  logic                       entry_write,
  input  logic [10:0]                entry_row,
  input  logic [ENTRY_DATA_BITS-1:0] entry_data,
  input  logic                       entry_inject,
  input  hythe_pkg::inject_config_t  inject,

  input  logic                       head_write,
  input  logic [9:0]                 head_row,
  input  logic [HEAD_DATA_BITS-1:0]  head_data,

  output logic                       entry_write_done,
  output logic                       head_write_done,

  input  logic                       clear_start,
  output logic                       clear_busy
);

  localparam int ENTRY_WORD_BITS = ENTRY_DATA_BITS + ENTRY_CHECK_BITS;   // 87
  localparam int HEAD_WORD_BITS  = HEAD_DATA_BITS + HEAD_CHECK_BITS;     // 21
  localparam int ENTRY_SLICES    = (ENTRY_WORD_BITS + 8) / 9;            // 10, last one 6 bits
  localparam int HEAD_LOW_BITS   = 11;
  localparam int HEAD_HIGH_BITS  = HEAD_WORD_BITS - HEAD_LOW_BITS;

  // ===========================================================================
  // SECDED functions
  // ===========================================================================
  function automatic logic [ENTRY_CHECK_BITS-1:0] entry_check(input logic [ENTRY_DATA_BITS-1:0] data);
    logic [ENTRY_CHECK_BITS-1:0] check;
    check = '0;
    for (int i = 0; i < ENTRY_DATA_BITS; i++)
      if (data[i]) check ^= ENTRY_COLUMN[i];
    return check;
  endfunction

  function automatic logic [HEAD_CHECK_BITS-1:0] head_check(input logic [HEAD_DATA_BITS-1:0] data);
    logic [HEAD_CHECK_BITS-1:0] check;
    check = '0;
    for (int i = 0; i < HEAD_DATA_BITS; i++)
      if (data[i]) check ^= HEAD_COLUMN[i];
    return check;
  endfunction

  // ===========================================================================
  // Input registers
  // ===========================================================================
  logic                       read_valid_q, read_head_q;
  logic [10:0]                read_row_q;
  logic [TAG_BITS-1:0]        read_tag_q;

  logic                       entry_write_q, head_write_q;
  logic [10:0]                entry_row_q;
  logic [9:0]                 head_row_q;
  logic [ENTRY_WORD_BITS-1:0] entry_word_q;
  logic [HEAD_WORD_BITS-1:0]  head_word_q;

  logic [ENTRY_WORD_BITS-1:0] flip_mask;

  always_comb begin
    flip_mask = '0;
    if (entry_inject && inject.arm) begin
      if (int'(inject.bit_a) < ENTRY_WORD_BITS)
        flip_mask[inject.bit_a] = 1'b1;
      if (inject.double_bit && int'(inject.bit_b) < ENTRY_WORD_BITS)
        flip_mask[inject.bit_b] = ~flip_mask[inject.bit_b];
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_valid_q  <= 1'b0;
      entry_write_q <= 1'b0;
      head_write_q  <= 1'b0;
    end else begin
      read_valid_q  <= read_valid;
      entry_write_q <= entry_write;
      head_write_q  <= head_write;
    end

  always_ff @(posedge clk) begin
    read_head_q  <= read_head;
    read_row_q   <= read_row;
    read_tag_q   <= read_tag;
    entry_row_q  <= entry_row;
    head_row_q   <= head_row;
    entry_word_q <= {entry_check(entry_data), entry_data} ^ flip_mask;
    head_word_q  <= {head_check(head_data), head_data};
  end

  // ===========================================================================
  // Head clear
  // ===========================================================================
  logic [9:0] clear_row;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      clear_busy <= 1'b0;
      clear_row  <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row  <= '0;
    end else if (clear_busy) begin
      clear_row  <= clear_row + 10'd1;
      if (clear_row == 10'd1023) clear_busy <= 1'b0;
    end

  // ===========================================================================
  // Memories
  // ===========================================================================
  logic [ENTRY_WORD_BITS-1:0] entry_read_word;
  logic [HEAD_WORD_BITS-1:0] head_write_word, head_read_word;
  logic                      head_write_enable;
  logic [9:0]                head_write_address;

  for (genvar slice = 0; slice < ENTRY_SLICES; slice++) begin : entry_ram
    localparam int LOW   = slice * 9;
    localparam int WIDTH = (ENTRY_WORD_BITS - LOW < 9) ? ENTRY_WORD_BITS - LOW : 9;

    hy_sram_1r1w #(.WIDTH(WIDTH), .DEPTH(2048)) ram (
      .clk           (clk),
      .write_enable  (entry_write_q),
      .write_address (entry_row_q),
      .write_data    (entry_word_q[LOW +: WIDTH]),
      .read_enable   (read_valid_q && !read_head_q),
      .read_address  (read_row_q),
      .read_data     (entry_read_word[LOW +: WIDTH])
    );
  end

  // The all-zero head word is a correct codeword with valid clear.
  assign head_write_enable  = clear_busy || head_write_q;
  assign head_write_address = clear_busy ? clear_row : head_row_q;
  assign head_write_word    = clear_busy ? '0 : head_word_q;

  hy_sram_1r1w #(.WIDTH(HEAD_LOW_BITS), .DEPTH(1024)) head_ram_low (
    .clk           (clk),
    .write_enable  (head_write_enable),
    .write_address (head_write_address),
    .write_data    (head_write_word[HEAD_LOW_BITS-1:0]),
    .read_enable   (read_valid_q && read_head_q),
    .read_address  (read_row_q[9:0]),
    .read_data     (head_read_word[HEAD_LOW_BITS-1:0])
  );

  hy_sram_1r1w #(.WIDTH(HEAD_HIGH_BITS), .DEPTH(1024)) head_ram_high (
    .clk           (clk),
    .write_enable  (head_write_enable),
    .write_address (head_write_address),
    .write_data    (head_write_word[HEAD_WORD_BITS-1:HEAD_LOW_BITS]),
    .read_enable   (read_valid_q && read_head_q),
    .read_address  (read_row_q[9:0]),
    .read_data     (head_read_word[HEAD_WORD_BITS-1:HEAD_LOW_BITS])
  );

  // ===========================================================================
  // Write done
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      entry_write_done <= 1'b0;
      head_write_done  <= 1'b0;
    end else begin
      entry_write_done <= entry_write_q;
      head_write_done  <= head_write_q && !clear_busy;
    end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================
  logic                       ram_valid, ram_head;
  logic [TAG_BITS-1:0]        ram_tag;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) ram_valid <= 1'b0;
    else          ram_valid <= read_valid_q;

  always_ff @(posedge clk) begin
    ram_head <= read_head_q;
    ram_tag  <= read_tag_q;
  end

  // The RAM outputs go straight into flops, because the DP16KD clock-to-out
  // leaves too little of the clock for the syndrome tree behind it.
  logic                        word_valid, word_head;
  logic [TAG_BITS-1:0]         word_tag;
  logic [ENTRY_WORD_BITS-1:0]  entry_word_r;
  logic [HEAD_WORD_BITS-1:0]   head_word_r;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) word_valid <= 1'b0;
    else          word_valid <= ram_valid;

  always_ff @(posedge clk) begin
    word_head    <= ram_head;
    word_tag     <= ram_tag;
    entry_word_r <= entry_read_word;
    head_word_r  <= head_read_word;
  end

  // syndrome and correction
  logic [ENTRY_DATA_BITS-1:0]  word_data;
  logic [ENTRY_CHECK_BITS-1:0] syndrome;
  logic [ENTRY_DATA_BITS-1:0]  flip;
  logic                        data_match, check_match;

  always_comb begin
    flip = '0;
    if (word_head) begin
      word_data = ENTRY_DATA_BITS'(head_word_r[HEAD_DATA_BITS-1:0]);
      syndrome  = ENTRY_CHECK_BITS'(head_word_r[HEAD_WORD_BITS-1:HEAD_DATA_BITS]
                                    ^ head_check(head_word_r[HEAD_DATA_BITS-1:0]));
      for (int i = 0; i < HEAD_DATA_BITS; i++)
        flip[i] = syndrome[HEAD_CHECK_BITS-1:0] == HEAD_COLUMN[i];
      check_match = $countones(syndrome[HEAD_CHECK_BITS-1:0]) == 1;
    end else begin
      word_data = entry_word_r[ENTRY_DATA_BITS-1:0];
      syndrome  = entry_word_r[ENTRY_WORD_BITS-1:ENTRY_DATA_BITS]
                  ^ entry_check(entry_word_r[ENTRY_DATA_BITS-1:0]);
      for (int i = 0; i < ENTRY_DATA_BITS; i++)
        flip[i] = syndrome == ENTRY_COLUMN[i];
      check_match = $countones(syndrome) == 1;
    end
    data_match = |flip;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      result_valid         <= 1'b0;
      result_corrected     <= 1'b0;
      result_uncorrectable <= 1'b0;
    end else begin
      result_valid         <= word_valid;
      result_corrected     <= word_valid && (data_match || check_match);
      result_uncorrectable <= word_valid && syndrome != '0 && !data_match && !check_match;
    end

  always_ff @(posedge clk) begin
    result_tag  <= word_tag;
    result_data <= word_data ^ flip;
  end

endmodule
