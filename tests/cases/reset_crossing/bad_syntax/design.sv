// -----------------------------------------------------------------------------
// design.sv : always block that does not parse
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) q <= 1'b0
    else          q <= d;

endmodule
