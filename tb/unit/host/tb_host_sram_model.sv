// -----------------------------------------------------------------------------
// tb_host_sram_model.sv : pipelined no-bus-latency SRAM model
// -----------------------------------------------------------------------------

module tb_host_sram_model (
  input  logic        sram_clk,
  input  logic [18:0] sram_address,
  inout  wire  [35:0] sram_data,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_adv_ld,
  input  logic        sram_oe_n
);

  typedef enum logic [1:0] { CYCLE_NONE, CYCLE_READ, CYCLE_WRITE } cycle_e;

  logic [35:0] memory [logic [18:0]];
  cycle_e      cycle_one = CYCLE_NONE;
  cycle_e      cycle_two = CYCLE_NONE;
  logic [18:0] address_one = '0;
  logic [18:0] address_two = '0;
  logic        driving = 1'b0;
  logic [35:0] drive_word = '0;
  int          errors = 0;
  int          writes = 0;
  int          reads = 0;

  assign sram_data = (driving && !sram_oe_n) ? drive_word : 36'bz;

  // ===========================================================================
  // Cycle rules, counted in SRAM clock edges
  // ===========================================================================
  // The cycle sampled at edge n takes or drives its data at edge n + 2.
  always @(posedge sram_clk) begin
    cycle_e sampled;

    if (driving && sram_oe_n) begin
      $display("ERROR sram: read data window ended with OE_N high at %0t", $time);
      errors++;
    end

    if (cycle_two == CYCLE_WRITE) begin
      if (!sram_oe_n) begin
        $display("ERROR sram: write data edge while the design did not drive DQ at %0t", $time);
        errors++;
      end
      memory[address_two] = sram_data;
      writes++;
    end

    if (cycle_two == CYCLE_READ) begin
      driving    <= 1'b1;
      drive_word <= memory.exists(address_two) ? memory[address_two] : 36'h0;
      reads++;
    end else begin
      driving    <= 1'b0;
    end

    if (sram_ce_n || sram_adv_ld) sampled = CYCLE_NONE;
    else if (sram_we_n)           sampled = CYCLE_READ;
    else                          sampled = CYCLE_WRITE;

    cycle_two   <= cycle_one;
    address_two <= address_one;
    cycle_one   <= sampled;
    address_one <= sram_address;
  end

  // The output enable acts at once, so a read window must see OE_N low
  // throughout. It is checked again in the middle of the window.
  always @(negedge sram_clk)
    if (driving && sram_oe_n) begin
      $display("ERROR sram: OE_N high inside a read data window at %0t", $time);
      errors++;
    end

endmodule
