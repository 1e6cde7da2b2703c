// -----------------------------------------------------------------------------
// hy_counter_longest.sv : longest chain length register
// -----------------------------------------------------------------------------

module hy_counter_longest
  import hythe_pkg::*;
#(
  parameter logic [47:0] CLEAR_VALUE = '0
) (
  input  logic                         clk,
  input  logic                         clear,
  input  logic [CHAIN_LENGTH_BITS-1:0] candidate,
  output logic [CHAIN_LENGTH_BITS-1:0] longest
);

  // A clear loads the low bits of CLEAR_VALUE, like every other counter.
  always_ff @(posedge clk)
    if (clear)                      longest <= CLEAR_VALUE[CHAIN_LENGTH_BITS-1:0];
    else if (candidate > longest)   longest <= candidate;

endmodule
