// =============================================================================
// dp16kd_pdp36.sv : DP16KD 512 by 36 pseudo dual port model
// =============================================================================

// Port A writes {DIB, DIA} with byte enables on ADA3..ADA0, port B reads
// onto {DOB, DOA}. Any other configuration stops the simulation. The low
// half on DOA takes the register mode and output enable of port A, and the
// high half on DOB those of port B, both clocked by CLKB, which is how
// nextpnr times the primitive in this mode.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string GSR                 = "DISABLED"
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  logic ADA3, ADA2, ADA1, ADA0,
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  logic ADB3, ADB2, ADB1, ADB0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  initial begin
    if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || RESETMODE != "SYNC")
      $fatal(1, "DP16KD %m: only the 36-bit pseudo dual port is modeled here");
  end

  logic [35:0] memory [512];
  logic [35:0] latch_b, register_b;
  logic [8:0]  address_a, address_b;
  logic [3:0]  byte_enable;
  logic [35:0] data_in;

  assign address_a   = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  assign address_b   = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
  assign byte_enable = {ADA3, ADA2, ADA1, ADA0};
  assign data_in     = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                        DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};

  always @(posedge CLKA)
    if (CEA && WEA)
      for (int b = 0; b < 4; b++)
        if (byte_enable[b]) memory[address_a][9 * b +: 9] <= data_in[9 * b +: 9];

  always @(posedge CLKB) begin
    if (CEB) latch_b <= memory[address_b];
    if (OCEA) register_b[17:0] <= latch_b[17:0];
    if (OCEB) register_b[35:18] <= latch_b[35:18];
    if (RSTB) begin
      latch_b    <= '0;
      register_b <= '0;
    end
  end

  logic [35:0] data_out;
  assign data_out[17:0]  = REGMODE_A == "OUTREG" ? register_b[17:0] : latch_b[17:0];
  assign data_out[35:18] = REGMODE_B == "OUTREG" ? register_b[35:18] : latch_b[35:18];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
          DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
