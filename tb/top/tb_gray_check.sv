// -----------------------------------------------------------------------------
// tb_gray_check.sv : Gray bus moves at most one count a clock
// -----------------------------------------------------------------------------

module tb_gray_check #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] step;
  logic             previous_valid = 1'b0;

  function automatic logic [WIDTH-1:0] to_binary(input logic [WIDTH-1:0] code);
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i++) value[i] = ^(code >> i);
    return value;
  endfunction

  // Clears are exempt, because the far side is held in reset while they act.
  always @(posedge clk) begin
    if (previous_valid && reset_n && !clear) begin
      step = to_binary(gray) - to_binary(previous);
      if (step > 1)
        tb_status_pkg::report($sformatf("gray %m: moved from %h to %h in one clock", previous, gray));
      else if (step == 1)
        tb_status_pkg::gray_steps++;
    end
    previous       <= gray;
    previous_valid <= reset_n && !clear;
  end

endmodule
