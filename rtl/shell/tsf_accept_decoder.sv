// =============================================================================
// tsf_accept_decoder.sv : accept-stream decoder and local tick
// =============================================================================

module tsf_accept_decoder
  import tsf_pkg::*;
#(
  // tx cycles from the mark's rising edge to the start of its local tick
  parameter int TICK_START_DELAY = 6
) (
  input  logic        clock,
  input  logic        reset,
  input  logic [1:0]  ref_samples,    // bit 1 is the earlier sample

  // link reload, shown by the local tick two cycles after the strobe
  input  logic        link_reload,
  input  logic [4:0]  link_reload_phase,
  input  logic [15:0] link_reload_number,

  output logic [4:0]  tick_phase,
  output logic        tick_jump,
  output logic [4:0]  tick_jump_phase,
  output logic [15:0] tick_number,
  output logic [15:0] next_tick_number,
  output logic        tick_confirmed,
  output logic        phase_locked,

  output logic        accept,
  output logic [15:0] accept_tick,
  output logic [23:0] accept_event,
  output logic        command_valid,
  output logic [7:0]  command,
  output logic [7:0]  argument,

  output logic        decode_error,
  output logic        word_good,
  output logic        word_error
);

  localparam int PERIOD        = 10;
  localparam int MARK_PHASE    = LINK_CYCLES_PER_TICK - TICK_START_DELAY;
  localparam int MISSING_AFTER = PERIOD + 2;

  typedef enum logic [1:0] {
    SYMBOL_ZERO = 2'd0,
    SYMBOL_ONE  = 2'd1,
    SYMBOL_TICK = 2'd2,
    SYMBOL_WORD = 2'd3
  } symbol_t;

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    return {crc[6:0], 1'b0} ^ (feedback ? FRAME_CRC_POLY : 8'd0);
  endfunction

  // decoder tick, realigned to the marks
  logic [4:0]  phase_q;
  logic [15:0] mark_tick_q;

  // ---------------------------------------------------------------------------
  // Pulse widths
  // ---------------------------------------------------------------------------
  logic [1:0] samples_q;
  logic       level_q;
  logic [3:0] high_count_q;
  logic [4:0] since_rise_q;
  logic       late_q;
  logic       placed_q;
  logic [3:0] grid_q;
  logic       grid_lost_q;
  logic        edge_seen_q;
  logic [4:0]  rise_phase_q;
  logic [15:0] rise_tick_q;
  logic [4:0]  rise_age_q;

  logic       level_d;
  logic [3:0] high_count_d;
  logic [4:0] since_rise_d;
  logic       rise_d;
  logic       rise_second_d;
  logic       early_rise_d;
  logic       pulse_end_d;
  logic [3:0] pulse_width_d;

  always_comb begin
    level_d       = level_q;
    high_count_d  = high_count_q;
    since_rise_d  = since_rise_q;
    rise_d        = 1'b0;
    rise_second_d = 1'b0;
    pulse_end_d   = 1'b0;
    pulse_width_d = '0;

    for (int i = 1; i >= 0; i--) begin
      if (samples_q[i] && !level_d) begin
        rise_d        = 1'b1;
        rise_second_d = i == 0;
        since_rise_d  = '0;
        high_count_d  = 4'd1;
      end else begin
        if (since_rise_d != '1) since_rise_d = since_rise_d + 5'd1;
        if (samples_q[i] && high_count_d != '1) high_count_d = high_count_d + 4'd1;
        if (!samples_q[i] && level_d) begin
          pulse_end_d   = 1'b1;
          pulse_width_d = high_count_d;
        end
      end
      level_d = samples_q[i];
    end
  end

  // A rising edge less than PERIOD - 2 samples after the last one is a
  // glitch. Taken from the registers directly, which keeps the count's
  // carry chain off the grid path.
  assign early_rise_d = edge_seen_q && ((samples_q[1] && !level_q && since_rise_q < 5'(PERIOD - 2))
                                     || (!samples_q[1] && samples_q[0] && since_rise_q < 5'(PERIOD - 3)));

  logic stuck_high_d;
  logic missing_edge_d;

  assign stuck_high_d   = level_d && high_count_q < 4'(PERIOD) && high_count_d >= 4'(PERIOD);
  assign missing_edge_d = since_rise_q < 5'(MISSING_AFTER) && since_rise_d >= 5'(MISSING_AFTER);

  // Edge grid
  // A rising edge on a sample boundary can be seen a sample late, which reads
  // its high phase a sample short. grid_q is the offset of the word's earlier
  // sample from the grid, the earlier of the two samples that the rising
  // edges are seen on, modulo one reference period. An edge at offset 1 counts
  // from the sample before. The grid moves only on an edge that cannot lie on
  // its boundary: a rising edge one sample before it (offset 9) becomes the
  // grid, a rising edge two samples after it (offset 2) the sample after the
  // grid, which is what a drift or a step of the phase gives. A width that no
  // symbol can have on the present grid moves it by one sample (see Symbols).
  // An edge at any other offset sets the grid to itself only after a lost line
  // or a second edge off the grid, so a glitch leaves the grid in place. An
  // edge that sits on a boundary never moves the grid, however long it is seen
  // on one side.
  logic [3:0] rise_offset_d;
  logic       grid_late_d;
  logic       grid_before_d;
  logic       grid_after_d;
  logic       grid_off_d;
  logic       grid_earlier_d;
  logic       grid_later_d;
  logic [3:0] grid_d;

  assign rise_offset_d = !rise_second_d ? grid_q : grid_q == 4'(PERIOD - 1) ? 4'd0 : grid_q + 4'd1;
  assign grid_before_d = rise_offset_d == 4'(PERIOD - 1) && !early_rise_d && !grid_lost_q;
  assign grid_after_d  = rise_offset_d == 4'd2 && !early_rise_d && !grid_lost_q;
  assign grid_late_d   = rise_offset_d == 4'd1 || grid_after_d;
  assign grid_off_d    = rise_offset_d != 4'd0 && rise_offset_d != 4'd1 && !grid_before_d && !grid_after_d;

  always_comb begin
    grid_d = grid_q >= 4'(PERIOD - 2) ? grid_q - 4'(PERIOD - 2) : grid_q + 4'd2;
    if (!rise_d && grid_earlier_d)
      grid_d = grid_q >= 4'(PERIOD - 3) ? grid_q - 4'(PERIOD - 3) : grid_q + 4'd3;
    if (!rise_d && grid_later_d)
      grid_d = grid_q == 4'(PERIOD - 1) ? 4'd0 : grid_q + 4'd1;
    if (rise_d && (grid_before_d || (grid_off_d && grid_lost_q)))
      grid_d = rise_second_d ? 4'd1 : 4'd2;
    if (rise_d && grid_after_d)
      grid_d = rise_second_d ? 4'd2 : 4'd3;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      samples_q    <= '0;
      level_q      <= 1'b0;
      high_count_q <= '0;
      since_rise_q <= '1;
      late_q       <= 1'b0;
      placed_q     <= 1'b0;
      grid_q       <= '0;
      grid_lost_q  <= 1'b1;
      edge_seen_q  <= 1'b0;
      rise_phase_q <= '0;
      rise_tick_q  <= '0;
      rise_age_q   <= '1;
    end else begin
      samples_q    <= ref_samples;
      level_q      <= level_d;
      high_count_q <= high_count_d;
      since_rise_q <= since_rise_d;
      grid_q       <= grid_d;
      if (rise_d) begin
        late_q      <= grid_late_d;
        placed_q    <= !early_rise_d && !(grid_off_d && !grid_lost_q);
        grid_lost_q <= grid_off_d && !grid_lost_q;
      end
      if (missing_edge_d) grid_lost_q <= 1'b1;
      if (rise_d)              edge_seen_q <= 1'b1;
      else if (missing_edge_d) edge_seen_q <= 1'b0;
      if (rise_d) begin
        rise_phase_q <= phase_q;
        rise_tick_q  <= mark_tick_q;
      end
      if (rise_d)                rise_age_q <= 5'd1;
      else if (rise_age_q != '1) rise_age_q <= rise_age_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbols
  // ---------------------------------------------------------------------------
  logic    symbol_valid_q;
  symbol_t symbol_q;
  logic    symbol_open_q;
  logic    symbol_late_q;
  logic    line_error_q;
  logic    line_lost_q;

  // framing state, from the symbols before this one
  logic        framed_q;
  logic [1:0]  slot_q;
  logic        word_active_q;
  logic [4:0]  word_tick_q;

  // A width that no symbol can have on the present grid shows that the grid
  // is one sample off, early when the rising edge was taken as late and late
  // otherwise. Such a width is read one sample shorter or longer, and the
  // grid moves by that sample for the next rising edge. A width of 3 is a
  // zero on a grid one sample early and a one on a grid one sample late. It
  // is read on the present grid here, and an accept bit of 3 samples is
  // settled in the Accept bits section.
  logic [3:0] width_d;
  logic       mark_due;
  logic       tick_due;
  logic       word_due;
  logic       width_high_d;
  logic       width_low_d;
  logic [3:0] mended_width_d;

  // A high phase of one sample can end before late_q has taken its own rise,
  // and reads as a zero either way.
  assign width_d  = pulse_width_d + 4'(late_q);
  assign mark_due = framed_q && slot_q == 2'd0;
  assign tick_due = mark_due && word_active_q && word_tick_q != 5'd31;
  assign word_due = mark_due && word_active_q && word_tick_q == 5'd31;

  // The width tests match the registered count against each width less
  // late_q, which keeps the count's adders off the grid path.
  function automatic logic pulse_is(input logic [3:0] count, input logic level, input logic [1:0] samples,
                                    input int width);
    return (level && !samples[1] && count == 4'(width))
        || (level && samples[1] && !samples[0] && count == 4'(width - 1))
        || (!level && samples[1] && !samples[0] && width == 1);
  endfunction

  assign width_high_d = late_q && (pulse_is(high_count_q, level_q, samples_q, PERIOD - 1)
                                || (framed_q && !mark_due && pulse_is(high_count_q, level_q, samples_q, 5))
                                || (tick_due && pulse_is(high_count_q, level_q, samples_q, 7)));
  assign width_low_d  = !late_q && (pulse_is(high_count_q, level_q, samples_q, 1)
                                 || (mark_due && pulse_is(high_count_q, level_q, samples_q, 5))
                                 || (word_due && pulse_is(high_count_q, level_q, samples_q, 7)));
  assign grid_later_d   = placed_q && width_high_d;
  assign grid_earlier_d = placed_q && width_low_d;

  assign mended_width_d = width_high_d ? width_d - 4'd1 : width_low_d ? width_d + 4'd1 : width_d;

  always_ff @(posedge clock) begin
    if (reset) begin
      symbol_valid_q <= 1'b0;
      symbol_q       <= SYMBOL_ZERO;
      symbol_open_q  <= 1'b0;
      symbol_late_q  <= 1'b0;
      line_error_q   <= 1'b0;
      line_lost_q    <= 1'b0;
    end else begin
      symbol_valid_q <= pulse_end_d && pulse_width_d < 4'(PERIOD);
      symbol_open_q  <= pulse_width_d == 4'd3;
      symbol_late_q  <= late_q;
      line_error_q   <= early_rise_d || stuck_high_d || missing_edge_d;
      line_lost_q    <= missing_edge_d;
      if (mended_width_d >= 4'd8)      symbol_q <= SYMBOL_WORD;
      else if (mended_width_d >= 4'd6) symbol_q <= SYMBOL_TICK;
      else if (mended_width_d >= 4'd4) symbol_q <= SYMBOL_ONE;
      else                             symbol_q <= SYMBOL_ZERO;
    end
  end

  // ---------------------------------------------------------------------------
  // Tick framing and broadcast word
  // ---------------------------------------------------------------------------
  logic [63:0] word_q;
  logic [7:0]  word_crc_q;
  logic [5:0]  word_accepts_q;
  logic        word_counted_q;
  logic        word_done_q;
  logic [23:0] event_count_q;
  logic        event_known_q;

  // ---------------------------------------------------------------------------
  // Edge evidence
  // ---------------------------------------------------------------------------
  // Every edge whose nominal place is known shows on which sample of its
  // boundary it was seen, on the grid (early) or one sample after it (late).
  // The ages count reference cycles since the last early and the last late
  // edge on the present grid. A drift at the rate of the phase sweep takes
  // more than SUPPORT_CYCLES reference cycles to carry an edge from one
  // boundary to the next, so an edge of either kind within that age rules
  // out a grid one sample off to the other side. A drift that crosses a
  // sample within QUIET_CYCLES brings edges over the next boundary within
  // HOLD_CYCLES, so a bit that no edge settles in its hold is read on the
  // present grid when an edge of the other kind came within QUIET_CYCLES.
  // The inputs are registered copies, which keeps this logic off the grid
  // path.
  localparam int SUPPORT_CYCLES = 192;
  localparam int QUIET_CYCLES   = 1000;
  localparam int HOLD_CYCLES    = 64;
  localparam int QUEUE          = 8;

  logic       rise_seen_q;
  logic       rise_second_q;
  logic       rise_glitch_q;
  logic       rise_lost_q;
  logic [3:0] rise_grid_q;
  logic [3:0] symbol_width_q;
  logic       symbol_placed_q;
  logic       symbol_framed_q;
  logic       symbol_mark_due_q;
  logic       symbol_tick_due_q;
  logic       symbol_word_due_q;

  always_ff @(posedge clock) begin
    rise_seen_q       <= rise_d;
    rise_second_q     <= rise_second_d;
    rise_glitch_q     <= early_rise_d;
    rise_lost_q       <= grid_lost_q;
    rise_grid_q       <= grid_q;
    symbol_width_q    <= width_d;
    symbol_placed_q   <= placed_q;
    symbol_framed_q   <= framed_q;
    symbol_mark_due_q <= mark_due;
    symbol_tick_due_q <= tick_due;
    symbol_word_due_q <= word_due;
  end

  // rising edges
  logic [3:0] rise_place;
  logic       rise_regular;
  logic       regrid;
  logic       rise_early;
  logic       rise_late;
  logic       rise_before;
  logic       rise_after;

  assign rise_place   = !rise_second_q ? rise_grid_q : rise_grid_q == 4'(PERIOD - 1) ? 4'd0 : rise_grid_q + 4'd1;
  assign rise_regular = rise_seen_q && !rise_glitch_q;
  assign regrid       = rise_seen_q && rise_lost_q && rise_place > 4'd1;
  assign rise_early   = rise_regular && rise_place == 4'd0;
  assign rise_late    = rise_regular && rise_place == 4'd1;
  assign rise_before  = rise_regular && !rise_lost_q && rise_place == 4'(PERIOD - 1);
  assign rise_after   = rise_regular && !rise_lost_q && rise_place == 4'd2;

  // falling edges, the same test as the grid moves of the Symbols section
  logic       fall_later;
  logic       fall_earlier;
  logic       fall_known;
  logic [3:0] fall_nominal;
  logic [3:0] fall_place;
  logic       fall_early;
  logic       fall_late;

  assign fall_later   = symbol_valid_q && !rise_seen_q && symbol_placed_q && symbol_late_q
                     && (symbol_width_q == 4'(PERIOD)
                      || (symbol_framed_q && !symbol_mark_due_q && symbol_width_q == 4'd6)
                      || (symbol_tick_due_q && symbol_width_q == 4'd8));
  assign fall_earlier = symbol_valid_q && !rise_seen_q && symbol_placed_q && !symbol_late_q
                     && (symbol_width_q == 4'd1
                      || (symbol_mark_due_q && symbol_width_q == 4'd5)
                      || (symbol_word_due_q && symbol_width_q == 4'd7));
  assign fall_known   = (symbol_framed_q && !symbol_mark_due_q && !symbol_open_q)
                     || symbol_tick_due_q || symbol_word_due_q;
  assign fall_nominal = symbol_word_due_q ? 4'd8 : symbol_tick_due_q ? 4'd6 : symbol_q == SYMBOL_ONE ? 4'd4 : 4'd2;
  assign fall_place   = symbol_width_q - fall_nominal;
  assign fall_early   = symbol_valid_q && symbol_placed_q && fall_known && fall_place == 4'd0;
  assign fall_late    = symbol_valid_q && symbol_placed_q && fall_known && fall_place == 4'd1;

  // registered once more, which keeps the queue below off these paths
  logic moved_later;
  logic moved_earlier;
  logic seen_early;
  logic seen_late;
  logic regridded;

  always_ff @(posedge clock) begin
    moved_later   <= rise_after || fall_later;
    moved_earlier <= rise_before || fall_earlier;
    seen_early    <= rise_early || fall_early;
    seen_late     <= rise_late || fall_late;
    regridded     <= regrid;
  end

  // ages, translated when the grid moves
  logic [9:0] early_age_q;
  logic [9:0] late_age_q;
  logic       early_recent_q;
  logic       late_recent_q;
  logic       early_near_q;
  logic       late_near_q;

  always_ff @(posedge clock) begin
    logic [9:0] early_age;
    logic [9:0] late_age;

    early_age = early_age_q + 10'(rise_seen_q && early_age_q != 10'(QUIET_CYCLES));
    late_age  = late_age_q + 10'(rise_seen_q && late_age_q != 10'(QUIET_CYCLES));
    if (reset || line_lost_q) begin
      early_age = 10'(QUIET_CYCLES);
      late_age  = 10'(QUIET_CYCLES);
    end else if (regridded) begin
      early_age = '0;
      late_age  = 10'(QUIET_CYCLES);
    end else if (moved_later) begin
      early_age = late_age;
      late_age  = '0;
    end else if (moved_earlier) begin
      late_age  = early_age;
      early_age = '0;
    end else begin
      if (seen_early) early_age = '0;
      if (seen_late)  late_age  = '0;
    end

    early_age_q    <= early_age;
    late_age_q     <= late_age;
    early_recent_q <= early_age < 10'(SUPPORT_CYCLES);
    late_recent_q  <= late_age < 10'(SUPPORT_CYCLES);
    early_near_q   <= early_age != 10'(QUIET_CYCLES);
    late_near_q    <= late_age != 10'(QUIET_CYCLES);
  end

  // ---------------------------------------------------------------------------
  // Accept bits
  // ---------------------------------------------------------------------------
  // The accept bit is taken at the next rising edge. A bit of three samples
  // is a zero on a grid one sample early and a one on a grid one sample late.
  // It is read on the present grid when an edge within the support age rules
  // out the other grid. Otherwise it is held, with the accepts behind it,
  // until an edge rules out one of the two grids. The hold age runs from the
  // first bit held. After HOLD_CYCLES reference cycles the held bits are read
  // on the present grid if each came within the quiet age of an edge of the
  // other kind, and the queue is dropped as a decode error otherwise.
  // Accepts leave in order, at most one per tick, in the cycle after an
  // accept bit is placed.
  typedef enum logic [1:0] {
    HELD_ZERO  = 2'd0,
    HELD_ONE   = 2'd1,
    HELD_LATE  = 2'd2,     // read as a one unless the grid moves later
    HELD_EARLY = 2'd3      // read as a zero unless the grid moves earlier
  } held_t;

  function automatic held_t settle(input held_t state, input logic late_one, input logic late_zero,
                                   input logic early_one, input logic early_zero);
    if (state == HELD_LATE && late_zero)  return HELD_ZERO;
    if (state == HELD_LATE && late_one)   return HELD_ONE;
    if (state == HELD_EARLY && early_one) return HELD_ONE;
    if (state == HELD_EARLY && early_zero) return HELD_ZERO;
    return state;
  endfunction

  function automatic logic open_state(input held_t state);
    return state == HELD_LATE || state == HELD_EARLY;
  endfunction

  function automatic held_t present_grid(input held_t state);
    if (state == HELD_LATE)  return HELD_ONE;
    if (state == HELD_EARLY) return HELD_ZERO;
    return state;
  endfunction

  logic late_one;
  logic late_zero;
  logic early_one;
  logic early_zero;

  assign late_zero  = moved_later;
  assign late_one   = moved_earlier || seen_early || early_recent_q;
  assign early_one  = moved_earlier;
  assign early_zero = moved_later || seen_late || late_recent_q;

  logic        accept_wait_q;
  logic        accept_one_q;
  logic        accept_open_q;
  logic        accept_late_q;
  logic [15:0] accept_wait_tick_q;
  logic        accept_taken;
  logic        accept_point;

  // The bit is placed in the queue one cycle after the rising edge that
  // takes it, when that edge's evidence has been registered.
  assign accept_taken = accept_wait_q && (rise_seen_q || line_error_q);

  always_ff @(posedge clock) begin
    if (reset) accept_point <= 1'b0;
    else       accept_point <= accept_taken;
  end

  // ring of held accept bits, ticks in distributed RAM
  localparam int QUEUE_BITS = $clog2(QUEUE);

  held_t                 held_q [QUEUE];
  held_t                 head_state_q;     // copy of the head entry
  logic [QUEUE - 1:0]    held_valid_q;
  logic [QUEUE - 1:0]    held_before_q;    // sent before the running word
  logic [QUEUE - 1:0]    held_near_q;      // other kind of edge within the quiet age
  logic [15:0]           held_tick_ram [QUEUE];
  logic [QUEUE_BITS - 1:0] head_q;
  logic [QUEUE_BITS - 1:0] tail_q;
  logic [QUEUE_BITS:0]   held_count_q;
  logic [6:0]            hold_age_q;
  logic                  unsettled_q;
  logic                  overflow_one_q;
  logic                  overflow_open_q;

  logic                  emit_slot_q;
  logic                  error_drop_q;
  logic                  word_start;
  held_t                 arrival;
  logic                  arrival_near;
  held_t                 held_next [QUEUE];
  logic [QUEUE_BITS - 1:0] head_next;
  logic [15:0]           head_tick;
  logic                  any_open;
  logic                  all_near;
  logic                  any_before;
  logic                  expired;
  logic                  read_held;
  logic                  pop;
  logic                  emit;
  logic                  push;
  logic                  overflow;
  logic                  stored;
  logic [QUEUE_BITS:0]   kept;
  logic                  unsettled;
  logic                  current_open;
  logic [QUEUE_BITS:0]   current_ones;

  assign head_tick = held_tick_ram[head_q];

  // Every accept bit passes the queue. Decisions come from the registered
  // queue, so an accept leaves one cycle after it is placed, in the emit slot.
  always_comb begin
    arrival      = accept_open_q ? (accept_late_q ? HELD_LATE : HELD_EARLY) : accept_one_q ? HELD_ONE : HELD_ZERO;
    arrival_near = accept_late_q ? early_near_q : late_near_q;

    any_open   = 1'b0;
    all_near   = 1'b1;
    any_before = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      any_open   = any_open || (held_valid_q[i] && open_state(held_q[i]));
      all_near   = all_near && !(held_valid_q[i] && open_state(held_q[i]) && !held_near_q[i]);
      any_before = any_before || (held_valid_q[i] && held_before_q[i]);
    end

    pop      = held_count_q != '0 && (head_state_q == HELD_ZERO || (head_state_q == HELD_ONE && emit_slot_q));
    emit     = held_count_q != '0 && head_state_q == HELD_ONE && emit_slot_q && !unsettled_q && !error_drop_q;
    kept     = held_count_q - (QUEUE_BITS + 1)'(pop);
    push     = accept_point && arrival != HELD_ZERO;
    overflow = push && held_count_q == (QUEUE_BITS + 1)'(QUEUE) && !pop;
    stored   = push && !overflow;

    expired   = any_open && hold_age_q == 7'(HOLD_CYCLES);
    read_held = expired && all_near && !regridded && !overflow;
    unsettled = overflow || (any_open && regridded) || (expired && !all_near);

    for (int i = 0; i < QUEUE; i++) begin
      held_next[i] = read_held ? present_grid(held_q[i]) : settle(held_q[i], late_one, late_zero, early_one, early_zero);
      if (stored && tail_q == QUEUE_BITS'(i)) held_next[i] = settle(arrival, late_one, late_zero, early_one, early_zero);
    end
    head_next = head_q + QUEUE_BITS'(pop);

    // accepts of the running word in the queue when it is dropped
    current_open = overflow_open_q;
    current_ones = (QUEUE_BITS + 1)'(overflow_one_q);
    for (int i = 0; i < QUEUE; i++) begin
      current_open = current_open || (held_valid_q[i] && !held_before_q[i] && open_state(held_q[i]));
      current_ones = current_ones + (QUEUE_BITS + 1)'(held_valid_q[i] && !held_before_q[i] && held_q[i] == HELD_ONE);
    end
  end

  logic is_mark;
  logic sequence_error;

  assign is_mark = symbol_q == SYMBOL_TICK || symbol_q == SYMBOL_WORD;

  always_comb begin
    sequence_error = 1'b0;
    if (symbol_valid_q && framed_q) begin
      if (is_mark && slot_q != 2'd0)  sequence_error = 1'b1;
      if (!is_mark && slot_q == 2'd0) sequence_error = 1'b1;
      if (word_active_q && symbol_q == SYMBOL_WORD && word_tick_q != 5'd31) sequence_error = 1'b1;
      if (word_active_q && symbol_q == SYMBOL_TICK && word_tick_q == 5'd31) sequence_error = 1'b1;
    end
  end

  logic any_error;
  assign any_error = sequence_error || line_error_q;

  // The CRC runs over the first 56 bits as they arrive, ticks 0 to 27 of the word
  logic good_word;
  assign good_word = word_done_q && word_crc_q == word_q[7:0] && word_q[52:48] == 5'd0;

  // accept queue
  assign word_start = symbol_valid_q && symbol_q == SYMBOL_WORD;

  always_ff @(posedge clock) begin
    if (reset) begin
      emit_slot_q     <= 1'b0;
      error_drop_q    <= 1'b0;
      unsettled_q     <= 1'b0;
      overflow_one_q  <= 1'b0;
      overflow_open_q <= 1'b0;
    end else begin
      emit_slot_q     <= accept_point;
      error_drop_q    <= any_error;
      unsettled_q     <= unsettled && !unsettled_q && !error_drop_q;
      overflow_one_q  <= overflow && arrival == HELD_ONE;
      overflow_open_q <= overflow && open_state(arrival);
    end
  end

  always_ff @(posedge clock) begin
    if (stored) held_tick_ram[tail_q] <= accept_wait_tick_q;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      held_before_q <= '0;
      held_near_q   <= '0;
    end else begin
      if (word_start) held_before_q <= '1;
      if (stored) begin
        held_before_q[tail_q] <= 1'b0;
        held_near_q[tail_q]   <= arrival_near;
      end
    end
  end

  // A decode error drops the queue one cycle later, off the error path.
  always_ff @(posedge clock) begin
    if (reset || unsettled_q || error_drop_q) begin
      held_valid_q <= '0;
      head_q       <= '0;
      tail_q       <= '0;
      held_count_q <= '0;
      hold_age_q   <= '0;
      head_state_q <= HELD_ZERO;
      for (int i = 0; i < QUEUE; i++) held_q[i] <= HELD_ZERO;
    end else begin
      for (int i = 0; i < QUEUE; i++) held_q[i] <= held_next[i];
      head_state_q <= held_next[head_next];
      head_q       <= head_next;
      if (pop) held_valid_q[head_q] <= 1'b0;
      if (stored) begin
        held_valid_q[tail_q] <= 1'b1;
        tail_q               <= tail_q + 1'b1;
      end
      if (!overflow) held_count_q <= kept + (QUEUE_BITS + 1)'(push);

      if (read_held || (!any_open && !(push && open_state(arrival)))) hold_age_q <= '0;
      else if (rise_seen_q && hold_age_q != 7'(HOLD_CYCLES)) hold_age_q <= hold_age_q + 7'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      framed_q       <= 1'b0;
      slot_q         <= '0;
      word_active_q  <= 1'b0;
      word_tick_q    <= '0;
      word_q         <= '0;
      word_crc_q     <= FRAME_CRC_INIT;
      word_accepts_q <= '0;
      word_counted_q <= 1'b0;
      word_done_q    <= 1'b0;
      event_count_q  <= '0;
      event_known_q  <= 1'b0;
      accept_wait_q  <= 1'b0;
      accept_one_q   <= 1'b0;
      accept_open_q  <= 1'b0;
      accept_late_q  <= 1'b0;
      accept_wait_tick_q <= '0;
      accept         <= 1'b0;
      accept_tick    <= '0;
      accept_event   <= '0;
    end else begin
      word_done_q <= 1'b0;
      accept      <= 1'b0;

      if (symbol_valid_q && is_mark) begin
        framed_q <= 1'b1;
        slot_q   <= 2'd1;
        if (symbol_q == SYMBOL_WORD) begin
          word_active_q  <= 1'b1;
          word_tick_q    <= '0;
          word_crc_q     <= FRAME_CRC_INIT;
          word_accepts_q <= '0;
          word_counted_q <= 1'b1;
        end else if (word_active_q) begin
          if (word_tick_q == 5'd31) word_active_q <= 1'b0;
          word_tick_q <= word_tick_q + 5'd1;
        end
      end else if (symbol_valid_q && framed_q) begin
        if (slot_q == 2'd0) begin
          framed_q      <= 1'b0;
          word_active_q <= 1'b0;
        end else begin
          slot_q <= slot_q + 2'd1;
          if (slot_q == 2'd1) begin
            accept_wait_q      <= 1'b1;
            accept_one_q       <= symbol_q == SYMBOL_ONE;
            accept_open_q      <= symbol_open_q;
            accept_late_q      <= symbol_late_q;
            accept_wait_tick_q <= mark_tick_q;
          end else begin
            word_q <= {word_q[62:0], symbol_q == SYMBOL_ONE};
            if (word_tick_q < 5'd28) word_crc_q <= crc_step(word_crc_q, symbol_q == SYMBOL_ONE);
            if (slot_q == 2'd3 && word_active_q && word_tick_q == 5'd31) word_done_q <= 1'b1;
          end
        end
      end

      if (accept_taken) accept_wait_q <= 1'b0;
      if (emit) begin
        accept         <= event_known_q;
        accept_tick    <= head_tick;
        accept_event   <= event_count_q;
        event_count_q  <= event_count_q + 24'd1;
        if (!held_before_q[head_q]) word_accepts_q <= word_accepts_q + 6'd1;
      end

      // A word running at a decode error is ended, misplaced marks included,
      // so that only a word started after the error can load the tick. A
      // sequence error never comes with the last bit, a line error can.
      if (line_error_q) begin
        framed_q    <= 1'b0;
        word_done_q <= 1'b0;
      end
      if (any_error) word_active_q <= 1'b0;

      // Accepts are dropped from a decode error to the next good word,
      // because accept bits may have been lost in between and the count is
      // only restored from the word. An unsettled bit of the running word
      // leaves it without a count, so then only a word started after the
      // drop restores it. Accepts of the word's ticks still in the queue
      // follow the restored count.
      if (unsettled_q) begin
        word_accepts_q <= word_accepts_q + 6'(current_ones);
        if (current_open) word_counted_q <= 1'b0;
      end
      if (any_error || unsettled_q) event_known_q <= 1'b0;
      if (good_word && word_counted_q && !any_before && !unsettled_q) begin
        event_count_q <= word_q[47:24] + 24'(word_accepts_q);
        event_known_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder tick
  // ---------------------------------------------------------------------------
  // A mark within one tx cycle of its expected phase leaves the count alone,
  // so that a reference edge sitting on a sample boundary cannot move the tick.
  logic        locked_q;
  logic        reload_q;
  logic [15:0] reload_value_q;
  logic        confirmed_q;

  logic        realign;
  logic [4:0]  phase_advanced;
  logic [4:0]  phase_d;
  logic [15:0] mark_next;

  // The mark offset is registered from rise_phase_q together with the symbol,
  // so it belongs to the same pulse. Computing it after the symbol register
  // put the subtraction in the tick path.
  localparam int RESET_OFFSET = MARK_PHASE == 0 ? 0 : LINK_CYCLES_PER_TICK - MARK_PHASE;

  function automatic logic in_place(input int offset);
    return offset <= 1 || offset == LINK_CYCLES_PER_TICK - 1;
  endfunction

  logic [4:0]  mark_step_q;
  logic        mark_in_place_q;
  logic [15:0] mark_number_q;
  logic        mark_landing_early_q;
  logic [4:0]  rise_offset;

  assign rise_offset = rise_phase_q >= 5'(MARK_PHASE)
                     ? rise_phase_q - 5'(MARK_PHASE)
                     : rise_phase_q + 5'(LINK_CYCLES_PER_TICK - MARK_PHASE);

  // Whether the realigned phase lands in the first half of a tick follows
  // from the age of the mark's edge alone, which keeps the realign
  // subtraction out of the number path.
  localparam int EARLY_AGE = LINK_CYCLES_PER_TICK - MARK_PHASE - 1;

  // A mark opens the tick after the one its edge fell in, unless the edge
  // came so late that the count had already passed the boundary. These
  // registers follow the rise registers one cycle behind, so they still hold
  // the mark when the next rising edge comes in the cycle of its pulse end.
  // The landing is taken from the mark's age one cycle on for that reason.
  always_ff @(posedge clock) begin
    if (reset) begin
      mark_step_q          <= 5'((LINK_CYCLES_PER_TICK + 1 - RESET_OFFSET) % LINK_CYCLES_PER_TICK);
      mark_in_place_q      <= in_place(RESET_OFFSET);
      mark_number_q        <= '0;
      mark_landing_early_q <= 1'b0;
    end else begin
      mark_step_q          <= rise_offset <= 5'd1 ? 5'd1 - rise_offset : 5'(LINK_CYCLES_PER_TICK + 1) - rise_offset;
      mark_in_place_q      <= in_place(int'(rise_offset));
      mark_number_q        <= rise_tick_q + 16'(rise_phase_q >= 5'(MARK_PHASE - LINK_CYCLES_PER_TICK / 2));
      mark_landing_early_q <= rise_age_q >= 5'(EARLY_AGE - 1) && rise_age_q < 5'(EARLY_AGE - 1 + LINK_CYCLES_PER_TICK / 2);
    end
  end

  // The realigned phase is the next phase less the mark offset. The step,
  // one less the offset modulo a tick, is registered with the symbol, so the
  // tick path holds one addition and its wrapped twin side by side.
  logic [5:0] phase_sum;
  logic [4:0] phase_wrapped;

  assign phase_sum     = {1'b0, phase_q} + {1'b0, mark_step_q};
  assign phase_wrapped = phase_q + mark_step_q - 5'(LINK_CYCLES_PER_TICK);

  always_comb begin
    realign = symbol_valid_q && is_mark && !(locked_q && mark_in_place_q);

    phase_advanced = phase_q == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : phase_q + 5'd1;
    if (realign)
      phase_d = phase_sum >= 6'(LINK_CYCLES_PER_TICK) ? phase_wrapped : phase_sum[4:0];
    else
      phase_d = phase_advanced;
  end

  assign mark_next = reload_q ? reload_value_q : mark_tick_q + 16'd1;

  // Target of a follow, the decoder phase one cycle after the next. A follow
  // comes two cycles after a realign, and a mark is at least six samples
  // long, so no realign falls between and the target is two plain steps on.
  logic [4:0] phase_advanced_twice;

  assign phase_advanced_twice = phase_advanced == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : phase_advanced + 5'd1;

  // A realign can jump over phase 0 or pass it twice, so the number is set
  // from the mark, not counted. Landing just before the mark's tick starts
  // leaves the reload to that start. Without a realign the next phase is 0
  // exactly when the phase is 19, so the number enables test phase_q
  // directly and stay clear of the realign arithmetic as well.

  // A link reload sets the decoder tick together with the local tick, which
  // takes its numbers from here.
  logic        link_jump_q;
  logic [4:0]  target_q;
  logic [15:0] jump_number_q;
  logic [4:0]  target_after;

  assign target_after = target_q == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : target_q + 5'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase_q        <= '0;
      mark_tick_q    <= '0;
      locked_q       <= 1'b0;
      reload_q       <= 1'b0;
      reload_value_q <= '0;
      confirmed_q    <= 1'b0;
    end else begin
      phase_q <= link_jump_q ? target_q : phase_d;

      if (realign) locked_q <= 1'b1;

      if (link_jump_q) begin
        mark_tick_q <= jump_number_q;
        reload_q    <= 1'b0;
      end else if (realign && !mark_landing_early_q) begin
        mark_tick_q <= mark_number_q - 16'd1;
      end else if (realign) begin
        mark_tick_q <= reload_q ? reload_value_q : mark_number_q;
        reload_q    <= 1'b0;
      end else if (phase_q == 5'(LINK_CYCLES_PER_TICK - 1)) begin
        mark_tick_q <= mark_next;
        reload_q    <= 1'b0;
      end

      if (good_word) begin
        reload_q       <= 1'b1;
        reload_value_q <= word_q[63:48] + 16'd32;
        confirmed_q    <= 1'b1;
      end

      if (any_error || (realign && locked_q) || link_jump_q) confirmed_q <= 1'b0;
    end
  end

  assign phase_locked = locked_q;

  // ---------------------------------------------------------------------------
  // Local tick
  // ---------------------------------------------------------------------------
  // The output lanes and the core run on this count. It takes the decoder
  // phase at the first lock and whenever the two drift more than one
  // reference period apart, and otherwise never jumps, because a jump cuts a
  // frame on the output lanes and gives the core a short tick. Each local
  // tick takes the number of the decoder tick whose start lies nearest.
  localparam int TOLERANCE   = PERIOD / 2;    // one reference period in tx cycles
  localparam int LATCH_FIRST = LINK_CYCLES_PER_TICK / 2;
  localparam int LATCH_LAST  = 16;

  logic [4:0]  local_phase_q;
  logic [15:0] local_next_q;
  logic        next_confirmed_q;
  logic        realigned_q;
  logic        first_lock_q;
  logic        jump_q;

  logic [4:0]  local_offset;
  logic        follow;
  logic [4:0]  local_phase_d;
  logic        latch;
  logic        decoder_started;

  // A follow is decided one cycle after the realign and taken in the next,
  // when the decoder advances normally. Deciding it a cycle ahead lets the
  // jump leave from flops, so the output links can keep their own copy of
  // the phase in step.
  assign local_offset = phase_q >= local_phase_q
                      ? phase_q - local_phase_q
                      : phase_q + 5'(LINK_CYCLES_PER_TICK) - local_phase_q;
  assign follow       = realigned_q && (first_lock_q || (local_offset > 5'(TOLERANCE)
                                        && local_offset < 5'(LINK_CYCLES_PER_TICK - TOLERANCE)));

  always_comb begin
    if (jump_q)
      local_phase_d = target_q;
    else
      local_phase_d = local_phase_q == 5'(LINK_CYCLES_PER_TICK - 1) ? 5'd0 : local_phase_q + 5'd1;
  end

  // Latched by phase 16 for the reads in phase 17. The nearest decoder start
  // is the current one only when it lies more than half a tick before the
  // coming local start.
  assign latch           = local_phase_q >= 5'(LATCH_FIRST) && local_phase_q <= 5'(LATCH_LAST);
  assign decoder_started = phase_q + 5'(LINK_CYCLES_PER_TICK / 2) < local_phase_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      local_phase_q    <= '0;
      tick_number      <= '0;
      local_next_q     <= 16'd1;
      next_confirmed_q <= 1'b0;
      realigned_q      <= 1'b0;
      first_lock_q     <= 1'b0;
      jump_q           <= 1'b0;
      link_jump_q      <= 1'b0;
      target_q         <= '0;
      jump_number_q    <= '0;
    end else begin
      realigned_q   <= realign;
      first_lock_q  <= realign && !locked_q;
      jump_q        <= follow || link_reload;
      link_jump_q   <= link_reload;
      jump_number_q <= link_reload_number;
      if (link_reload)
        target_q <= link_reload_phase;
      else if (link_jump_q)
        target_q <= target_after;
      else
        target_q <= phase_advanced_twice;

      local_phase_q <= local_phase_d;

      if (jump_q)
        tick_number <= link_jump_q ? jump_number_q
                     : phase_q == 5'(LINK_CYCLES_PER_TICK - 1) ? mark_next : mark_tick_q;
      else if (local_phase_q == 5'(LINK_CYCLES_PER_TICK - 1))
        tick_number <= local_next_q;

      if (latch) begin
        local_next_q     <= decoder_started ? mark_tick_q : mark_next;
        next_confirmed_q <= confirmed_q;
      end
      if (link_jump_q) local_next_q <= jump_number_q + 16'd1;
    end
  end

  // The record of the next tick is loaded in phase 17. A word confirmed on
  // the last latch edge shows in phase 17 although its reload missed the
  // number, so the confirmation must also hold at the latch.
  assign tick_phase       = local_phase_q;
  assign tick_jump        = jump_q;
  assign tick_jump_phase  = target_q;
  assign next_tick_number = local_next_q;
  assign tick_confirmed   = confirmed_q && next_confirmed_q;

  // ---------------------------------------------------------------------------
  // Command channel and status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      command_valid <= 1'b0;
      command       <= '0;
      argument      <= '0;
      decode_error  <= 1'b0;
      word_good     <= 1'b0;
      word_error    <= 1'b0;
    end else begin
      command_valid <= good_word && word_q[23:16] != 8'd0;
      if (good_word) begin
        command  <= word_q[23:16];
        argument <= word_q[15:8];
      end
      decode_error <= any_error || unsettled_q;
      word_good    <= good_word;
      word_error   <= word_done_q && !good_word;
    end
  end

endmodule
