// =============================================================================
// ecp5_ebr.v : DP16KD block RAM model for Icarus
// =============================================================================

`timescale 1ps/1ps

// The shared model in sim/ecp5 uses unpacked array parameters, which Icarus
// 13 does not take. This one holds the same array as a flat bit vector and
// covers the modes the design instantiates: 1, 2, 4, 9 and 18 bits on each
// port, and 36-bit pseudo dual port. Port collisions are not reported.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter         REGMODE_A    = "NOREG",
  parameter         REGMODE_B    = "NOREG",
  parameter         RESETMODE    = "SYNC",
  parameter         CSDECODE_A   = "0b000",
  parameter         CSDECODE_B   = "0b000",
  parameter         WRITEMODE_A  = "NORMAL",
  parameter         WRITEMODE_B  = "NORMAL",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Array and initial contents
  // --------------------------------------------------------------------------
  reg memory [0:18431];

  function [319:0] initval(input integer index);
    case (index)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  integer row, column;
  reg [319:0] line;
  initial
    for (row = 0; row < 1024; row = row + 1) begin
      line = initval(row / 16);
      for (column = 0; column < 18; column = column + 1)
        memory[row * 18 + column] = line[(row % 16) * 20 + column];
    end

  // flat position of bit 0 of a word; narrow words use 8 bits of each 9-bit half row
  function integer word_base(input integer width, input [13:0] address);
    integer word, per_half;
    begin
      if (width == 18)     word_base = address[13:4] * 18;
      else if (width == 9) word_base = address[13:3] * 9;
      else begin
        word      = address >> (width == 4 ? 2 : width == 2 ? 1 : 0);
        per_half  = 8 / width;
        word_base = (word / per_half) * 9 + (word % per_half) * width;
      end
    end
  endfunction

  wire pseudo_dual = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [35:0] data_wide = {data_b, data_a};
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // --------------------------------------------------------------------------
  // Port A: writes, and reads in true dual port mode
  // --------------------------------------------------------------------------
  reg [17:0] latch_a = 18'h0, register_a = 18'h0, old_a;
  integer base_a, bit_a;

  always @(posedge CLKA) begin
    if (pseudo_dual) begin
      if (CEA && WEA && select_a)
        for (bit_a = 0; bit_a < 36; bit_a = bit_a + 1)
          if (address_a[bit_a / 9]) memory[address_a[13:5] * 36 + bit_a] = data_wide[bit_a];
    end else begin
      base_a = word_base(DATA_WIDTH_A, address_a);
      old_a  = 18'h0;
      for (bit_a = 0; bit_a < DATA_WIDTH_A; bit_a = bit_a + 1) old_a[bit_a] = memory[base_a + bit_a];
      if (CEA && select_a) begin
        if (WEA) begin
          for (bit_a = 0; bit_a < DATA_WIDTH_A; bit_a = bit_a + 1)
            if (DATA_WIDTH_A != 18 || (bit_a < 9 ? address_a[0] : address_a[1]))
              memory[base_a + bit_a] = data_a[bit_a];
          if (WRITEMODE_A == "WRITETHROUGH")         latch_a <= data_a;
          else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= old_a;
        end else begin
          latch_a <= old_a;
        end
      end
      if (OCEA) register_a <= latch_a;
      if (RSTA) begin
        latch_a    <= 18'h0;
        register_a <= 18'h0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port B: reads, and writes in true dual port mode
  // --------------------------------------------------------------------------
  reg [35:0] latch_b = 36'h0, register_b = 36'h0, old_b;
  integer base_b, bit_b, width_b;

  always @(posedge CLKB) begin
    width_b = pseudo_dual ? 36 : DATA_WIDTH_B;
    base_b  = pseudo_dual ? address_b[13:5] * 36 : word_base(DATA_WIDTH_B, address_b);
    old_b   = 36'h0;
    for (bit_b = 0; bit_b < width_b; bit_b = bit_b + 1) old_b[bit_b] = memory[base_b + bit_b];
    if (CEB && select_b) begin
      if (WEB && !pseudo_dual) begin
        for (bit_b = 0; bit_b < DATA_WIDTH_B; bit_b = bit_b + 1)
          if (DATA_WIDTH_B != 18 || (bit_b < 9 ? address_b[0] : address_b[1]))
            memory[base_b + bit_b] = data_b[bit_b];
        if (WRITEMODE_B == "WRITETHROUGH")         latch_b <= {18'h0, data_b};
        else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= old_b;
      end else begin
        latch_b <= old_b;
      end
    end
    if (OCEB) register_b <= latch_b;
    if (RSTB) begin
      latch_b    <= 36'h0;
      register_b <= 36'h0;
    end
  end

  // ASYNC clears the output latches at the reset edge as well
  always @(posedge RSTA) if (RESETMODE == "ASYNC") begin
    latch_a    <= 18'h0;
    register_a <= 18'h0;
  end
  always @(posedge RSTB) if (RESETMODE == "ASYNC") begin
    latch_b    <= 36'h0;
    register_b <= 36'h0;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  wire [17:0] out_a    = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b    = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [35:0] out_wide = out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pseudo_dual ? out_wide[17:0]  : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pseudo_dual ? out_wide[35:18] : out_b[17:0];

endmodule
