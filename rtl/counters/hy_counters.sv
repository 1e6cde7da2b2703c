// -----------------------------------------------------------------------------
// hy_counters.sv : lane and bank counters, reads and snapshots
// -----------------------------------------------------------------------------

module hy_counters
  import hythe_pkg::*;
#(
  parameter logic [47:0] CLEAR_VALUE = '0
) (
  input  logic              clk,
  input  logic              reset_n,

  input  counter_events_t   events,

  input  counter_control_t  control,
  input  counter_read_t     read,
  output counter_response_t response,

  input  logic              trace_enable,
  input  logic [4:0]        snapshot_period,
  input  logic [31:0]       cycle_count,
  output logic              snapshot_valid,
  output logic [35:0]       snapshot_word,
  input  logic              snapshot_take
);

  // ===========================================================================
  // Event taps
  // ===========================================================================
  logic [COUNTER_UNITS-1:0][15:0][16:0]            step;
  logic [COUNTER_UNITS-1:0][CHAIN_LENGTH_BITS-1:0] longest_step;

  hy_counter_taps taps (
    .clk          (clk),
    .reset_n      (reset_n),
    .events       (events),
    .step         (step),
    .longest_step (longest_step)
  );

  // ===========================================================================
  // Counters
  // ===========================================================================
  // The counters have no asynchronous reset and are cleared by the
  // synchronous clear in every clock of a core reset. The reset synchronizer
  // keeps the reset for two clocks of a running clk_core after its release.
  logic                                 clear;
  logic [COUNTER_UNITS-1:0][15:0][47:0] count;
  logic [COUNTER_UNITS-1:0][15:0]       saturated;

  assign clear = !reset_n || (control.write && control.clear);

  for (genvar u = 0; u < COUNTER_UNITS; u++) begin : unit
    localparam int UNIT_COUNTERS = (u < LANES) ? LANE_COUNTERS : BANK_COUNTERS;

    for (genvar n = 0; n < 16; n++) begin : counter
      if (n == COUNTER_CHAIN_LONGEST) begin : longest
        logic [CHAIN_LENGTH_BITS-1:0] length;

        hy_counter_longest #(.CLEAR_VALUE(CLEAR_VALUE)) register (
          .clk       (clk),
          .clear     (clear),
          .candidate (longest_step[u]),
          .longest   (length)
        );

        assign count[u][n]     = 48'(length);
        assign saturated[u][n] = 1'b0;
      end else if (n < UNIT_COUNTERS) begin : events_counter
        localparam int STEP_BITS = (n == COUNTER_CHAIN_READS) ? ((u < LANES) ? 15 : 17)
                                 : (n == COUNTER_CONFLICTS)   ? ((u < LANES) ? 1 : 2)
                                 : (n < 8 && u >= LANES)      ? 3
                                 : 1;

        hy_counter_cell #(.STEP_BITS(STEP_BITS), .CLEAR_VALUE(CLEAR_VALUE)) register (
          .clk       (clk),
          .clear     (clear),
          .step      (step[u][n][STEP_BITS-1:0]),
          .count     (count[u][n]),
          .saturated (saturated[u][n])
        );
      end else begin : absent
        assign count[u][n]     = '0;
        assign saturated[u][n] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Register reads
  // ===========================================================================
  hy_counter_read read_mux (
    .clk       (clk),
    .reset_n   (reset_n),
    .read      (read),
    .response  (response),
    .count     (count),
    .saturated (saturated)
  );

  // ===========================================================================
  // Snapshots
  // ===========================================================================
  // Copy strobe, watched by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic snapshot_copy;
  /* verilator lint_on UNUSEDSIGNAL */

  hy_counter_snapshot snapshot (
    .clk             (clk),
    .reset_n         (reset_n),
    .count           (count),
    .saturated       (saturated),
    .control         (control),
    .trace_enable    (trace_enable),
    .snapshot_period (snapshot_period),
    .cycle_count     (cycle_count),
    .snapshot_copy   (snapshot_copy),
    .snapshot_valid  (snapshot_valid),
    .snapshot_word   (snapshot_word),
    .snapshot_take   (snapshot_take)
  );

endmodule
