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
  // Every output passes two fabric stages before its I/O register, and every
  // data input two after it, because the data and byte-enable bits in bank 4
  // are a die width away from the logic and get a whole clock for each half
  // of the trip. The handshake pins and RESET_N take the same stages, so every
  // pin keeps the latency of the others.
  logic        oe_stage;
  logic        rd_stage;
  logic        wr_stage;
  logic        drive_stage;
  logic [31:0] data_stage;
  logic        oe_late;
  logic        rd_late;
  logic        wr_late;
  logic        reset_stage;
  logic        reset_late;
  logic        rxf_sampled_n;
  logic        txe_sampled_n;
  logic [31:0] data_sampled;
  logic [31:0] data_arrived;
  logic [3:0]  be_sampled;

  // The second stage of each bank is named by its bank, so the floorplan can
  // place the bank 4 group beside its pads. The tristate registers hold the
  // released level, so nothing lies between them and the enable registers of
  // the pads.
  localparam int NEAR_BITS = 26;

  logic                 near_tristate;
  logic [NEAR_BITS-1:0] near_data;
  logic                 far_tristate;
  logic [31:NEAR_BITS]  far_data;

  hy_keep_reg_preset near_tristate_reg (
    .clk      (clk),
    .preset_n (reset_n),
    .d        (!drive_stage),
    .q        (near_tristate)
  );

  hy_keep_reg_preset far_tristate_reg (
    .clk      (clk),
    .preset_n (reset_n),
    .d        (!drive_stage),
    .q        (far_tristate)
  );

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      oe_late       <= 1'b0;
      rd_late       <= 1'b0;
      wr_late       <= 1'b0;
      near_data     <= '0;
      far_data      <= '0;
      data_arrived  <= '0;
      reset_stage   <= 1'b0;
      reset_late    <= 1'b0;
    end else begin
      oe_late       <= oe_stage;
      rd_late       <= rd_stage;
      wr_late       <= wr_stage;
      near_data     <= data_stage[NEAR_BITS-1:0];
      far_data      <= data_stage[31:NEAR_BITS];
      data_arrived  <= data_sampled;
      reset_stage   <= 1'b1;
      reset_late    <= reset_stage;
    end

  hy_io_in_reg rxf_cell (.clk(clk), .pad(usb_rxf_n), .q(rxf_sampled_n));
  hy_io_in_reg txe_cell (.clk(clk), .pad(usb_txe_n), .q(txe_sampled_n));

  hy_io_out_reg rd_cell    (.clk(clk), .d(~rd_late),   .pad(usb_rd_n));
  hy_io_out_reg wr_cell    (.clk(clk), .d(~wr_late),   .pad(usb_wr_n));
  hy_io_out_reg oe_cell    (.clk(clk), .d(~oe_late),   .pad(usb_oe_n));

  // RESET_N is cleared without a clock, because the domain also enters reset
  // when the bridge clock stops and PLL1 loses lock.
  hy_io_out_reg_clear reset_cell (
    .clk     (clk),
    .clear_n (reset_n),
    .d       (reset_late),
    .pad     (usb_reset_n_pin)
  );

  // data bits 25:0 in bank 7, 31:26 in bank 4
  for (genvar i = 0; i < 32; i++) begin : data_cells
    if (i < NEAR_BITS) begin : near
      hy_io_bidir_reg pad_cell (
        .clk      (clk),
        .d        (near_data[i]),
        .tristate (near_tristate),
        .q        (data_sampled[i]),
        .pad      (usb_data[i])
      );
    end else begin : far
      hy_io_bidir_reg pad_cell (
        .clk      (clk),
        .d        (far_data[i]),
        .tristate (far_tristate),
        .q        (data_sampled[i]),
        .pad      (usb_data[i])
      );
    end
  end

  for (genvar i = 0; i < 4; i++) begin : be_cells
    hy_io_bidir_reg pad_cell (
      .clk      (clk),
      .d        (1'b1),
      .tristate (far_tristate),
      .q        (be_sampled[i]),
      .pad      (usb_be[i])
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

  // The response passes a register before the outbound queue, so the parser
  // logic stays off the queue flags.
  logic        response_held;
  logic [31:0] response_word;
  logic        outbound_ready;

  assign response_ready = !response_held || outbound_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      response_held <= 1'b0;
      response_word <= '0;
    end else if (response_ready) begin
      response_held <= response_valid;
      response_word <= response_data;
    end

  hy_host_word_fifo #(.WIDTH(32), .DEPTH(16)) outbound (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (response_held),
    .write_ready (outbound_ready),
    .write_data  (response_word),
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
  // line up with the sampled RXF_N, and the verdict waits a clock so that it
  // lines up with the word.
  logic oe_pin;
  logic rd_pin;
  logic oe_at_edge;
  logic rd_at_edge;
  logic taken_early;
  logic taken;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      oe_pin       <= 1'b0;
      rd_pin       <= 1'b0;
      oe_at_edge   <= 1'b0;
      rd_at_edge   <= 1'b0;
      taken_early  <= 1'b0;
      taken        <= 1'b0;
      inbound_data <= '0;
    end else begin
      oe_pin       <= oe_late;
      rd_pin       <= rd_late;
      oe_at_edge   <= oe_pin;
      rd_at_edge   <= rd_pin;
      taken_early  <= oe_at_edge && rd_at_edge && !rxf_sampled_n;
      taken        <= taken_early;
      inbound_data <= data_arrived;
    end

  assign inbound_write = taken;

  // Write history
  logic wr_pin;
  logic wr_at_edge;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      wr_pin     <= 1'b0;
      wr_at_edge <= 1'b0;
    end else begin
      wr_pin     <= wr_late;
      wr_at_edge <= wr_pin;
    end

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
  logic        read_decision;
  logic        write_decision;
  logic        room_for_read;
  logic        write_room;

  // Every read decision stays counted until its word, if any, is in the
  // queue. Queue level plus reads in flight grows only by a new decision, so
  // room for the next one is worked out a clock ahead. The sum is kept in a
  // register of its own, stepped by each decision, each read that took no
  // word and each command taken, so the room compare starts from a flop.
  logic [5:0] committed;
  logic       read_missed;
  logic       command_taken;

  assign read_missed   = rd_at_edge && !(oe_at_edge && !rxf_sampled_n);
  assign command_taken = command_valid && command_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      committed     <= '0;
      room_for_read <= 1'b0;
    end else begin
      committed     <= committed + 6'(read_decision) - 6'(read_missed) - 6'(command_taken);
      room_for_read <= read_decision ? (committed < 6'd15) : (committed < 6'd16);
    end

`ifndef SYNTHESIS
  logic [2:0] reads_in_flight;

  assign reads_in_flight = 3'(rd_stage) + 3'(rd_late) + 3'(rd_pin) + 3'(rd_at_edge) +
                           3'(taken_early) + 3'(taken);

  always_ff @(posedge clk)
    if (reset_n)
      assert (committed == 6'(inbound_level) + 6'(reads_in_flight))
        else $error("%m: committed count differs from queue level and reads in flight");
`endif

  assign read_decision  = (bus_state == BUS_READ) && !outbound_valid && oe_stage &&
                          room_for_read;
  // A low TXE_N promises room for four words, and five write decisions can
  // be on their way when it is sampled, so one clock in five at most is left
  // idle.
  assign write_room     = !(wr_stage && wr_late && wr_pin && wr_at_edge);
  assign write_decision = (bus_state == BUS_WRITE) && outbound_valid && !txe_sampled_n &&
                          write_room;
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
