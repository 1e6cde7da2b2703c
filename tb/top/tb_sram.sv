// -----------------------------------------------------------------------------
// tb_sram.sv : 512K x 36 pipelined no-bus-latency SRAM model
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

module tb_sram (
  input  logic        sram_clk,
  input  logic [18:0] address,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  input  logic        check_enable,
  output int          writes,
  output int          reads,
  output int          errors
);

  // Assumed part figures: clock to output 3.0 ns, output hold 1.0 ns.
  localparam real CLOCK_TO_OUTPUT = 3.0;
  localparam real OUTPUT_HOLD     = 1.0;

  logic [35:0] memory [524288];

  // ===========================================================================
  // Two-edge pipeline of sampled cycles
  // ===========================================================================
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [18:0] address;
  } cycle_t;

  cycle_t      stage_one, stage_two;
  logic [35:0] drive_data;
  logic        drive_on;
  logic        read_due_next;

  assign dq = (drive_on && !oe_n) ? drive_data : 36'bz;

  initial begin
    stage_one     = '0;
    stage_two     = '0;
    drive_on      = 1'b0;
    drive_data    = '0;
    read_due_next = 1'b0;
    writes        = 0;
    reads         = 0;
    errors        = 0;
  end

  logic debug = 1'b0;
  initial debug = $test$plusargs("sram_debug");

  cycle_t sampled;

  always @(posedge sram_clk) begin

    if (debug)
      $display("sram %t ce %b we %b adv %b oe %b a %h dq %h", $realtime, ce_n, we_n, adv_ld, oe_n, address, dq);

    // edge n + 2 of the cycle sampled two edges ago
    if (stage_two.valid && stage_two.write) begin
      if (read_due_next) begin
        $display("ERROR sram: write data and read data both on DQ at %t", $realtime);
        errors++;
      end
      if (check_enable && oe_n !== 1'b1) begin
        $display("ERROR sram: OE_N low while write data is sampled at %t", $realtime);
        errors++;
      end
      if (check_enable && ((^(dq)) === 1'bx)) begin
        $display("ERROR sram: unknown write data at %t", $realtime);
        errors++;
      end
      memory[stage_two.address] = dq;
      writes++;
    end

    // read data from this edge until the next
    if (stage_two.valid && !stage_two.write) begin
      drive_on   <= #(OUTPUT_HOLD) 1'b1;
      drive_data <= #(OUTPUT_HOLD) 36'bx;
      drive_data <= #(CLOCK_TO_OUTPUT) memory[stage_two.address];
      reads++;
    end else begin
      drive_on   <= #(OUTPUT_HOLD) 1'b0;
    end

    // the read driven since the previous edge is captured before this one ends
    if (read_due_next && check_enable && oe_n !== 1'b0) begin
      $display("ERROR sram: OE_N high while read data is due at %t", $realtime);
      errors++;
    end
    read_due_next = stage_two.valid && !stage_two.write;

    // edge n
    sampled = '0;
    if (check_enable) begin
      if (((^({ce_n, we_n, adv_ld, oe_n})) === 1'bx)) begin
        $display("ERROR sram: unknown control pin at %t", $realtime);
        errors++;
      end else if (!ce_n && adv_ld) begin
        $display("ERROR sram: burst cycle (ADV/LD high with CE_N low) at %t", $realtime);
        errors++;
      end else if (!ce_n && ((^(address)) === 1'bx)) begin
        $display("ERROR sram: unknown address at %t", $realtime);
        errors++;
      end
    end
    if (ce_n === 1'b0 && adv_ld === 1'b0) begin
      sampled.valid   = 1'b1;
      sampled.write   = (we_n === 1'b0);
      sampled.address = address;
    end
    stage_two = stage_one;
    stage_one = sampled;
  end

endmodule
