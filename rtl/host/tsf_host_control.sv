// =============================================================================
// tsf_host_control.sv : frame parser, control engine and shell registers
// =============================================================================

module tsf_host_control
  import tsf_host_pkg::*;
#(
  parameter int          POINTER_BITS = 12,
  parameter logic [31:0] QUIET_CYCLES = 32'd134_217_728,
  parameter logic [31:0] LEASE_CYCLES = 32'd1_250_000_000,
  parameter bit          LINK_FLAGS   = 1'b0
) (
  input  logic                    clock,
  input  logic                    reset,

  // frame ring
  output logic [POINTER_BITS-1:0] ring_address,
  input  logic [7:0]              ring_data,
  input  logic [POINTER_BITS:0]   commit_pointer,
  output logic [POINTER_BITS:0]   free_pointer,
  input  logic                    frame_dropped,

  // addresses and status
  input  logic                    flash_done,
  input  logic                    flash_ok,
  input  logic [47:0]             board_mac,
  input  logic [31:0]             board_ip,
  input  logic [1:0]              image_type,
  input  logic [2:0]              pll_lock,
  input  logic [15:0]             link_status,
  input  logic                    core_held,

  // transmitter
  output logic                    arp_valid,
  output logic [47:0]             arp_mac,
  output logic [31:0]             arp_ip,
  input  logic                    arp_sent,
  output logic                    reply_valid,
  output logic [47:0]             reply_mac,
  output logic [31:0]             reply_ip,
  output logic [15:0]             reply_port,
  output logic [143:0]            reply_header,
  output logic [7:0]              reply_status,
  output logic [7:0]              reply_state,
  output logic [8:0]              reply_words,
  output logic                    reply_from_payload,
  output logic [63:0]             reply_query,
  input  logic                    reply_sent,
  input  logic [7:0]              payload_address,
  output logic [31:0]             payload_data,

  // readout settings
  output logic                    readout_enable,
  output logic [47:0]             readout_mac,
  output logic [31:0]             readout_ip,
  output logic [15:0]             readout_port,
  input  logic                    datagram_sent,

  // core configuration bus crossing
  output logic                    bridge_start,
  output logic                    bridge_write,
  output logic [19:0]             bridge_address,
  output logic [31:0]             bridge_data,
  input  logic                    bridge_done,
  input  logic [1:0]              bridge_status,
  input  logic [31:0]             bridge_read_data,

  // MDIO
  output logic                    mdio_start,
  output logic [31:0]             mdio_command,
  input  logic                    mdio_busy,
  input  logic [15:0]             mdio_read_data,

  // reference monitor registers, kept outside because only board reset clears them
  output logic                    reference_write,
  output logic [1:0]              reference_word,
  output logic [31:0]             reference_write_data,
  input  logic [31:0]             reference_control,
  input  logic [31:0]             reference_status,
  input  logic [31:0]             reference_events,

  // domain reset requests: host, eth_rx, tx, core, rx0..3, sram
  output logic [8:0]              reset_request
);

  // ===========================================================================
  // Ring port, execute stage first
  // ===========================================================================
  logic                    parse_want;
  logic [POINTER_BITS-1:0] parse_read_address;
  logic                    execute_want;
  logic [POINTER_BITS-1:0] execute_read_address;
  logic                    parse_grant;
  logic                    parse_byte_valid;
  logic                    execute_byte_valid;

  assign parse_grant  = parse_want && !execute_want;
  assign ring_address = execute_want ? execute_read_address : parse_read_address;

  // The ring byte is registered once more behind the EBR, so a byte arrives
  // two cycles after its address.
  logic       parse_read_q;
  logic       execute_read_q;
  logic [7:0] ring_byte_q;

  always_ff @(posedge clock) begin
    parse_read_q       <= parse_grant && !reset;
    execute_read_q     <= execute_want && !reset;
    parse_byte_valid   <= parse_read_q && !reset;
    execute_byte_valid <= execute_read_q && !reset;
    ring_byte_q        <= ring_data;
  end

  // ===========================================================================
  // Parse stage
  // ===========================================================================
  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_READ,
    PARSE_SUM,
    PARSE_CHECK,
    PARSE_DECIDE,
    PARSE_ROUTE,
    PARSE_ARP,
    PARSE_READY
  } parse_state_t;

  parse_state_t            parse_state_q;
  parse_state_t            next_parse_state;
  logic [POINTER_BITS:0]   frame_start_q;
  logic [POINTER_BITS:0]   frame_next_q;
  logic [POINTER_BITS-1:0] parse_pointer_q;
  logic [11:0]             unread_q;
  logic [11:0]             received_q;
  logic [10:0]             frame_length_q;
  logic [39:0]             shift_q;
  logic [2:0]              length_high_q;

  // captured fields, named by their use in an IPv4/UDP frame
  logic [47:0] destination_mac_q, source_mac_q;
  logic [15:0] ethertype_q;
  logic [7:0]  version_ihl_q;
  logic [15:0] word16_q, word20_q;
  logic [7:0]  protocol_q;
  logic [31:0] source_ip_q, destination_ip_q;
  logic [47:0] arp_sender_mac_q;
  logic [31:0] arp_sender_ip_q, arp_target_ip_q;
  logic [15:0] source_port_q, destination_port_q, udp_length_q, udp_checksum_q;
  logic [15:0] magic_q;
  logic [7:0]  version_q, operation_q;
  logic [31:0] session_q, sequence_q, address_q;
  logic [15:0] count_q;
  logic [16:0] ip_sum_q, udp_sum_q;

  request_class_t parse_class;
  logic           arp_request;
  parse_state_t   route_state_q;
  logic           route_arp_q;
  logic        issue;
  logic [11:0] read_limit_q;
  logic [10:0] offset_q;         // received_q - 2, counted alongside
  logic        in_frame_q;       // received_q >= 2
  logic [47:0] shifted;
  logic        quiet;
  logic        count_drop;
  logic [15:0] udp_word;

  // position flags of the byte at offset_q
  logic        ip_words_q;       // offsets 14 to 33
  logic        udp_header_q;     // offsets 27 to 39
  logic        udp_length_at_q;  // offset 39
  logic        udp_data_q;       // offsets 40 on
  logic        udp_inside_q;     // at most offset 33 + UDP length
  logic        udp_last_q;       // offset 33 + UDP length
  logic [11:0] udp_left_q;

  // Raw offsets 0 and 1 hold the length, and the frame follows without its
  // FCS. The two length bytes are read first and the other length - 4 once
  // the length is known. The bytes still to read count down, and the read
  // pointer and next frame start are flops, so the ring grant needs no adder
  // or compare chain.
  assign parse_want         = parse_state_q == PARSE_READ && unread_q != 12'd0;
  assign parse_read_address = parse_pointer_q;

  // The pseudo-header takes the source and destination addresses from the IP
  // header (offsets 26 to 33) and the UDP length a second time. Twice the
  // length is the length rotated left by one in one's complement.
  assign udp_word = udp_length_at_q ? {shifted[14:0], shifted[15]} : shifted[15:0];
  assign shifted            = {shift_q, ring_byte_q};

  always_ff @(posedge clock) begin
    if (reset) begin
      parse_state_q <= PARSE_IDLE;
      frame_start_q <= commit_pointer;
    end else begin
      case (parse_state_q)
        PARSE_IDLE: begin
          unread_q        <= 12'd2;
          read_limit_q    <= 12'd2;
          parse_pointer_q <= frame_start_q[POINTER_BITS-1:0];
          frame_next_q    <= frame_start_q + (POINTER_BITS + 1)'(2);
          received_q      <= '0;
          offset_q        <= 11'h7FE;
          in_frame_q      <= 1'b0;
          ip_words_q      <= 1'b0;
          udp_header_q    <= 1'b0;
          udp_length_at_q <= 1'b0;
          udp_data_q      <= 1'b0;
          ip_sum_q        <= '0;
          udp_sum_q       <= 17'd17;
          if (commit_pointer != frame_start_q) parse_state_q <= PARSE_READ;
        end

        PARSE_READ: begin
          if (parse_grant) begin
            unread_q        <= unread_q - 12'd1;
            parse_pointer_q <= parse_pointer_q + 1'b1;
          end
          if (parse_byte_valid) begin
            received_q <= received_q + 12'd1;
            offset_q   <= offset_q + 11'd1;
            if (received_q == 12'd0) length_high_q <= ring_byte_q[2:0];
            if (received_q == 12'd1) begin
              frame_length_q <= {length_high_q, ring_byte_q};
              read_limit_q   <= {1'b0, length_high_q, ring_byte_q} - 12'd2;
              unread_q       <= {1'b0, length_high_q, ring_byte_q} - 12'd4;
              frame_next_q   <= frame_next_q + (POINTER_BITS + 1)'({length_high_q, ring_byte_q});
              in_frame_q     <= 1'b1;
            end
            if (in_frame_q) begin
              // position flags for the next byte
              if (offset_q == 11'd13) ip_words_q <= 1'b1;
              if (offset_q == 11'd33) ip_words_q <= 1'b0;
              if (offset_q == 11'd26) udp_header_q <= 1'b1;
              udp_length_at_q <= offset_q == 11'd38;

              // A UDP length below 8 fails the length check, so the datagram
              // is taken to reach past offset 40.
              if (offset_q == 11'd39) begin
                udp_header_q <= 1'b0;
                udp_data_q   <= 1'b1;
                udp_inside_q <= 1'b1;
                udp_last_q   <= 1'b0;
                udp_left_q   <= shifted[11:0] - 12'd7;
              end else begin
                udp_left_q   <= udp_left_q - 12'd1;
                udp_last_q   <= udp_left_q == 12'd1;
                udp_inside_q <= udp_inside_q && !udp_last_q;
              end

              // header and datagram sums, big-endian 16-bit words
              if (ip_words_q && offset_q[0])
                ip_sum_q <= ones_add(ip_sum_q, shifted[15:0]);
              if (offset_q[0] && (udp_header_q || (udp_data_q && udp_inside_q)))
                udp_sum_q <= ones_add(udp_sum_q, udp_word);
              else if (!offset_q[0] && udp_data_q && udp_last_q)
                udp_sum_q <= ones_add(udp_sum_q, {shifted[7:0], 8'd0});
            end
          end
          if (in_frame_q && received_q == read_limit_q && !parse_byte_valid)
            parse_state_q <= PARSE_SUM;
        end

        // two registered steps keep the checksum folds off the decision path
        PARSE_SUM:   parse_state_q <= PARSE_CHECK;
        PARSE_CHECK: parse_state_q <= PARSE_DECIDE;

        // decision registered for PARSE_ROUTE
        PARSE_DECIDE: begin
          route_state_q <= next_parse_state;
          route_arp_q   <= arp_request;
          parse_state_q <= PARSE_ROUTE;
        end

        PARSE_ROUTE: parse_state_q <= route_state_q;

        PARSE_ARP: if (!arp_valid) parse_state_q <= PARSE_IDLE;

        PARSE_READY: if (issue) parse_state_q <= PARSE_IDLE;

        default: parse_state_q <= PARSE_IDLE;
      endcase

      if ((parse_state_q == PARSE_ROUTE && route_state_q == PARSE_IDLE)
          || (parse_state_q == PARSE_ARP && !arp_valid)
          || (parse_state_q == PARSE_READY && issue))
        frame_start_q <= frame_next_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Field capture
  // ---------------------------------------------------------------------------
  // Each field has a strobe flop for the byte at offset_q, decoded one byte
  // ahead, so that the capture enables are a single gate.
  localparam int FIELDS = 22;
  localparam logic [10:0] FIELD_END [FIELDS] = '{
    11'd5,  11'd11, 11'd13, 11'd14, 11'd17, 11'd21, 11'd23, 11'd27, 11'd29, 11'd31, 11'd33,
    11'd35, 11'd37, 11'd39, 11'd41, 11'd43, 11'd44, 11'd45, 11'd49, 11'd53, 11'd57, 11'd59
  };

  logic [FIELDS-1:0] field_q;

  always_ff @(posedge clock) begin
    if (parse_state_q == PARSE_IDLE)
      field_q <= '0;
    else if (parse_byte_valid)
      for (int i = 0; i < FIELDS; i++) field_q[i] <= offset_q == FIELD_END[i] - 11'd1;
  end

  always_ff @(posedge clock) begin
    if (parse_byte_valid) begin
      shift_q <= shifted[39:0];
      if (field_q[0])  destination_mac_q  <= shifted;
      if (field_q[1])  source_mac_q       <= shifted;
      if (field_q[2])  ethertype_q        <= shifted[15:0];
      if (field_q[3])  version_ihl_q      <= shifted[7:0];
      if (field_q[4])  word16_q           <= shifted[15:0];
      if (field_q[5])  word20_q           <= shifted[15:0];
      if (field_q[6])  protocol_q         <= shifted[7:0];
      if (field_q[7])  arp_sender_mac_q   <= shifted;
      if (field_q[8])  source_ip_q        <= shifted[31:0];
      if (field_q[9])  arp_sender_ip_q    <= shifted[31:0];
      if (field_q[10]) destination_ip_q   <= shifted[31:0];
      if (field_q[11]) source_port_q      <= shifted[15:0];
      if (field_q[12]) destination_port_q <= shifted[15:0];
      if (field_q[13]) udp_length_q       <= shifted[15:0];
      if (field_q[14]) begin
        udp_checksum_q  <= shifted[15:0];
        arp_target_ip_q <= shifted[31:0];
      end
      if (field_q[15]) magic_q            <= shifted[15:0];
      if (field_q[16]) version_q          <= shifted[7:0];
      if (field_q[17]) operation_q        <= shifted[7:0];
      if (field_q[18]) session_q          <= shifted[31:0];
      if (field_q[19]) sequence_q         <= shifted[31:0];
      if (field_q[20]) address_q          <= shifted[31:0];
      if (field_q[21]) count_q            <= shifted[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame decision
  // ---------------------------------------------------------------------------

  logic        addressed;
  logic        ip_header_good;
  logic        udp_sum_good;
  logic        addressed_q, ip_header_good_q, udp_sum_good_q, request_good_q, lengths_good_q;
  logic        arp_good_q, ip_addressed_q, control_port_q, arp_type_q, ip_type_q;
  logic [15:0] payload_bytes_q;
  logic [15:0] expected_bytes_q;
  logic        counted_op;
  logic        write_op;
  logic [15:0] frame_room_q, ip_room_q;
  logic        header_good_q, payload_good_q;

  assign addressed      = destination_mac_q == board_mac || destination_mac_q == 48'hFFFF_FFFF_FFFF;
  assign ip_header_good = version_ihl_q == 8'h45 && (word20_q & 16'h3FFF) == 16'd0
                       && protocol_q == 8'd17 && ones_good(ip_sum_q);
  assign udp_sum_good   = udp_checksum_q == 16'd0 || ones_good(udp_sum_q);
  assign counted_op     = operation_q >= 8'd3 && operation_q <= 8'd6;
  assign write_op       = operation_q == 8'd4 || operation_q == 8'd6;

  always_ff @(posedge clock) begin
    addressed_q      <= addressed;
    arp_type_q       <= ethertype_q == 16'h0806;
    ip_type_q        <= ethertype_q == 16'h0800;
    ip_addressed_q   <= destination_ip_q == board_ip;
    control_port_q   <= destination_port_q == CONTROL_PORT;
    ip_header_good_q <= ip_header_good;
    udp_sum_good_q   <= udp_sum_good;

    // request checks in two registered steps
    header_good_q    <= magic_q == CONTROL_MAGIC && version_q == CONTROL_VERSION && operation_q <= 8'd6
                     && address_q[31:24] == 8'd0
                     && (counted_op ? (count_q != 16'd0 && count_q <= 16'd256) : count_q == 16'd0);
    payload_bytes_q  <= udp_length_q - 16'd8;
    expected_bytes_q <= write_op ? 16'd20 + {count_q[13:0], 2'b00} : 16'd20;
    payload_good_q   <= payload_bytes_q >= 16'd20 && payload_bytes_q == expected_bytes_q;
    request_good_q   <= header_good_q && payload_good_q;

    // length checks in two registered steps
    frame_room_q     <= 16'(frame_length_q) - 16'd18;
    ip_room_q        <= word16_q - 16'd20;
    lengths_good_q   <= !(word16_q > frame_room_q || udp_length_q < 16'd8 || udp_length_q > ip_room_q);
    arp_good_q       <= word16_q == 16'h0800 && word20_q == 16'd1 && arp_target_ip_q == board_ip
                        && frame_length_q >= 11'd46;
  end

  always_comb begin
    next_parse_state = PARSE_IDLE;
    parse_class      = CLASS_BAD_REQUEST;
    count_drop       = 1'b0;
    arp_request      = 1'b0;
    if (!flash_done) begin
      count_drop = 1'b1;
    end else if (!addressed_q) begin
      next_parse_state = PARSE_IDLE;
    end else if (arp_type_q) begin
      if (arp_good_q) begin
        arp_request      = 1'b1;
        next_parse_state = PARSE_ARP;
      end
    end else if (ip_type_q) begin
      if (!ip_header_good_q) begin
        count_drop = 1'b1;
      end else if (!ip_addressed_q) begin
        next_parse_state = PARSE_IDLE;
      end else if (!lengths_good_q || !udp_sum_good_q) begin
        count_drop = 1'b1;
      end else if (control_port_q) begin
        if (quiet) begin
          count_drop = 1'b1;
        end else begin
          next_parse_state = PARSE_READY;
          parse_class      = !request_good_q ? CLASS_BAD_REQUEST
                           : operation_q == 8'd0 ? CLASS_QUERY : CLASS_EXECUTE;
        end
      end
    end
  end

  // ARP reply slot
  always_ff @(posedge clock) begin
    if (reset) begin
      arp_valid <= 1'b0;
    end else if (parse_state_q == PARSE_ROUTE && route_arp_q && !arp_valid) begin
      arp_valid <= 1'b1;
      arp_mac   <= arp_sender_mac_q;
      arp_ip    <= arp_sender_ip_q;
    end else if (arp_sent) begin
      arp_valid <= 1'b0;
    end
  end

  // The parsed request; its class is final for BAD_REQUEST and QUERY and is
  // decided against the tables at issue otherwise.
  request_class_t ready_class_q;

  always_ff @(posedge clock) begin
    if (parse_state_q == PARSE_DECIDE) ready_class_q <= parse_class;
  end

  // ===========================================================================
  // Session table and reply cache, flops
  // ===========================================================================
  logic        owned_q;
  logic [31:0] owner_ip_q;
  logic [15:0] owner_port_q;
  logic [31:0] owner_session_q;
  logic [31:0] last_sequence_q;
  logic [31:0] next_session_q;

  logic        cache_valid_q;
  logic [31:0] cache_ip_q;
  logic [15:0] cache_port_q;
  logic [2:0]  cache_operation_q;
  logic [31:0] cache_session_q;
  logic [31:0] cache_sequence_q;
  logic [31:0] cache_address_q;
  logic [15:0] cache_count_q;
  logic [7:0]  cache_status_q;
  logic [7:0]  cache_state_q;
  logic [8:0]  cache_words_q;

  logic        reset_seen_q;

  // ===========================================================================
  // Pipeline stage registers
  // ===========================================================================
  typedef struct packed {
    request_class_t class_code;
    logic [2:0]     operation;
    logic [47:0]    mac;
    logic [31:0]    ip;
    logic [15:0]    port;
    logic [15:0]    magic;
    logic [7:0]     version;
    logic [31:0]    session;
    logic [31:0]    sequence_number;
    logic [31:0]    address;
    logic [15:0]    count;
  } request_t;

  request_t parse_request;
  request_t execute_q;
  request_t end_q;
  logic     execute_valid_q;
  logic     end_valid_q;

  // The end stage reads the execute register, which holds its request until
  // the next issue, and no request issues while the end stage is full.
  assign end_q = execute_q;

  assign parse_request = '{
    class_code:      ready_class_q,
    operation:       operation_q[2:0],
    mac:             source_mac_q,
    ip:              source_ip_q,
    port:            source_port_q,
    magic:           magic_q,
    version:         version_q,
    session:         session_q,
    sequence_number: sequence_q,
    address:         address_q,
    count:           count_q
  };

  // The decision uses compares registered in the cycle before, so the parse
  // stage also waits for an empty end stage, whose table write those compares
  // cannot see.
  assign issue = parse_state_q == PARSE_READY && !execute_valid_q && !end_valid_q;

  // ---------------------------------------------------------------------------
  // Match register
  // ---------------------------------------------------------------------------
  // The request fields are final from PARSE_DECIDE on, and the compares are
  // registered in every cycle. The table compares miss the end-stage write of
  // the cycle they are made in, so the same compares against the end-stage
  // entry are registered beside them and selected in the next cycle.
  logic        table_key_q, table_session_q, table_owner_q, table_owner_session_q, table_next_q;
  logic        end_key_q, end_session_q, end_owner_q, end_new_session_q, end_next_q;
  logic        forward_q, forward_open_q;
  logic        end_executes;

  assign end_executes = end_valid_q && end_q.class_code == CLASS_EXECUTE;

  // A sequence number is new when it is 1 to 2^31 - 1 past the last executed
  // one, modulo 2^32, so a host may skip the numbers of requests that were
  // answered without execution.
  function automatic logic sequence_after(input logic [31:0] sequence_number, input logic [31:0] last);
    logic [31:0] distance;
    distance = sequence_number - last;
    return distance != '0 && !distance[31];
  endfunction

  always_ff @(posedge clock) begin
    // tables
    table_key_q           <= cache_ip_q == source_ip_q && cache_port_q == source_port_q
                          && cache_operation_q == operation_q[2:0] && cache_sequence_q == sequence_q;
    table_session_q       <= cache_session_q == session_q;
    table_owner_q         <= owner_ip_q == source_ip_q && owner_port_q == source_port_q;
    table_owner_session_q <= owner_session_q == session_q;
    table_next_q          <= sequence_after(sequence_q, last_sequence_q);

    // end-stage entry
    end_owner_q       <= end_q.ip == source_ip_q && end_q.port == source_port_q;
    end_key_q         <= end_q.ip == source_ip_q && end_q.port == source_port_q
                      && end_q.operation == operation_q[2:0] && end_q.sequence_number == sequence_q;
    end_session_q     <= end_q.session == session_q;
    end_new_session_q <= next_session_q == session_q;
    end_next_q        <= sequence_after(sequence_q, end_q.sequence_number);

    forward_q      <= end_executes;
    forward_open_q <= end_executes && end_q.operation == OP_OPEN;
  end

  // ---------------------------------------------------------------------------
  // Replay rule
  // ---------------------------------------------------------------------------
  // The valid bits come from their flops, because the lease can clear owned_q
  // at the edge at which the compares of a new request are registered.
  request_class_t issue_class;
  logic           key_match;
  logic           session_match;
  logic           owner_match;
  logic           owner_session_match;
  logic           next_match;
  logic           duplicate;
  logic           from_owner;

  assign key_match           = forward_q      ? end_key_q         : table_key_q;
  assign session_match       = forward_open_q ? end_new_session_q
                             : forward_q      ? end_session_q     : table_session_q;
  assign owner_match         = forward_open_q ? end_owner_q       : table_owner_q;
  assign owner_session_match = forward_open_q ? end_new_session_q : table_owner_session_q;
  assign next_match          = forward_q      ? end_next_q        : table_next_q;

  assign duplicate  = cache_valid_q && key_match && (operation_q[2:0] == OP_OPEN || session_match);
  assign from_owner = owned_q && owner_match;

  always_comb begin
    issue_class = ready_class_q;
    if (ready_class_q == CLASS_EXECUTE) begin
      if (duplicate)
        issue_class = CLASS_DUPLICATE;
      else if (operation_q[2:0] == OP_OPEN)
        issue_class = (owned_q && !from_owner) ? CLASS_BUSY : CLASS_EXECUTE;
      else if (from_owner && owner_session_match)
        issue_class = next_match ? CLASS_EXECUTE : CLASS_STALE;
      else
        issue_class = CLASS_NOT_OWNER;
    end
  end

  // ===========================================================================
  // Execute stage
  // ===========================================================================
  // LINK_LOSS_FLAGS sits in the core control space but is answered here,
  // because the host port keeps the flags. Like every core word it is
  // refused with RESOURCE_BUSY during a core reset.
  localparam logic [23:0] LINK_FLAGS_ADDRESS = 24'h30002C;

  typedef enum logic [2:0] {
    EXECUTE_WAIT,
    EXECUTE_FETCH,
    EXECUTE_ACCESS,
    EXECUTE_LOCAL,
    EXECUTE_BRIDGE,
    EXECUTE_SETTLE,
    EXECUTE_DONE
  } execute_state_t;

  execute_state_t          execute_state_q;
  logic [POINTER_BITS:0]   execute_frame_q;
  logic                    execute_holds_frame_q;
  logic [8:0]              word_index_q;
  logic [23:0]             word_address_q;
  logic [2:0]              fetch_issued_q;
  logic [2:0]              fetch_received_q;
  logic [31:0]             write_word_q;
  logic [7:0]              execute_status_q;
  logic                    reply_pending_q;
  logic                    host_reset_pending_q;

  logic                    execute_write;
  logic                    execute_read;
  logic                    execute_increments;
  logic                    local_space_q;
  logic                    core_space_q;
  logic                    word_low_q;
  logic                    link_word_q;
  logic                    last_word_q;
  logic [POINTER_BITS-1:0] fetch_pointer_q;
  logic                    local_mapped;
  logic [31:0]             local_read_data;
  logic                    local_start;
  logic                    bridge_request;
  logic                    local_mapped_q;
  logic [5:0]              local_word_q;
  logic                    local_link_q;
  logic                    local_busy_q;
  logic [31:0]             link_flags_q;
  logic [31:0]             local_read_q;

  assign execute_write      = execute_q.operation == OP_WRITE || execute_q.operation == OP_WRITE_PORT;
  assign execute_read       = execute_q.operation == OP_READ  || execute_q.operation == OP_READ_PORT;
  assign execute_increments = execute_q.operation == OP_READ  || execute_q.operation == OP_WRITE;

  // Address decodes and the last-word compare are registered, so they lag
  // word_address_q and word_index_q by one cycle. EXECUTE_SETTLE and the
  // write data fetch give them that cycle before an access starts.
  always_ff @(posedge clock) begin
    local_space_q <= word_address_q[23:20] == 4'h8;
    core_space_q  <= word_address_q[23:20] <= 4'h5 && word_address_q[19:16] == 4'h0;
    word_low_q    <= word_address_q[19:6] == 14'd0;
    link_word_q   <= LINK_FLAGS && word_address_q == LINK_FLAGS_ADDRESS;
    last_word_q   <= word_index_q + 9'd1 == execute_q.count[8:0];
  end

  assign execute_want         = execute_valid_q && execute_state_q == EXECUTE_FETCH && fetch_issued_q < 3'd4;
  assign execute_read_address = fetch_pointer_q;

  // request frame stays in the ring until its write data has been read
  always_ff @(posedge clock) free_pointer <= execute_holds_frame_q ? execute_frame_q : frame_start_q;

  // payload of the reply cache, one EBR
  // The payload is never read while a request writes it (EXECUTE_WAIT), so
  // read-write collisions need no bypass logic.
  (* no_rw_check *) logic [31:0] payload_ram [256];
  logic        payload_write;
  logic [31:0] payload_write_data;

  always_ff @(posedge clock) begin
    if (payload_write) payload_ram[word_index_q[7:0]] <= payload_write_data;
    payload_data <= payload_ram[payload_address];
  end

  // ---------------------------------------------------------------------------
  // Word access
  // ---------------------------------------------------------------------------
  // Words outside the shell and core spaces take the local path with the
  // mapped flag clear, so every word ends in EXECUTE_LOCAL or EXECUTE_BRIDGE.
  // The execute state is reset, so neither state is held after a reset.
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_data;
  logic        local_write_q;

  always_comb begin
    access_done    = 1'b0;
    access_status  = CONFIG_OK;
    access_data    = '0;
    local_start    = 1'b0;
    bridge_request = 1'b0;
    if (execute_state_q == EXECUTE_ACCESS) begin
      if (core_space_q && !link_word_q) bridge_request = 1'b1;
      else                              local_start    = 1'b1;
    end else if (execute_state_q == EXECUTE_LOCAL) begin
      access_done   = 1'b1;
      access_status = local_busy_q ? CONFIG_BUSY : local_mapped_q ? CONFIG_OK : CONFIG_BAD_ADDRESS;
      access_data   = local_read_q;
    end else if (execute_state_q == EXECUTE_BRIDGE && bridge_done) begin
      access_done   = 1'b1;
      access_status = bridge_status;
      access_data   = bridge_read_data;
    end
  end

  // The word answers reach the request status one cycle late, which is
  // still ahead of the end stage.
  logic       answer_q;
  logic [1:0] answer_status_q;

  always_ff @(posedge clock) begin
    answer_q        <= access_done;
    answer_status_q <= access_status;
    if (issue) begin
      execute_status_q <= STATUS_OK;
    end else if (answer_q) begin
      // a bad address ends the request, other refusals are kept
      if (answer_status_q == CONFIG_BAD_ADDRESS)
        execute_status_q <= STATUS_BAD_ADDRESS;
      else if (answer_status_q == CONFIG_IGNORED && execute_status_q == STATUS_OK)
        execute_status_q <= STATUS_IGNORED;
      else if (answer_status_q == CONFIG_BUSY && execute_status_q == STATUS_OK)
        execute_status_q <= STATUS_RESOURCE_BUSY;
    end
  end

  assign bridge_write       = execute_write;
  assign bridge_address     = {word_address_q[23:20], word_address_q[15:0]};
  assign bridge_data        = write_word_q;
  assign payload_write      = access_done && execute_read;
  assign payload_write_data = access_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      execute_valid_q       <= 1'b0;
      execute_state_q       <= EXECUTE_DONE;
      execute_holds_frame_q <= 1'b0;
      end_valid_q           <= 1'b0;
    end else begin
      end_valid_q <= 1'b0;

      if (execute_state_q != EXECUTE_FETCH) begin
        fetch_issued_q   <= '0;
        fetch_received_q <= '0;
      end

      // issue, only into an empty stage
      if (!execute_valid_q) begin
        if (issue) begin
          execute_valid_q       <= 1'b1;
          execute_q             <= parse_request;
          execute_q.class_code  <= issue_class;
          execute_state_q       <= EXECUTE_WAIT;
          execute_frame_q       <= frame_start_q;
          execute_holds_frame_q <= issue_class == CLASS_EXECUTE && write_op;
        end
      end else begin
        case (execute_state_q)
          // a reply still being sent reads the payload, so wait for it
          // The word address and index are loaded here rather than at issue,
          // which keeps issue off their enables. A read settles for a cycle.
          EXECUTE_WAIT: if (!reply_pending_q) begin
            fetch_pointer_q <= execute_frame_q[POINTER_BITS-1:0] + POINTER_BITS'(64);
            word_index_q    <= '0;
            word_address_q  <= execute_q.address[23:0];
            if (execute_q.class_code != CLASS_EXECUTE || execute_q.operation == OP_OPEN
                || execute_q.operation == OP_CLOSE)
              execute_state_q <= EXECUTE_DONE;
            else if (execute_write)
              execute_state_q <= EXECUTE_FETCH;
            else
              execute_state_q <= EXECUTE_SETTLE;
          end

          EXECUTE_FETCH: begin
            if (execute_want) begin
              fetch_issued_q  <= fetch_issued_q + 3'd1;
              fetch_pointer_q <= fetch_pointer_q + 1'b1;
            end
            if (execute_byte_valid) begin
              write_word_q     <= {write_word_q[23:0], ring_byte_q};
              fetch_received_q <= fetch_received_q + 3'd1;
              if (fetch_received_q == 3'd3) execute_state_q <= EXECUTE_ACCESS;
            end
          end

          EXECUTE_ACCESS, EXECUTE_LOCAL, EXECUTE_BRIDGE: begin
            if (bridge_request) execute_state_q <= EXECUTE_BRIDGE;
            if (local_start)  execute_state_q <= EXECUTE_LOCAL;
            if (access_done) begin
              word_index_q     <= word_index_q + 9'd1;
              if (execute_increments) word_address_q <= word_address_q + 24'd1;
              if (access_status == CONFIG_BAD_ADDRESS || last_word_q)
                execute_state_q <= EXECUTE_DONE;
              else
                execute_state_q <= execute_write ? EXECUTE_FETCH : EXECUTE_SETTLE;
            end
          end

          EXECUTE_SETTLE: execute_state_q <= EXECUTE_ACCESS;

          default: begin
            execute_valid_q       <= 1'b0;
            execute_holds_frame_q <= 1'b0;
            end_valid_q           <= 1'b1;
          end
        endcase
      end
    end
  end

  // ===========================================================================
  // End stage
  // ===========================================================================
  logic [31:0] lease_left_q;
  logic        lease_expired_q;
  logic [31:0] quiet_left_q;
  logic        quiet_q;
  logic        pipeline_empty;
  logic [7:0]  state_now;

  assign pipeline_empty = parse_state_q != PARSE_READY && !execute_valid_q && !end_valid_q;
  assign quiet          = quiet_q;
  assign state_now      = {5'd0, flash_ok, reset_seen_q, owned_q};

  function automatic logic [143:0] header_of(input logic [15:0] magic, input logic [7:0] version,
                                             input logic [2:0] operation, input logic [31:0] session,
                                             input logic [31:0] sequence_number,
                                             input logic [31:0] address, input logic [15:0] count);
    return {magic, version, 5'd0, operation, session, sequence_number, address, count};
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      owned_q         <= 1'b0;
      next_session_q  <= 32'd1;
      cache_valid_q   <= 1'b0;
      reset_seen_q    <= 1'b1;
      reply_valid     <= 1'b0;
      reply_pending_q <= 1'b0;
      lease_left_q    <= LEASE_CYCLES;
      lease_expired_q <= 1'b0;
      quiet_left_q    <= QUIET_CYCLES - 32'd1;
      quiet_q         <= 1'b1;
    end else begin
      // quiet time and lease
      if (quiet_q) begin
        quiet_left_q <= quiet_left_q - 32'd1;
        quiet_q      <= quiet_left_q != 32'd0;
      end

      if (reply_sent) begin
        reply_valid     <= 1'b0;
        reply_pending_q <= 1'b0;
      end

      if (owned_q && !lease_expired_q) begin
        lease_left_q    <= lease_left_q - 32'd1;
        lease_expired_q <= lease_left_q == 32'd1;
      end
      if (owned_q && lease_expired_q && pipeline_empty) owned_q <= 1'b0;

      if (end_valid_q) begin
        reply_mac          <= end_q.mac;
        reply_ip           <= end_q.ip;
        reply_port         <= end_q.port;
        reply_header       <= header_of(end_q.magic, end_q.version, end_q.operation, end_q.session,
                                        end_q.sequence_number, end_q.address, end_q.count);
        reply_state        <= state_now;
        reply_words        <= '0;
        reply_from_payload <= 1'b1;
        reply_valid        <= end_q.class_code != CLASS_STALE;
        reply_pending_q    <= end_q.class_code != CLASS_STALE;

        case (end_q.class_code)
          CLASS_EXECUTE: begin
            logic [31:0] session_number;
            logic        owned_after;
            logic [8:0]  words;
            session_number = end_q.operation == OP_OPEN ? next_session_q : end_q.session;
            owned_after    = end_q.operation != OP_CLOSE;
            words          = (execute_status_q == STATUS_OK
                              && (end_q.operation == OP_READ || end_q.operation == OP_READ_PORT))
                           ? end_q.count[8:0] : 9'd0;

            owned_q         <= owned_after;
            last_sequence_q <= end_q.sequence_number;
            lease_left_q    <= LEASE_CYCLES;
            lease_expired_q <= 1'b0;
            if (end_q.operation == OP_OPEN) begin
              owner_ip_q      <= end_q.ip;
              owner_port_q    <= end_q.port;
              owner_session_q <= next_session_q;
              next_session_q  <= next_session_q + 32'd1;
              reset_seen_q    <= 1'b0;
            end

            cache_valid_q     <= 1'b1;
            cache_ip_q        <= end_q.ip;
            cache_port_q      <= end_q.port;
            cache_operation_q <= end_q.operation;
            cache_session_q   <= session_number;
            cache_sequence_q  <= end_q.sequence_number;
            cache_address_q   <= end_q.address;
            cache_count_q     <= end_q.count;
            cache_status_q    <= execute_status_q;
            cache_state_q     <= {5'd0, flash_ok, reset_seen_q && end_q.operation != OP_OPEN, owned_after};
            cache_words_q     <= words;

            reply_header <= header_of(end_q.magic, end_q.version, end_q.operation, session_number,
                                      end_q.sequence_number, end_q.address, end_q.count);
            reply_status <= execute_status_q;
            reply_state  <= {5'd0, flash_ok, reset_seen_q && end_q.operation != OP_OPEN, owned_after};
            reply_words  <= words;
          end

          CLASS_DUPLICATE: begin
            // the key match makes operation and sequence equal to the cached ones
            reply_header <= header_of(end_q.magic, end_q.version, end_q.operation, cache_session_q,
                                      end_q.sequence_number, cache_address_q, cache_count_q);
            reply_status <= cache_status_q;
            reply_state  <= cache_state_q;
            reply_words  <= cache_words_q;
          end

          CLASS_BUSY:      reply_status <= STATUS_BUSY;
          CLASS_NOT_OWNER: reply_status <= STATUS_NOT_OWNER;

          CLASS_QUERY: begin
            reply_status       <= STATUS_OK;
            reply_words        <= 9'd2;
            reply_from_payload <= 1'b0;
          end

          default: reply_status <= STATUS_BAD_REQUEST;
        endcase
      end
    end
  end

  // ===========================================================================
  // Shell registers
  // ===========================================================================
  logic [31:0] identity;
  logic        readout_enable_q;
  logic [31:0] rx_dropped_q, stale_q, bad_requests_q, datagrams_q;
  logic [31:0] session_register;
  logic [31:0] write_value;

  assign identity         = {CONTROL_MAGIC, 8'd1, 6'd0, image_type};
  assign session_register = owned_q ? owner_session_q : 32'd0;
  assign reply_query      = {identity, session_register};
  assign readout_enable   = readout_enable_q;
  assign write_value      = write_word_q;

  // Every mapped word has its own select flop, decoded from the address a
  // cycle ahead, and the read data is an OR of the selected words.
  localparam int LOCAL_WORDS = 20;
  localparam logic [5:0] LOCAL_ADDRESS [LOCAL_WORDS] = '{
    6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h08, 6'h09, 6'h0A, 6'h0C, 6'h10, 6'h11,
    6'h12, 6'h13, 6'h18, 6'h19, 6'h1A, 6'h1B, 6'h20, 6'h21, 6'h22
  };

  logic [LOCAL_WORDS-1:0] local_select_q;
  logic [31:0]            local_value [LOCAL_WORDS];

  always_ff @(posedge clock) begin
    for (int i = 0; i < LOCAL_WORDS; i++)
      local_select_q[i] <= word_address_q[5:0] == LOCAL_ADDRESS[i];
  end

  assign local_value = '{
    identity,
    {26'd0, pll_lock, owned_q, reset_seen_q, flash_ok},
    {31'd0, readout_enable_q},
    32'd0,
    session_register,
    {16'd0, board_mac[47:32]},
    board_mac[31:0],
    board_ip,
    {mdio_busy, 15'd0, mdio_read_data},
    {16'd0, readout_mac[47:32]},
    readout_mac[31:0],
    readout_ip,
    {16'd0, readout_port},
    rx_dropped_q,
    stale_q,
    bad_requests_q,
    datagrams_q,
    reference_control,
    reference_status,
    reference_events
  };

  always_comb begin
    local_read_data = link_word_q ? link_flags_q : 32'd0;
    for (int i = 0; i < LOCAL_WORDS; i++)
      if (local_select_q[i]) local_read_data |= local_value[i];
  end

  assign local_mapped = |local_select_q;

  // The bridge sees its start one cycle into EXECUTE_BRIDGE, to keep the
  // address decode away from its answer logic.
  always_ff @(posedge clock) bridge_start <= bridge_request && !reset;

  // Shell register accesses take a second cycle (EXECUTE_LOCAL) through these.
  // Every mapped word lies below 0x40, so the writes decode six address bits.
  always_ff @(posedge clock) begin
    local_read_q   <= local_read_data;
    local_mapped_q <= (local_mapped && word_low_q && local_space_q) || link_word_q;
    local_link_q   <= link_word_q;
    local_busy_q   <= link_word_q && core_held;
    local_word_q   <= word_address_q[5:0];
  end

  // LINK_LOSS_FLAGS
  always_ff @(posedge clock) begin
    if (reset) begin
      link_flags_q <= '0;
    end else begin
      link_flags_q <= (link_flags_q & ~(local_write_q && local_link_q ? write_value : 32'd0))
                    | (core_held ? 32'd0 : {4'd0, link_status[15:4], 12'd0, link_status[3:0]});
    end
  end

  function automatic logic [31:0] counter_next(input logic [31:0] value, input logic [1:0] increment,
                                               input logic clear);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(increment);
    if (clear)  return '0;
    if (sum[32]) return '1;
    return sum[31:0];
  endfunction

  logic       clear_word;
  logic [3:0] clear_counter_q;
  logic decide_drop_q;
  // shell register write strobe, a cycle after EXECUTE_LOCAL
  always_ff @(posedge clock) begin
    local_write_q <= execute_state_q == EXECUTE_LOCAL && execute_write && local_mapped_q && !local_busy_q
                  && !reset;
  end

  assign clear_word = local_write_q && write_value == 32'd0;

  // counter clears land one cycle after the write
  always_ff @(posedge clock) begin
    clear_counter_q[0] <= clear_word && local_word_q == 6'h18;
    clear_counter_q[1] <= clear_word && local_word_q == 6'h19;
    clear_counter_q[2] <= clear_word && local_word_q == 6'h1A;
    clear_counter_q[3] <= clear_word && local_word_q == 6'h1B;
  end

  // counter events
  logic stale_event_q, bad_request_event_q;

  always_ff @(posedge clock) begin
    decide_drop_q       <= parse_state_q == PARSE_DECIDE && count_drop && !reset;
    stale_event_q       <= end_valid_q && end_q.class_code == CLASS_STALE;
    bad_request_event_q <= end_valid_q && end_q.class_code == CLASS_BAD_REQUEST;
  end

  always_ff @(posedge clock) begin
    mdio_start      <= 1'b0;
    reference_write <= 1'b0;
    reset_request   <= '0;
    if (reset) begin
      readout_enable_q     <= 1'b0;
      readout_mac          <= '0;
      readout_ip           <= '0;
      readout_port         <= '0;
      rx_dropped_q         <= '0;
      stale_q              <= '0;
      bad_requests_q       <= '0;
      datagrams_q          <= '0;
      host_reset_pending_q <= 1'b0;
    end else begin
      rx_dropped_q   <= counter_next(rx_dropped_q,
                                     {1'b0, frame_dropped} + {1'b0, decide_drop_q},
                                     clear_counter_q[0]);
      stale_q        <= counter_next(stale_q, {1'b0, stale_event_q}, clear_counter_q[1]);
      bad_requests_q <= counter_next(bad_requests_q, {1'b0, bad_request_event_q}, clear_counter_q[2]);
      datagrams_q    <= counter_next(datagrams_q, {1'b0, datagram_sent},
                                     clear_counter_q[3]);

      if (local_write_q) begin
        case (local_word_q)
          6'h02: readout_enable_q <= write_value[0];
          6'h03: begin
            reset_request[3]   <= write_value[0];
            reset_request[2]   <= write_value[1];
            reset_request[7:4] <= write_value[5:2];
            reset_request[8]   <= write_value[6];
            reset_request[1]   <= write_value[8];
            if (write_value[7]) host_reset_pending_q <= 1'b1;
          end
          6'h0C: begin
            mdio_start   <= 1'b1;
            mdio_command <= write_value;
          end
          6'h10: readout_mac[47:32] <= write_value[15:0];
          6'h11: readout_mac[31:0]  <= write_value;
          6'h12: readout_ip         <= write_value;
          6'h13: readout_port       <= write_value[15:0];
          6'h20, 6'h22: begin
            reference_write      <= 1'b1;
            reference_word       <= local_word_q[1:0];
            reference_write_data <= write_value;
          end
          default: ;
        endcase
      end

      // the request that asks for a host reset is answered first
      if (host_reset_pending_q && reply_sent) begin
        host_reset_pending_q <= 1'b0;
        reset_request[1:0]   <= 2'b11;
      end
    end
  end

endmodule
