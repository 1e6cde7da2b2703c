// -----------------------------------------------------------------------------
// hy_host.sv : host bridge, registers, trace capture and SRAM
// -----------------------------------------------------------------------------

module hy_host
  import hythe_pkg::*;
#(
  parameter int RING_BITS = 19
) (
  input  logic              clk_core,
  input  logic              core_reset_n,
  input  logic              clk_sram,
  input  logic              sram_reset_n,
  input  logic              clk_usb,
  input  logic              usb_reset_n,

  inout  wire  [31:0]       usb_data,
  inout  wire  [3:0]        usb_be,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_wr_n,
  output logic              usb_oe_n,
  output logic              usb_reset_n_pin,

  output logic              sram_clk,
  output logic [18:0]       sram_address,
  inout  wire  [35:0]       sram_data,
  output logic              sram_ce_n,
  output logic              sram_we_n,
  output logic              sram_adv_ld,
  output logic              sram_oe_n,

  input  logic [1:0]        pll_lock,
  output port_config_t      port_config [2],
  input  port_status_t      port_status [2],
  output mdio_control_t     mdio_control [2],
  input  logic [1:0]        mdio_in,
  output domain_reset_t     domain_reset,
  input  engine_status_t    engine_status,
  output inject_config_t    inject,
  input  logic              inject_taken,
  input  sequencer_status_t sequencer_status,
  input  trace_event_t      trace_dispatch,
  input  trace_event_t      trace_insert,
  input  trace_event_t      trace_page,
  input  trace_event_t      trace_ecc,
  input  logic [3:0]        trace_ecc_lost,
  input  trace_event_t      trace_drop [2],

  output counter_control_t  counter_control,
  output counter_read_t     counter_read,
  input  counter_response_t counter_response,
  output logic [4:0]        snapshot_period,
  output logic              trace_enable,
  output logic [31:0]       cycle_count,
  input  logic              snapshot_valid,
  input  logic [35:0]       snapshot_word,
  output logic              snapshot_take
);

  localparam int TRACE_DEPTH   = 1024;
  localparam int READOUT_DEPTH = 512;
  localparam int TRACE_BITS    = $clog2(TRACE_DEPTH) + 1;
  localparam int READOUT_BITS  = $clog2(READOUT_DEPTH) + 1;

  // ===========================================================================
  // Trace position reset
  // ===========================================================================
  // The stream positions of the merge and the parser are cleared only while
  // all three domains are in reset together, as at a board reset, so that a
  // reset of any one domain leaves both ends able to count its loss. The
  // merge and the parser also wait for their position to leave reset.
  logic positions_down_n;
  logic core_position_reset_n;
  logic usb_position_reset_n;
  logic merge_reset_n;
  logic parser_reset_n;

  assign positions_down_n = core_reset_n | sram_reset_n | usb_reset_n;

  hy_reset_sync core_position_sync (
    .clk         (clk_core),
    .reset_in_n  (positions_down_n),
    .reset_out_n (core_position_reset_n)
  );

  hy_reset_sync usb_position_sync (
    .clk         (clk_usb),
    .reset_in_n  (positions_down_n),
    .reset_out_n (usb_position_reset_n)
  );

  assign merge_reset_n  = core_reset_n & core_position_reset_n;
  assign parser_reset_n = usb_reset_n & usb_position_reset_n;

  // ===========================================================================
  // Bridge and command parser, clk_usb
  // ===========================================================================
  logic        command_valid;
  logic        command_ready;
  logic [31:0] command_data;
  logic        response_valid;
  logic        response_ready;
  logic [31:0] response_data;

  hy_host_bridge bridge (
    .clk             (clk_usb),
    .reset_n         (usb_reset_n),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_reset_n_pin (usb_reset_n_pin),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_data    (command_data),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_data   (response_data)
  );

  logic                    register_start;
  logic                    register_write;
  logic [15:0]             register_address;
  logic [31:0]             register_data;
  logic                    register_link_up;
  logic                    register_done;
  logic                    register_failed;
  logic                    register_error;
  logic [31:0]             register_read_data;
  logic                    readout_valid;
  logic                    readout_ready;
  logic [35:0]             readout_word;
  logic [READOUT_BITS-1:0] readout_level;
  logic                    readout_active;
  logic [31:0]             trace_dropped;

  hy_host_parser #(.LEVEL_BITS(READOUT_BITS)) parser (
    .clk                (clk_usb),
    .reset_n            (parser_reset_n),
    .position_reset_n   (usb_position_reset_n),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command_data       (command_data),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_data),
    .register_start     (register_start),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_data      (register_data),
    .register_link_up   (register_link_up),
    .register_done      (register_done),
    .register_failed    (register_failed),
    .register_error     (register_error),
    .register_read_data (register_read_data),
    .trace_active       (readout_active),
    .trace_valid        (readout_valid),
    .trace_ready        (readout_ready),
    .trace_word         (readout_word),
    .trace_level        (readout_level),
    .trace_dropped      (trace_dropped)
  );

  // ===========================================================================
  // Register crossing and CSRs, clk_core
  // ===========================================================================
  reg_request_t  register_request;
  reg_response_t register_response;

  hy_host_reg_cross register_cross (
    .clk_usb      (clk_usb),
    .usb_reset_n  (usb_reset_n),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .start        (register_start),
    .write        (register_write),
    .address      (register_address),
    .write_data   (register_data),
    .link_up      (register_link_up),
    .done         (register_done),
    .failed       (register_failed),
    .error        (register_error),
    .read_data    (register_read_data),
    .request      (register_request),
    .response     (register_response)
  );

  domain_reset_t domain_register;
  logic [63:0]  sram_counts;
  logic [63:0]  sram_counts_core;
  logic [31:0]  trace_dropped_core;
  logic [4:0]   trace_period;
  logic [5:0]   source_mask;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) cycle_count <= '0;
    else               cycle_count <= cycle_count + 1'b1;

  // ===========================================================================
  // Domain reset requests
  // ===========================================================================
  // The sram bit leaves one clock after the register, because the SRAM count
  // copy must close before the clear of its held bus can start.
  logic sram_reset_request;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) sram_reset_request <= 1'b0;
    else               sram_reset_request <= domain_register.sram;

  always_comb begin
    domain_reset      = domain_register;
    domain_reset.sram = sram_reset_request;
  end

  hy_host_csr csr (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .request          (register_request),
    .response         (register_response),
    .pll_lock         (pll_lock),
    .port_status      (port_status),
    .mdio_in          (mdio_in),
    .engine_status    (engine_status),
    .sequencer_status (sequencer_status),
    .inject_taken     (inject_taken),
    .cycle_count      (cycle_count),
    .trace_written    (sram_counts_core[63:32]),
    .trace_dropped    (trace_dropped_core),
    .trace_level      (sram_counts_core[31:0]),
    .port_config      (port_config),
    .mdio_control     (mdio_control),
    .domain_reset     (domain_register),
    .inject           (inject),
    .trace_enable     (trace_enable),
    .trace_period     (trace_period),
    .snapshot_period  (snapshot_period),
    .source_mask      (source_mask),
    .counter_control  (counter_control),
    .counter_read     (counter_read),
    .counter_response (counter_response)
  );

  // ===========================================================================
  // Trace merge and trace FIFO, clk_core to clk_sram
  // ===========================================================================
  trace_event_t          trace_events [6];
  logic                  merge_valid;
  logic                  merge_ready;
  logic [35:0]           merge_word;

  logic [TRACE_BITS-1:0] trace_write_level;

  // Trace FIFO status left unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TRACE_BITS-1:0] trace_read_level;
  logic                  trace_read_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  trace_write_active;

  assign trace_events[0] = trace_dispatch;
  assign trace_events[1] = trace_insert;
  assign trace_events[2] = trace_page;
  assign trace_events[3] = trace_ecc;
  assign trace_events[4] = trace_drop[0];
  assign trace_events[5] = trace_drop[1];

  hy_host_trace_merge #(.FIFO_DEPTH(TRACE_DEPTH)) merge (
    .clk               (clk_core),
    .reset_n           (merge_reset_n),
    .position_reset_n  (core_position_reset_n),
    .events            (trace_events),
    .upstream_lost     (trace_ecc_lost),
    .trace_enable      (trace_enable),
    .source_mask       (source_mask),
    .trace_period      (trace_period),
    .cycle_count       (cycle_count),
    .snapshot_valid    (snapshot_valid),
    .snapshot_word     (snapshot_word),
    .snapshot_take     (snapshot_take),
    .fifo_valid        (merge_valid),
    .fifo_ready        (merge_ready),
    .fifo_word         (merge_word),
    .fifo_level        (trace_write_level),
    .fifo_active       (trace_write_active)
  );

  logic                  fifo_out_valid;
  logic                  fifo_out_ready;
  logic [35:0]           fifo_out_word;

  hy_async_fifo #(.WIDTH(36), .DEPTH(TRACE_DEPTH)) trace_fifo (
    .write_clk     (clk_core),
    .write_reset_n (core_reset_n),
    .write_valid   (merge_valid),
    .write_ready   (merge_ready),
    .write_data    (merge_word),
    .write_level   (trace_write_level),
    .write_active  (trace_write_active),
    .read_clk      (clk_sram),
    .read_reset_n  (sram_reset_n),
    .read_valid    (fifo_out_valid),
    .read_ready    (fifo_out_ready),
    .read_data     (fifo_out_word),
    .read_level    (trace_read_level),
    .read_active   (trace_read_active)
  );

  // The capture stage keeps the cycle choice of the SRAM controller off the
  // read-ahead counts of the trace FIFO.
  logic        capture_valid;
  logic        capture_ready;
  logic [35:0] capture_word;

  hy_skid_buffer #(.WIDTH(36)) capture_stage (
    .clk       (clk_sram),
    .reset_n   (sram_reset_n),
    .in_valid  (fifo_out_valid),
    .in_ready  (fifo_out_ready),
    .in_data   (fifo_out_word),
    .out_valid (capture_valid),
    .out_ready (capture_ready),
    .out_data  (capture_word)
  );

  // ===========================================================================
  // SRAM ring, clk_sram
  // ===========================================================================
  logic                    ring_out_valid;
  logic                    ring_out_ready;
  logic [35:0]             ring_out_word;
  logic [READOUT_BITS-1:0] ring_out_level;
  logic                    ring_out_active;

  hy_host_sram_ctrl #(
    .RING_BITS (RING_BITS),
    .OUT_BITS  (READOUT_BITS),
    .OUT_DEPTH (READOUT_DEPTH)
  ) sram_ctrl (
    .clk           (clk_sram),
    .reset_n       (sram_reset_n),
    .in_valid      (capture_valid),
    .in_ready      (capture_ready),
    .in_word       (capture_word),
    .out_valid     (ring_out_valid),
    .out_ready     (ring_out_ready),
    .out_word      (ring_out_word),
    .out_active    (ring_out_active),
    .out_level     (ring_out_level),
    .sram_clk      (sram_clk),
    .sram_address  (sram_address),
    .sram_data     (sram_data),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld   (sram_adv_ld),
    .sram_oe_n     (sram_oe_n),
    .words_written (sram_counts[63:32]),
    .ring_level    (sram_counts[31:0])
  );

  hy_host_snapshot #(.WIDTH(64), .NOTICE(1'b1)) count_cross (
    .source_clk          (clk_sram),
    .source_reset_n      (sram_reset_n),
    .source_value        (sram_counts),
    .dest_clk            (clk_core),
    .dest_reset_n        (core_reset_n),
    .source_reset_notice (domain_register.sram),
    .dest_value          (sram_counts_core)
  );

  // ===========================================================================
  // Readout FIFO, clk_sram to clk_usb
  // ===========================================================================
  hy_async_fifo #(.WIDTH(36), .DEPTH(READOUT_DEPTH)) readout_fifo (
    .write_clk     (clk_sram),
    .write_reset_n (sram_reset_n),
    .write_valid   (ring_out_valid),
    .write_ready   (ring_out_ready),
    .write_data    (ring_out_word),
    .write_level   (ring_out_level),
    .write_active  (ring_out_active),
    .read_clk      (clk_usb),
    .read_reset_n  (usb_reset_n),
    .read_valid    (readout_valid),
    .read_ready    (readout_ready),
    .read_data     (readout_word),
    .read_level    (readout_level),
    .read_active   (readout_active)
  );

  hy_host_snapshot #(.WIDTH(32)) dropped_cross (
    .source_clk          (clk_usb),
    .source_reset_n      (usb_reset_n),
    .source_value        (trace_dropped),
    .dest_clk            (clk_core),
    .dest_reset_n        (core_reset_n),
    .source_reset_notice (1'b0),
    .dest_value          (trace_dropped_core)
  );

endmodule
