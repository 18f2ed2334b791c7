// =============================================================================
// tsf_calibration_tables.sv : one calibration table copy with slot funnel
// =============================================================================

module tsf_calibration_tables
  import tsf_pkg::*;
#(
  parameter int CLUSTERS = 3,
  parameter int LATENCY  = 13
) (
  input  logic        clk,

  input  logic [19:0] request_a [CLUSTERS][15],
  input  logic [19:0] request_b [CLUSTERS][15],

  input  logic        write_valid,
  input  pattern_t    write_pattern,
  input  logic [8:0]  write_word,

  input  pattern_t    readback_address,
  input  logic        readback_valid,
  input  logic        readback_clear,
  output logic [31:0] readback_crc,

  output logic [14:0] return_a,
  output logic [14:0] return_b
);

  `include "calibration_initval.svh"

  localparam int BLOCKS        = 32;
  localparam int RETURN_STAGES = LATENCY - 8;

  initial
    if (RETURN_STAGES < 1)
      $fatal(1, "tsf_calibration_tables: latency %0d below the pipeline depth", LATENCY);

  // ---------------------------------------------------------------------------
  // Slot funnel
  // ---------------------------------------------------------------------------
  // A request is {weight, offset, pattern} and is zero outside its slot. The
  // first stage merges each engine cluster, the second merges the clusters with
  // the delayed table write on port A and the readback address on port B.
  logic [19:0]       partial_a [CLUSTERS];
  logic [19:0]       partial_b [CLUSTERS];
  logic              write_valid_held;
  pattern_t          write_pattern_held;
  logic [8:0]        write_word_held;

  pattern_t          address_a, address_b;
  logic [3:0]        meta_a [2:7];
  logic [3:0]        meta_b [2:7];
  logic [BLOCKS-1:0] write_enable;
  logic [8:0]        write_data;

  function automatic logic [19:0] merge(input logic [19:0] words [15]);
    logic [14:0] column;
    for (int b = 0; b < 20; b++) begin
      for (int s = 0; s < 15; s++)
        column[s] = words[s][b];
      merge[b] = |column;
    end
  endfunction

  function automatic logic [19:0] merge_clusters(input logic [19:0] words [CLUSTERS]);
    merge_clusters = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      merge_clusters |= words[cluster];
  endfunction

  always_ff @(posedge clk) begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      partial_a[cluster] <= merge(request_a[cluster]);
      partial_b[cluster] <= merge(request_b[cluster]);
    end
    write_valid_held   <= write_valid;
    write_pattern_held <= write_pattern;
    write_word_held    <= write_word;

    {meta_a[2], address_a} <= merge_clusters(partial_a) | {4'd0, write_pattern_held};
    {meta_b[2], address_b} <= merge_clusters(partial_b) | {4'd0, readback_address};
    write_data <= write_word_held;
    for (int block = 0; block < BLOCKS; block++)
      write_enable[block] <= write_valid_held && write_pattern_held[15:11] == 5'(block);
  end

  // ---------------------------------------------------------------------------
  // Block RAM, 2K x 9 each
  // ---------------------------------------------------------------------------
  // Port B pauses on a block while port A writes it, so that a table write
  // never meets a lookup read of the same word. Lookups are discarded during
  // table access anyway.
  logic [8:0] data_a [BLOCKS];
  logic [8:0] data_b [BLOCKS];

  for (genvar block = 0; block < BLOCKS; block++) begin : block_gen
      DP16KD #(
        .DATA_WIDTH_A        (9),
        .DATA_WIDTH_B        (9),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED"),
        .INITVAL_00          (CALIBRATION_INITVAL[block][0]),
        .INITVAL_01          (CALIBRATION_INITVAL[block][1]),
        .INITVAL_02          (CALIBRATION_INITVAL[block][2]),
        .INITVAL_03          (CALIBRATION_INITVAL[block][3]),
        .INITVAL_04          (CALIBRATION_INITVAL[block][4]),
        .INITVAL_05          (CALIBRATION_INITVAL[block][5]),
        .INITVAL_06          (CALIBRATION_INITVAL[block][6]),
        .INITVAL_07          (CALIBRATION_INITVAL[block][7]),
        .INITVAL_08          (CALIBRATION_INITVAL[block][8]),
        .INITVAL_09          (CALIBRATION_INITVAL[block][9]),
        .INITVAL_0A          (CALIBRATION_INITVAL[block][10]),
        .INITVAL_0B          (CALIBRATION_INITVAL[block][11]),
        .INITVAL_0C          (CALIBRATION_INITVAL[block][12]),
        .INITVAL_0D          (CALIBRATION_INITVAL[block][13]),
        .INITVAL_0E          (CALIBRATION_INITVAL[block][14]),
        .INITVAL_0F          (CALIBRATION_INITVAL[block][15]),
        .INITVAL_10          (CALIBRATION_INITVAL[block][16]),
        .INITVAL_11          (CALIBRATION_INITVAL[block][17]),
        .INITVAL_12          (CALIBRATION_INITVAL[block][18]),
        .INITVAL_13          (CALIBRATION_INITVAL[block][19]),
        .INITVAL_14          (CALIBRATION_INITVAL[block][20]),
        .INITVAL_15          (CALIBRATION_INITVAL[block][21]),
        .INITVAL_16          (CALIBRATION_INITVAL[block][22]),
        .INITVAL_17          (CALIBRATION_INITVAL[block][23]),
        .INITVAL_18          (CALIBRATION_INITVAL[block][24]),
        .INITVAL_19          (CALIBRATION_INITVAL[block][25]),
        .INITVAL_1A          (CALIBRATION_INITVAL[block][26]),
        .INITVAL_1B          (CALIBRATION_INITVAL[block][27]),
        .INITVAL_1C          (CALIBRATION_INITVAL[block][28]),
        .INITVAL_1D          (CALIBRATION_INITVAL[block][29]),
        .INITVAL_1E          (CALIBRATION_INITVAL[block][30]),
        .INITVAL_1F          (CALIBRATION_INITVAL[block][31]),
        .INITVAL_20          (CALIBRATION_INITVAL[block][32]),
        .INITVAL_21          (CALIBRATION_INITVAL[block][33]),
        .INITVAL_22          (CALIBRATION_INITVAL[block][34]),
        .INITVAL_23          (CALIBRATION_INITVAL[block][35]),
        .INITVAL_24          (CALIBRATION_INITVAL[block][36]),
        .INITVAL_25          (CALIBRATION_INITVAL[block][37]),
        .INITVAL_26          (CALIBRATION_INITVAL[block][38]),
        .INITVAL_27          (CALIBRATION_INITVAL[block][39]),
        .INITVAL_28          (CALIBRATION_INITVAL[block][40]),
        .INITVAL_29          (CALIBRATION_INITVAL[block][41]),
        .INITVAL_2A          (CALIBRATION_INITVAL[block][42]),
        .INITVAL_2B          (CALIBRATION_INITVAL[block][43]),
        .INITVAL_2C          (CALIBRATION_INITVAL[block][44]),
        .INITVAL_2D          (CALIBRATION_INITVAL[block][45]),
        .INITVAL_2E          (CALIBRATION_INITVAL[block][46]),
        .INITVAL_2F          (CALIBRATION_INITVAL[block][47]),
        .INITVAL_30          (CALIBRATION_INITVAL[block][48]),
        .INITVAL_31          (CALIBRATION_INITVAL[block][49]),
        .INITVAL_32          (CALIBRATION_INITVAL[block][50]),
        .INITVAL_33          (CALIBRATION_INITVAL[block][51]),
        .INITVAL_34          (CALIBRATION_INITVAL[block][52]),
        .INITVAL_35          (CALIBRATION_INITVAL[block][53]),
        .INITVAL_36          (CALIBRATION_INITVAL[block][54]),
        .INITVAL_37          (CALIBRATION_INITVAL[block][55]),
        .INITVAL_38          (CALIBRATION_INITVAL[block][56]),
        .INITVAL_39          (CALIBRATION_INITVAL[block][57]),
        .INITVAL_3A          (CALIBRATION_INITVAL[block][58]),
        .INITVAL_3B          (CALIBRATION_INITVAL[block][59]),
        .INITVAL_3C          (CALIBRATION_INITVAL[block][60]),
        .INITVAL_3D          (CALIBRATION_INITVAL[block][61]),
        .INITVAL_3E          (CALIBRATION_INITVAL[block][62]),
        .INITVAL_3F          (CALIBRATION_INITVAL[block][63])
      ) block_ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .WEA(write_enable[block]), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(address_a[10]), .ADA12(address_a[9]), .ADA11(address_a[8]), .ADA10(address_a[7]),
        .ADA9(address_a[6]), .ADA8(address_a[5]), .ADA7(address_a[4]), .ADA6(address_a[3]),
        .ADA5(address_a[2]), .ADA4(address_a[1]), .ADA3(address_a[0]), .ADA2(1'b0),
        .ADA1(1'b0), .ADA0(1'b0),
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]), .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(),
        .DOA11(), .DOA10(), .DOA9(), .DOA8(data_a[block][8]), .DOA7(data_a[block][7]), .DOA6(data_a[block][6]),
        .DOA5(data_a[block][5]), .DOA4(data_a[block][4]), .DOA3(data_a[block][3]), .DOA2(data_a[block][2]), .DOA1(data_a[block][1]), .DOA0(data_a[block][0]),
        .CLKB(clk), .CEB(!write_enable[block]), .OCEB(1'b1), .RSTB(1'b0),
        .WEB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(address_b[10]), .ADB12(address_b[9]), .ADB11(address_b[8]), .ADB10(address_b[7]),
        .ADB9(address_b[6]), .ADB8(address_b[5]), .ADB7(address_b[4]), .ADB6(address_b[3]),
        .ADB5(address_b[2]), .ADB4(address_b[1]), .ADB3(address_b[0]), .ADB2(1'b0),
        .ADB1(1'b0), .ADB0(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(),
        .DOB11(), .DOB10(), .DOB9(), .DOB8(data_b[block][8]), .DOB7(data_b[block][7]), .DOB6(data_b[block][6]),
        .DOB5(data_b[block][5]), .DOB4(data_b[block][4]), .DOB3(data_b[block][3]), .DOB2(data_b[block][2]), .DOB1(data_b[block][1]), .DOB0(data_b[block][0])
      );
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  // Unaddressed blocks are zeroed in the merge of four groups of eight, then the
  // word is turned into the engine's relative first and last half ticks:
  // first = 10 + 2 offset - t0 - delta_t, last = 10 + 2 offset - t0 + delta_t.
  logic [4:0]        select_a, select_b;
  logic [BLOCKS-1:0] addressed_a, addressed_b, hit_a, hit_b;
  logic [8:0]        held_a [BLOCKS];
  logic [8:0]        held_b [BLOCKS];
  logic [8:0]        gated_a [BLOCKS];
  logic [8:0]        gated_b [BLOCKS];
  logic [8:0]        group_a [4];
  logic [8:0]        group_b [4];
  logic [8:0]        word_a, word_b;
  logic [14:0]       result_a [RETURN_STAGES];
  logic [14:0]       result_b [RETURN_STAGES];

  function automatic logic [8:0] merge_group(input logic [8:0] words [BLOCKS], input int group);
    merge_group = '0;
    for (int block = 8 * group; block < 8 * group + 8; block++)
      merge_group |= words[block];
  endfunction

  function automatic logic [14:0] relative_word(input logic [8:0] word, input logic [3:0] meta);
    logic [4:0] centre, last;
    logic [3:0] first;
    centre = 5'd10 + {2'd0, meta[1:0], 1'b0} - {2'd0, word[4:2]};
    first  = 4'(centre - {3'd0, word[1:0]});
    last   = centre + {3'd0, word[1:0]};
    return {meta[3:2], word[8:5], first, last};
  endfunction

  always_comb
    for (int block = 0; block < BLOCKS; block++) begin
      gated_a[block] = hit_a[block] ? held_a[block] : '0;
      gated_b[block] = hit_b[block] ? held_b[block] : '0;
    end

  always_ff @(posedge clk) begin
    for (int stage = 3; stage <= 7; stage++) begin
      meta_a[stage] <= meta_a[stage - 1];
      meta_b[stage] <= meta_b[stage - 1];
    end

    select_a <= address_a[15:11];
    select_b <= address_b[15:11];
    for (int block = 0; block < BLOCKS; block++) begin
      addressed_a[block] <= select_a == 5'(block);
      addressed_b[block] <= select_b == 5'(block);
      hit_a[block]       <= addressed_a[block];
      hit_b[block]       <= addressed_b[block];
      held_a[block]      <= data_a[block];
      held_b[block]      <= data_b[block];
    end
    for (int group = 0; group < 4; group++) begin
      group_a[group] <= merge_group(gated_a, group);
      group_b[group] <= merge_group(gated_b, group);
    end
    word_a <= group_a[0] | group_a[1] | group_a[2] | group_a[3];
    word_b <= group_b[0] | group_b[1] | group_b[2] | group_b[3];

    result_a[0] <= relative_word(word_a, meta_a[7]);
    result_b[0] <= relative_word(word_b, meta_b[7]);
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      result_a[stage] <= result_a[stage - 1];
      result_b[stage] <= result_b[stage - 1];
    end
  end

  assign return_a = result_a[RETURN_STAGES - 1];
  assign return_b = result_b[RETURN_STAGES - 1];

  // ---------------------------------------------------------------------------
  // Readback CRC
  // ---------------------------------------------------------------------------
  // The raw word read back through port B reaches the merged word five edges
  // after the address register. The register holds the complemented CRC, as
  // in the weight copies.
  logic [5:0] readback_stage;
  logic       readback_first;

  always_ff @(posedge clk) begin
    readback_stage <= {readback_stage[4:0], readback_valid};
    if (readback_clear)
      readback_first <= 1'b1;
    else if (readback_stage[5])
      readback_first <= 1'b0;
    if (readback_stage[5])
      readback_crc <= ~table_crc(readback_first ? '1 : ~readback_crc, word_b, 9);
  end

endmodule
