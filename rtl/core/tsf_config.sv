// =============================================================================
// tsf_config.sv : core configuration responder and status registers
// =============================================================================

module tsf_config
  import tsf_pkg::*;
#(
  parameter bit  AXIAL        = 1'b0,
  parameter int  EXTRA_GROUPS = 0,
  localparam int WIRES        = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS),
  localparam int LANES        = LINKS * LANES_PER_LINK,
  localparam int COPIES       = weight_copies(AXIAL, EXTRA_GROUPS)
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           board_reset,
  input  logic                           tick_start,
  input  logic                           tick_flag,

  // configuration bus
  input  logic                           config_write,
  input  logic                           config_read,
  input  logic [CONFIG_ADDRESS_BITS-1:0] config_address,
  input  logic [31:0]                    config_data,
  output logic                           config_done,
  output logic [1:0]                     config_status,
  output logic [31:0]                    config_read_data,

  // table access
  input  logic                           table_access_force,
  output logic                           table_access,

  // table readback
  output logic                           readback_start,
  input  logic                           readback_done,
  input  logic                           readback_complete,
  input  logic [31:0]                    weight_crc [COPIES],
  input  logic [31:0]                    calibration_crc [CALIBRATION_COPIES],

  // hit path
  input  logic [WIRES-1:0]               wire_mask,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LINKS-1:0]               link_lost,
  input  logic [LINKS-1:0][15:0]         crc_error_count,
  input  logic [LINKS-1:0][15:0]         lock_loss_count,
  input  logic [LINKS-1:0][15:0]         link_loss_count,

  // DAQ
  input  logic [1:0]                     daq_mode,
  input  logic [5:0]                     daq_latency,
  input  logic [5:0][31:0]               daq_counters,

  // SRAM
  input  logic [1:0]                     sram_mode,
  input  logic                           sram_full,
  input  logic                           sram_aborted,
  input  logic [19:0]                    sram_words,
  input  logic [19:0]                    sram_ticks,
  input  logic [15:0]                    sram_overflows,
  input  logic [15:0]                    sram_underflows,
  input  logic                           sram_port_done,
  input  logic                           sram_port_refused,
  input  logic [31:0]                    sram_port_data
);

  // answer codes of the host bridge
  localparam logic [1:0] ANSWER_OK          = 2'd0;
  localparam logic [1:0] ANSWER_BAD_ADDRESS = 2'd1;
  localparam logic [1:0] ANSWER_IGNORED     = 2'd2;
  localparam logic [1:0] ANSWER_BUSY        = 2'd3;

  localparam int MASK_WORDS = (WIRES + 31) / 32;
  localparam int MASK_BITS  = 32 * MASK_WORDS;

  // The shell's ID register tells only the image, so the core names its own
  // build: the axial image, the extra groups, the engines and the groups per
  // superlayer.
  localparam logic [31:0] CORE_BUILD = {7'd0, AXIAL, 4'd0, 4'(EXTRA_GROUPS),
                                        8'(engine_count(AXIAL, EXTRA_GROUPS)),
                                        8'(groups_per_superlayer(AXIAL, EXTRA_GROUPS))};

  // ===========================================================================
  // Access register
  // ===========================================================================
  logic        access_q;
  logic        write_q;
  logic [3:0]  space_q;
  logic [15:0] word_q;
  logic [31:0] data_q;
  logic        table_open_q;
  logic        word_high_q;

  always_ff @(posedge clk) begin
    if (reset) access_q <= 1'b0;
    else       access_q <= config_write || config_read;
  end

  // The table decision uses table_access of the strobe cycle, which is the
  // value the segment array applies to the same write.
  always_ff @(posedge clk) begin
    write_q      <= config_write;
    space_q      <= config_address[CONFIG_ADDRESS_BITS-1 -: 4];
    word_q       <= config_address[15:0];
    data_q       <= config_data;
    table_open_q <= table_access;
    word_high_q  <= config_address[15:8] != 8'd0;
  end

  logic table_space;
  logic table_refused;
  logic crc_start;
  logic crc_accepted;
  logic crc_refused;
  logic clear_word;

  assign table_space   = space_q == CONFIG_SPACE_WEIGHT || space_q == CONFIG_SPACE_CALIBRATION;
  assign table_refused = access_q && write_q && table_space && !table_open_q;
  assign crc_start     = access_q && write_q && space_q == CONFIG_SPACE_CONTROL && word_q == 16'h0020;
  assign crc_accepted  = crc_start && table_open_q;
  assign crc_refused   = crc_start && !table_open_q;
  assign clear_word    = access_q && write_q && data_q == 32'd0;

  // ===========================================================================
  // Control space registers
  // ===========================================================================
  logic        control_q;
  logic [31:0] table_ignored_q;

  always_ff @(posedge clk) begin
    if (board_reset)
      control_q <= 1'b0;
    else if (access_q && write_q && space_q == CONFIG_SPACE_CONTROL && word_q == 16'h0001)
      control_q <= data_q[0];
  end

  // table access follows the register at the next tick boundary
  logic table_access_q;

  always_ff @(posedge clk) begin
    if (board_reset)     table_access_q <= 1'b0;
    else if (tick_start) table_access_q <= control_q;
  end

  assign table_access = table_access_q || table_access_force;

  always_ff @(posedge clk) begin
    if (reset)
      table_ignored_q <= '0;
    else if (clear_word && space_q == CONFIG_SPACE_CONTROL && word_q == 16'h0008)
      table_ignored_q <= '0;
    else if ((table_refused || crc_refused) && table_ignored_q != '1)
      table_ignored_q <= table_ignored_q + 32'd1;
  end

  // ===========================================================================
  // Table readback
  // ===========================================================================
  // An accepted CRC_START holds its answer until the segment array reports
  // the end of the readback. The CRC words read zero while no readback has
  // completed since the last start or board reset.
  logic crc_waiting_q;
  logic crc_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_start <= 1'b0;
      crc_waiting_q  <= 1'b0;
    end else begin
      readback_start <= crc_accepted;
      if (crc_accepted)       crc_waiting_q <= 1'b1;
      else if (readback_done) crc_waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (board_reset)            crc_valid_q <= 1'b0;
    else if (crc_accepted)      crc_valid_q <= 1'b0;
    else if (readback_complete) crc_valid_q <= 1'b1;
  end

  // ===========================================================================
  // SRAM register copies
  // ===========================================================================
  // tsf_sram decodes the same writes. The copies serve the read path only.
  logic [3:0]  sram_control_q;
  logic [18:0] sram_start_q;
  logic [19:0] sram_length_q;
  logic [19:0] sram_play_end_q;
  logic        sram_port_q;

  always_ff @(posedge clk) begin
    if (board_reset) begin
      sram_control_q  <= '0;
      sram_start_q    <= '0;
      sram_length_q   <= '0;
      sram_play_end_q <= '0;
    end else if (access_q && write_q && space_q == CONFIG_SPACE_SRAM) begin
      case (word_q)
        16'h0000: sram_control_q  <= data_q[3:0];
        16'h0001: sram_start_q    <= data_q[18:0];
        16'h0002: sram_length_q   <= data_q[19:0];
        16'h0012: sram_play_end_q <= data_q[19:0];
        default: ;
      endcase
    end
  end

  // SRAM_ADDRESS and SRAM_DATA are answered by tsf_sram
  assign sram_port_q = space_q == CONFIG_SPACE_SRAM && (word_q == 16'h0010 || word_q == 16'h0011);

  // ===========================================================================
  // Read path
  // ===========================================================================
  logic [MASK_WORDS-1:0][31:0] mask_words;
  logic                        mapped;
  logic [31:0]                 read_word;

  assign mask_words = MASK_BITS'(wire_mask);

  always_comb begin
    mapped    = 1'b1;
    read_word = '0;
    case (space_q)
      CONFIG_SPACE_MASK: begin
        mapped = !word_high_q && word_q[7:0] < 8'(MASK_WORDS);
        for (int w = 0; w < MASK_WORDS; w++)
          if (word_q[7:0] == 8'(w)) read_word = mask_words[w];
      end

      // table words are write-only
      CONFIG_SPACE_WEIGHT, CONFIG_SPACE_CALIBRATION:
        mapped = write_q;

      CONFIG_SPACE_CONTROL: begin
        case (word_q) inside
          16'h0000: read_word = {28'd0, sram_mode == 2'd3, sram_mode == 2'd1 || sram_mode == 2'd2,
                                 table_access, !tick_flag};
          16'h0001: read_word = {31'd0, control_q};
          16'h0002: read_word = CORE_BUILD;
          16'h0008: read_word = table_ignored_q;
          [16'h0010:16'h0013]:
            read_word = {23'd0, link_lost[word_q[1:0]], 5'd0, lane_valid[3 * word_q[1:0] +: 3]};
          [16'h0014:16'h0017]: read_word = {16'd0, crc_error_count[word_q[1:0]]};
          [16'h0018:16'h001B]: read_word = {16'd0, link_loss_count[word_q[1:0]]};
          [16'h001C:16'h001F]: read_word = {16'd0, lock_loss_count[word_q[1:0]]};
          16'h0020: read_word = '0;
          16'h0021: read_word = {16'd0, 4'(CALIBRATION_COPIES), 4'(COPIES), 7'd0, crc_valid_q};
          [16'h0040:16'h005F]: begin
            mapped = word_q[4:0] < 5'(COPIES);
            for (int c = 0; c < COPIES; c++)
              if (word_q[4:0] == 5'(c) && crc_valid_q) read_word = weight_crc[c];
          end
          [16'h0060:16'h007F]: begin
            mapped = word_q[4:0] < 5'(CALIBRATION_COPIES);
            for (int c = 0; c < CALIBRATION_COPIES; c++)
              if (word_q[4:0] == 5'(c) && crc_valid_q) read_word = calibration_crc[c];
          end
          default: mapped = 1'b0;
        endcase
      end

      CONFIG_SPACE_DAQ: begin
        case (word_q) inside
          16'h0000:            read_word = {18'd0, daq_latency, 6'd0, daq_mode};
          [16'h0001:16'h0006]: read_word = daq_counters[3'(word_q[2:0] - 3'd1)];
          default: mapped = 1'b0;
        endcase
      end

      CONFIG_SPACE_SRAM: begin
        case (word_q)
          16'h0000: read_word = {28'd0, sram_control_q};
          16'h0001: read_word = {13'd0, sram_start_q};
          16'h0002: read_word = {12'd0, sram_length_q};
          16'h0008: read_word = {26'd0, sram_aborted, sram_full, 2'd0, sram_mode};
          16'h0009: read_word = {12'd0, sram_words};
          16'h000A: read_word = {12'd0, sram_ticks};
          16'h000B: read_word = {16'd0, sram_overflows};
          16'h000C: read_word = {16'd0, sram_underflows};
          16'h0010, 16'h0011: ;
          16'h0012: read_word = {12'd0, sram_play_end_q};
          default:  mapped = 1'b0;
        endcase
      end

      default: mapped = 1'b0;
    endcase
  end

  // ===========================================================================
  // Answer
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      config_done <= 1'b0;
    end else begin
      config_done <= (access_q && !sram_port_q && !crc_accepted) || sram_port_done ||
                     (crc_waiting_q && readback_done);
    end
  end

  always_ff @(posedge clk) begin
    if (sram_port_done)                    config_status <= sram_port_refused ? ANSWER_BUSY : ANSWER_OK;
    else if (!mapped)                      config_status <= ANSWER_BAD_ADDRESS;
    else if (table_refused || crc_refused) config_status <= ANSWER_IGNORED;
    else                                   config_status <= ANSWER_OK;
    config_read_data <= sram_port_done ? sram_port_data : mapped && !write_q ? read_word : 32'd0;
  end

endmodule
