// -----------------------------------------------------------------------------
// hy_host_bridge.sv : USB FIFO bridge pins and word queues
// -----------------------------------------------------------------------------

module hy_host_bridge (
  input  logic        clk,
  input  logic        reset_n,

  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n_pin,

  output logic        command_valid,
  input  logic        command_ready,
  output logic [31:0] command_data,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [31:0] response_data
);

  // ===========================================================================
  // Pin cells
  // ===========================================================================
  // Every output passes one fabric stage before its I/O register, and every
  // data input one fabric stage after it, because the bits in the far bank
  // need a whole clock to cross the die. A decision made in clock c reaches
  // the pins in clock c + 2 and the bridge acts on it at the edge after.
  logic        oe_stage;
  logic        rd_stage;
  logic        wr_stage;
  logic        drive_stage;
  logic [31:0] data_stage;
  logic        rxf_sampled_n;
  logic        txe_sampled_n;
  logic [31:0] data_sampled;
  logic [3:0]  be_sampled;

  hy_io_in_reg rxf_cell (.clk(clk), .pad(usb_rxf_n), .q(rxf_sampled_n));
  hy_io_in_reg txe_cell (.clk(clk), .pad(usb_txe_n), .q(txe_sampled_n));

  hy_io_out_reg rd_cell    (.clk(clk), .d(~rd_stage), .pad(usb_rd_n));
  hy_io_out_reg wr_cell    (.clk(clk), .d(~wr_stage), .pad(usb_wr_n));
  hy_io_out_reg oe_cell    (.clk(clk), .d(~oe_stage), .pad(usb_oe_n));
  hy_io_out_reg reset_cell (.clk(clk), .d(reset_n),   .pad(usb_reset_n_pin));

  for (genvar i = 0; i < 32; i++) begin : data_cells
    hy_io_bidir_reg pad_cell (
      .clk   (clk),
      .d     (data_stage[i]),
      .drive (drive_stage),
      .q     (data_sampled[i]),
      .pad   (usb_data[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : be_cells
    hy_io_bidir_reg pad_cell (
      .clk   (clk),
      .d     (1'b1),
      .drive (drive_stage),
      .q     (be_sampled[i]),
      .pad   (usb_be[i])
    );
  end

  // ===========================================================================
  // Queues
  // ===========================================================================
  logic        inbound_write;
  logic [31:0] inbound_data;
  logic [4:0]  inbound_level;
  logic        outbound_valid;
  logic        outbound_take;
  logic [31:0] outbound_data;
  logic        inbound_ready_unused;
  logic [4:0]  outbound_level_unused;

  hy_host_word_fifo #(.WIDTH(32), .DEPTH(16)) inbound (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (inbound_write),
    .write_ready (inbound_ready_unused),
    .write_data  (inbound_data),
    .read_valid  (command_valid),
    .read_ready  (command_ready),
    .read_data   (command_data),
    .level       (inbound_level)
  );

  hy_host_word_fifo #(.WIDTH(32), .DEPTH(16)) outbound (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (response_valid),
    .write_ready (response_ready),
    .write_data  (response_data),
    .read_valid  (outbound_valid),
    .read_ready  (outbound_take),
    .read_data   (outbound_data),
    .level       (outbound_level_unused)
  );

  // ===========================================================================
  // Read accounting
  // ===========================================================================
  // A word is taken at an edge where the pins showed RD_N and OE_N low and the
  // bridge showed RXF_N low. The pin copies are kept in fabric so that they
  // line up with the sampled RXF_N.
  logic oe_pin;
  logic rd_pin;
  logic oe_at_edge;
  logic rd_at_edge;
  logic taken;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      oe_pin       <= 1'b0;
      rd_pin       <= 1'b0;
      oe_at_edge   <= 1'b0;
      rd_at_edge   <= 1'b0;
      taken        <= 1'b0;
      inbound_data <= '0;
    end else begin
      oe_pin       <= oe_stage;
      rd_pin       <= rd_stage;
      oe_at_edge   <= oe_pin;
      rd_at_edge   <= rd_pin;
      taken        <= oe_at_edge && rd_at_edge && !rxf_sampled_n;
      inbound_data <= data_sampled;
    end

  assign inbound_write = taken;

  // ===========================================================================
  // Bus direction
  // ===========================================================================
  typedef enum logic [1:0] {
    BUS_READ,
    BUS_TURN,
    BUS_WRITE
  } bus_state_e;

  bus_state_e  bus_state;
  logic        turn_count;
  logic [2:0]  reads_in_flight;
  logic        read_decision;
  logic        write_decision;
  logic        room_for_read;

  // Every read decision stays counted until its word, if any, is in the
  // queue. Queue level plus reads in flight grows only by a new decision, so
  // room for the next one is worked out a clock ahead.
  logic [5:0] committed;

  assign reads_in_flight = 3'(rd_stage) + 3'(rd_pin) + 3'(rd_at_edge) + 3'(taken);
  assign committed       = 6'(inbound_level) + 6'(reads_in_flight);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)           room_for_read <= 1'b0;
    else if (read_decision) room_for_read <= (committed < 6'd15);
    else                    room_for_read <= (committed < 6'd16);

  assign read_decision  = (bus_state == BUS_READ) && !outbound_valid && oe_stage &&
                          room_for_read;
  assign write_decision = (bus_state == BUS_WRITE) && outbound_valid && !txe_sampled_n;
  assign outbound_take  = write_decision;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bus_state   <= BUS_READ;
      turn_count  <= 1'b0;
      oe_stage    <= 1'b0;
      rd_stage    <= 1'b0;
      wr_stage    <= 1'b0;
      drive_stage <= 1'b0;
      data_stage  <= '0;
    end else begin
      rd_stage   <= read_decision;
      wr_stage   <= write_decision;
      data_stage <= outbound_data;

      case (bus_state)
        BUS_READ: begin
          oe_stage    <= !outbound_valid;
          drive_stage <= 1'b0;
          if (outbound_valid) begin
            bus_state  <= BUS_TURN;
            turn_count <= 1'b0;
          end
        end

        // Two idle decisions let the bridge see OE_N high and release DATA
        // one whole clock before the design drives it.
        BUS_TURN: begin
          oe_stage    <= 1'b0;
          drive_stage <= 1'b0;
          turn_count  <= 1'b1;
          if (turn_count) bus_state <= BUS_WRITE;
        end

        default: begin
          if (!outbound_valid) begin
            bus_state   <= BUS_READ;
            drive_stage <= 1'b0;
            oe_stage    <= 1'b1;
          end else begin
            drive_stage <= 1'b1;
            oe_stage    <= 1'b0;
          end
        end
      endcase
    end

endmodule
