// -----------------------------------------------------------------------------
// hy_reset_sync.sv : asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module hy_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  (* async_reg = "true" *) logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n)
    if (!reset_in_n) stage <= '0;
    else             stage <= {stage[0], 1'b1};

  assign reset_out_n = stage[1];

endmodule
