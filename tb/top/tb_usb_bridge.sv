// -----------------------------------------------------------------------------
// tb_usb_bridge.sv : 32-bit synchronous FIFO bridge model, 245 mode
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_usb_bridge (
  output logic        clk,
  inout  wire  [31:0] data,
  inout  wire  [3:0]  be,
  output logic        rxf_n,
  output logic        txe_n,
  input  logic        rd_n,
  input  logic        wr_n,
  input  logic        oe_n,
  input  logic        reset_n,
  input  logic        clock_stop,
  input  logic        check_enable,
  input  int          stall_percent,

  // host side, in clk
  input  logic        host_push,
  input  logic [31:0] host_word,
  output logic        host_full,
  output logic        host_available,
  output logic [31:0] host_read_word,
  input  logic        host_pop,

  output int          errors
);

  // Assumed part figures: outputs change 1.0 ns after CLK and are valid by 7.0 ns.
  localparam real PERIOD       = 10.0;
  localparam real OUTPUT_HOLD  = 1.0;
  localparam real OUTPUT_VALID = 7.0;
  localparam int  DEPTH        = 4096;
  localparam int  BRIDGE_WORDS = 16;

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      if (!clock_stop) clk = ~clk;
      else             clk = 1'b0;
    end
  end

  // ===========================================================================
  // Host to design words
  // ===========================================================================
  logic [31:0] command_queue [DEPTH];
  int          command_head, command_tail, command_level;

  // ===========================================================================
  // Design to host words: a small bridge buffer, then the host queue
  // ===========================================================================
  logic [31:0] bridge_buffer [BRIDGE_WORDS];
  int          bridge_head, bridge_tail, bridge_level;
  logic [31:0] response_queue [DEPTH];
  int          response_head, response_tail, response_level;

  // ===========================================================================
  // Pins
  // ===========================================================================
  logic        driving;
  logic [31:0] drive_word;
  logic        stall_read, stall_write;

  assign data = driving ? drive_word : 32'bz;
  assign be   = driving ? 4'hF : 4'bz;

  assign host_full      = command_level >= DEPTH - 1;
  assign host_available = response_level > 0;
  assign host_read_word = response_queue[response_head];

  initial begin
    command_head   = 0;
    command_tail   = 0;
    command_level  = 0;
    bridge_head    = 0;
    bridge_tail    = 0;
    bridge_level   = 0;
    response_head  = 0;
    response_tail  = 0;
    response_level = 0;
    driving        = 1'b0;
    drive_word     = '0;
    rxf_n          = 1'b1;
    txe_n          = 1'b1;
    stall_read     = 1'b0;
    stall_write    = 1'b0;
    errors         = 0;
  end

`ifdef VERILATOR
`include "tb_virtual_bridge.svh"
`endif

  // Every pin is sampled just before the edge, because the design's own
  // outputs change on the same edge through non-blocking assignments.
  logic take_read, take_write, was_driving;

  always @(posedge clk) begin

    was_driving = driving;

    // design pins
    if (check_enable && reset_n === 1'b1 && ((^({rd_n, wr_n, oe_n})) === 1'bx)) begin
      $display("ERROR usb: unknown control pin at %t", $realtime);
      errors++;
    end
    take_read  = (rd_n === 1'b0) && (oe_n === 1'b0) && (rxf_n === 1'b0);
    take_write = (wr_n === 1'b0);

    if (check_enable && take_read && !was_driving) begin
      $display("ERROR usb: word read without OE_N low a clock before at %t", $realtime);
      errors++;
    end
    if (check_enable && take_write && oe_n === 1'b0) begin
      $display("ERROR usb: WR_N and OE_N low together at %t", $realtime);
      errors++;
    end
    if (check_enable && take_write && was_driving) begin
      $display("ERROR usb: design writes while the bridge drives DATA at %t", $realtime);
      errors++;
    end

    if (reset_n !== 1'b1) begin
      bridge_head  = 0;
      bridge_tail  = 0;
      bridge_level = 0;
    end else begin
      if (take_read) begin
        command_head  = (command_head + 1) % DEPTH;
        command_level = command_level - 1;
      end
      if (take_write) begin
        if (bridge_level >= BRIDGE_WORDS) begin
          $display("ERROR usb: write into a full bridge at %t", $realtime);
          errors++;
        end else begin
          if (check_enable && (be !== 4'hF || ((^(data)) === 1'bx))) begin
            $display("ERROR usb: written word %h with BE %b at %t", data, be, $realtime);
            errors++;
          end
          bridge_buffer[bridge_tail] = data;
          bridge_tail  = (bridge_tail + 1) % BRIDGE_WORDS;
          bridge_level = bridge_level + 1;
        end
      end
    end

    // host side
    if (host_push) begin
      command_queue[command_tail] = host_word;
      command_tail  = (command_tail + 1) % DEPTH;
      command_level = command_level + 1;
    end
    if (host_pop && response_level > 0) begin
      response_head  = (response_head + 1) % DEPTH;
      response_level = response_level - 1;
    end
    if (bridge_level > 0 && response_level < DEPTH && $urandom_range(99) >= stall_percent) begin
      response_queue[response_tail] = bridge_buffer[bridge_head];
      response_tail  = (response_tail + 1) % DEPTH;
      response_level = response_level + 1;
      bridge_head    = (bridge_head + 1) % BRIDGE_WORDS;
      bridge_level   = bridge_level - 1;
    end
`ifdef VERILATOR
    if (virtual_host) virtual_exchange();
`endif

    // bridge outputs for the next edge
    stall_read  = $urandom_range(99) < stall_percent;
    stall_write = $urandom_range(99) < stall_percent;
    rxf_n      <= #(OUTPUT_HOLD) 1'bx;
    txe_n      <= #(OUTPUT_HOLD) 1'bx;
    rxf_n      <= #(OUTPUT_VALID) !(reset_n === 1'b1 && command_level > 0 && !stall_read);
    txe_n      <= #(OUTPUT_VALID) !(reset_n === 1'b1 && BRIDGE_WORDS - bridge_level >= 4 && !stall_write);
    driving    <= #(OUTPUT_HOLD) (oe_n === 1'b0) && reset_n === 1'b1;
    drive_word <= #(OUTPUT_HOLD) 32'bx;
    drive_word <= #(OUTPUT_VALID) command_queue[command_head];
  end

endmodule
