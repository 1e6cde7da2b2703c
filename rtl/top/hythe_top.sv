// -----------------------------------------------------------------------------
// hythe_top.sv : device top level, pins to units
// -----------------------------------------------------------------------------

module hythe_top
  import hythe_pkg::*;
(
  // board
  input  logic        osc_25,
  input  logic        board_reset_n,
  output logic [3:0]  led,

  // RGMII port 0
  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  output logic        mdio0_mdc,
  inout  wire         mdio0_mdio,
  output logic        phy0_reset_n,

  // RGMII port 1
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  output logic        mdio1_mdc,
  inout  wire         mdio1_mdio,
  output logic        phy1_reset_n,

  // USB FIFO bridge
  input  logic        usb_clk,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  output logic        usb_reset_n,

  // trace SRAM
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  output logic [18:0] sram_address,
  inout  wire  [35:0] sram_data
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic          clk_core;
  logic          clk_sram;
  logic          clk_tx;
  logic          clk_tx90;
  logic          clk_usb;
  logic [1:0]    pll_lock;
  logic          core_reset_n;
  logic          sram_reset_n;
  logic          tx_reset_n;
  logic          usb_domain_reset_n;
  domain_reset_t domain_reset;

  hy_clock_reset clock_reset (
    .clk_osc       (osc_25),
    .clk_bridge    (usb_clk),
    .board_reset_n (board_reset_n),
    .domain_reset  (domain_reset),
    .clk_core      (clk_core),
    .clk_sram      (clk_sram),
    .clk_tx        (clk_tx),
    .clk_tx90      (clk_tx90),
    .clk_usb       (clk_usb),
    .pll_lock      (pll_lock),
    .core_reset_n  (core_reset_n),
    .sram_reset_n  (sram_reset_n),
    .tx_reset_n    (tx_reset_n),
    .usb_reset_n   (usb_domain_reset_n)
  );

  // ===========================================================================
  // RGMII ports
  // ===========================================================================
  logic [1:0]           rx_clock;
  logic [1:0][3:0]      rx_data_pins;
  logic [1:0]           rx_control_pins;
  logic [1:0]           tx_clock_pins;
  logic [1:0][3:0]      tx_data_pins;
  logic [1:0]           tx_control_pins;

  port_config_t         port_config [2];
  port_status_t         port_status [2];
  logic [1:0]           rx_valid;
  rx_word_t [1:0]       rx_word;
  logic [1:0]           rx_ready;
  logic [1:0]           port_reset_request;
  logic [1:0]           tx_ready;
  logic [1:0]           tx_space;
  logic [1:0]           tx_write;
  logic [1:0][31:0]     tx_data;
  logic [1:0]           tx_header_write;
  logic [1:0][1:0]      tx_header_index;
  logic [1:0][31:0]     tx_header_data;
  logic [1:0]           tx_commit;
  logic [1:0][10:0]     tx_length;
  trace_event_t         trace_drop [2];

  assign rx_clock        = {rgmii1_rxc, rgmii0_rxc};
  assign rx_data_pins    = {rgmii1_rxd, rgmii0_rxd};
  assign rx_control_pins = {rgmii1_rx_ctl, rgmii0_rx_ctl};

  assign {rgmii1_txc, rgmii0_txc}       = tx_clock_pins;
  assign {rgmii1_txd, rgmii0_txd}       = tx_data_pins;
  assign {rgmii1_tx_ctl, rgmii0_tx_ctl} = tx_control_pins;

  for (genvar n = 0; n < PORTS; n++) begin : port
    hy_rgmii_port #(
      .PORT (n)
    ) rgmii (
      .clk_rx             (rx_clock[n]),
      .clk_tx             (clk_tx),
      .clk_tx90           (clk_tx90),
      .clk_core           (clk_core),
      .board_reset_n      (board_reset_n),
      .tx_reset_n         (tx_reset_n),
      .tx_reset_request   (domain_reset.tx),
      .core_reset_n       (core_reset_n),
      .rgmii_rxd          (rx_data_pins[n]),
      .rgmii_rx_ctl       (rx_control_pins[n]),
      .rgmii_txc          (tx_clock_pins[n]),
      .rgmii_txd          (tx_data_pins[n]),
      .rgmii_tx_ctl       (tx_control_pins[n]),
      .port_config        (port_config[n]),
      .status             (port_status[n]),
      .rx_valid           (rx_valid[n]),
      .rx_word            (rx_word[n]),
      .rx_ready           (rx_ready[n]),
      .port_reset_request (port_reset_request[n]),
      .tx_ready           (tx_ready[n]),
      .tx_space           (tx_space[n]),
      .tx_write           (tx_write[n]),
      .tx_data            (tx_data[n]),
      .tx_header_write    (tx_header_write[n]),
      .tx_header_index    (tx_header_index[n]),
      .tx_header_data     (tx_header_data[n]),
      .tx_commit          (tx_commit[n]),
      .tx_length          (tx_length[n]),
      .trace_drop         (trace_drop[n])
    );
  end

  // ===========================================================================
  // Sequencer and insertion engine
  // ===========================================================================
  logic              dispatch_valid;
  logic              dispatch_ready;
  dispatch_t         dispatch;
  logic              retire_valid;
  retire_t           retire;
  logic              clear_start;
  inject_config_t    inject;
  logic              inject_taken;
  engine_status_t    engine_status;
  sequencer_status_t sequencer_status;
  trace_event_t      trace_dispatch;
  trace_event_t      trace_insert;
  trace_event_t      trace_page;
  trace_event_t      trace_ecc;
  logic [3:0]        trace_ecc_lost;
  counter_events_t   counter_events;

  hy_sequencer sequencer (
    .clk_core           (clk_core),
    .reset_n            (core_reset_n),
    .rx_valid           (rx_valid),
    .rx_word            (rx_word),
    .rx_ready           (rx_ready),
    .port_reset_request (port_reset_request),
    .tx_ready           (tx_ready),
    .tx_space           (tx_space),
    .tx_write           (tx_write),
    .tx_data            (tx_data),
    .tx_header_write    (tx_header_write),
    .tx_header_index    (tx_header_index),
    .tx_header_data     (tx_header_data),
    .tx_commit          (tx_commit),
    .tx_length          (tx_length),
    .dispatch_valid     (dispatch_valid),
    .dispatch           (dispatch),
    .dispatch_ready     (dispatch_ready),
    .retire_valid       (retire_valid),
    .retire             (retire),
    .clear_start        (clear_start),
    .engine_status      (engine_status),
    .trace_dispatch     (trace_dispatch),
    .trace_insert       (trace_insert),
    .trace_page         (trace_page),
    .status             (sequencer_status)
  );

  hy_insertion_engine engine (
    .clk_core       (clk_core),
    .reset_n        (core_reset_n),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch       (dispatch),
    .retire_valid   (retire_valid),
    .retire         (retire),
    .clear_start    (clear_start),
    .inject         (inject),
    .inject_taken   (inject_taken),
    .status         (engine_status),
    .trace_ecc      (trace_ecc),
    .trace_ecc_lost (trace_ecc_lost),
    .counter_events (counter_events)
  );

  // ===========================================================================
  // Host bridge, CSRs, trace and SRAM
  // ===========================================================================
  mdio_control_t       mdio_control [2];
  logic [1:0]          mdio_in;
  counter_control_t    counter_control;
  counter_read_t       counter_read;
  counter_response_t   counter_response;
  logic [4:0]          snapshot_period;
  logic                trace_enable;
  logic [31:0]         cycle_count;
  logic                snapshot_valid;
  logic [35:0]         snapshot_word;
  logic                snapshot_take;

  hy_host host (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .clk_sram         (clk_sram),
    .sram_reset_n     (sram_reset_n),
    .clk_usb          (clk_usb),
    .usb_reset_n      (usb_domain_reset_n),
    .usb_data         (usb_data),
    .usb_be           (usb_be),
    .usb_rxf_n        (usb_rxf_n),
    .usb_txe_n        (usb_txe_n),
    .usb_rd_n         (usb_rd_n),
    .usb_wr_n         (usb_wr_n),
    .usb_oe_n         (usb_oe_n),
    .usb_reset_n_pin  (usb_reset_n),
    .sram_clk         (sram_clk),
    .sram_address     (sram_address),
    .sram_data        (sram_data),
    .sram_ce_n        (sram_ce_n),
    .sram_we_n        (sram_we_n),
    .sram_adv_ld      (sram_adv_ld),
    .sram_oe_n        (sram_oe_n),
    .pll_lock         (pll_lock),
    .port_config      (port_config),
    .port_status      (port_status),
    .mdio_control     (mdio_control),
    .mdio_in          (mdio_in),
    .domain_reset     (domain_reset),
    .engine_status    (engine_status),
    .inject           (inject),
    .inject_taken     (inject_taken),
    .sequencer_status (sequencer_status),
    .trace_dispatch   (trace_dispatch),
    .trace_insert     (trace_insert),
    .trace_page       (trace_page),
    .trace_ecc        (trace_ecc),
    .trace_ecc_lost   (trace_ecc_lost),
    .trace_drop       (trace_drop),
    .counter_control  (counter_control),
    .counter_read     (counter_read),
    .counter_response (counter_response),
    .snapshot_period  (snapshot_period),
    .trace_enable     (trace_enable),
    .cycle_count      (cycle_count),
    .snapshot_valid   (snapshot_valid),
    .snapshot_word    (snapshot_word),
    .snapshot_take    (snapshot_take)
  );

  // ===========================================================================
  // Lane and bank counters
  // ===========================================================================
  hy_counters counters (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .events          (counter_events),
    .control         (counter_control),
    .read            (counter_read),
    .response        (counter_response),
    .trace_enable    (trace_enable),
    .snapshot_period (snapshot_period),
    .cycle_count     (cycle_count),
    .snapshot_valid  (snapshot_valid),
    .snapshot_word   (snapshot_word),
    .snapshot_take   (snapshot_take)
  );

  // ===========================================================================
  // PHY management pins
  // ===========================================================================
  // MDC, MDIO and the PHY resets come straight from CSR flops in clk_core and
  // leave through I/O registers. The host paces MDC far below clk_core.
  logic [1:0] mdio_sample;

  hy_io_out_reg mdc0_cell (
    .clk (clk_core),
    .d   (mdio_control[0].mdc),
    .pad (mdio0_mdc)
  );

  hy_io_bidir_reg mdio0_cell (
    .clk      (clk_core),
    .d        (mdio_control[0].mdio_out),
    .tristate (~mdio_control[0].mdio_drive),
    .q        (mdio_sample[0]),
    .pad      (mdio0_mdio)
  );

  hy_io_out_reg phy0_reset_cell (
    .clk (clk_core),
    .d   (mdio_control[0].phy_reset_n),
    .pad (phy0_reset_n)
  );

  hy_io_out_reg mdc1_cell (
    .clk (clk_core),
    .d   (mdio_control[1].mdc),
    .pad (mdio1_mdc)
  );

  hy_io_bidir_reg mdio1_cell (
    .clk      (clk_core),
    .d        (mdio_control[1].mdio_out),
    .tristate (~mdio_control[1].mdio_drive),
    .q        (mdio_sample[1]),
    .pad      (mdio1_mdio)
  );

  hy_io_out_reg phy1_reset_cell (
    .clk (clk_core),
    .d   (mdio_control[1].phy_reset_n),
    .pad (phy1_reset_n)
  );

  // The I/O register is the first synchronizer stage of the PHY's MDIO output.
  always_ff @(posedge clk_core) mdio_in <= mdio_sample;

  // ===========================================================================
  // Status LEDs
  // ===========================================================================
  logic [24:0] heartbeat;
  logic [3:0]  led_state;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) heartbeat <= '0;
    else               heartbeat <= heartbeat + 1'b1;

  // LED 0 is registered on clk_core like the others, so it lights only once
  // PLL0 is locked and running.
  assign led_state = {heartbeat[24],
                      port_status[1].rx_clock_alive,
                      port_status[0].rx_clock_alive,
                      pll_lock[0]};

  for (genvar n = 0; n < 4; n++) begin : status_led
    hy_io_out_reg led_cell (
      .clk (clk_core),
      .d   (led_state[n]),
      .pad (led[n])
    );
  end

endmodule
