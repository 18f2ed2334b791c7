// =============================================================================
// tsf_weight_tables.sv : one weight table copy with slot funnel
// =============================================================================

module tsf_weight_tables
  import tsf_pkg::*;
#(
  parameter int SOURCES = 15,
  parameter int LATENCY = 14
) (
  input  logic        clk,

  input  pattern_t    request_a [SOURCES],
  input  pattern_t    request_b [SOURCES],

  input  logic        write_valid,
  input  pattern_t    write_pattern,
  input  weight_t     write_weight,

  input  pattern_t    readback_address,
  input  logic        readback_valid,
  input  logic        readback_clear,
  output logic [31:0] readback_crc,

  output weight_t     return_a,
  output weight_t     return_b
);

  `include "weight_initval.svh"

  localparam int BLOCKS        = 8;
  localparam int RETURN_STAGES = LATENCY - 5;

  initial
    if (RETURN_STAGES < 1)
      $fatal(1, "tsf_weight_tables: latency %0d below the pipeline depth", LATENCY);

  // ---------------------------------------------------------------------------
  // Slot funnel
  // ---------------------------------------------------------------------------
  // Requests arrive already zeroed outside their slot, so the funnel is an OR
  // per address bit. A table write rides on port A and a readback address on
  // port B, both in cycles whose slots were all suppressed.
  pattern_t          address_a, address_b;
  logic [BLOCKS-1:0] write_enable;
  weight_t           write_data;

  function automatic pattern_t merge(input pattern_t words [SOURCES]);
    logic [SOURCES-1:0] column;
    for (int b = 0; b < $bits(pattern_t); b++) begin
      for (int s = 0; s < SOURCES; s++)
        column[s] = words[s][b];
      merge[b] = |column;
    end
  endfunction

  always_ff @(posedge clk) begin
    address_a  <= merge(request_a) | write_pattern;
    address_b  <= merge(request_b) | readback_address;
    write_data <= write_weight;
    for (int block = 0; block < BLOCKS; block++)
      write_enable[block] <= write_valid && write_pattern[15:13] == 3'(block);
  end

  // ---------------------------------------------------------------------------
  // Block RAM, 8K x 2 each
  // ---------------------------------------------------------------------------
  // Port B pauses on a block while port A writes it, so that a table write
  // never meets a lookup read of the same word. Lookups are discarded during
  // table access anyway.
  weight_t data_a [BLOCKS];
  weight_t data_b [BLOCKS];

  for (genvar block = 0; block < BLOCKS; block++) begin : block_gen
      DP16KD #(
        .DATA_WIDTH_A        (2),
        .DATA_WIDTH_B        (2),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED"),
        .INITVAL_00          (WEIGHT_INITVAL[block][0]),
        .INITVAL_01          (WEIGHT_INITVAL[block][1]),
        .INITVAL_02          (WEIGHT_INITVAL[block][2]),
        .INITVAL_03          (WEIGHT_INITVAL[block][3]),
        .INITVAL_04          (WEIGHT_INITVAL[block][4]),
        .INITVAL_05          (WEIGHT_INITVAL[block][5]),
        .INITVAL_06          (WEIGHT_INITVAL[block][6]),
        .INITVAL_07          (WEIGHT_INITVAL[block][7]),
        .INITVAL_08          (WEIGHT_INITVAL[block][8]),
        .INITVAL_09          (WEIGHT_INITVAL[block][9]),
        .INITVAL_0A          (WEIGHT_INITVAL[block][10]),
        .INITVAL_0B          (WEIGHT_INITVAL[block][11]),
        .INITVAL_0C          (WEIGHT_INITVAL[block][12]),
        .INITVAL_0D          (WEIGHT_INITVAL[block][13]),
        .INITVAL_0E          (WEIGHT_INITVAL[block][14]),
        .INITVAL_0F          (WEIGHT_INITVAL[block][15]),
        .INITVAL_10          (WEIGHT_INITVAL[block][16]),
        .INITVAL_11          (WEIGHT_INITVAL[block][17]),
        .INITVAL_12          (WEIGHT_INITVAL[block][18]),
        .INITVAL_13          (WEIGHT_INITVAL[block][19]),
        .INITVAL_14          (WEIGHT_INITVAL[block][20]),
        .INITVAL_15          (WEIGHT_INITVAL[block][21]),
        .INITVAL_16          (WEIGHT_INITVAL[block][22]),
        .INITVAL_17          (WEIGHT_INITVAL[block][23]),
        .INITVAL_18          (WEIGHT_INITVAL[block][24]),
        .INITVAL_19          (WEIGHT_INITVAL[block][25]),
        .INITVAL_1A          (WEIGHT_INITVAL[block][26]),
        .INITVAL_1B          (WEIGHT_INITVAL[block][27]),
        .INITVAL_1C          (WEIGHT_INITVAL[block][28]),
        .INITVAL_1D          (WEIGHT_INITVAL[block][29]),
        .INITVAL_1E          (WEIGHT_INITVAL[block][30]),
        .INITVAL_1F          (WEIGHT_INITVAL[block][31]),
        .INITVAL_20          (WEIGHT_INITVAL[block][32]),
        .INITVAL_21          (WEIGHT_INITVAL[block][33]),
        .INITVAL_22          (WEIGHT_INITVAL[block][34]),
        .INITVAL_23          (WEIGHT_INITVAL[block][35]),
        .INITVAL_24          (WEIGHT_INITVAL[block][36]),
        .INITVAL_25          (WEIGHT_INITVAL[block][37]),
        .INITVAL_26          (WEIGHT_INITVAL[block][38]),
        .INITVAL_27          (WEIGHT_INITVAL[block][39]),
        .INITVAL_28          (WEIGHT_INITVAL[block][40]),
        .INITVAL_29          (WEIGHT_INITVAL[block][41]),
        .INITVAL_2A          (WEIGHT_INITVAL[block][42]),
        .INITVAL_2B          (WEIGHT_INITVAL[block][43]),
        .INITVAL_2C          (WEIGHT_INITVAL[block][44]),
        .INITVAL_2D          (WEIGHT_INITVAL[block][45]),
        .INITVAL_2E          (WEIGHT_INITVAL[block][46]),
        .INITVAL_2F          (WEIGHT_INITVAL[block][47]),
        .INITVAL_30          (WEIGHT_INITVAL[block][48]),
        .INITVAL_31          (WEIGHT_INITVAL[block][49]),
        .INITVAL_32          (WEIGHT_INITVAL[block][50]),
        .INITVAL_33          (WEIGHT_INITVAL[block][51]),
        .INITVAL_34          (WEIGHT_INITVAL[block][52]),
        .INITVAL_35          (WEIGHT_INITVAL[block][53]),
        .INITVAL_36          (WEIGHT_INITVAL[block][54]),
        .INITVAL_37          (WEIGHT_INITVAL[block][55]),
        .INITVAL_38          (WEIGHT_INITVAL[block][56]),
        .INITVAL_39          (WEIGHT_INITVAL[block][57]),
        .INITVAL_3A          (WEIGHT_INITVAL[block][58]),
        .INITVAL_3B          (WEIGHT_INITVAL[block][59]),
        .INITVAL_3C          (WEIGHT_INITVAL[block][60]),
        .INITVAL_3D          (WEIGHT_INITVAL[block][61]),
        .INITVAL_3E          (WEIGHT_INITVAL[block][62]),
        .INITVAL_3F          (WEIGHT_INITVAL[block][63])
      ) block_ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .WEA(write_enable[block]), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(address_a[12]), .ADA12(address_a[11]), .ADA11(address_a[10]), .ADA10(address_a[9]),
        .ADA9(address_a[8]), .ADA8(address_a[7]), .ADA7(address_a[6]), .ADA6(address_a[5]),
        .ADA5(address_a[4]), .ADA4(address_a[3]), .ADA3(address_a[2]), .ADA2(address_a[1]),
        .ADA1(address_a[0]), .ADA0(1'b0),
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
        .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(),
        .DOA11(), .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(),
        .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(data_a[block][1]), .DOA0(data_a[block][0]),
        .CLKB(clk), .CEB(!write_enable[block]), .OCEB(1'b1), .RSTB(1'b0),
        .WEB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(address_b[12]), .ADB12(address_b[11]), .ADB11(address_b[10]), .ADB10(address_b[9]),
        .ADB9(address_b[8]), .ADB8(address_b[7]), .ADB7(address_b[6]), .ADB6(address_b[5]),
        .ADB5(address_b[4]), .ADB4(address_b[3]), .ADB3(address_b[2]), .ADB2(address_b[1]),
        .ADB1(address_b[0]), .ADB0(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(),
        .DOB11(), .DOB10(), .DOB9(), .DOB8(), .DOB7(), .DOB6(),
        .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(data_b[block][1]), .DOB0(data_b[block][0])
      );
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  // Blocks that were not addressed are zeroed in the merge, and the padding
  // stages fix the return at LATENCY edges after the slot.
  logic [2:0]        select_a, select_b;
  logic [BLOCKS-1:0] addressed_a, addressed_b, hit_a, hit_b;
  weight_t           held_a [BLOCKS];
  weight_t           held_b [BLOCKS];
  weight_t           gated_a [BLOCKS];
  weight_t           gated_b [BLOCKS];
  weight_t           return_pipe_a [RETURN_STAGES];
  weight_t           return_pipe_b [RETURN_STAGES];

  function automatic weight_t merge_blocks(input weight_t words [BLOCKS]);
    merge_blocks = '0;
    for (int block = 0; block < BLOCKS; block++)
      merge_blocks |= words[block];
  endfunction

  always_comb
    for (int block = 0; block < BLOCKS; block++) begin
      gated_a[block] = hit_a[block] ? held_a[block] : '0;
      gated_b[block] = hit_b[block] ? held_b[block] : '0;
    end

  always_ff @(posedge clk) begin
    select_a <= address_a[15:13];
    select_b <= address_b[15:13];
    for (int block = 0; block < BLOCKS; block++) begin
      addressed_a[block] <= select_a == 3'(block);
      addressed_b[block] <= select_b == 3'(block);
      hit_a[block]       <= addressed_a[block];
      hit_b[block]       <= addressed_b[block];
      held_a[block]      <= data_a[block];
      held_b[block]      <= data_b[block];
    end
    return_pipe_a[0] <= merge_blocks(gated_a);
    return_pipe_b[0] <= merge_blocks(gated_b);
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      return_pipe_a[stage] <= return_pipe_a[stage - 1];
      return_pipe_b[stage] <= return_pipe_b[stage - 1];
    end
  end

  assign return_a = return_pipe_a[RETURN_STAGES - 1];
  assign return_b = return_pipe_b[RETURN_STAGES - 1];

  // ---------------------------------------------------------------------------
  // Readback CRC
  // ---------------------------------------------------------------------------
  // The word read back through port B reaches the first return stage four
  // edges after the address register. The register holds the complemented
  // CRC, the value read out, because the inversion then folds into the update
  // LUTs, and the first word starts from all ones instead of a preset.
  logic [4:0] readback_stage;
  logic       readback_first;

  always_ff @(posedge clk) begin
    readback_stage <= {readback_stage[3:0], readback_valid};
    if (readback_clear)
      readback_first <= 1'b1;
    else if (readback_stage[4])
      readback_first <= 1'b0;
    if (readback_stage[4])
      readback_crc <= ~table_crc(readback_first ? '1 : ~readback_crc, 9'(return_pipe_b[0]), $bits(weight_t));
  end

endmodule
