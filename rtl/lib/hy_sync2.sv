// -----------------------------------------------------------------------------
// hy_sync2.sv : two-flop synchronizer cell
// -----------------------------------------------------------------------------

// clear empties both stages at a clock edge, so a side that is cleared from
// another domain never passes on a value sampled during the clear.
module hy_sync2 #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage <= RESET_VALUE;
      out   <= RESET_VALUE;
    end else if (clear) begin
      stage <= RESET_VALUE;
      out   <= RESET_VALUE;
    end else begin
      stage <= in;
      out   <= stage;
    end

endmodule
