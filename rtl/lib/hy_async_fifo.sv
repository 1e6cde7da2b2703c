// -----------------------------------------------------------------------------
// hy_async_fifo.sv : Gray-pointer FIFO between two clocks
// -----------------------------------------------------------------------------

module hy_async_fifo #(
  parameter int WIDTH     = 36,
  parameter int DEPTH     = 1024,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 write_clk,
  input  logic                 write_reset_n,
  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_level,
  output logic                 write_active,

  input  logic                 read_clk,
  input  logic                 read_reset_n,
  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [WIDTH-1:0]     read_data,
  output logic [ADDR_BITS:0]   read_level,
  output logic                 read_active
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    for (int i = 0; i < PTR_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray;

  // ===========================================================================
  // Reset handshake
  // ===========================================================================
  // Each side keeps its own domain reset and is cleared at its own clock
  // edges while the other side is in reset, so neither keeps a pointer that
  // the other has forgotten and no register is cleared from another clock.
  logic write_clear;
  logic write_request;
  logic write_acknowledge;
  logic write_up;
  logic read_clear;
  logic read_request;
  logic read_acknowledge;
  logic read_up;

  hy_reset_handshake write_handshake (
    .clk              (write_clk),
    .reset_n          (write_reset_n),
    .request          (write_request),
    .acknowledge      (write_acknowledge),
    .up               (write_up),
    .peer_request     (read_request),
    .peer_acknowledge (read_acknowledge),
    .peer_up          (read_up),
    .clear            (write_clear),
    .active           (write_active)
  );

  hy_reset_handshake read_handshake (
    .clk              (read_clk),
    .reset_n          (read_reset_n),
    .request          (read_request),
    .acknowledge      (read_acknowledge),
    .up               (read_up),
    .peer_request     (write_request),
    .peer_acknowledge (write_acknowledge),
    .peer_up          (write_up),
    .clear            (read_clear),
    .active           (read_active)
  );

  // ===========================================================================
  // Write side
  // ===========================================================================
  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] read_gray_synced;
  logic [PTR_BITS-1:0] read_binary_synced;
  logic                write_fire;

  hy_sync2 #(.WIDTH(PTR_BITS)) read_pointer_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .clear   (write_clear),
    .in      (read_gray),
    .out     (read_gray_synced)
  );

  // The decoded pointer is registered to keep the Gray decode out of the
  // level arithmetic. The extra clock only makes full and empty later.
  always_ff @(posedge write_clk or negedge write_reset_n)
    if (!write_reset_n)   read_binary_synced <= '0;
    else if (write_clear) read_binary_synced <= '0;
    else                  read_binary_synced <= from_gray(read_gray_synced);

  // Full is registered from the level and the write of this clock, so the
  // write enable of the block RAM sees no compare. It still takes the read
  // pointer of the clock before, so it clears a clock later and is never early.
  logic write_full;

  assign write_level = write_binary - read_binary_synced;
  assign write_ready = write_active && !write_full;
  assign write_fire  = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge write_reset_n)
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_full   <= 1'b0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_full   <= 1'b0;
    end else begin
      if (write_fire) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
      end
      write_full <= write_fire ? (write_level == PTR_BITS'(DEPTH - 1)) :
                                 (write_level == PTR_BITS'(DEPTH));
    end

  // ===========================================================================
  // Read side
  // ===========================================================================
  logic [PTR_BITS-1:0] read_binary;
  logic [PTR_BITS-1:0] write_gray_synced;
  logic [PTR_BITS-1:0] write_binary_synced;
  logic                memory_read;
  logic [WIDTH-1:0]    memory_data;

  hy_sync2 #(.WIDTH(PTR_BITS)) write_pointer_sync (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .clear   (read_clear),
    .in      (write_gray),
    .out     (write_gray_synced)
  );

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n)   write_binary_synced <= '0;
    else if (read_clear) write_binary_synced <= '0;
    else                 write_binary_synced <= from_gray(write_gray_synced);

  // A flag for a stored word is registered from the pointers of the next
  // clock, so the read enable sees no compare. Equal Gray codes mean equal
  // pointers, so the synchronizer output is compared without its decode.
  logic [PTR_BITS-1:0] read_gray_step;
  logic                stored_any;

  assign read_gray_step = to_gray(read_binary + 1'b1);

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (memory_read) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= read_gray_step;
    end

  // Each compare is taken over groups of four bits first and those nets are
  // kept, because the mapper otherwise folds the compare into one long chain
  // behind the pointer increment. The flag is left out of the clear. A clear
  // lasts two clocks at least and no read is made during it, so the flag is
  // recomputed from the cleared pointers before the clear ends.
  localparam int GROUPS = (PTR_BITS + 3) / 4;

  (* keep *) logic [GROUPS-1:0] step_differs;
  (* keep *) logic [GROUPS-1:0] gray_differs;

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      step_differs[g] = 1'b0;
      gray_differs[g] = 1'b0;
      for (int b = 4 * g; b < PTR_BITS && b < 4 * g + 4; b++) begin
        step_differs[g] |= read_gray_step[b] != write_gray_synced[b];
        gray_differs[g] |= read_gray[b] != write_gray_synced[b];
      end
    end

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n) stored_any <= 1'b0;
    else               stored_any <= memory_read ? |step_differs : |gray_differs;

  // The block RAM is read through its output register, which cannot hold a
  // word while the next one is read, so words are read ahead into four
  // slots. Four cover the loop from a take to the word that replaces it, so
  // one word a clock still passes and the read enable depends only on
  // registers. Each count is formed both ways ahead of the take, which
  // arrives late from the consumer and only selects.
  localparam int SLOTS = 4;

  logic [WIDTH-1:0] slot_data [SLOTS];
  logic [1:0]       fetch_stage;
  logic [2:0]       held;
  logic [2:0]       held_kept;
  logic [2:0]       held_taken;
  logic [2:0]       slot_count;
  logic [2:0]       count_kept;
  logic [2:0]       count_taken;
  logic             slot_valid;
  logic [1:0]       slot_write;
  logic [1:0]       slot_read;
  logic             slot_room;
  logic             take;

  assign memory_read = read_active && stored_any && slot_room;
  assign read_valid  = slot_valid;
  assign read_data   = slot_data[slot_read];
  assign read_level  = (write_binary_synced - read_binary) + PTR_BITS'(held);
  assign take        = slot_valid && read_ready;

  assign held_kept   = held + 3'(memory_read);
  assign held_taken  = held_kept - 3'd1;
  assign count_kept  = slot_count + 3'(fetch_stage[1]);
  assign count_taken = count_kept - 3'd1;

  always_ff @(posedge read_clk or negedge read_reset_n)
    if (!read_reset_n) begin
      fetch_stage <= '0;
      held        <= '0;
      slot_count  <= '0;
      slot_valid  <= 1'b0;
      slot_room   <= 1'b1;
      slot_write  <= '0;
      slot_read   <= '0;
    end else if (read_clear) begin
      fetch_stage <= '0;
      held        <= '0;
      slot_count  <= '0;
      slot_valid  <= 1'b0;
      slot_room   <= 1'b1;
      slot_write  <= '0;
      slot_read   <= '0;
    end else begin
      fetch_stage <= {fetch_stage[0], memory_read};
      held        <= take ? held_taken : held_kept;
      slot_room   <= take ? (held_taken != 3'(SLOTS)) : (held_kept != 3'(SLOTS));
      slot_count  <= take ? count_taken : count_kept;
      slot_valid  <= take ? (count_taken != '0) : (count_kept != '0);
      if (fetch_stage[1]) slot_write <= slot_write + 2'd1;
      if (take)           slot_read  <= slot_read + 2'd1;
    end

  always_ff @(posedge read_clk)
    if (fetch_stage[1]) slot_data[slot_write] <= memory_data;

  // ===========================================================================
  // Storage
  // ===========================================================================
  hy_sram_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) storage (
    .write_clk     (write_clk),
    .write_enable  (write_fire),
    .write_address (write_binary[ADDR_BITS-1:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (memory_read),
    .read_address  (read_binary[ADDR_BITS-1:0]),
    .read_data     (memory_data)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
`ifndef SYNTHESIS
  logic [PTR_BITS-1:0] write_gray_previous;
  logic [PTR_BITS-1:0] read_gray_previous;
  logic                write_previous_valid;
  logic                read_previous_valid;

  initial begin
    write_previous_valid = 1'b0;
    read_previous_valid  = 1'b0;
  end

  // A reset or clear may move several bits at once, so the cycle after it is
  // exempt.
  always_ff @(posedge write_clk) begin
    if (write_previous_valid && write_reset_n && !write_clear)
      assert ($countones(write_gray ^ write_gray_previous) <= 1)
        else $error("%m: write Gray pointer moved from %h to %h in one clock",
                    write_gray_previous, write_gray);
    write_gray_previous  <= write_gray;
    write_previous_valid <= write_reset_n && !write_clear;
  end

  always_ff @(posedge read_clk) begin
    if (read_previous_valid && read_reset_n && !read_clear)
      assert ($countones(read_gray ^ read_gray_previous) <= 1)
        else $error("%m: read Gray pointer moved from %h to %h in one clock",
                    read_gray_previous, read_gray);
    read_gray_previous  <= read_gray;
    read_previous_valid <= read_reset_n && !read_clear;
  end

  always_ff @(posedge read_clk)
    if (read_reset_n && !read_clear)
      assert (slot_valid == (slot_count != '0) && held <= 3'(SLOTS) &&
              held == slot_count + 3'(fetch_stage[0]) + 3'(fetch_stage[1]) &&
              slot_room == (held != 3'(SLOTS)) &&
              stored_any == (read_binary != write_binary_synced))
        else $error("%m: read-ahead counts disagree (held %0d, slots %0d)", held, slot_count);
`endif

endmodule
