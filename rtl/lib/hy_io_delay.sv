// -----------------------------------------------------------------------------
// hy_io_delay.sv : fixed input delay line in the I/O cell
// -----------------------------------------------------------------------------

module hy_io_delay #(
  parameter int STEPS = 0
) (
  input  logic pad,
  output logic delayed
);

  if (STEPS < 0 || STEPS > 127) begin : range_check
    $error("hy_io_delay STEPS %0d outside 0 to 127", STEPS);
  end

`ifdef SYNTHESIS

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (STEPS)
  ) io_cell (
    .A (pad),
    .Z (delayed)
  );

`else

  // The simulation model has no delay. The step count only matters to the
  // hand-written interface budgets.
  assign delayed = pad;

`endif

endmodule
