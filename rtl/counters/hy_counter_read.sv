// -----------------------------------------------------------------------------
// hy_counter_read.sv : pipelined counter read and high-word latch
// -----------------------------------------------------------------------------

module hy_counter_read
  import hythe_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,

  input  counter_read_t                                read,
  output counter_response_t                            response,

  input  logic [COUNTER_UNITS-1:0][15:0][47:0]         count,
  input  logic [COUNTER_UNITS-1:0][15:0]               saturated
);

  function automatic logic present(input int unit, input int number);
    return number < ((unit < LANES) ? LANE_COUNTERS : BANK_COUNTERS);
  endfunction

  // ===========================================================================
  // Address decode
  // ===========================================================================
  // The select of a unit is only set for the unit addressed, so the unit
  // results can be ORed together without a second select.
  logic [3:0] read_unit;
  logic [3:0] read_number;
  logic       read_mapped;

  assign read_unit   = read.address[8:5];
  assign read_number = read.address[4:1];
  assign read_mapped = (read_unit < 4'(COUNTER_UNITS))
                       && read_number < ((read_unit < 4'(LANES)) ? 4'(LANE_COUNTERS) : 4'(BANK_COUNTERS));

  logic [COUNTER_UNITS-1:0][15:0] select;
  logic                           decode_valid;
  logic                           decode_mapped;
  logic                           decode_high;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      select        <= '0;
      decode_valid  <= 1'b0;
      decode_mapped <= 1'b0;
      decode_high   <= 1'b0;
    end else begin
      for (int u = 0; u < COUNTER_UNITS; u++)
        for (int n = 0; n < 16; n++)
          select[u][n] <= present(u, n) && read.valid && read_unit == 4'(u)
                          && read_number == 4'(n);
      decode_valid  <= read.valid;
      decode_mapped <= read_mapped;
      decode_high   <= read.address[0];
    end

  // ===========================================================================
  // Unit multiplexers
  // ===========================================================================
  logic [COUNTER_UNITS-1:0][48:0] unit_value;
  logic                           unit_valid;
  logic                           unit_mapped;
  logic                           unit_high;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      unit_valid  <= 1'b0;
      unit_mapped <= 1'b0;
      unit_high   <= 1'b0;
    end else begin
      unit_valid  <= decode_valid;
      unit_mapped <= decode_mapped;
      unit_high   <= decode_high;
    end

  always_ff @(posedge clk)
    for (int u = 0; u < COUNTER_UNITS; u++) begin
      logic [48:0] value;
      value = '0;
      for (int n = 0; n < 16; n++)
        if (present(u, n)) value |= {49{select[u][n]}} & {saturated[u][n], count[u][n]};
      unit_value[u] <= value;
    end

  // ===========================================================================
  // Unit merge
  // ===========================================================================
  logic [48:0] merged;
  logic        merged_valid;
  logic        merged_mapped;
  logic        merged_high;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      merged_valid  <= 1'b0;
      merged_mapped <= 1'b0;
      merged_high   <= 1'b0;
    end else begin
      merged_valid  <= unit_valid;
      merged_mapped <= unit_mapped;
      merged_high   <= unit_high;
    end

  always_ff @(posedge clk) begin
    logic [48:0] value;
    value = '0;
    for (int u = 0; u < COUNTER_UNITS; u++) value |= unit_value[u];
    merged <= value;
  end

  // ===========================================================================
  // Response and high-word latch
  // ===========================================================================
  // One latch serves every counter, and only a low-word read loads it. A
  // saturated counter reads as all ones in both halves.
  logic [47:0] shown;
  logic [15:0] high_latch;

  assign shown = merged[48] ? '1 : merged[47:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      response   <= '0;
      high_latch <= '0;
    end else begin
      response.valid    <= merged_valid;
      response.unmapped <= merged_valid && !merged_mapped;
      if (!merged_valid || !merged_mapped) response.data <= '0;
      else if (merged_high)                response.data <= {16'h0, high_latch};
      else                                 response.data <= shown[31:0];
      if (merged_valid && merged_mapped && !merged_high)
        high_latch <= shown[47:32];
    end

endmodule
