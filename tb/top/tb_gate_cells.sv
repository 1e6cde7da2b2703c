// -----------------------------------------------------------------------------
// tb_gate_cells.sv : simulation models of ECP5 cells for the netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1fs

// The Yosys cell library has no models for the cells below, so the netlist
// simulation uses these. They follow the RTL models of the wrappers.

// =============================================================================
// PLL
// =============================================================================
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter         PLL_LOCK_MODE = 0,
  parameter         PLL_LOCK_DELAY = 200,
  parameter         STDBY_ENABLE  = "DISABLED",
  parameter         REFIN_RESET   = "DISABLED",
  parameter         SYNC_ENABLE   = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE = "DISABLED",
  parameter         PLLRST_ENA    = "DISABLED",
  parameter         INTFB_WAKE    = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  localparam int LOCK_EDGES = 32;

  real input_period = 0.0;
  real last_edge    = 0.0;
  real vco_period;
  int  edges = 0;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0000;
    LOCK = 1'b0;
  end

  always @(posedge CLKI) begin
    if (edges > 0) input_period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < LOCK_EDGES) edges = edges + 1;
    if (edges == LOCK_EDGES - 1)
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    LOCK <= edges >= LOCK_EDGES;
  end

  // Each output is started once, at an input edge, with its phase against CLKOP.
  task automatic run_output(input int divide, input int cphase, input int select);
    real period;
    real offset;
    period = vco_period * divide;
    offset = vco_period * (cphase - divide + 1) - vco_period * (CLKOP_CPHASE - CLKOP_DIV + 1);
    while (offset < 0.0) offset = offset + period;
    #(offset);
    forever begin
      case (select)
        0: CLKOP  = 1'b1;
        1: CLKOS  = 1'b1;
        2: CLKOS2 = 1'b1;
        default: CLKOS3 = 1'b1;
      endcase
      #(period / 2.0);
      case (select)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
      #(period / 2.0);
    end
  endtask

  initial begin
    wait (edges == LOCK_EDGES - 1);
    @(posedge CLKI);
    fork
      run_output(CLKOP_DIV, CLKOP_CPHASE, 0);
      if (CLKOS_ENABLE == "ENABLED")  run_output(CLKOS_DIV, CLKOS_CPHASE, 1);
      if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, 2);
      if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, 3);
    join_none
  end

endmodule

// =============================================================================
// Input delay
// =============================================================================
module DELAYG #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter         GSR       = "ENABLED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule

// =============================================================================
// DDR input and output registers
// =============================================================================
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK) begin
    Q0 <= rise_sample;
    Q1 <= fall_sample;
  end

endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D0,
  input  D1,
  input  SCLK,
  input  RST,
  output Q
);

  reg low_stage = 1'b0;
  reg output_bit = 1'b0;

  // The pad changes only after each edge, as in the device. A multiplexer on
  // SCLK would show the other half's old bit to any sampler on the same edge,
  // such as the SRAM model clocked by another ODDRX1F of this clock.
  always @(posedge SCLK) begin
    output_bit <= D0;
    low_stage  <= D1;
  end

  always @(negedge SCLK) output_bit <= low_stage;

  assign Q = output_bit;

endmodule

