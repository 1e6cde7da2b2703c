// -----------------------------------------------------------------------------
// hy_port_event_cross.sv : event counts carried across clocks in Gray
// -----------------------------------------------------------------------------

module hy_port_event_cross #(
  parameter int EVENTS = 2,
  parameter int WIDTH  = 4
) (
  input  logic              source_clk,
  input  logic              source_reset_n,
  input  logic [EVENTS-1:0] source_event,

  input  logic              dest_clk,
  input  logic              dest_reset_n,
  input  logic              dest_clear,
  input  logic              dest_enable,
  output logic [EVENTS-1:0] dest_event
);

  // ===========================================================================
  // Per-event counters
  // ===========================================================================
  logic [EVENTS-1:0][WIDTH-1:0] source_count;
  logic [EVENTS-1:0][WIDTH-1:0] dest_count;
  logic [EVENTS-1:0][WIDTH-1:0] taken_count;

  for (genvar e = 0; e < EVENTS; e++) begin : lane

    always_ff @(posedge source_clk or negedge source_reset_n)
      if (!source_reset_n)      source_count[e] <= '0;
      else if (source_event[e]) source_count[e] <= source_count[e] + 1'b1;

    hy_port_gray_cross #(.WIDTH(WIDTH)) count_cross (
      .source_clk     (source_clk),
      .source_reset_n (source_reset_n),
      .source_clear   (1'b0),
      .source_value   (source_count[e]),
      .dest_clk       (dest_clk),
      .dest_reset_n   (dest_reset_n),
      .dest_clear     (dest_clear),
      .dest_value     (dest_count[e])
    );

  end

  // ===========================================================================
  // Hand out one event a clock
  // ===========================================================================
  logic [EVENTS-1:0] pending;

  always_comb begin
    for (int e = 0; e < EVENTS; e++) pending[e] = dest_count[e] != taken_count[e];
    dest_event = '0;
    for (int e = EVENTS - 1; e >= 0; e--)
      if (dest_enable && pending[e]) dest_event = EVENTS'(1) << e;
  end

  always_ff @(posedge dest_clk or negedge dest_reset_n)
    if (!dest_reset_n)     taken_count <= '0;
    else if (dest_clear)   taken_count <= '0;
    else if (!dest_enable) taken_count <= dest_count;
    else
      for (int e = 0; e < EVENTS; e++)
        if (dest_event[e]) taken_count[e] <= taken_count[e] + 1'b1;

endmodule
