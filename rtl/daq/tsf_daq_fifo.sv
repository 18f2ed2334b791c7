// =============================================================================
// tsf_daq_fifo.sv : seven-column dual-clock event FIFO memory
// =============================================================================

// Column c holds FIFO positions 7 * row + c. Each column is two EBR wide
// (bits 17:0 and 35:18) and two deep (row bit 10 picks the pair). Both
// ports enable only the EBR that hold the word they access, because a read
// of any other word at the row being written is a port collision. The read
// port therefore takes one enable per column.
// CDC: core to host, event words through the EBR ports; the host reads a word
//      only after the Gray event count that covers it has crossed, at least
//      two host cycles after the core write.
module tsf_daq_fifo (
  input  logic                  write_clock,
  input  logic [6:0]            write_enable,
  input  logic [6:0][10:0]      write_row,
  input  logic [6:0][35:0]      write_data,

  input  logic                  read_clock,
  input  logic [6:0]            read_enable,
  input  logic [10:0]           read_row,
  output logic [6:0][1:0][35:0] read_data
);

  for (genvar column = 0; column < 7; column++) begin : g_column
    for (genvar depth = 0; depth < 2; depth++) begin : g_depth
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [17:0] data_in, data_out;
        logic        enable_a, enable_b;

        assign data_in  = write_data[column][18*half +: 18];
        assign enable_a = write_enable[column] && write_row[column][10] == 1'(depth);
        assign enable_b = read_enable[column] && read_row[10] == 1'(depth);
        assign read_data[column][depth][18*half +: 18] = data_out;

        DP16KD #(
          .DATA_WIDTH_A (18),
          .DATA_WIDTH_B (18),
          .REGMODE_A    ("NOREG"),
          .REGMODE_B    ("OUTREG"),
          .WRITEMODE_A  ("NORMAL"),
          .WRITEMODE_B  ("NORMAL")
        ) memory (
          .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
          .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
          .DIA9(data_in[9]),   .DIA8(data_in[8]),   .DIA7(data_in[7]),   .DIA6(data_in[6]),
          .DIA5(data_in[5]),   .DIA4(data_in[4]),   .DIA3(data_in[3]),   .DIA2(data_in[2]),
          .DIA1(data_in[1]),   .DIA0(data_in[0]),
          .ADA13(write_row[column][9]), .ADA12(write_row[column][8]), .ADA11(write_row[column][7]),
          .ADA10(write_row[column][6]), .ADA9(write_row[column][5]),  .ADA8(write_row[column][4]),
          .ADA7(write_row[column][3]),  .ADA6(write_row[column][2]),  .ADA5(write_row[column][1]),
          .ADA4(write_row[column][0]),  .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
          .CEA(enable_a), .OCEA(1'b0), .CLKA(write_clock), .WEA(enable_a), .RSTA(1'b0),
          .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
          .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
          .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
          .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
          .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),  .DIB8(1'b0),  .DIB7(1'b0),  .DIB6(1'b0),
          .DIB5(1'b0),  .DIB4(1'b0),  .DIB3(1'b0),  .DIB2(1'b0),  .DIB1(1'b0),  .DIB0(1'b0),
          .ADB13(read_row[9]), .ADB12(read_row[8]), .ADB11(read_row[7]), .ADB10(read_row[6]),
          .ADB9(read_row[5]),  .ADB8(read_row[4]),  .ADB7(read_row[3]),  .ADB6(read_row[2]),
          .ADB5(read_row[1]),  .ADB4(read_row[0]),  .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
          .CEB(enable_b), .OCEB(1'b1), .CLKB(read_clock), .WEB(1'b0), .RSTB(1'b0),
          .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
          .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
          .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
          .DOB9(data_out[9]),   .DOB8(data_out[8]),   .DOB7(data_out[7]),   .DOB6(data_out[6]),
          .DOB5(data_out[5]),   .DOB4(data_out[4]),   .DOB3(data_out[3]),   .DOB2(data_out[2]),
          .DOB1(data_out[1]),   .DOB0(data_out[0])
        );
      end
    end
  end

endmodule
