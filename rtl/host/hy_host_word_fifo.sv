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
  logic [ADDR_BITS:0]   write_pointer;
  logic [ADDR_BITS:0]   read_pointer;
  logic                 write_fire;
  logic                 read_fire;

  // Both flags are registered, so neither side's decision waits on the level
  // arithmetic.
  logic                 has_room;
  logic                 has_word;
  logic [ADDR_BITS:0]   level_next;

  assign level       = write_pointer - read_pointer;
  assign write_ready = has_room;
  logic [ADDR_BITS:0]   level_up;
  logic [ADDR_BITS:0]   level_down;

  assign level_up    = level + 1'b1;
  assign level_down  = level - 1'b1;
  assign level_next  = (write_fire == read_fire) ? level : (write_fire ? level_up : level_down);
  assign read_valid  = has_word;
  assign read_data   = memory[read_pointer[ADDR_BITS-1:0]];
  assign write_fire  = write_valid && write_ready;
  assign read_fire   = read_valid && read_ready;

  always_ff @(posedge clk)
    if (write_fire) memory[write_pointer[ADDR_BITS-1:0]] <= write_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      has_room      <= 1'b1;
      has_word      <= 1'b0;
    end else begin
      has_room <= (level_next != (ADDR_BITS+1)'(DEPTH));
      has_word <= (level_next != '0);
      if (write_fire) write_pointer <= write_pointer + 1'b1;
      if (read_fire)  read_pointer  <= read_pointer + 1'b1;
    end

endmodule
