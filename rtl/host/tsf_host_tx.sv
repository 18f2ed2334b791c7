// =============================================================================
// tsf_host_tx.sv : transmit MAC, replies and event datagrams
// =============================================================================

module tsf_host_tx
  import tsf_host_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic [47:0]  board_mac,
  input  logic [31:0]  board_ip,

  // ARP reply
  input  logic         arp_valid,
  input  logic [47:0]  arp_mac,
  input  logic [31:0]  arp_ip,
  output logic         arp_sent,

  // control reply, held by the control engine until reply_sent
  input  logic         reply_valid,
  input  logic [47:0]  reply_mac,
  input  logic [31:0]  reply_ip,
  input  logic [15:0]  reply_port,
  input  logic [143:0] reply_header,
  input  logic [7:0]   reply_status,
  input  logic [7:0]   reply_state,
  input  logic [8:0]   reply_words,
  input  logic         reply_from_payload,
  input  logic [63:0]  reply_query,
  output logic         reply_sent,
  output logic [7:0]   payload_address,
  input  logic [31:0]  payload_data,

  // readout
  input  logic         readout_enable,
  input  logic [47:0]  readout_mac,
  input  logic [31:0]  readout_ip,
  input  logic [15:0]  readout_port,
  input  logic [35:0]  daq_word,
  input  logic         daq_valid,
  output logic         daq_ready,
  output logic         datagram_sent,

  output logic [7:0]   rgmii_tx_data,
  output logic [1:0]   rgmii_tx_control
);

  localparam int DATAGRAM_WORDS = 324;
  localparam int HEADER_BYTES   = 42;
  localparam int MIN_BYTES      = 60;
  localparam int GAP_BYTES      = 12;

  // version and length word, flags, TTL and protocol, and the 20 header bytes
  localparam logic [15:0] IP_HEADER_CONSTANT = 16'h4500 + 16'h4000 + 16'h4011 + 16'd20;

  // ===========================================================================
  // Event FIFO, one EBR
  // ===========================================================================
  // The reader never uses a word that is being written, so read-write
  // collisions need no bypass logic.
  (* no_rw_check *) logic [35:0] event_ram [512];
  logic [9:0]  event_write_q;
  logic [9:0]  event_read_q;
  logic [9:0]  event_count;
  logic [8:0]  event_address;
  logic [35:0] event_data;
  logic [35:0] event_word_q;

  // The ready is registered with one word of slack, because it gates the
  // core's DAQ reader: a count of at most 510 words before this cycle leaves
  // room for the word that may be written in it and the one in the next.
  logic daq_ready_q;

  assign event_count = event_write_q - event_read_q;
  assign daq_ready   = daq_ready_q;

  always_ff @(posedge clock) begin
    if (reset) daq_ready_q <= 1'b0;
    else       daq_ready_q <= readout_enable && event_count < 10'd511;
  end

  always_ff @(posedge clock) begin
    if (daq_valid && daq_ready) event_ram[event_write_q[8:0]] <= daq_word;
    event_data <= event_ram[event_address];
  end

  always_ff @(posedge clock) begin
    if (reset)                       event_write_q <= '0;
    else if (daq_valid && daq_ready) event_write_q <= event_write_q + 10'd1;
  end

  // ===========================================================================
  // Event framing
  // ===========================================================================
  typedef enum logic [2:0] {
    EVENT_IDLE,
    EVENT_PEEK_NUMBER,
    EVENT_PEEK_LENGTH,
    EVENT_PEEK_SIZE,
    EVENT_COUNT,
    EVENT_SETTLE,
    EVENT_WAIT
  } event_state_t;

  event_state_t event_state_q;
  logic [23:0]  event_number_q;
  logic [16:0]  event_remaining_q;
  logic [16:0]  count_left_q;
  logic [7:0]   fragments_q;
  logic [7:0]   fragment_q;
  logic [8:0]   datagram_words;
  logic [10:0]  readout_udp_bytes;
  logic         settle_q;
  logic         datagram_ready;
  logic         datagram_done;
  logic [8:0]   peek_address;

  // datagram size registered in two steps, EVENT_SETTLE waits for both
  always_ff @(posedge clock) begin
    datagram_words    <= event_remaining_q > 17'(DATAGRAM_WORDS) ? 9'(DATAGRAM_WORDS)
                                                                 : event_remaining_q[8:0];
    readout_udp_bytes <= 11'd16 + {datagram_words[8:1], 3'b000} + 11'(datagram_words[8:1])
                       + (datagram_words[0] ? 11'd5 : 11'd0);
  end

  // Registered, so the frame start does not wait for the FIFO count. It is
  // cleared in the datagram_done cycle, because event_read_q moves after it.
  // The count is a cycle old, which EVENT_SETTLE covers after a move.
  logic [9:0] event_count_q;

  always_ff @(posedge clock) begin
    event_count_q  <= event_count;
    datagram_ready <= event_state_q == EVENT_WAIT && !datagram_done && !reset
                   && event_count_q >= 10'(datagram_words);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      event_state_q <= EVENT_IDLE;
      event_read_q  <= '0;
    end else begin
      case (event_state_q)
        EVENT_IDLE: if (event_count >= 10'd2) event_state_q <= EVENT_PEEK_NUMBER;

        // The header words are taken from event_word_q, the fabric copy of the
        // EBR output, because the EBR clock-to-output alone is 4.3 ns.
        EVENT_PEEK_NUMBER: event_state_q <= EVENT_PEEK_LENGTH;

        EVENT_PEEK_LENGTH: begin
          event_number_q <= event_word_q[23:0];
          event_state_q  <= EVENT_PEEK_SIZE;
        end

        EVENT_PEEK_SIZE: begin
          event_remaining_q <= 17'd2 + 17'(event_word_q[31:16]);
          count_left_q      <= 17'd2 + 17'(event_word_q[31:16]);
          fragments_q       <= 8'd1;
          fragment_q        <= '0;
          event_state_q     <= EVENT_COUNT;
        end

        // fragments = ceil(words / 324) by repeated subtraction
        EVENT_COUNT: begin
          if (count_left_q > 17'(DATAGRAM_WORDS)) begin
            count_left_q <= count_left_q - 17'(DATAGRAM_WORDS);
            fragments_q  <= fragments_q + 8'd1;
          end else begin
            event_state_q <= EVENT_SETTLE;
            settle_q      <= 1'b0;
          end
        end

        EVENT_SETTLE: begin
          settle_q <= 1'b1;
          if (settle_q) event_state_q <= EVENT_WAIT;
        end

        EVENT_WAIT: if (datagram_done) begin
          event_read_q      <= event_read_q + 10'(datagram_words);
          event_remaining_q <= event_remaining_q - 17'(datagram_words);
          fragment_q        <= fragment_q + 8'd1;
          settle_q          <= 1'b0;
          event_state_q     <= event_remaining_q == 17'(datagram_words) ? EVENT_IDLE : EVENT_SETTLE;
        end

        default: event_state_q <= EVENT_IDLE;
      endcase
    end
  end

  assign peek_address = event_read_q[8:0]
                      + {8'd0, event_state_q == EVENT_PEEK_NUMBER || event_state_q == EVENT_PEEK_LENGTH};

  // ===========================================================================
  // Frame sequencer
  // ===========================================================================
  typedef enum logic [1:0] {
    KIND_ARP,
    KIND_REPLY,
    KIND_READOUT
  } kind_t;

  typedef enum logic [2:0] {
    TAG_IDLE,
    TAG_PREAMBLE,
    TAG_DATA,
    TAG_FCS
  } tag_t;

  logic        active_q;
  logic        starting_q;
  kind_t       kind_q;
  logic [10:0] index_q;
  logic [10:0] frame_bytes_q;
  logic [10:0] padded_bytes_q;
  logic        short_q;
  logic [10:0] udp_bytes_q;
  logic [47:0] destination_mac_q;
  logic [31:0] destination_ip_q;
  logic [15:0] destination_port_q;
  logic [15:0] source_port_q;
  logic [15:0] ip_checksum_q;
  logic [18:0] checksum_q;
  logic [18:0] checksum_base;
  logic [15:0] checksum_term;
  logic [8:0]  readout_words_q;
  logic [3:0]  pair_byte_q;
  logic [8:0]  pair_word_q;
  logic [10:0] reply_offset_q;
  logic [10:0] offset_q;
  logic [10:0] body_q;
  logic [10:0] fcs_end_q;
  logic [10:0] last_index_q;
  logic        pair_window_q;
  logic [10:0] pair_window_end_q;

  // index counts preamble (0..7), frame bytes, FCS and the gap. Both sums are
  // registered, because the sizes settle by index 2 and are used from index 57
  // on.
  always_ff @(posedge clock) begin
    last_index_q      <= padded_bytes_q + 11'd11 + 11'(GAP_BYTES);
    pair_window_end_q <= frame_bytes_q + 11'd7;
    fcs_end_q         <= padded_bytes_q + 11'd4;
  end

  // frame, UDP body and reply payload offsets of the byte at index_q
  always_ff @(posedge clock) begin
    if (!active_q) begin
      offset_q       <= -11'd8;
      body_q         <= -11'd8 - 11'(HEADER_BYTES);
      reply_offset_q <= -11'd8 - 11'd62;
    end else begin
      offset_q       <= offset_q + 11'd1;
      body_q         <= body_q + 11'd1;
      reply_offset_q <= reply_offset_q + 11'd1;
    end
  end

  always_ff @(posedge clock) begin
    arp_sent      <= 1'b0;
    reply_sent    <= 1'b0;
    datagram_sent <= 1'b0;
    datagram_done <= 1'b0;
    if (reset) begin
      active_q   <= 1'b0;
      starting_q <= 1'b0;
    end else if (!active_q) begin
      // the sources see their sent pulse one cycle late, so wait that cycle
      index_q       <= '0;
      pair_byte_q   <= '0;
      pair_word_q   <= '0;
      pair_window_q <= 1'b0;
      // The next frame is chosen in one cycle and loaded in the next, so the
      // loads see a registered kind.
      if (!starting_q) begin
        if (!(arp_sent || reply_sent || datagram_done) && (arp_valid || reply_valid || datagram_ready)) begin
          starting_q <= 1'b1;
          kind_q     <= arp_valid ? KIND_ARP : reply_valid ? KIND_REPLY : KIND_READOUT;
        end
      end else begin
        starting_q <= 1'b0;
        active_q   <= 1'b1;
        case (kind_q)
          KIND_ARP: begin
            frame_bytes_q     <= 11'(HEADER_BYTES);
            padded_bytes_q    <= 11'(MIN_BYTES);
            destination_mac_q <= arp_mac;
            destination_ip_q  <= arp_ip;
          end
          KIND_REPLY: begin
            udp_bytes_q        <= 11'd28 + {reply_words, 2'b00};
            frame_bytes_q      <= 11'd62 + {reply_words, 2'b00};
            padded_bytes_q     <= 11'd62 + {reply_words, 2'b00};
            destination_mac_q  <= reply_mac;
            destination_ip_q   <= reply_ip;
            destination_port_q <= reply_port;
            source_port_q      <= CONTROL_PORT;
          end
          default: begin
            udp_bytes_q        <= readout_udp_bytes;
            frame_bytes_q      <= 11'd34 + readout_udp_bytes;
            padded_bytes_q     <= 11'd34 + readout_udp_bytes;
            readout_words_q    <= datagram_words;
            destination_mac_q  <= readout_mac;
            destination_ip_q   <= readout_ip;
            destination_port_q <= readout_port;
            source_port_q      <= READOUT_PORT;
          end
        endcase
      end
    end else begin
      index_q <= index_q + 11'd1;
      short_q <= padded_bytes_q < 11'(MIN_BYTES);
      if (index_q == 11'd1 && short_q) padded_bytes_q <= 11'(MIN_BYTES);

      checksum_q <= checksum_base + 19'(checksum_term);
      if (index_q == 11'd7) ip_checksum_q <= ~checksum_q[15:0];

      // Pair position of the packed event words, for the byte at index_q. The
      // window holds for event bytes 8 on (index 58) up to the end of the frame.
      pair_window_q <= index_q >= 11'd57 && index_q < pair_window_end_q;
      if (pair_window_q) begin
        if (pair_byte_q == 4'd8) begin
          pair_byte_q <= '0;
          pair_word_q <= pair_word_q + 9'd2;
        end else begin
          pair_byte_q <= pair_byte_q + 4'd1;
        end
      end

      if (index_q == last_index_q) begin
        active_q <= 1'b0;
        case (kind_q)
          KIND_ARP:   arp_sent   <= 1'b1;
          KIND_REPLY: reply_sent <= 1'b1;
          default: begin
            datagram_sent <= 1'b1;
            datagram_done <= 1'b1;
          end
        endcase
      end
    end
  end

  // IP header checksum, one term per preamble byte into a 19-bit sum whose
  // carries are folded back at index 5 and 6
  always_comb begin
    checksum_base = checksum_q;
    checksum_term = 16'd0;
    case (index_q[2:0])
      3'd0: begin
        checksum_base = 19'(IP_HEADER_CONSTANT);
        checksum_term = 16'(udp_bytes_q);
      end
      3'd1:       checksum_term = board_ip[31:16];
      3'd2:       checksum_term = board_ip[15:0];
      3'd3:       checksum_term = destination_ip_q[31:16];
      3'd4:       checksum_term = destination_ip_q[15:0];
      3'd5, 3'd6: begin
        checksum_base = {3'd0, checksum_q[15:0]};
        checksum_term = 16'(checksum_q[18:16]);
      end
      default: ;
    endcase
  end

  // stage 0: memory addresses for the byte at index_q
  assign payload_address = reply_offset_q[9:2];
  assign event_address   = (active_q && kind_q == KIND_READOUT)
                         ? event_read_q[8:0] + pair_word_q + {8'd0, pair_byte_q >= 4'd4}
                         : peek_address;

  // ===========================================================================
  // Byte assembly, stage 1: every byte that is not read from a memory
  // ===========================================================================
  typedef enum logic [1:0] {
    SELECT_HEADER,
    SELECT_PAYLOAD,
    SELECT_EVENT
  } select_t;

  logic        stage_active_q;
  kind_t       stage_kind_q;
  logic [3:0]  stage_pair_byte_q;
  logic [8:0]  stage_pair_word_q;
  logic [1:0]  stage_body_q;
  logic        stage_preamble_q, stage_delimiter_q, stage_data_q, stage_pad_q, stage_fcs_q;
  logic        stage_header_q, stage_reply_header_q;
  logic        stage_readout_header_q;
  logic [1:0]  stage_fcs_byte_q;
  logic [7:0]  header_byte;
  select_t     header_select;
  tag_t        header_tag;
  logic [15:0] ip_length;
  logic [7:0]  address_byte, misc_byte, reply_byte, readout_byte;
  logic [7:0]  address_byte_q, misc_byte_q, reply_byte_q, readout_byte_q;
  logic [31:0] reply_word, reply_word_q;
  logic        address_select, address_select_q;
  logic [4:0]  address_index, address_index_q;
  logic [31:0]      address_word;
  logic [31:0]      address_word_q;
  logic [1:0]       address_lane_q;
  logic [5:0]  early_offset_q;
  logic [5:0]  lead_offset_q;
  logic [4:0]  early_body_q;
  logic [4:0]  lead_body_q;

  // Every offset compare is made one cycle ahead on the offset counters, so
  // that stage 1 only selects.
  assign ip_length = {5'd0, udp_bytes_q} + 16'd20;

  // The byte selects run one cycle earlier still, on offset counters that
  // follow index_q, and their bytes are registered beside the stage 1 flags.
  // Only the low bits are kept, which is enough for every select.
  always_ff @(posedge clock) begin
    if (!reset) begin
      if (!active_q) begin
        early_offset_q <= 6'd56;
        lead_offset_q  <= 6'd58;
        early_body_q   <= 5'd14;
        lead_body_q    <= 5'd15;
      end else begin
        early_offset_q <= early_offset_q + 6'd1;
        lead_offset_q  <= lead_offset_q + 6'd1;
        early_body_q   <= early_body_q + 5'd1;
        lead_body_q    <= lead_body_q + 5'd1;
      end
    end
  end

  // destination MAC, board MAC, board IPv4 and destination IPv4, five words
  always_comb begin
    case (address_index_q[4:2])
      3'd0:    address_word = destination_mac_q[47:16];
      3'd1:    address_word = {destination_mac_q[15:0], board_mac[47:32]};
      3'd2:    address_word = board_mac[31:0];
      3'd3:    address_word = board_ip;
      default: address_word = destination_ip_q;
    endcase
  end

  // The address bytes of the MAC, ARP and IP headers share one mux, a word
  // and then a byte. Its index is looked up from lead_offset_q, which runs two
  // bytes ahead. The index is not aligned in the first two cycles of a frame,
  // which are preamble.
  always_ff @(posedge clock) begin
    address_index_q  <= address_index;
    address_word_q   <= address_word;
    address_lane_q   <= address_index_q[1:0];
    address_byte_q   <= address_byte;
    address_select_q <= address_select;
    misc_byte_q      <= misc_byte;
    reply_word_q     <= reply_word;
    reply_byte_q     <= reply_byte;
    readout_byte_q   <= readout_byte;
  end

  always_ff @(posedge clock) begin
    stage_active_q         <= active_q && !reset;
    stage_kind_q           <= kind_q;
    stage_pair_byte_q      <= pair_byte_q;
    stage_pair_word_q      <= pair_word_q;
    stage_body_q           <= body_q[1:0];
    stage_preamble_q       <= index_q < 11'd8;
    stage_delimiter_q      <= index_q == 11'd7;
    stage_data_q           <= offset_q < padded_bytes_q;
    stage_pad_q            <= offset_q >= frame_bytes_q;
    stage_fcs_q            <= offset_q < fcs_end_q;
    stage_fcs_byte_q       <= offset_q[1:0] - padded_bytes_q[1:0];
    stage_header_q         <= offset_q < 11'(HEADER_BYTES);
    stage_reply_header_q   <= body_q < 11'd20;
    stage_readout_header_q <= body_q < 11'd8;
  end


  // byte selects on the registered offsets
  always_comb begin
    // address index: destination MAC 0 to 5, board MAC 6 to 11, board IPv4
    // 12 to 15 and destination IPv4 16 to 19, first octet first
    address_index = 5'd0;
    if (lead_offset_q < 6'd12)
      address_index = 5'(lead_offset_q);
    else if (kind_q == KIND_ARP) begin
      if (lead_offset_q >= 6'd22 && lead_offset_q <= 6'd31)
        address_index = 5'(lead_offset_q - 6'd16);
      else if (lead_offset_q >= 6'd32 && lead_offset_q <= 6'd37)
        address_index = 5'(lead_offset_q - 6'd32);
      else if (lead_offset_q >= 6'd38 && lead_offset_q <= 6'd41)
        address_index = 5'(lead_offset_q - 6'd22);
    end else if (lead_offset_q >= 6'd26 && lead_offset_q <= 6'd33)
      address_index = 5'(lead_offset_q - 6'd14);

    address_select = early_offset_q < 6'd12
                  || (kind_q == KIND_ARP ? early_offset_q >= 6'd22 && early_offset_q <= 6'd41
                                         : early_offset_q >= 6'd26 && early_offset_q <= 6'd33);

    address_byte = address_word_q[31 - 8 * address_lane_q -: 8];

    // every other header byte
    misc_byte = 8'h00;
    if (kind_q == KIND_ARP) begin
      case (early_offset_q)
        6'd12:   misc_byte = 8'h08;
        6'd13:   misc_byte = 8'h06;
        6'd15:   misc_byte = 8'h01;
        6'd16:   misc_byte = 8'h08;
        6'd18:   misc_byte = 8'h06;
        6'd19:   misc_byte = 8'h04;
        6'd21:   misc_byte = 8'h02;
        default: ;
      endcase
    end else begin
      case (early_offset_q)
        6'd12:   misc_byte = 8'h08;
        6'd14:   misc_byte = 8'h45;
        6'd16:   misc_byte = ip_length[15:8];
        6'd17:   misc_byte = ip_length[7:0];
        6'd20:   misc_byte = 8'h40;
        6'd22:   misc_byte = 8'd64;
        6'd23:   misc_byte = 8'd17;
        6'd24:   misc_byte = ip_checksum_q[15:8];
        6'd25:   misc_byte = ip_checksum_q[7:0];
        6'd34:   misc_byte = source_port_q[15:8];
        6'd35:   misc_byte = source_port_q[7:0];
        6'd36:   misc_byte = destination_port_q[15:8];
        6'd37:   misc_byte = destination_port_q[7:0];
        6'd38:   misc_byte = 8'(udp_bytes_q >> 8);
        6'd39:   misc_byte = udp_bytes_q[7:0];
        default: ;
      endcase
    end

    // Reply header, status and state, then the QUERY data (ID and session
    // number), a word at a time from lead_body_q and then a byte at a time.
    case (lead_body_q[4:2])
      3'd0:    reply_word = reply_header[143:112];
      3'd1:    reply_word = reply_header[111:80];
      3'd2:    reply_word = reply_header[79:48];
      3'd3:    reply_word = reply_header[47:16];
      3'd4:    reply_word = {reply_header[15:0], reply_status, reply_state};
      3'd5:    reply_word = reply_query[63:32];
      3'd6:    reply_word = reply_query[31:0];
      default: reply_word = 32'd0;
    endcase
    reply_byte = reply_word_q[31 - 8 * early_body_q[1:0] -: 8];

    case (early_body_q[2:0])
      3'd0:    readout_byte = READOUT_MAGIC[15:8];
      3'd1:    readout_byte = READOUT_MAGIC[7:0];
      3'd2:    readout_byte = fragment_q;
      3'd3:    readout_byte = fragments_q;
      3'd4:    readout_byte = 8'h00;
      3'd5:    readout_byte = event_number_q[23:16];
      3'd6:    readout_byte = event_number_q[15:8];
      default: readout_byte = event_number_q[7:0];
    endcase
  end

  always_comb begin
    header_byte   = 8'h00;
    header_select = SELECT_HEADER;
    header_tag    = TAG_IDLE;

    if (!stage_active_q) begin
      header_tag = TAG_IDLE;
    end else if (stage_preamble_q) begin
      header_tag  = TAG_PREAMBLE;
      header_byte = stage_delimiter_q ? 8'hD5 : 8'h55;
    end else if (stage_data_q) begin
      header_tag = TAG_DATA;
      if (stage_pad_q)
        header_byte = 8'h00;
      else if (stage_header_q)
        header_byte = address_select_q ? address_byte_q : misc_byte_q;
      else if (stage_kind_q == KIND_REPLY) begin
        if (!stage_reply_header_q && reply_from_payload) header_select = SELECT_PAYLOAD;
        else                                             header_byte   = reply_byte_q;
      end else if (stage_readout_header_q)
        header_byte = readout_byte_q;
      else
        header_select = SELECT_EVENT;
    end else if (stage_fcs_q) begin
      header_tag  = TAG_FCS;
      header_byte = {6'd0, stage_fcs_byte_q};
    end
  end

  // ===========================================================================
  // Byte assembly, stage 2: registered memory words
  // ===========================================================================
  tag_t        late_tag_q;
  logic [7:0]  late_byte_q;
  select_t     late_select_q;
  logic [1:0]  late_lane_q;
  logic [3:0]  late_pair_byte_q;
  logic        late_second_q;
  logic [31:0] payload_word_q;
  logic [3:0]  low_nibble_q;
  logic [35:0] second;
  logic [7:0]  frame_byte;

  always_ff @(posedge clock) begin
    late_tag_q       <= reset ? TAG_IDLE : header_tag;
    late_byte_q      <= header_byte;
    late_select_q    <= header_select;
    late_lane_q      <= stage_body_q[1:0];
    late_pair_byte_q <= stage_pair_byte_q;
    late_second_q    <= stage_pair_word_q + 9'd1 < readout_words_q;
    event_word_q     <= event_data;
    payload_word_q   <= payload_data;
    if (late_pair_byte_q == 4'd3) low_nibble_q <= event_word_q[3:0];
  end

  assign second = late_second_q ? event_word_q : 36'd0;

  always_comb begin
    case (late_select_q)
      SELECT_PAYLOAD: frame_byte = payload_word_q[31 - 8 * late_lane_q -: 8];
      SELECT_EVENT: begin
        case (late_pair_byte_q)
          4'd0:    frame_byte = event_word_q[35:28];
          4'd1:    frame_byte = event_word_q[27:20];
          4'd2:    frame_byte = event_word_q[19:12];
          4'd3:    frame_byte = event_word_q[11:4];
          4'd4:    frame_byte = {low_nibble_q, second[35:32]};
          4'd5:    frame_byte = second[31:24];
          4'd6:    frame_byte = second[23:16];
          4'd7:    frame_byte = second[15:8];
          default: frame_byte = second[7:0];
        endcase
      end
      default: frame_byte = late_byte_q;
    endcase
  end

  // ===========================================================================
  // FCS and output, stages 3 and 4
  // ===========================================================================
  tag_t        out_tag_q;
  logic [7:0]  out_byte_q;
  logic [31:0] crc_q;

  always_ff @(posedge clock) begin
    out_tag_q  <= late_tag_q;
    out_byte_q <= frame_byte;

    if (out_tag_q == TAG_PREAMBLE) crc_q <= '1;
    else if (out_tag_q == TAG_DATA) crc_q <= crc32_byte(crc_q, out_byte_q);

    case (out_tag_q)
      TAG_PREAMBLE, TAG_DATA: begin
        rgmii_tx_data    <= out_byte_q;
        rgmii_tx_control <= 2'b11;
      end
      TAG_FCS: begin
        rgmii_tx_data    <= ~crc_q[8 * out_byte_q[1:0] +: 8];
        rgmii_tx_control <= 2'b11;
      end
      default: begin
        rgmii_tx_data    <= 8'h00;
        rgmii_tx_control <= 2'b00;
      end
    endcase
  end

endmodule
