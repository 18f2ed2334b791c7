// =============================================================================
// tsf_sram_fifo.sv : 512 by 72 clock-crossing FIFO in two EBR
// =============================================================================

module tsf_sram_fifo (
  // write side
  input  logic        write_clock,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [71:0] write_data,
  output logic [9:0]  write_free,
  output logic        write_empty,

  // read side
  input  logic        read_clock,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic [71:0] read_data,
  output logic [9:0]  read_available,
  output logic        read_two,
  output logic        read_one
);

  localparam int DEPTH = 512;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own parity of the bits above it, which maps to two LUT
  // levels. The running form became a chain of nine LUTs.
  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    for (int i = 0; i < 10; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [9:0] write_pointer, write_gray, read_gray_synced, read_pointer_seen;
  logic [9:0] read_pointer, read_gray, write_gray_synced, write_pointer_seen;

  // ===========================================================================
  // Write side
  // ===========================================================================

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 10'd1;
      write_gray    <= to_gray(write_pointer + 10'd1);
    end
  end

  // CDC: sram -> core and core -> sram : FIFO read and write pointers, 10-bit Gray code, two-stage synchronizer, bit skew below 7.8 ns
  tsf_sram_sync #(.WIDTH(10)) read_pointer_sync (
    .clock (write_clock),
    .in    (read_gray),
    .out   (read_gray_synced)
  );

  // The decoded pointer is registered to keep the Gray decoder out of the
  // flag paths. Free space and fill level only lag by that cycle.
  always_ff @(posedge write_clock) read_pointer_seen <= from_gray(read_gray_synced);

  assign write_free  = 10'(DEPTH) - (write_pointer - read_pointer_seen);
  assign write_empty = write_pointer == read_pointer_seen;

  // ===========================================================================
  // Read side
  // ===========================================================================

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 10'd1;
      read_gray    <= to_gray(read_pointer + 10'd1);
    end
  end

  tsf_sram_sync #(.WIDTH(10)) write_pointer_sync (
    .clock (read_clock),
    .in    (write_gray),
    .out   (write_gray_synced)
  );

  always_ff @(posedge read_clock) write_pointer_seen <= from_gray(write_gray_synced);

  assign read_available = write_pointer_seen - read_pointer;

  // Fill flags for a fast reader, one cycle old. A reader that took a word
  // in the last cycle may take another only while read_two is set.
  always_ff @(posedge read_clock) begin
    read_two <= read_available >= 10'd2;
    read_one <= read_available == 10'd1;
  end

  // ===========================================================================
  // Memory
  // ===========================================================================

  // Each EBR runs as a 512 by 36 pseudo dual port: port A writes through
  // DIA (low half) and DIB (high half), port B reads onto DOA and DOB.
  // ADA3..ADA0 are the byte enables in this mode.
  // Read data come from the output register, two read-clock cycles after
  // read_enable, because without it the EBR has 4.26 ns clock to output.
  // The register is enabled on both ports, because nextpnr times DOA with
  // REGMODE_A even in this mode, and likely the device does too.
  // CDC: core -> sram and sram -> core : FIFO storage in DP16KD, a word is read only after its write pointer has crossed, no timing path
  logic [8:0] write_address, read_address;

  assign write_address = write_pointer[8:0];
  assign read_address  = read_pointer[8:0];

  for (genvar half = 0; half < 2; half++) begin : g_ebr
    logic [35:0] data_in, data_out;
    logic [13:0] address_a, address_b;

    assign data_in   = write_data[36 * half +: 36];
    assign address_a = {write_address, 1'b0, 4'b1111};
    assign address_b = {read_address, 5'b00000};
    assign read_data[36 * half +: 36] = data_out;

    DP16KD #(
      .DATA_WIDTH_A (36),
      .DATA_WIDTH_B (36),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) ram (
      .CLKA  (write_clock), .CEA (write_enable && !write_reset), .OCEA (1'b1), .WEA (1'b1),
      .RSTA  (1'b0), .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
      .ADA9  (address_a[9]),  .ADA8  (address_a[8]),  .ADA7  (address_a[7]),  .ADA6  (address_a[6]),
      .ADA5  (address_a[5]),  .ADA4  (address_a[4]),  .ADA3  (address_a[3]),  .ADA2  (address_a[2]),
      .ADA1  (address_a[1]),  .ADA0  (address_a[0]),
      .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
      .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
      .DIA9  (data_in[9]),  .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
      .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),  .DIA2  (data_in[2]),
      .DIA1  (data_in[1]),  .DIA0  (data_in[0]),
      .DIB17 (data_in[35]), .DIB16 (data_in[34]), .DIB15 (data_in[33]), .DIB14 (data_in[32]),
      .DIB13 (data_in[31]), .DIB12 (data_in[30]), .DIB11 (data_in[29]), .DIB10 (data_in[28]),
      .DIB9  (data_in[27]), .DIB8  (data_in[26]), .DIB7  (data_in[25]), .DIB6  (data_in[24]),
      .DIB5  (data_in[23]), .DIB4  (data_in[22]), .DIB3  (data_in[21]), .DIB2  (data_in[20]),
      .DIB1  (data_in[19]), .DIB0  (data_in[18]),
      .DOA17 (data_out[17]), .DOA16 (data_out[16]), .DOA15 (data_out[15]), .DOA14 (data_out[14]),
      .DOA13 (data_out[13]), .DOA12 (data_out[12]), .DOA11 (data_out[11]), .DOA10 (data_out[10]),
      .DOA9  (data_out[9]),  .DOA8  (data_out[8]),  .DOA7  (data_out[7]),  .DOA6  (data_out[6]),
      .DOA5  (data_out[5]),  .DOA4  (data_out[4]),  .DOA3  (data_out[3]),  .DOA2  (data_out[2]),
      .DOA1  (data_out[1]),  .DOA0  (data_out[0]),
      .CLKB  (read_clock), .CEB (read_enable && !read_reset), .OCEB (1'b1), .WEB (1'b0),
      .RSTB  (1'b0), .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
      .ADB9  (address_b[9]),  .ADB8  (address_b[8]),  .ADB7  (address_b[7]),  .ADB6  (address_b[6]),
      .ADB5  (address_b[5]),  .ADB4  (address_b[4]),  .ADB3  (address_b[3]),  .ADB2  (address_b[2]),
      .ADB1  (address_b[1]),  .ADB0  (address_b[0]),
      .DOB17 (data_out[35]), .DOB16 (data_out[34]), .DOB15 (data_out[33]), .DOB14 (data_out[32]),
      .DOB13 (data_out[31]), .DOB12 (data_out[30]), .DOB11 (data_out[29]), .DOB10 (data_out[28]),
      .DOB9  (data_out[27]), .DOB8  (data_out[26]), .DOB7  (data_out[25]), .DOB6  (data_out[24]),
      .DOB5  (data_out[23]), .DOB4  (data_out[22]), .DOB3  (data_out[21]), .DOB2  (data_out[20]),
      .DOB1  (data_out[19]), .DOB0  (data_out[18])
    );
  end

endmodule
