// -----------------------------------------------------------------------------
// hy_skid_buffer.sv : two-entry stage with a registered ready
// -----------------------------------------------------------------------------

module hy_skid_buffer #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_free;

  // A word offered while the output stalls goes to the spare entry, so the
  // ready seen by the source is a flop and never the consumer's decision.
  assign in_ready  = !spare_valid;
  assign main_free = !out_valid || out_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_data   <= '0;
      spare_data <= '0;
    end else begin
      if (main_free)              out_data   <= spare_valid ? spare_data : in_data;
      if (!main_free && in_ready) spare_data <= in_data;
    end

endmodule
