// -----------------------------------------------------------------------------
// hy_translate_lane.sv : double-buffered remap and code lookup
// -----------------------------------------------------------------------------

module hy_translate_lane
  import hythe_pkg::*;
  import hy_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  swap,

  input  logic                  write_enable,
  input  logic [LOCAL_BITS-1:0] write_local,
  input  logic [15:0]           write_code,

  input  logic                  lookup_valid,
  input  logic [15:0]           lookup_code,
  input  logic [SIZE_BITS-1:0]  lookup_size,
  input  logic                  lookup_bypass,

  output logic                  result_valid,
  output logic [15:0]           result_code,
  output logic                  result_miss
);

  // ===========================================================================
  // Buffer select
  // ===========================================================================
  logic active_buffer;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)  active_buffer <= 1'b0;
    else if (swap) active_buffer <= ~active_buffer;

  // ===========================================================================
  // Remap storage
  // ===========================================================================
  // Both buffers share one 8K x 16 array with the buffer select as its top
  // address bit, so the pair maps onto eight DP16KD blocks.
  logic [15:0] read_data;

  hy_sram_1r1w #(
    .WIDTH (16),
    .DEPTH (2 * REMAP_ENTRIES)
  ) remap (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({~active_buffer, write_local}),
    .write_data    (write_code),
    .read_enable   (lookup_valid),
    .read_address  ({active_buffer, lookup_code[LOCAL_BITS-1:0]}),
    .read_data     (read_data)
  );

  // ===========================================================================
  // Lookup pipeline
  // ===========================================================================
  logic        stage_valid;
  logic        stage_bypass;
  logic        stage_miss;
  logic [15:0] stage_code;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage_valid  <= lookup_valid;
      result_valid <= stage_valid;
    end

  // The range compare runs in every clock, also on the slot after the last
  // code of a page, so the miss is qualified with the lookup.
  always_ff @(posedge clk) begin
    stage_bypass <= lookup_bypass;
    stage_miss   <= lookup_code >= 16'(lookup_size);
    stage_code   <= lookup_code;

    if (stage_bypass)    result_code <= stage_code;
    else if (stage_miss) result_code <= CODE_NONE;
    else                 result_code <= read_data;
    result_miss <= stage_valid & stage_miss & ~stage_bypass;
  end

endmodule
