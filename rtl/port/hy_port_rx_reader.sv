// -----------------------------------------------------------------------------
// hy_port_rx_reader.sv : receive buffer read side, one frame at a time
// -----------------------------------------------------------------------------

module hy_port_rx_reader
  import hythe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        active,

  input  logic [6:0]  frames_committed,
  output logic [5:0]  length_index,
  output logic        length_read,
  input  logic [10:0] length_data,

  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [63:0] read_data,

  output logic [10:0] read_pointer,
  output logic [6:0]  frames_read,

  output logic        rx_valid,
  output rx_word_t    rx_word,
  input  logic        rx_ready,

  output logic        drained
);

  typedef enum logic [1:0] {
    WAIT_FRAME,
    LOAD_LENGTH,
    TAKE_LENGTH,
    STREAM
  } state_e;

  state_e      state;
  logic [10:0] frame_length;
  logic [7:0]  words_left;
  logic        first_word;
  logic        fetch;
  logic        out_sop;
  logic        out_eop;
  logic [10:0] out_length;

  // ===========================================================================
  // Frame sequence
  // ===========================================================================
  assign length_index = frames_read[5:0];
  assign length_read  = state == LOAD_LENGTH;
  assign fetch        = state == STREAM && (!rx_valid || rx_ready);
  assign read_enable  = fetch;
  assign read_address = read_pointer[9:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state        <= WAIT_FRAME;
      frame_length <= '0;
      words_left   <= '0;
      first_word   <= 1'b0;
      read_pointer <= '0;
      frames_read  <= '0;
    end else if (!active) begin
      state        <= WAIT_FRAME;
      words_left   <= '0;
      first_word   <= 1'b0;
      read_pointer <= '0;
      frames_read  <= '0;
    end else begin
      case (state)
        WAIT_FRAME:
          if (frames_read != frames_committed) state <= LOAD_LENGTH;

        LOAD_LENGTH:
          state <= TAKE_LENGTH;

        TAKE_LENGTH: begin
          frame_length <= length_data;
          words_left   <= 8'((length_data + 11'd7) >> 3);
          first_word   <= 1'b1;
          state        <= STREAM;
        end

        STREAM:
          if (fetch) begin
            read_pointer <= read_pointer + 1'b1;
            words_left   <= words_left - 1'b1;
            first_word   <= 1'b0;
            if (words_left == 8'd1) begin
              frames_read <= frames_read + 1'b1;
              state       <= WAIT_FRAME;
            end
          end

        default:
          state <= WAIT_FRAME;
      endcase
    end

  // ===========================================================================
  // Output word
  // ===========================================================================
  // The RAM holds its read data while read_enable is low, so the RAM output
  // register is the output stage itself.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      rx_valid <= 1'b0;
      out_sop  <= 1'b0;
      out_eop  <= 1'b0;
      out_length <= '0;
    end else if (!active) begin
      rx_valid <= 1'b0;
    end else if (fetch) begin
      rx_valid <= 1'b1;
      out_sop  <= first_word;
      out_eop  <= words_left == 8'd1;
      out_length <= frame_length;
    end else if (rx_ready) begin
      rx_valid <= 1'b0;
    end

  assign rx_word.data   = read_data;
  assign rx_word.sop    = out_sop;
  assign rx_word.eop    = out_eop;
  assign rx_word.length = out_length;

  assign drained = state == WAIT_FRAME && !rx_valid && frames_read == frames_committed;

endmodule
