// =============================================================================
// tsf_output_links.sv : linker and momentum frame builders
// =============================================================================

module tsf_output_links
  import tsf_pkg::*;
#(
  // tx phase at which the core's held outputs are sampled
  parameter int CAPTURE_PHASE = 12,
  parameter int READ_PHASE    = 17
) (
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             tick_jump,
  input  logic [4:0]                       tick_jump_phase,
  input  logic [7:0]                       tick_number,
  input  logic [7:0]                       next_tick_number,
  input  logic                             core_held,
  input  logic                             restart_flag,
  input  logic                             image_axial,

  input  logic [1:0][SUPERCELLS-1:0]       linker_occupancy,
  input  logic                             linker_flag,
  input  logic [SUPERCELLS-1:0][7:0]       momentum_word,
  input  logic                             momentum_flag,

  output logic [3:0]                       linker_data,
  output logic [3:0][3:0]                  momentum_data
);

  localparam int LINKER_SLOTS   = 8;
  localparam int LINKER_BODY    = LINKER_FRAME_BITS - 6;
  localparam int MOMENTUM_BODY  = FRAME_BITS - 8;

  // ---------------------------------------------------------------------------
  // Tick phase
  // ---------------------------------------------------------------------------
  // Own copy of the decoder's local phase, stepped the same way and jumped
  // in the same cycle. The decoder phase reached the shift registers over a
  // long route, and the copy is placed beside its loads.
  logic [4:0] tick_phase;

  always_ff @(posedge clock) begin
    if (reset)          tick_phase <= '0;
    else if (tick_jump) tick_phase <= tick_jump_phase;
    else                tick_phase <= tick_phase == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : tick_phase + 5'd1;
  end

  // ---------------------------------------------------------------------------
  // CRC matrices
  // ---------------------------------------------------------------------------
  // The linker CRC is affine in the data, so each bit is derived from the
  // package function as a constant mask and an XOR tree. The bit-serial form
  // synthesizes to about four times the LUTs. The momentum CRC is computed a
  // nibble at a time as the frame is sent.
  typedef logic [5:0][LINKER_BODY-1:0]   linker_rows_t;

  function automatic linker_rows_t linker_crc_rows();
    linker_rows_t rows;
    for (int i = 0; i < LINKER_BODY; i++) begin
      logic [5:0] column;
      column = linker_crc(LINKER_BODY'(1) << i) ^ linker_crc('0);
      for (int b = 0; b < 6; b++) rows[b][i] = column[b];
    end
    return rows;
  endfunction

  localparam linker_rows_t LINKER_ROWS = linker_crc_rows();
  localparam logic [5:0]   LINKER_BASE = linker_crc('0);

  function automatic logic [5:0] linker_check(input logic [LINKER_BODY-1:0] body);
    logic [5:0] crc;
    for (int b = 0; b < 6; b++) crc[b] = LINKER_BASE[b] ^ ^(body & LINKER_ROWS[b]);
    return crc;
  endfunction

  // four bits of the lane-frame CRC, bit 3 first, as the package function
  function automatic logic [7:0] frame_crc_nibble(input logic [7:0] crc, input logic [3:0] nibble);
    logic [7:0] next;
    next = crc;
    for (int i = 3; i >= 0; i--) begin
      logic feedback;
      feedback = next[7] ^ nibble[i];
      next     = {next[6:0], 1'b0} ^ (feedback ? FRAME_CRC_POLY : 8'd0);
    end
    return next;
  endfunction

  localparam int MOMENTUM_SLOTS = 4;
  localparam int MOMENTUM_LANES = 4;

  typedef struct packed {
    logic [7:0]                 tag;
    logic                       held;
    logic                       flag;
    logic [1:0][SUPERCELLS-1:0] occupancy;
  } linker_entry_t;

  typedef struct packed {
    logic [7:0]                 tag;
    logic                       held;
    logic                       flag;
    logic [SUPERCELLS-1:0][7:0] words;
  } momentum_entry_t;

  // ---------------------------------------------------------------------------
  // Tick-indexed buffers
  // ---------------------------------------------------------------------------
  // Slot and tag come from the aligned tick N that the tx tick number implies,
  // so a reload of the tick number can only give a flagged empty frame, never
  // a frame sent a tick early or late. The read takes the number of the next
  // tick from the decoder, which already holds a pending reload.
  linker_entry_t   linker_memory   [LINKER_SLOTS];
  momentum_entry_t momentum_memory [MOMENTUM_SLOTS];
  logic [LINKER_SLOTS-1:0]   linker_filled_q;
  logic [MOMENTUM_SLOTS-1:0] momentum_filled_q;

  logic        capture;
  logic [7:0]  linker_write_tick;
  logic [7:0]  momentum_write_tick;

  assign capture             = tick_phase == 5'(CAPTURE_PHASE);
  assign linker_write_tick   = tick_number - 8'(LINKER_PRESENT);
  assign momentum_write_tick = tick_number - 8'(MOMENTUM_PRESENT);

  linker_entry_t   linker_write;
  momentum_entry_t momentum_write;

  always_comb begin
    linker_write.tag       = linker_write_tick;
    linker_write.held      = core_held;
    linker_write.flag      = linker_flag;
    linker_write.occupancy = linker_occupancy;

    momentum_write.tag   = momentum_write_tick;
    momentum_write.held  = core_held;
    momentum_write.flag  = momentum_flag;
    momentum_write.words = momentum_word;
  end

  always_ff @(posedge clock) begin
    if (capture) begin
      linker_memory[linker_write_tick[2:0]]     <= linker_write;
      momentum_memory[momentum_write_tick[1:0]] <= momentum_write;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      linker_filled_q   <= '0;
      momentum_filled_q <= '0;
    end else if (capture) begin
      linker_filled_q[linker_write_tick[2:0]]     <= 1'b1;
      momentum_filled_q[momentum_write_tick[1:0]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read for the next tick
  // ---------------------------------------------------------------------------
  logic        read;
  logic [7:0]  linker_read_tick;
  logic [7:0]  momentum_read_tick;

  assign read               = tick_phase == 5'(READ_PHASE);
  assign linker_read_tick   = next_tick_number - 8'(LINKER_LATENCY);
  assign momentum_read_tick = next_tick_number - 8'(MOMENTUM_LATENCY);

  linker_entry_t   linker_read_q;
  momentum_entry_t momentum_read_q;
  logic [7:0]      linker_expect_q;
  logic [7:0]      momentum_expect_q;
  logic            linker_present_q;
  logic            momentum_present_q;
  logic            restart_q;

  always_ff @(posedge clock) begin
    if (read) begin
      linker_read_q   <= linker_memory[linker_read_tick[2:0]];
      momentum_read_q <= momentum_memory[momentum_read_tick[1:0]];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      linker_expect_q    <= '0;
      momentum_expect_q  <= '0;
      linker_present_q   <= 1'b0;
      momentum_present_q <= 1'b0;
      restart_q          <= 1'b1;
    end else if (read) begin
      restart_q          <= restart_flag;
      linker_expect_q    <= linker_read_tick;
      momentum_expect_q  <= momentum_read_tick;
      linker_present_q   <= linker_filled_q[linker_read_tick[2:0]];
      momentum_present_q <= momentum_filled_q[momentum_read_tick[1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  // The frames are built one cycle after the read and registered at
  // FRAME_PHASE, so that the shift-register load at the last phase is a
  // two-way choice between a registered frame and the constant empty frame.
  // The linker CRC is affine in the body, so the CRC of the full body is
  // registered beside the match, and the empty frame's CRC is a constant.
  // A tick jump clears the match, so a load that follows a jump without a
  // frame stage in between sends the flagged empty frame.
  localparam int FRAME_PHASE = READ_PHASE + 1;

  initial
    if (FRAME_PHASE >= LINK_CYCLES_PER_TICK - 1)
      $fatal(1, "tsf_output_links: no frame stage between read phase %0d and the load", READ_PHASE);

  // After a jump onto the read or frame phase, the read registers hold the
  // read of the tick before, or one made with a next tick number that the
  // decoder had not latched (it latches up to READ_PHASE - 1), and their tag
  // still matches. A read is therefore used only when the phase before it
  // has passed since the last jump.
  logic read_armed_q;

  always_ff @(posedge clock) begin
    if (reset || tick_jump)                   read_armed_q <= 1'b0;
    else if (tick_phase == 5'(READ_PHASE - 1)) read_armed_q <= 1'b1;
  end

  logic                                          linker_match_q;
  logic                                          momentum_match_q;
  logic [1:0][LINKER_FRAME_BITS-1:0]             linker_full_q;
  logic [1:0][LINKER_FRAME_BITS-1:0]             linker_frame;
  logic [1:0][LINKER_FRAME_BITS-1:0]             linker_empty;
  logic [MOMENTUM_LANES-1:0][MOMENTUM_BODY-1:0]  momentum_full_q;
  logic [MOMENTUM_LANES-1:0][MOMENTUM_BODY-1:0]  momentum_empty;
  logic [MOMENTUM_LANES-1:0][MOMENTUM_BODY-1:0]  momentum_body;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [LINKER_BODY-1:0] body;
      body = {{SUPERCELLS{1'b0}}, 1'(half), 1'b1};
      linker_empty[half] = {body, linker_check(body)};
    end
    for (int lane = 0; lane < MOMENTUM_LANES; lane++)
      momentum_empty[lane] = {{HIT_BITS{1'b0}}, 1'b1, momentum_expect_q[6:0]};
  end

  always_ff @(posedge clock) begin
    if (reset || tick_jump) begin
      linker_match_q   <= 1'b0;
      momentum_match_q <= 1'b0;
    end else if (tick_phase == 5'(FRAME_PHASE)) begin
      linker_match_q   <= read_armed_q && linker_present_q && !linker_read_q.held
                       && linker_read_q.tag == linker_expect_q;
      momentum_match_q <= read_armed_q && momentum_present_q && !momentum_read_q.held
                       && momentum_read_q.tag == momentum_expect_q;
    end
  end

  always_ff @(posedge clock) begin
    if (tick_phase == 5'(FRAME_PHASE)) begin
      for (int half = 0; half < 2; half++) begin
        logic [LINKER_BODY-1:0] body;
        body = {linker_read_q.occupancy[half], 1'(half), linker_read_q.flag || restart_q};
        linker_full_q[half] <= {body, linker_check(body)};
      end
      for (int lane = 0; lane < MOMENTUM_LANES; lane++)
        momentum_full_q[lane] <= {image_axial ? momentum_read_q.words[8*lane +: 8] : {HIT_BITS{1'b0}},
                                  momentum_read_q.flag || restart_q, momentum_expect_q[6:0]};
    end
  end

  assign linker_frame  = linker_match_q   ? linker_full_q   : linker_empty;
  assign momentum_body = momentum_match_q ? momentum_full_q : momentum_empty;

  // ---------------------------------------------------------------------------
  // Serializers, four bits per tx cycle, first bit in bit 3
  // ---------------------------------------------------------------------------
  // Each momentum lane sends its 72-bit body from a shift register and then
  // the CRC, which is built from the nibbles as they leave.
  localparam int LAST_BODY_PHASE = MOMENTUM_BODY / 4 - 1;

  logic [2*LINKER_FRAME_BITS-1:0]                linker_shift_q;
  logic [MOMENTUM_LANES-1:0][MOMENTUM_BODY-5:0]  momentum_shift_q;
  logic [MOMENTUM_LANES-1:0][3:0]                momentum_out_q;
  logic [MOMENTUM_LANES-1:0][7:0]                momentum_crc_q;
  logic [MOMENTUM_LANES-1:0][7:0]                momentum_crc_d;
  logic [MOMENTUM_LANES-1:0][7:0]                momentum_crc_sent;

  always_comb begin
    for (int lane = 0; lane < MOMENTUM_LANES; lane++) begin
      momentum_crc_d[lane]    = frame_crc_nibble(momentum_crc_q[lane], momentum_out_q[lane]);
      momentum_crc_sent[lane] = image_axial ? momentum_crc_d[lane] : ~momentum_crc_d[lane];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      linker_shift_q   <= '0;
      momentum_shift_q <= '0;
      momentum_out_q   <= '0;
      momentum_crc_q   <= '0;
    end else begin
      if (tick_phase == 5'(LINK_CYCLES_PER_TICK - 1))
        linker_shift_q <= {linker_frame[0], linker_frame[1]};
      else
        linker_shift_q <= linker_shift_q << 4;

      for (int lane = 0; lane < MOMENTUM_LANES; lane++) begin
        if (tick_phase == 5'(LINK_CYCLES_PER_TICK - 1)) begin
          {momentum_out_q[lane], momentum_shift_q[lane]} <= momentum_body[lane];
          momentum_crc_q[lane] <= FRAME_CRC_INIT;
        end else if (tick_phase < 5'(LAST_BODY_PHASE)) begin
          {momentum_out_q[lane], momentum_shift_q[lane]} <= {momentum_shift_q[lane], 4'd0};
          momentum_crc_q[lane] <= momentum_crc_d[lane];
        end else if (tick_phase == 5'(LAST_BODY_PHASE)) begin
          momentum_out_q[lane] <= momentum_crc_sent[lane][7:4];
          momentum_crc_q[lane] <= momentum_crc_sent[lane];
        end else begin
          momentum_out_q[lane] <= momentum_crc_q[lane][3:0];
        end
      end
    end
  end

  assign linker_data   = linker_shift_q[2*LINKER_FRAME_BITS-1 -: 4];
  assign momentum_data = momentum_out_q;

endmodule
