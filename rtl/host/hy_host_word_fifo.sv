// -----------------------------------------------------------------------------
// hy_host_word_fifo.sv : small single-clock FIFO in LUT RAM
// -----------------------------------------------------------------------------

module hy_host_word_fifo #(
  parameter int WIDTH     = 32,
  parameter int DEPTH     = 16,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [WIDTH-1:0]     write_data,

  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [WIDTH-1:0]     read_data,

  output logic [ADDR_BITS:0]   level
);

  logic [WIDTH-1:0]     memory [DEPTH];
  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic                 write_fire;
  logic                 read_fire;

  // The level is a counter of its own, and the flags for each possible next
  // level are formed from registers, so the two fire signals only select.
  logic                 has_room;
  logic                 has_word;
  logic                 one_word;
  logic                 one_space;
  logic [ADDR_BITS:0]   level_up;
  logic [ADDR_BITS:0]   level_down;

  assign level_up    = level + 1'b1;
  assign level_down  = level - 1'b1;
  assign write_ready = has_room;
  assign read_valid  = has_word;
  assign read_data   = memory[read_pointer];
  assign write_fire  = write_valid && write_ready;
  assign read_fire   = read_valid && read_ready;

  always_ff @(posedge clk)
    if (write_fire) memory[write_pointer] <= write_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      has_room      <= 1'b1;
      has_word      <= 1'b0;
      one_word      <= 1'b0;
      one_space     <= 1'b0;
    end else begin
      if (write_fire) write_pointer <= write_pointer + 1'b1;
      if (read_fire)  read_pointer  <= read_pointer + 1'b1;

      case ({write_fire, read_fire})
        2'b10: begin
          level     <= level_up;
          has_word  <= 1'b1;
          has_room  <= !one_space;
          one_word  <= !has_word;
          one_space <= (level_up == (ADDR_BITS+1)'(DEPTH - 1));
        end
        2'b01: begin
          level     <= level_down;
          has_word  <= !one_word;
          has_room  <= 1'b1;
          one_word  <= (level_down == (ADDR_BITS+1)'(1));
          one_space <= !has_room;
        end
        default: ;
      endcase
    end

endmodule
