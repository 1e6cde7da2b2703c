// -----------------------------------------------------------------------------
// hy_host_sram_ctrl.sv : trace ring in the external SRAM
// -----------------------------------------------------------------------------

module hy_host_sram_ctrl
  import hythe_pkg::*;
#(
  parameter int RING_BITS     = 19,
  parameter int OUT_BITS      = 10,
  parameter int OUT_DEPTH     = 512,
  parameter int READ_RUN      = 8
) (
  input  logic                clk,
  input  logic                reset_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [35:0]         in_word,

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
  output logic [31:0]         ring_level
);

  localparam int         READ_LATENCY = 6;
  localparam int         TOP          = (1 << RING_BITS) - 1;

  // ===========================================================================
  // Input stage
  // ===========================================================================
  logic        staged_valid;
  logic [35:0] staged_word;
  logic        staged_overflow;
  logic        staged_sync;
  logic        staged_count_any;
  logic        staged_take;

  assign in_ready = !staged_valid || staged_take;

  // Type and count flags are decoded as the word is staged, so the choice
  // and the loss flag start from them.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      staged_valid     <= 1'b0;
      staged_word      <= '0;
      staged_overflow  <= 1'b0;
      staged_sync      <= 1'b0;
      staged_count_any <= 1'b0;
    end else if (in_ready) begin
      staged_valid     <= in_valid;
      staged_word      <= in_word;
      staged_overflow  <= (in_word[35:32] == TRACE_OVERFLOW);
      staged_sync      <= (in_word[35:32] == TRACE_SYNC);
      staged_count_any <= (in_word[31:0] != '0);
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
  logic               ring_top;
  logic [2:0]         recent_writes;
  logic [READ_LATENCY:1] reads_pending;
  logic [3:0]         reads_in_flight;
  logic [RING_BITS:0] visible;
  logic               visible_any;
  logic               visible_many;
  logic               room_one;
  logic               room_two;

  assign ring_full = level[RING_BITS];

  // ===========================================================================
  // Operation choice
  // ===========================================================================
  // The cycle of each clock is chosen in the clock before and held in
  // cycle_write and cycle_read, so the counters and pins start from registers.
  // The choice therefore looks at the state as the current cycle leaves it.
  // Where that state is not yet known, it assumes the case that allows
  // less, so a chosen write always finds a word and a free place.
  logic        cycle_write;
  logic        cycle_read;
  logic [3:0]  read_run;
  logic [31:0] lost;
  logic        lost_any;
  logic        sync_out_due;
  logic        head_is_overflow;
  logic        head_is_sync;
  logic        send_overflow;
  logic        drop_word;
  logic        drop_next_held;
  logic [35:0] write_word;

  assign head_is_overflow = staged_valid && staged_overflow;
  assign head_is_sync     = staged_sync;
  assign send_overflow    = cycle_write && lost_any;
  assign drop_word        = drop_next_held;
  // The take ignores staged_valid, which in_ready and staged_next already test.
  assign staged_take      = (cycle_write && (!lost_any || staged_overflow)) ||
                            drop_word;

  always_comb begin
    if (!send_overflow)        write_word = staged_word;
    else if (head_is_overflow) write_word = {TRACE_OVERFLOW, add_saturated(lost, staged_word[31:0])};
    else                       write_word = {TRACE_OVERFLOW, lost};
  end

  // State one clock on
  logic full_next;
  logic staged_next;
  logic sync_next;
  logic lost_next;
  logic loss_arriving;
  logic readable_next;
  logic room_next;
  logic run_open_next;
  logic want_write;
  logic want_read;
  logic next_write;
  logic next_read;

  assign full_next     = (ring_full && !cycle_read) || (ring_top && cycle_write);
  assign staged_next   = (staged_valid && !staged_take) || in_valid;
  assign sync_next     = (staged_valid && !staged_take) ? head_is_sync : (in_word[35:32] == TRACE_SYNC);
  assign lost_next     = (lost_any && !cycle_write) || (drop_word && !head_is_overflow);
  assign readable_next = visible_many || (visible_any && !cycle_read) || recent_writes[2];
  assign room_next     = cycle_read ? room_two : room_one;
  assign run_open_next = read_run < 4'(READ_RUN - 1);

  // A loss counted in this clock reaches the count one clock later, so no
  // write is chosen for that clock and an OVERFLOW word always carries its
  // whole count.
  assign loss_arriving = drop_word;

  assign want_write = !full_next && (staged_next || lost_next) && !loss_arriving;
  assign want_read  = readable_next && room_next && out_active && !sync_out_due;

  // Reads run in bursts of up to READ_RUN, and a write never follows a read
  // at the next edge, because its data would meet the read data on DQ.
  always_comb begin
    next_write = 1'b0;
    next_read  = 1'b0;
    if (cycle_read) begin
      if (want_read && (!want_write || run_open_next)) next_read = 1'b1;
    end else if (want_write) begin
      next_write = 1'b1;
    end else if (want_read) begin
      next_read = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      cycle_write    <= 1'b0;
      cycle_read     <= 1'b0;
      drop_next_held <= 1'b0;
    end else begin
      cycle_write    <= next_write;
      cycle_read     <= next_read;
      drop_next_held <= staged_next && full_next && !sync_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (reset_n) begin
      assert (!cycle_write || (!ring_full && (staged_valid || lost_any)))
        else $error("%m: write cycle without a word or a free place");
      assert (!cycle_read || (visible != '0))
        else $error("%m: read cycle without a visible word");
      assert (drop_word == (staged_valid && ring_full && !head_is_sync))
        else $error("%m: registered drop differs from the staged word and full ring");
      assert (!out_valid || out_ready || !out_active)
        else $error("%m: readout word offered without room, the claimed-word sum is wrong");
      assert (visible_any == (visible != '0) && visible_many == (visible > (RING_BITS+1)'(1)))
        else $error("%m: visible flags differ from the visible count");
      assert (staged_overflow == (staged_word[35:32] == TRACE_OVERFLOW) &&
              staged_sync == (staged_word[35:32] == TRACE_SYNC) &&
              staged_count_any == (staged_word[31:0] != '0))
        else $error("%m: staged word flags differ from the staged word");
    end
`endif

  // ===========================================================================
  // Loss count
  // ===========================================================================
  // A SYNC word is never dropped at a full ring, because the position it
  // carries is what makes the count of a later reset exact. It waits in the
  // input stage for room instead.
  logic [31:0] lost_now;
  logic [31:0] lost_increment;
  logic [31:0] lost_step;

  always_comb begin
    lost_increment = '0;
    if (drop_word) lost_increment = head_is_overflow ? staged_word[31:0] : 32'd1;

    // The sum does not wait for the choice of cycle, which only selects it.
    lost_now = send_overflow ? lost_step : add_saturated(lost, lost_step);
  end

  // ===========================================================================
  // Readout position
  // ===========================================================================
  // The position of the next word offered to the readout FIFO follows every
  // word read back, at its weight, and is set by each SYNC word. After a
  // reset of the usb side, the reads still in flight are discarded and
  // counted, and then a SYNC word with the position goes into the readout
  // FIFO ahead of any new read, so the parser counts what the reset lost.
  // Until the first SYNC word after a reset of this domain has been read
  // back the position is unknown, and once no read is in flight that SYNC
  // word is still in the ring and will be the first word of the readout FIFO.
  logic        read_returned;
  logic [35:0] read_sample;
  logic        readout_room;
  logic        send_sync_out;
  logic [31:0] out_position;
  logic        position_known;
  logic        out_active_before;
  logic [OUT_BITS-1:0] out_level_before;

  assign readout_room  = room_one && out_active;
  assign send_sync_out = sync_out_due && position_known && (reads_in_flight == '0) && readout_room;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_position      <= '0;
      position_known    <= 1'b0;
      sync_out_due      <= 1'b0;
      out_active_before <= 1'b0;
    end else begin
      if (read_returned) begin
        if (read_sample[35:32] == TRACE_SYNC) begin
          out_position   <= read_sample[31:0];
          position_known <= 1'b1;
        end else if (read_sample[35:32] == TRACE_OVERFLOW) begin
          out_position   <= out_position + read_sample[31:0];
        end else begin
          out_position   <= out_position + 1'b1;
        end
      end

      out_active_before <= out_active;
      if (out_active_before && !out_active)                           sync_out_due <= 1'b1;
      else if (send_sync_out)                                         sync_out_due <= 1'b0;
      else if (!position_known && reads_in_flight == '0)             sync_out_due <= 1'b0;
    end

  logic [RING_BITS:0] level_up;
  logic [RING_BITS:0] level_down;
  logic [RING_BITS:0] visible_up;
  logic [RING_BITS:0] visible_down;
  logic               visible_three;

  // Readout room, one and two reads ahead. The words claimed in the readout
  // FIFO are summed into a register from the registered FIFO level, and the
  // room flags compare that sum with the depth less the read and OVERFLOW
  // word of the current clock, so no adder lies between the FIFO pointers and
  // a flag. The sum is two clocks old, which can only make the room late.
  logic [10:0] readout_claimed;
  logic [1:0]  readout_adds;
  logic [3:0]  readout_fits;

  assign readout_adds = 2'(cycle_read) + 2'(send_sync_out);

  always_comb
    for (int i = 0; i < 4; i++) readout_fits[i] = readout_claimed < 11'(OUT_DEPTH - i);

  assign level_up      = level + 1'b1;
  assign level_down    = level - 1'b1;
  assign visible_up    = visible + 1'b1;
  assign visible_down  = visible - 1'b1;
  assign visible_three = (visible[RING_BITS:2] != '0) || (visible[1:0] == 2'd3);

  // ===========================================================================
  // Sequencing
  // ===========================================================================
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      recent_writes     <= '0;
      reads_pending     <= '0;
      read_run          <= '0;
      lost              <= '0;
      lost_any          <= 1'b0;
      lost_step         <= '0;
      level             <= '0;
      ring_top          <= 1'b0;
      visible           <= '0;
      visible_any       <= 1'b0;
      visible_many      <= 1'b0;
      room_one          <= 1'b0;
      room_two          <= 1'b0;
      reads_in_flight   <= '0;
      readout_claimed   <= '0;
      words_written     <= '0;
      out_level_before  <= '0;
    end else begin
      if (cycle_write) write_pointer <= write_pointer + 1'b1;
      if (cycle_read)  read_pointer  <= read_pointer + 1'b1;
      recent_writes <= {recent_writes[1:0], cycle_write};
      reads_pending <= {reads_pending[READ_LATENCY-1:1], cycle_read};
      read_run      <= cycle_read ? read_run + 1'b1 : '0;

      // Loss counts
      lost             <= lost_now;
      lost_any         <= (send_overflow ? 1'b0 : lost_any) ||
                          (drop_word && (!head_is_overflow || staged_count_any));
      lost_step        <= lost_increment;

      if (cycle_write) begin
        level    <= level_up;
        ring_top <= (level_up == (RING_BITS+1)'(TOP));
      end else if (cycle_read) begin
        level    <= level_down;
        ring_top <= (level_down == (RING_BITS+1)'(TOP));
      end

      // A word is read back no sooner than four clocks after its write cycle,
      // so the visible count takes each write three clocks late. The flags
      // are taken from the count before the step, so no compare waits for
      // the adder.
      case ({recent_writes[2], cycle_read})
        2'b10: begin
          visible      <= visible_up;
          visible_any  <= 1'b1;
          visible_many <= visible_any;
        end
        2'b01: begin
          visible      <= visible_down;
          visible_any  <= visible_many;
          visible_many <= visible_three;
        end
        default: ;
      endcase

      // Readout FIFO room
      reads_in_flight   <= reads_in_flight + 4'(cycle_read) - 4'(read_returned);
      readout_claimed   <= 11'(out_level_before) + 11'(reads_in_flight) + 11'(readout_adds);
      room_one          <= readout_fits[readout_adds];
      room_two          <= readout_fits[readout_adds + 2'd1];

      if (cycle_write) words_written <= add_saturated(words_written, 32'd1);

      // A write is refused only while the FIFO is in reset, because reads
      // are issued only with room.
      out_level_before  <= out_level + OUT_BITS'(out_valid && out_active);
    end

  assign ring_level = 32'(level);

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
      address_stage <= 19'(cycle_write ? write_pointer[RING_BITS-1:0] : read_pointer[RING_BITS-1:0]);
      select_stage  <= cycle_write || cycle_read;
      write_stage   <= cycle_write;
    end

  // The data stages have no reset, so a write cycle already given to the
  // SRAM still gets its data when the domain is reset. They are clean three
  // clocks into any reset, because no write is chosen while it is held.
  always_ff @(posedge clk) begin
    drive_stage <= {drive_stage[1:0], cycle_write};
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
  for (genvar i = 0; i < 36; i++) begin : data_cells
    hy_io_bidir_reg #(.CAPTURE_FALLING(1'b1)) drive_cell (
      .clk      (clk),
      .d        (data_stage[2][i]),
      .tristate (~drive_stage[2]),
      .q        (read_sample[i]),
      .pad      (sram_data[i])
    );
  end

  assign read_returned = reads_pending[READ_LATENCY];
  assign out_valid     = (read_returned && !sync_out_due) || send_sync_out;
  assign out_word      = read_returned ? read_sample : {TRACE_SYNC, out_position};

endmodule
