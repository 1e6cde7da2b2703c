// -----------------------------------------------------------------------------
// hy_sram_2clk.sv : two-clock SRAM macro wrapper for crossings
// -----------------------------------------------------------------------------

// With OUTPUT_REG set, the read data passes the macro's own output register
// and arrives two read clocks after read_enable instead of one.
module hy_sram_2clk #(
  parameter int WIDTH      = 36,
  parameter int DEPTH      = 1024,
  parameter int ADDR_BITS  = $clog2(DEPTH),
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic                 write_clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]     write_data,

  input  logic                 read_clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [WIDTH-1:0]     read_data
);

`ifdef SYNTHESIS
  if (OUTPUT_REG) begin : g_block

    // Yosys does not map a register behind the read port into the block RAM,
    // so the blocks are instantiated here, 1024 words of 18 bits each.
    localparam int SLICES = (WIDTH + 17) / 18;

    logic [SLICES*18-1:0] write_wide;
    logic [SLICES*18-1:0] read_wide;
    logic [13:0]          write_pins;
    logic [13:0]          read_pins;

    if (DEPTH > 1024) begin : g_too_deep
      $error("hy_sram_2clk: OUTPUT_REG is built for 1024 words at most");
    end

    assign write_wide = (SLICES*18)'(write_data);
    assign write_pins = {10'(write_address), 4'b0011};
    assign read_pins  = {10'(read_address), 4'b0000};
    assign read_data  = read_wide[WIDTH-1:0];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [17:0] din;
      logic [17:0] dout;

      assign din = write_wide[18*slice +: 18];
      assign read_wide[18*slice +: 18] = dout;

      DP16KD #(
        .DATA_WIDTH_A        (18),
        .DATA_WIDTH_B        (18),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("AUTO")
      ) block (
        .CLKA  (write_clk),     .CEA   (write_enable),  .OCEA  (1'b1),
        .WEA   (write_enable),  .RSTA  (1'b0),
        .CSA2  (1'b0),          .CSA1  (1'b0),          .CSA0  (1'b0),
        .ADA13 (write_pins[13]), .ADA12 (write_pins[12]), .ADA11 (write_pins[11]),
        .ADA10 (write_pins[10]), .ADA9  (write_pins[9]),  .ADA8  (write_pins[8]),
        .ADA7  (write_pins[7]),  .ADA6  (write_pins[6]),  .ADA5  (write_pins[5]),
        .ADA4  (write_pins[4]),  .ADA3  (write_pins[3]),  .ADA2  (write_pins[2]),
        .ADA1  (write_pins[1]),  .ADA0  (write_pins[0]),
        .DIA17 (din[17]), .DIA16 (din[16]), .DIA15 (din[15]), .DIA14 (din[14]),
        .DIA13 (din[13]), .DIA12 (din[12]), .DIA11 (din[11]), .DIA10 (din[10]),
        .DIA9  (din[9]),  .DIA8  (din[8]),  .DIA7  (din[7]),  .DIA6  (din[6]),
        .DIA5  (din[5]),  .DIA4  (din[4]),  .DIA3  (din[3]),  .DIA2  (din[2]),
        .DIA1  (din[1]),  .DIA0  (din[0]),
        .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (),
        .DOA11 (), .DOA10 (), .DOA9  (), .DOA8  (), .DOA7  (), .DOA6  (),
        .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (), .DOA1  (), .DOA0  (),

        .CLKB  (read_clk),      .CEB   (read_enable),   .OCEB  (1'b1),
        .WEB   (1'b0),          .RSTB  (1'b0),
        .CSB2  (1'b0),          .CSB1  (1'b0),          .CSB0  (1'b0),
        .ADB13 (read_pins[13]), .ADB12 (read_pins[12]), .ADB11 (read_pins[11]),
        .ADB10 (read_pins[10]), .ADB9  (read_pins[9]),  .ADB8  (read_pins[8]),
        .ADB7  (read_pins[7]),  .ADB6  (read_pins[6]),  .ADB5  (read_pins[5]),
        .ADB4  (read_pins[4]),  .ADB3  (read_pins[3]),  .ADB2  (read_pins[2]),
        .ADB1  (read_pins[1]),  .ADB0  (read_pins[0]),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
        .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0),
        .DIB7  (1'b0), .DIB6  (1'b0), .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0),
        .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
        .DOB17 (dout[17]), .DOB16 (dout[16]), .DOB15 (dout[15]), .DOB14 (dout[14]),
        .DOB13 (dout[13]), .DOB12 (dout[12]), .DOB11 (dout[11]), .DOB10 (dout[10]),
        .DOB9  (dout[9]),  .DOB8  (dout[8]),  .DOB7  (dout[7]),  .DOB6  (dout[6]),
        .DOB5  (dout[5]),  .DOB4  (dout[4]),  .DOB3  (dout[3]),  .DOB2  (dout[2]),
        .DOB1  (dout[1]),  .DOB0  (dout[0])
      );
    end

  end else begin : g_inferred
`endif

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_latch;

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    if (read_enable) read_latch <= memory[read_address];

  // The output register loads on every read clock, as OCEB tied high does.
  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge read_clk) read_data <= read_latch;
  end else begin : g_no_output_reg
    assign read_data = read_latch;
  end

`ifdef SYNTHESIS
  end
`endif

endmodule
