// -----------------------------------------------------------------------------
// design.sv : logic without a flip-flop
// -----------------------------------------------------------------------------

module crossing_case (
  input  logic a,
  input  logic b,
  output logic y
);

  assign y = a & b;

endmodule
