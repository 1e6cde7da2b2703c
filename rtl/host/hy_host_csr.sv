// -----------------------------------------------------------------------------
// hy_host_csr.sv : control and status registers in clk_core
// -----------------------------------------------------------------------------

module hy_host_csr
  import hythe_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  reg_request_t      request,
  output reg_response_t     response,

  input  logic [1:0]        pll_lock,
  input  port_status_t      port_status [2],
  input  logic [1:0]        mdio_in,
  input  engine_status_t    engine_status,
  input  sequencer_status_t sequencer_status,
  input  logic              inject_taken,
  input  logic [31:0]       cycle_count,
  input  logic [31:0]       trace_written,
  input  logic [31:0]       trace_dropped,
  input  logic [31:0]       trace_level,

  output port_config_t      port_config [2],
  output mdio_control_t     mdio_control [2],
  output domain_reset_t     domain_reset,
  output inject_config_t    inject,
  output logic              trace_enable,
  output logic [4:0]        trace_period,
  output logic [4:0]        snapshot_period,
  output logic [5:0]        source_mask,

  output counter_control_t  counter_control,
  output counter_read_t     counter_read,
  input  counter_response_t counter_response
);

  // ===========================================================================
  // Addresses
  // ===========================================================================
  localparam logic [15:0] ADDR_ID                = 16'h000;
  localparam logic [15:0] ADDR_VERSION           = 16'h001;
  localparam logic [15:0] ADDR_CONTROL           = 16'h002;
  localparam logic [15:0] ADDR_DOMAIN_RESET      = 16'h003;
  localparam logic [15:0] ADDR_STATUS            = 16'h004;
  localparam logic [15:0] ADDR_CODES_USED        = 16'h005;
  localparam logic [15:0] ADDR_DISPATCH_COUNT    = 16'h006;
  localparam logic [15:0] ADDR_VALUES_RETIRED    = 16'h007;
  localparam logic [15:0] ADDR_ECC_CORRECTED     = 16'h008;
  localparam logic [15:0] ADDR_ECC_UNCORRECTABLE = 16'h009;
  localparam logic [15:0] ADDR_WALK_STEPS        = 16'h00A;
  localparam logic [15:0] ADDR_DISPATCH_STALLS   = 16'h00B;
  localparam logic [15:0] ADDR_INJECT            = 16'h00C;
  localparam logic [15:0] ADDR_CYCLE_COUNT       = 16'h00D;
  localparam logic [15:0] ADDR_TRACE_CONTROL     = 16'h080;
  localparam logic [15:0] ADDR_TRACE_WRITTEN     = 16'h081;
  localparam logic [15:0] ADDR_TRACE_DROPPED     = 16'h082;
  localparam logic [15:0] ADDR_TRACE_LEVEL       = 16'h083;
  localparam logic [15:0] ADDR_COUNTER_CONTROL   = 16'h084;

  localparam logic [4:0] PORT_CONTROL           = 5'h00;
  localparam logic [4:0] PORT_LOCAL_MAC_HIGH    = 5'h01;
  localparam logic [4:0] PORT_LOCAL_MAC_LOW     = 5'h02;
  localparam logic [4:0] PORT_LOCAL_IP          = 5'h03;
  localparam logic [4:0] PORT_LOCAL_UDP         = 5'h04;
  localparam logic [4:0] PORT_HOST_MAC_HIGH     = 5'h05;
  localparam logic [4:0] PORT_HOST_MAC_LOW      = 5'h06;
  localparam logic [4:0] PORT_HOST_IP           = 5'h07;
  localparam logic [4:0] PORT_HOST_UDP          = 5'h08;
  localparam logic [4:0] PORT_PAUSE_QUANTA      = 5'h09;
  localparam logic [4:0] PORT_MDIO_CONTROL      = 5'h0A;
  localparam logic [4:0] PORT_FRAMES_COMMITTED  = 5'h10;
  localparam logic [4:0] PORT_FRAMES_CRC_ERROR  = 5'h11;
  localparam logic [4:0] PORT_FRAMES_FILTERED   = 5'h12;
  localparam logic [4:0] PORT_FRAMES_OVERFLOW   = 5'h13;
  localparam logic [4:0] PORT_FRAMES_SENT       = 5'h14;
  localparam logic [4:0] PORT_PAUSE_SENT        = 5'h15;
  localparam logic [4:0] PORT_FIFO_PEAK         = 5'h16;
  localparam logic [4:0] PORT_PAGES_BAD         = 5'h17;
  localparam logic [4:0] PORT_ROW_GROUPS_FAILED = 5'h18;

  localparam logic [31:0] ID_VALUE      = 32'h48595448;
  localparam logic [31:0] VERSION_VALUE = 32'h00010302;

  // ===========================================================================
  // Decode
  // ===========================================================================
  logic       write_strobe;
  logic       port_access;
  logic       port_index;
  logic [4:0] port_offset;
  logic       counter_access;
  logic       counter_wait;

  assign write_strobe   = request.valid && request.write;
  assign port_access    = (request.address[15:6] == 10'h001);
  assign port_index     = request.address[5];
  assign port_offset    = request.address[4:0];
  assign counter_access = (request.address[15:9] == 7'h01);
  assign counter_wait   = request.valid && !request.write && counter_access;

  // ===========================================================================
  // Global registers
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      trace_enable    <= 1'b1;
      domain_reset    <= '0;
      inject          <= '0;
      trace_period    <= 5'h10;
      snapshot_period <= 5'h10;
      source_mask     <= 6'h3F;
    end else begin
      if (write_strobe && request.address == ADDR_CONTROL)
        trace_enable <= request.data[0];
      if (write_strobe && request.address == ADDR_DOMAIN_RESET) begin
        domain_reset.tx   <= request.data[2];
        domain_reset.sram <= request.data[3];
      end
      if (write_strobe && request.address == ADDR_TRACE_CONTROL) begin
        trace_period    <= request.data[4:0];
        snapshot_period <= request.data[12:8];
        source_mask     <= request.data[21:16];
      end

      // A write in the same clock as the pulse wins, so a fresh arm is kept.
      if (write_strobe && request.address == ADDR_INJECT) begin
        inject.arm        <= request.data[0];
        inject.bit_a      <= request.data[7:1];
        inject.bit_b      <= request.data[14:8];
        inject.double_bit <= request.data[15];
      end else if (inject_taken) begin
        inject.arm <= 1'b0;
      end
    end

  // ===========================================================================
  // Port registers
  // ===========================================================================
  logic [1:0] mdio_in_synced;

  hy_sync2 #(.WIDTH(2)) mdio_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (1'b0),
    .in      (mdio_in),
    .out     (mdio_in_synced)
  );

  for (genvar port = 0; port < 2; port++) begin : ports
    logic port_write;
    logic config_write;

    assign port_write   = write_strobe && port_access && (port_index == 1'(port));
    assign config_write = port_write && !port_config[port].enable;

    // Address and quanta writes are ignored while the port is enabled, so the
    // port never sees its configuration change under traffic.
    always_ff @(posedge clk or negedge reset_n)
      if (!reset_n) begin
        port_config[port].enable       <= 1'b1;
        port_config[port].reset        <= 1'b0;
        port_config[port].local_mac    <= {16'h0248, 32'h59544800 | 32'(port)};
        port_config[port].local_ip     <= 32'h0A000002 | (32'(port) << 8);
        port_config[port].local_udp    <= 16'h4854;
        port_config[port].host_mac     <= {16'h0248, 32'h59544880 | 32'(port)};
        port_config[port].host_ip      <= 32'h0A000001 | (32'(port) << 8);
        port_config[port].host_udp     <= 16'h4854;
        port_config[port].pause_quanta <= 16'hFFFF;
        mdio_control[port]             <= '{mdc: 1'b0, mdio_out: 1'b0, mdio_drive: 1'b0,
                                            phy_reset_n: 1'b1};
      end else begin
        if (port_write && port_offset == PORT_CONTROL) begin
          port_config[port].enable <= request.data[0];
          port_config[port].reset  <= request.data[1];
        end
        if (port_write && port_offset == PORT_MDIO_CONTROL) begin
          mdio_control[port].mdc         <= request.data[0];
          mdio_control[port].mdio_out    <= request.data[1];
          mdio_control[port].mdio_drive  <= request.data[2];
          mdio_control[port].phy_reset_n <= request.data[3];
        end
        if (config_write)
          case (port_offset)
            PORT_LOCAL_MAC_HIGH: port_config[port].local_mac[47:32] <= request.data[15:0];
            PORT_LOCAL_MAC_LOW:  port_config[port].local_mac[31:0]  <= request.data;
            PORT_LOCAL_IP:       port_config[port].local_ip         <= request.data;
            PORT_LOCAL_UDP:      port_config[port].local_udp        <= request.data[15:0];
            PORT_HOST_MAC_HIGH:  port_config[port].host_mac[47:32]  <= request.data[15:0];
            PORT_HOST_MAC_LOW:   port_config[port].host_mac[31:0]   <= request.data;
            PORT_HOST_IP:        port_config[port].host_ip          <= request.data;
            PORT_HOST_UDP:       port_config[port].host_udp         <= request.data[15:0];
            PORT_PAUSE_QUANTA:   port_config[port].pause_quanta     <= request.data[15:0];
            default: ;
          endcase
      end
  end

  // ===========================================================================
  // Counter block
  // ===========================================================================
  // The control pulse and the read leave through registers. A counter read is
  // answered by the counter block a few clocks later, and the register
  // crossing waits for that answer.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      counter_control <= '0;
      counter_read    <= '0;
    end else begin
      counter_control.write <= write_strobe && request.address == ADDR_COUNTER_CONTROL
                               && request.data[1:0] != 2'b00;
      counter_read.valid    <= counter_wait;
      if (write_strobe) counter_control.clear <= request.data[0];
      if (counter_wait) counter_read.address  <= request.address[8:0];
    end

  // Writes to the counter block are ignored, and answered at once.
  logic counter_write_unmapped;

  always_comb begin
    logic [3:0] unit;
    logic [3:0] number;
    unit   = request.address[8:5];
    number = request.address[4:1];
    counter_write_unmapped = unit >= 4'(COUNTER_UNITS)
                             || number >= ((unit < 4'(LANES)) ? 4'(LANE_COUNTERS)
                                                              : 4'(BANK_COUNTERS));
  end

  // ===========================================================================
  // Read multiplexer
  // ===========================================================================
  logic [1:0] pll_lock_synced;

  hy_sync2 #(.WIDTH(2)) pll_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (1'b0),
    .in      (pll_lock),
    .out     (pll_lock_synced)
  );

  logic [31:0] read_data;
  logic        unmapped;

  always_comb begin
    port_config_t  selected_config;
    port_status_t  selected_status;
    mdio_control_t selected_mdio;

    selected_config = port_config[port_index];
    selected_status = port_status[port_index];
    selected_mdio   = mdio_control[port_index];
    read_data       = '0;
    unmapped        = 1'b0;

    if (port_access) begin
      case (port_offset)
        PORT_CONTROL:           read_data = {30'h0, selected_config.reset, selected_config.enable};
        PORT_LOCAL_MAC_HIGH:    read_data = {16'h0, selected_config.local_mac[47:32]};
        PORT_LOCAL_MAC_LOW:     read_data = selected_config.local_mac[31:0];
        PORT_LOCAL_IP:          read_data = selected_config.local_ip;
        PORT_LOCAL_UDP:         read_data = {16'h0, selected_config.local_udp};
        PORT_HOST_MAC_HIGH:     read_data = {16'h0, selected_config.host_mac[47:32]};
        PORT_HOST_MAC_LOW:      read_data = selected_config.host_mac[31:0];
        PORT_HOST_IP:           read_data = selected_config.host_ip;
        PORT_HOST_UDP:          read_data = {16'h0, selected_config.host_udp};
        PORT_PAUSE_QUANTA:      read_data = {16'h0, selected_config.pause_quanta};
        PORT_MDIO_CONTROL:      read_data = {27'h0, mdio_in_synced[port_index],
                                             selected_mdio.phy_reset_n, selected_mdio.mdio_drive,
                                             selected_mdio.mdio_out, selected_mdio.mdc};
        PORT_FRAMES_COMMITTED:  read_data = selected_status.frames_committed;
        PORT_FRAMES_CRC_ERROR:  read_data = selected_status.frames_crc_error;
        PORT_FRAMES_FILTERED:   read_data = selected_status.frames_filtered;
        PORT_FRAMES_OVERFLOW:   read_data = selected_status.frames_overflow;
        PORT_FRAMES_SENT:       read_data = selected_status.frames_sent;
        PORT_PAUSE_SENT:        read_data = selected_status.pause_sent;
        PORT_FIFO_PEAK:         read_data = {5'h0, selected_status.tx_fifo_peak,
                                             5'h0, selected_status.rx_fifo_peak};
        PORT_PAGES_BAD:         read_data = sequencer_status.pages_bad[port_index];
        PORT_ROW_GROUPS_FAILED: read_data = sequencer_status.row_groups_failed[port_index];
        default:                unmapped  = 1'b1;
      endcase
    end else if (counter_access) begin
      unmapped = request.write && counter_write_unmapped;
    end else begin
      case (request.address)
        ADDR_ID:                read_data = ID_VALUE;
        ADDR_VERSION:           read_data = VERSION_VALUE;
        ADDR_CONTROL:           read_data = {31'h0, trace_enable};
        ADDR_DOMAIN_RESET:      read_data = {28'h0, domain_reset.sram, domain_reset.tx, 2'b00};
        ADDR_STATUS:            read_data = {24'h0, engine_status.clear_busy, engine_status.idle,
                                             port_status[1].rx_in_reset, port_status[0].rx_in_reset,
                                             port_status[1].rx_clock_alive,
                                             port_status[0].rx_clock_alive,
                                             pll_lock_synced[1], pll_lock_synced[0]};
        ADDR_CODES_USED:        read_data = 32'(engine_status.codes_used);
        ADDR_DISPATCH_COUNT:    read_data = sequencer_status.dispatch_count;
        ADDR_VALUES_RETIRED:    read_data = engine_status.values_retired;
        ADDR_ECC_CORRECTED:     read_data = engine_status.ecc_corrected;
        ADDR_ECC_UNCORRECTABLE: read_data = engine_status.ecc_uncorrectable;
        ADDR_WALK_STEPS:        read_data = engine_status.walk_steps;
        ADDR_DISPATCH_STALLS:   read_data = engine_status.dispatch_stalls;
        ADDR_INJECT:            read_data = {16'h0, inject.double_bit, inject.bit_b,
                                             inject.bit_a, inject.arm};
        ADDR_CYCLE_COUNT:       read_data = cycle_count;
        ADDR_TRACE_CONTROL:     read_data = {10'h0, source_mask, 3'h0, snapshot_period, 3'h0,
                                             trace_period};
        ADDR_TRACE_WRITTEN:     read_data = trace_written;
        ADDR_TRACE_DROPPED:     read_data = trace_dropped;
        ADDR_TRACE_LEVEL:       read_data = trace_level;
        ADDR_COUNTER_CONTROL:   read_data = '0;
        default:                unmapped  = 1'b1;
      endcase
    end
  end

  // A counter read is answered when the counter block responds, and every
  // other access in the clock of its request.
  assign response.valid = (request.valid && !counter_wait) || counter_response.valid;
  assign response.error = counter_response.valid ? counter_response.unmapped : unmapped;
  assign response.data  = counter_response.valid ? counter_response.data : read_data;

  // ===========================================================================
  // Checks
  // ===========================================================================
  // The DOMAIN_RESET bits reach the tx and sram reset synchronizers without a
  // clock of their own, and the crossing report bounds that route by the
  // shortest time a bit keeps its level (flow/held_crossings.txt).
`ifndef SYNTHESIS
  localparam int DOMAIN_RESET_HOLD = 2;

  domain_reset_t domain_reset_before;
  int            domain_reset_age;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      domain_reset_before <= '0;
      domain_reset_age    <= DOMAIN_RESET_HOLD;
    end else begin
      if (domain_reset != domain_reset_before)
        assert (domain_reset_age >= DOMAIN_RESET_HOLD)
          else $error("%m: DOMAIN_RESET changed %0d clocks after its last change",
                      domain_reset_age);
      domain_reset_before <= domain_reset;
      domain_reset_age    <= (domain_reset != domain_reset_before) ? 1 : domain_reset_age + 1;
    end
`endif

endmodule
