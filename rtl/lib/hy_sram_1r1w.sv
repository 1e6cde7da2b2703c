// -----------------------------------------------------------------------------
// hy_sram_1r1w.sv : one-clock SRAM macro wrapper, one read one write
// -----------------------------------------------------------------------------

module hy_sram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,

  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]     write_data,

  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [WIDTH-1:0]     read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  // A read of the word being written returns the old contents, as the
  // DP16KD does in its default write mode.
  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_enable)  read_data <= memory[read_address];
  end

endmodule
