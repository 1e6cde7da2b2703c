// -----------------------------------------------------------------------------
// hy_counter_cell.sv : 48-bit event counter with saturation flag
// -----------------------------------------------------------------------------

module hy_counter_cell #(
  parameter int          STEP_BITS   = 1,
  parameter logic [47:0] CLEAR_VALUE = '0
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [47:0]          count,
  output logic                 saturated
);

  // The count may wrap once the flag is set, because every reader shows a
  // saturated counter as all ones. The clear is synchronous and has no
  // asynchronous reset beside it, so it maps onto the flop's own set/reset
  // input and costs no LUT per bit.
  logic [48:0] sum;

  assign sum = {1'b0, count} + 49'(step);

  always_ff @(posedge clk)
    if (clear) begin
      count     <= CLEAR_VALUE;
      saturated <= 1'b0;
    end else begin
      count <= sum[47:0];
      if (sum[48]) saturated <= 1'b1;
    end

endmodule
