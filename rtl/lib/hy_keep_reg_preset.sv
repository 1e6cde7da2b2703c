// -----------------------------------------------------------------------------
// hy_keep_reg_preset.sv : preset flip-flop never merged with its copies
// -----------------------------------------------------------------------------

// Synthesis merges flip-flops that have the same inputs, which would undo a
// copy made so that each can be placed by its own loads. The library cell is
// instantiated, so every instance stays a flip-flop of its own.
module hy_keep_reg_preset (
  input  logic clk,
  input  logic preset_n,
  input  logic d,
  output logic q
);

`ifdef SYNTHESIS

  FD1P3BX flop (
    .D  (d),
    .SP (1'b1),
    .CK (clk),
    .PD (~preset_n),
    .Q  (q)
  );

`else

  // power-up state, as configuration leaves a preset register
  initial q = 1'b1;

  always_ff @(posedge clk or negedge preset_n)
    if (!preset_n) q <= 1'b1;
    else           q <= d;

`endif

endmodule
