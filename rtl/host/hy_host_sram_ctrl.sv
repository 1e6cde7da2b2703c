// -----------------------------------------------------------------------------
// hy_host_sram_ctrl.sv : trace ring in the external SRAM
// -----------------------------------------------------------------------------

module hy_host_sram_ctrl
  import hythe_pkg::*;
#(
  parameter int RING_BITS     = 19,
  parameter int IN_BITS       = 11,
  parameter int OUT_BITS      = 10,
  parameter int OUT_DEPTH     = 512,
  parameter int READ_RUN      = 8
) (
  input  logic                clk,
  input  logic                reset_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [35:0]         in_word,
  input  logic                in_active,
  input  logic [IN_BITS-1:0]  in_level,
  input  logic [31:0]         in_held_beyond,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [35:0]         out_word,
  input  logic                out_active,
  input  logic [OUT_BITS-1:0] out_level,

  output logic                sram_clk,
  output logic [18:0]         sram_address,
  inout  wire  [35:0]         sram_data,
  output logic                sram_ce_n,
  output logic                sram_we_n,
  output logic                sram_adv_ld,
  output logic                sram_oe_n,

  output logic [31:0]         words_written,
  output logic [31:0]         words_dropped,
  output logic [31:0]         ring_level,
  output logic [31:0]         words_held
);

  localparam int READ_LATENCY = 6;

  // ===========================================================================
  // Input stage
  // ===========================================================================
  // The trace FIFO output comes straight from block RAM, so it is registered
  // before the choice and the loss arithmetic. The stage belongs to the FIFO
  // and is emptied with it.
  logic        staged_valid;
  logic [35:0] staged_word;
  logic        staged_take;
  logic        staged_live;

  assign in_ready = !staged_valid || staged_take;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      staged_valid <= 1'b0;
      staged_word  <= '0;
    end else if (!in_active) begin
      staged_valid <= 1'b0;
    end else if (in_ready) begin
      staged_valid <= in_valid;
      staged_word  <= in_word;
    end

  function automatic logic [31:0] add_saturated(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ===========================================================================
  // Ring state
  // ===========================================================================
  logic [RING_BITS:0] write_pointer;
  logic [RING_BITS:0] read_pointer;
  logic [RING_BITS:0] level;
  logic               ring_full;
  logic [2:0]         recent_writes;
  logic [READ_LATENCY:1] reads_pending;
  logic [3:0]         reads_in_flight;
  logic [RING_BITS:0] visible;
  logic               readable;
  logic               readout_room;
  logic               room_registered;

  assign ring_full    = level[RING_BITS];

  // A word is read back no sooner than three clocks after its write was
  // issued, when its data has reached the SRAM. The visible count holds the
  // words old enough, and the readable flag is worked out from it a clock
  // ahead, which can only make it late.

  always_comb begin
    reads_in_flight = '0;
    for (int i = 1; i <= READ_LATENCY; i++) reads_in_flight += 4'(reads_pending[i]);
  end

  // The room is worked out a clock ahead from the level, the reads in flight
  // and the read chosen in that clock, which bounds the level one clock on.
  assign readout_room = room_registered && out_active;

  // ===========================================================================
  // Operation choice
  // ===========================================================================
  // Reads run in bursts of up to READ_RUN, and a write never follows a read
  // at the next edge, because its data would meet the read data on DQ.
  logic        last_read;
  logic [3:0]  read_run;
  logic [31:0] lost;
  logic [31:0] readout_lost;
  logic        head_is_overflow;
  logic        want_write;
  logic        want_read;
  logic        do_write;
  logic        do_read;
  logic        send_overflow;
  logic        drop_word;
  logic [35:0] write_word;

  assign head_is_overflow = staged_live && (staged_word[35:32] == TRACE_OVERFLOW);
  logic        lost_any;
  logic        readout_lost_any;

  // The staged word is not taken while the FIFO is in reset, because it is
  // counted as lost with the FIFO.
  assign staged_live      = staged_valid && in_active;
  assign want_write       = !ring_full && (staged_live || lost_any);
  assign want_read        = readable && readout_room && !readout_lost_any;

  always_comb begin
    do_write = 1'b0;
    do_read  = 1'b0;
    if (last_read) begin
      if (want_read && (!want_write || read_run < 4'(READ_RUN))) do_read = 1'b1;
    end else if (want_write) begin
      do_write = 1'b1;
    end else if (want_read) begin
      do_read = 1'b1;
    end
  end

  assign send_overflow = do_write && lost_any;
  assign drop_word     = staged_live && ring_full;
  assign staged_take   = (do_write && (!send_overflow || head_is_overflow)) || drop_word;

  always_comb begin
    if (!send_overflow)        write_word = staged_word;
    else if (head_is_overflow) write_word = {TRACE_OVERFLOW, add_saturated(lost, staged_word[31:0])};
    else                       write_word = {TRACE_OVERFLOW, lost};
  end

  // ===========================================================================
  // Loss count
  // ===========================================================================
  logic [IN_BITS-1:0]  in_level_before;
  logic [OUT_BITS-1:0] out_level_before;
  logic                in_active_before;
  logic                out_active_before;
  logic                read_returned;
  logic [31:0]         lost_now;
  logic [31:0]         readout_lost_now;
  logic                send_readout_overflow;
  logic [31:0]         reset_pending;
  logic [31:0]         reset_pending_now;
  logic [31:0]         lost_increment;
  logic [10:0]         readout_increment;
  logic [31:0]         dropped_increment;

  // Words lost beyond the ring are older than anything still in it, so their
  // OVERFLOW word goes straight into the readout FIFO, and reads wait for it.
  // Reads are issued only with room, so a returning read finds the FIFO
  // unable to take it only when the FIFO has been reset.
  assign send_readout_overflow = readout_lost_any && !read_returned && readout_room;

  // A reset of the core side loses the trace FIFO and the words held in the
  // merge, the latter as last reported. The loss waits in its own register for a
  // clock without a drop, so one adder serves both.
  always_comb begin
    reset_pending_now = reset_pending;
    if (in_active_before && !in_active)
      reset_pending_now = add_saturated(32'(in_level_before) + 32'(staged_valid),
                                        in_held_beyond);

    lost_increment = '0;
    if (drop_word)                lost_increment = head_is_overflow ? staged_word[31:0] : 32'd1;
    else if (reset_pending != '0) lost_increment = reset_pending;
    if (!drop_word) reset_pending_now = (in_active_before && !in_active) ? reset_pending_now : '0;

    // The sum does not wait for the choice of cycle, which only selects it.
    lost_now = send_overflow ? lost_increment : add_saturated(lost, lost_increment);

    readout_increment = '0;
    if (out_active_before && !out_active) readout_increment = 11'(out_level_before);
    if (read_returned && !out_active)     readout_increment = readout_increment + 11'd1;
    readout_lost_now = send_readout_overflow ? 32'(readout_increment) :
                       add_saturated(readout_lost, 32'(readout_increment));
  end

  logic [RING_BITS:0] level_up;
  logic [RING_BITS:0] level_down;
  logic [RING_BITS:0] visible_up;
  logic [RING_BITS:0] visible_down;

  logic [10:0] readout_committed;
  logic        room_after_read;
  logic        room_without_read;

  assign readout_committed = 11'(out_level) + 11'(reads_in_flight);
  assign room_after_read   = (readout_committed + 11'd1) < 11'(OUT_DEPTH);
  assign room_without_read = readout_committed < 11'(OUT_DEPTH);

  assign level_up     = level + 1'b1;
  assign level_down   = level - 1'b1;
  assign visible_up   = visible + 1'b1;
  assign visible_down = visible - 1'b1;

  // ===========================================================================
  // Sequencing
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      recent_writes     <= '0;
      reads_pending     <= '0;
      last_read         <= 1'b0;
      read_run          <= '0;
      lost              <= '0;
      readout_lost      <= '0;
      reset_pending     <= '0;
      lost_any          <= 1'b0;
      readout_lost_any  <= 1'b0;
      level             <= '0;
      visible           <= '0;
      readable          <= 1'b0;
      room_registered   <= 1'b0;
      dropped_increment <= '0;
      words_written     <= '0;
      words_dropped     <= '0;
      in_level_before   <= '0;
      out_level_before  <= '0;
      in_active_before  <= 1'b0;
      out_active_before <= 1'b0;
    end else begin
      if (do_write) write_pointer <= write_pointer + 1'b1;
      if (do_read)  read_pointer  <= read_pointer + 1'b1;
      recent_writes <= {recent_writes[1:0], do_write};
      reads_pending <= {reads_pending[READ_LATENCY-1:1], do_read};
      last_read     <= do_read;
      read_run      <= do_read ? read_run + 1'b1 : '0;
      lost          <= lost_now;
      readout_lost  <= readout_lost_now;
      reset_pending <= reset_pending_now;
      lost_any         <= (send_overflow ? 1'b0 : lost_any) || (lost_increment != '0);
      readout_lost_any <= (send_readout_overflow ? 1'b0 : readout_lost_any) ||
                          (readout_increment != '0);

      // Both sums are formed before the choice, which only selects one.
      if (do_write)     level <= level_up;
      else if (do_read) level <= level_down;

      case ({recent_writes[2], do_read})
        2'b10:   visible <= visible_up;
        2'b01:   visible <= visible_down;
        default: ;
      endcase
      readable <= (visible[RING_BITS:1] != '0) || (visible[0] && !do_read) || recent_writes[2];

      room_registered <= do_read ? room_after_read : room_without_read;

      if (do_write) words_written <= add_saturated(words_written, 32'd1);
      if (do_write && write_word[35:32] == TRACE_OVERFLOW) dropped_increment <= write_word[31:0];
      else if (send_readout_overflow)                      dropped_increment <= readout_lost;
      else                                                 dropped_increment <= '0;
      words_dropped <= add_saturated(words_dropped, dropped_increment);

      in_level_before   <= in_level - IN_BITS'(in_valid && in_ready);
      out_level_before  <= out_level + OUT_BITS'(out_valid && out_ready);
      in_active_before  <= in_active;
      out_active_before <= out_active;
    end

  assign ring_level = 32'(level);
  // The held count only feeds a slow snapshot, so it is summed over three
  // registered steps.
  logic [31:0] held_ring;
  logic [31:0] held_lost;
  logic [31:0] held_pending;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      held_ring    <= '0;
      held_lost    <= '0;
      held_pending <= '0;
      words_held   <= '0;
    end else begin
      held_ring    <= 32'(level) + 32'(out_level) + 32'(reads_in_flight) + 32'(staged_valid);
      held_lost    <= add_saturated(lost, readout_lost);
      held_pending <= add_saturated(held_lost, reset_pending);
      words_held   <= add_saturated(held_ring, held_pending);
    end

  // ===========================================================================
  // Pin pipeline
  // ===========================================================================
  // Address and control reach the pins two clocks after the choice, and the
  // SRAM samples them at the falling edge in the middle of that clock. Write
  // data must be on DQ two SRAM edges later, so it is delayed two more clocks.
  logic [18:0] address_stage;
  logic        select_stage;
  logic        write_stage;
  logic [35:0] data_stage [3];
  logic [2:0]  drive_stage;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      address_stage <= '0;
      select_stage  <= 1'b0;
      write_stage   <= 1'b0;
    end else begin
      address_stage <= 19'(do_write ? write_pointer[RING_BITS-1:0] : read_pointer[RING_BITS-1:0]);
      select_stage  <= do_write || do_read;
      write_stage   <= do_write;
    end

  // The data stages have no reset, so a write cycle already given to the
  // SRAM still gets its data when the domain is reset. They are clean three
  // clocks into any reset, because no write is chosen while it is held.
  always_ff @(posedge clk) begin
    drive_stage <= {drive_stage[1:0], do_write};
    data_stage  <= '{write_word, data_stage[0], data_stage[1]};
  end

  hy_io_oddr clock_cell (.clk(clk), .d_rise(1'b0), .d_fall(1'b1), .pad(sram_clk));

  for (genvar i = 0; i < 19; i++) begin : address_cells
    hy_io_out_reg pad_cell (.clk(clk), .d(address_stage[i]), .pad(sram_address[i]));
  end

  hy_io_out_reg ce_cell  (.clk(clk), .d(~select_stage),   .pad(sram_ce_n));
  hy_io_out_reg we_cell  (.clk(clk), .d(~write_stage),    .pad(sram_we_n));
  hy_io_out_reg adv_cell (.clk(clk), .d(1'b0),            .pad(sram_adv_ld));
  hy_io_out_reg oe_cell  (.clk(clk), .d(drive_stage[2]),  .pad(sram_oe_n));

  // Read data is taken by the falling-edge half of an input DDR cell, because
  // the plain input register samples on the rising edge only.
  logic [35:0] read_sample;

  for (genvar i = 0; i < 36; i++) begin : data_cells
    hy_io_bidir_reg #(.CAPTURE_FALLING(1'b1)) drive_cell (
      .clk   (clk),
      .d     (data_stage[2][i]),
      .drive (drive_stage[2]),
      .q     (read_sample[i]),
      .pad   (sram_data[i])
    );
  end

  assign read_returned = reads_pending[READ_LATENCY];
  assign out_valid     = read_returned || send_readout_overflow;
  assign out_word      = read_returned ? read_sample : {TRACE_OVERFLOW, readout_lost};

endmodule