// =============================================================================
// Block RAM
// =============================================================================
// The Yosys library declares DP16KD as a black box, whose outputs would read
// zero. A read of the word that the other port writes at the same edge returns
// the old word, where the device leaves it undefined.
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter         REGMODE_A           = "NOREG",
  parameter         REGMODE_B           = "NOREG",
  parameter         RESETMODE           = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A          = "0b000",
  parameter         CSDECODE_B          = "0b000",
  parameter         WRITEMODE_A         = "NORMAL",
  parameter         WRITEMODE_B         = "NORMAL",
  parameter         CLKAMUX             = "CLKA",
  parameter         CLKBMUX             = "CLKB",
  parameter         GSR                 = "ENABLED",
  parameter         INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
  parameter integer WID                 = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam int WIDTH = DATA_WIDTH_A;
  localparam int DEPTH = WIDTH == 36 ? 512 : WIDTH == 18 ? 1024 : WIDTH == 9 ? 2048 : 16384 / WIDTH;
  localparam int LOW   = $clog2(16384 / DEPTH);
  localparam [319:0] INIT_ANY =
    INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
    INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
    INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
    INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
    INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
    INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
    INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
    INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F;

  // ===========================================================================
  // Configuration checks
  // ===========================================================================
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || WIDTH != 1 && WIDTH != 2 && WIDTH != 4 && WIDTH != 9 &&
        WIDTH != 18 && WIDTH != 36)
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (INIT_ANY != 0)
      $fatal(1, "DP16KD %m: initial contents are not modelled");
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD %m: REGMODE is not modelled");
    if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE" ||
        WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
      $fatal(1, "DP16KD %m: WRITEMODE is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE is not modelled");
  end

  // ===========================================================================
  // Pins by port
  // ===========================================================================
  wire [1:0][17:0] data_in = {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                               DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0},
                              {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                               DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};
  wire [1:0][13:0] address = {{ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                               ADB3, ADB2, ADB1, ADB0},
                              {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                               ADA3, ADA2, ADA1, ADA0}};
  wire [1:0]       clock         = {CLKBMUX == "INV" ? ~CLKB : CLKB, CLKAMUX == "INV" ? ~CLKA : CLKA};
  wire [1:0]       enable        = {CEB, CEA};
  wire [1:0]       output_enable = {OCEB, OCEA};
  wire [1:0]       reset         = {RSTB, RSTA};
  // At 36 bits port A writes DIB:DIA and port B only reads, onto DOB:DOA.
  wire [1:0]       write         = {WEB && WIDTH != 36, WEA};
  wire [1:0]       select        = {{CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1",
                                                          CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"},
                                    {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1",
                                                          CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"}};
  wire [1:0]       write_through = {WRITEMODE_B == "WRITETHROUGH", WRITEMODE_A == "WRITETHROUGH"};
  wire [1:0]       read_first    = {WRITEMODE_B == "READBEFOREWRITE", WRITEMODE_A == "READBEFOREWRITE"};
  wire [1:0]       outreg        = {REGMODE_B == "OUTREG", REGMODE_A == "OUTREG"};

  // ===========================================================================
  // Array
  // ===========================================================================
  reg [WIDTH-1:0] memory [DEPTH];

  initial for (int word = 0; word < DEPTH; word++) memory[word] = '0;

  // ===========================================================================
  // Ports
  // ===========================================================================
  wire [1:0][WIDTH-1:0] read_data;

  for (genvar port = 0; port < 2; port++) begin : g_port
    wire [$clog2(DEPTH)-1:0] word = address[port][13:LOW];
    wire [WIDTH-1:0]         data = WIDTH == 36 ? WIDTH'(data_in) : WIDTH'(data_in[port]);
    reg  [WIDTH-1:0]         mask;
    reg  [WIDTH-1:0]         latch  = '0;
    reg  [WIDTH-1:0]         stage  = '0;

    // Byte enables sit on the low address pins in the 18 and 36-bit modes.
    always @* begin
      mask = '1;
      if (WIDTH == 18)
        mask = {{9{address[port][1]}}, {9{address[port][0]}}};
      if (WIDTH == 36)
        for (int lane = 0; lane < 4; lane++) mask[9 * lane +: 9] = {9{address[port][lane]}};
    end

    // A synchronous reset leaves the reset input out of the event list.
    wire async_reset = RESETMODE == "ASYNC" && reset[port];

    always @(posedge clock[port] or posedge async_reset)
      if (reset[port]) begin
        latch <= '0;
        stage <= '0;
      end else begin
        if (enable[port] && select[port]) begin
          if (write[port]) begin
            memory[word] <= memory[word] & ~mask | data & mask;
            if (write_through[port])     latch <= memory[word] & ~mask | data & mask;
            else if (read_first[port]) latch <= memory[word];
          end else begin
            latch <= memory[word];
          end
        end
        if (output_enable[port]) stage <= latch;
      end

    assign read_data[port] = outreg[port] ? stage : latch;
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================
  wire [35:0] pins = WIDTH == 36 ? 36'(read_data[1]) : {18'(read_data[1]), 18'(read_data[0])};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins[35:18];

endmodule

`ifdef TB_IO_CELLS

// =============================================================================
// I/O registers and buffer, for the elaborated RTL without the cell library
// =============================================================================
module OFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output reg Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input PD, output reg Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output reg Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module FD1P3BX #(parameter GSR = "ENABLED") (input D, input SP, input CK, input PD, output reg Q);
  initial Q = 1'b1;
  always @(posedge CK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

`endif
