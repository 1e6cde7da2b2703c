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

  // Each entry loads straight from the input, with no select in front of it,
  // because the input usually comes from a block RAM output with a long
  // clock-to-output. The ready seen by the source is a flop.
  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic             pop;

  assign in_ready  = !count[1];
  assign out_valid = (count != 2'd0);
  assign out_data  = entry[read_pointer];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) write_pointer <= !write_pointer;
      if (pop)  read_pointer  <= !read_pointer;
      count <= count + 2'(push) - 2'(pop);
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (push) begin
      entry[write_pointer] <= in_data;
    end

endmodule
