// =============================================================================
// tsf_sram.sv : SRAM record and playback unit
// =============================================================================

module tsf_sram
  import tsf_pkg::*;
#(
  parameter bit AXIAL        = 1'b0,
  parameter int EXTRA_GROUPS = 0,
  parameter int READ_LATENCY = 4,
  localparam int WIRES       = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS)
) (
  // core domain
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          board_reset,
  input  logic                          tick_start,
  input  logic [3:0]                    tick_cycle,
  input  logic [15:0]                   local_tick,

  input  logic                          config_write,
  input  logic                          config_read,
  input  logic [CONFIG_ADDRESS_BITS-1:0] config_address,
  input  logic [31:0]                   config_data,

  output logic                          port_done,
  output logic                          port_refused,
  output logic [31:0]                   port_read_data,

  input  logic [WIRES-1:0]              record_hits,
  input  logic [1:0][SUPERCELLS-1:0]    record_linker,
  input  logic [SUPERCELLS-1:0][7:0]    record_momentum,

  output logic                          playback_on,
  output logic                          playback_valid,
  output logic [WIRES-1:0]              playback_hits,

  output logic [1:0]                    status_mode,
  output logic                          status_full,
  output logic                          status_aborted,
  output logic [19:0]                   status_words,
  output logic [19:0]                   status_ticks,
  output logic [15:0]                   status_overflows,
  output logic [15:0]                   status_underflows,

  // sram domain
  input  logic                          sram_clock,
  input  logic                          sram_reset,
  output logic [18:0]                   sram_address,
  output logic                          sram_write_n,
  output logic                          sram_advance_n,
  output logic                          sram_enable_n,
  output logic                          sram_output_enable_n,
  output logic                          sram_clock_enable_n,
  output logic [7:0]                    sram_byte_write_n,
  output logic [71:0]                   sram_write_data,
  output logic [7:0]                    sram_float,
  input  logic [71:0]                   sram_read_data
);

  // ---------------------------------------------------------------------------
  // Record layout
  // ---------------------------------------------------------------------------
  // Builds up to 576 hits keep whole words (8 input and 5 output words).
  // Wider builds pack every record across word boundaries.
  localparam int  WORD          = 72;
  localparam bit  PACKED        = WIRES > 8 * WORD;
  localparam int  OUTPUT_BITS   = 2 * SUPERCELLS + 8 * SUPERCELLS;
  localparam int  INPUT_FIELD   = PACKED ? WIRES : 8 * WORD;
  localparam int  OUTPUT_FIELD  = PACKED ? OUTPUT_BITS : 5 * WORD;
  localparam int  IO_BITS       = INPUT_FIELD + OUTPUT_FIELD;
  localparam int  SLICES_IO     = (IO_BITS + WORD - 1) / WORD;
  localparam int  SLICES_IN     = (INPUT_FIELD + WORD - 1) / WORD;
  localparam int  LAST_IO_BYTES = (IO_BITS - WORD * (SLICES_IO - 1)) / 8;
  localparam int  LAST_IN_BYTES = (INPUT_FIELD - WORD * (SLICES_IN - 1)) / 8;
  localparam int  MEMORY_WORDS  = 1 << 19;

  // per residual byte count b: words a record touches, and words it reads
  function automatic logic [8:0][3:0] words_after(input int bits);
    for (int b = 0; b < 9; b++) words_after[b] = 4'((8 * b + bits + WORD - 1) / WORD);
  endfunction

  function automatic logic [8:0][3:0] words_read(input int bits);
    for (int b = 0; b < 9; b++) words_read[b] = 4'((bits - 8 * b + WORD - 1) / WORD);
  endfunction

  localparam logic [8:0][3:0] RECORD_WORDS_IO = words_after(IO_BITS);
  localparam logic [8:0][3:0] RECORD_WORDS_IN = words_after(INPUT_FIELD);
  localparam logic [8:0][3:0] PLAY_READS_IO   = words_read(IO_BITS);
  localparam logic [8:0][3:0] PLAY_READS_IN   = words_read(INPUT_FIELD);

  // per residual byte count b: bytes left over after reading one record
  function automatic logic [8:0][3:0] residual_after(input int bits);
    logic [8:0][3:0] reads;
    reads = words_read(bits);
    for (int b = 0; b < 9; b++) residual_after[b] = 4'(b + 9 * int'(reads[b]) - bits / 8);
  endfunction

  localparam logic [8:0][3:0] PLAY_NEXT_IO    = residual_after(IO_BITS);
  localparam logic [8:0][3:0] PLAY_NEXT_IN    = residual_after(INPUT_FIELD);

  // per residual byte count b: bytes held back after writing one record
  function automatic logic [8:0][3:0] residual_kept(input int bits);
    for (int b = 0; b < 9; b++) residual_kept[b] = 4'((b + bits / 8) % 9);
  endfunction

  localparam logic [8:0][3:0] RECORD_NEXT_IO  = residual_kept(IO_BITS);
  localparam logic [8:0][3:0] RECORD_NEXT_IN  = residual_kept(INPUT_FIELD);

  typedef logic [8:0][7:0] word_t;

  function automatic word_t rotate_up(input word_t value, input logic [3:0] bytes);
    word_t result;
    for (int i = 0; i < 9; i++) result[i] = value[(i + 9 - int'(bytes)) % 9];
    return result;
  endfunction

  // the same with a one-hot byte count, as an AND-OR of the nine rotations
  function automatic word_t rotate_select(input word_t value, input logic [8:0] select);
    word_t result;
    result = '0;
    for (int b = 0; b < 9; b++)
      for (int i = 0; i < 9; i++) result[i] |= value[(i + 9 - b) % 9] & {8{select[b]}};
    return result;
  endfunction

  function automatic word_t merge_low(input word_t low, input word_t high, input logic [3:0] bytes);
    word_t result;
    for (int i = 0; i < 9; i++) result[i] = 4'(i) < bytes ? low[i] : high[i];
    return result;
  endfunction

  function automatic word_t shift_down(input word_t value, input logic [3:0] bytes);
    word_t result;
    for (int i = 0; i < 9; i++) result[i] = i + int'(bytes) < 9 ? value[i + int'(bytes)] : 8'h00;
    return result;
  endfunction

  localparam logic [1:0] MODE_OFF       = 2'd0;
  localparam logic [1:0] MODE_RECORD_IO = 2'd2;
  localparam logic [1:0] MODE_PLAYBACK  = 2'd3;

  localparam logic [1:0] COMMAND_IDLE     = 2'd0;
  localparam logic [1:0] COMMAND_RECORD   = 2'd1;
  localparam logic [1:0] COMMAND_PLAYBACK = 2'd2;
  localparam logic [1:0] COMMAND_FETCH    = 2'd3;

  // ===========================================================================
  // Clock-domain bridge reset
  // ===========================================================================

  // A reset of either domain, or a flush at the end of a run, clears the
  // FIFO pointers and the command state on both sides at once, so neither
  // side sees a half-reset FIFO.
  // The core reset takes a register of this unit first: it comes from the
  // shell across the device, and the hold must reach both domains' release
  // chains within its bound. The bridge then enters and leaves the reset one
  // cycle after the run logic, which clears its own state in the reset.
  logic reset_q, flush, bridge_hold, bridge_core, bridge_sram;

  always_ff @(posedge clk) reset_q <= reset;

  assign bridge_hold = reset_q || sram_reset || flush;

  // CDC: core and sram -> both : bridge_hold, asynchronous assert, four-stage synchronous release in each domain, no timing path
  tsf_sram_reset core_bridge (.clock (clk),        .hold (bridge_hold), .reset (bridge_core));
  tsf_sram_reset sram_bridge (.clock (sram_clock), .hold (bridge_hold), .reset (bridge_sram));

  // ===========================================================================
  // FIFOs
  // ===========================================================================
  logic        record_write, record_pop;
  logic [71:0] record_write_data, record_read_data;
  logic [9:0]  record_free;
  logic        record_empty;
  logic        record_two, record_one, record_popped;
  logic        port_push;
  logic [71:0] port_write_word;

  /* verilator lint_off PINCONNECTEMPTY */
  tsf_sram_fifo record_fifo (
    .write_clock    (clk),
    .write_reset    (bridge_core),
    .write_enable   (record_write || port_push),
    .write_data     (port_push ? port_write_word : record_write_data),
    .write_free     (record_free),
    .write_empty    (record_empty),
    .read_clock     (sram_clock),
    .read_reset     (bridge_sram),
    .read_enable    (record_pop),
    .read_data      (record_read_data),
    .read_available (),
    .read_two       (record_two),
    .read_one       (record_one)
  );

  logic        playback_push, playback_pop, port_pop;
  logic [71:0] playback_push_data, playback_read_data;
  logic [9:0]  playback_free, playback_available;

  tsf_sram_fifo playback_fifo (
    .write_clock    (sram_clock),
    .write_reset    (bridge_sram),
    .write_enable   (playback_push),
    .write_data     (playback_push_data),
    .write_free     (playback_free),
    .write_empty    (),
    .read_clock     (clk),
    .read_reset     (bridge_core),
    .read_enable    (playback_pop),
    .read_data      (playback_read_data),
    .read_available (playback_available),
    .read_two       (),
    .read_one       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Core side: registers
  // ===========================================================================
  logic [1:0]  control_mode;
  logic        control_layout_io;
  logic        control_loop;
  logic        control_pending;
  logic [18:0] control_start;
  logic [19:0] control_length;
  logic [19:0] control_play_end;
  logic        sram_space;
  logic        consume_pending;

  assign sram_space = config_write && config_address[CONFIG_ADDRESS_BITS-1 -: 4] == CONFIG_SPACE_SRAM;

  // The registers are configuration and survive a core reset. The run they
  // started does not, so a core reset drops the pending start.
  always_ff @(posedge clk) begin
    if (board_reset) begin
      control_mode      <= MODE_OFF;
      control_layout_io <= 1'b0;
      control_loop      <= 1'b0;
      control_start     <= '0;
      control_length    <= '0;
      control_play_end  <= '0;
    end else if (!reset && sram_space) begin
      case (config_address[15:0])
        16'h0000: begin
          control_mode      <= config_data[1:0];
          control_layout_io <= config_data[2];
          control_loop      <= config_data[3];
        end
        16'h0001: control_start    <= config_data[18:0];
        16'h0002: control_length   <= config_data[19:0];
        16'h0012: control_play_end <= config_data[19:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      control_pending <= 1'b0;
    else if (sram_space && config_address[15:0] == 16'h0000)
      control_pending <= 1'b1;
    else if (consume_pending)
      control_pending <= 1'b0;
  end

  // ===========================================================================
  // Core side: run control
  // ===========================================================================
  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_START,
    RUN_ACTIVE,
    RUN_DRAIN,
    RUN_STOP
  } run_state_t;

  run_state_t  state;
  logic [1:0]  run_mode;
  logic        run_record, run_io, run_loop;
  logic        priming;
  logic [19:0] capacity, room, words, ticks;
  logic [19:0] loop_length, file_ticks;
  logic        file_end, loop_wrap, run_end, pass_started, wrap_start;
  logic [3:0]  residual, start_residual, follow_residual, follow_words, stay_words;
  word_t       held;
  logic [1:0]  stop_count;

  logic        command_request, command_acknowledge_synced, command_acknowledge;
  logic [1:0]  command_op;
  logic [18:0] command_start;

  logic        tick_active, assembly_ready;
  logic        flush_word, play_read, play_go, play_counted;
  logic [1:0]  play_reads;
  logic [3:0]  last_bytes, tick_words, wrap_words;
  logic [4:0]  tick_need;
  logic        capacity_left, space_left, space_play, space_wrap, length_done;
  logic        length_write, length_done_held, length_done_written;
  logic        end_seen, full_seen, wrap_seen, space_seen;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_SEND,
    PORT_WAIT,
    PORT_LOAD,
    PORT_TAKE
  } port_state_t;

  port_state_t port_state;
  logic        port_command, port_fetch;
  logic [18:0] port_address;

  assign run_record = run_mode != MODE_PLAYBACK;
  assign last_bytes = run_io ? 4'(LAST_IO_BYTES) : 4'(LAST_IN_BYTES);

  // ---------------------------------------------------------------------------
  // Tick cycle decodes
  // ---------------------------------------------------------------------------
  // The tick schedule comes from the shell, across the device. Each decode of
  // the cycle that this unit uses is registered a cycle ahead, from the cycle
  // that follows (tsf_tick_ahead), once for each layout. A tick start always
  // shows cycle 0, so it selects the decodes of cycle 0; only tick_start and
  // the layout then meet the decodes in the cycle that uses them. Record slice
  // j is handled in cycle j + 1, playback slice j is unpacked in cycle j + 2.
  typedef struct packed {
    logic                 tick_end;      // last cycle of the tick
    logic                 read_slot;     // a playback word may be read
    logic                 read_last;     // the last word of the record is read
    logic                 record_slot;   // a record slice is handled
    logic                 record_first;
    logic                 record_last;
    logic                 play_slot;     // a playback slice is unpacked
    logic                 play_first;
    logic                 play_last;
    logic [SLICES_IN-1:0] play_at;       // playback slice j is unpacked
  } cycle_decode_t;

  function automatic cycle_decode_t decode_cycle(input logic [3:0] cycle, input logic io);
    logic [3:0] count, record_slice, play_slice;
    count        = io ? 4'(SLICES_IO) : 4'(SLICES_IN);
    record_slice = cycle - 4'd1;
    play_slice   = cycle - 4'd2;
    decode_cycle.tick_end     = cycle == 4'(CORE_CYCLES_PER_TICK - 1);
    decode_cycle.read_slot    = cycle < count;
    decode_cycle.read_last    = cycle == count - 4'd1;
    decode_cycle.record_slot  = cycle >= 4'd1 && record_slice < count;
    decode_cycle.record_first = record_slice == 4'd0;
    decode_cycle.record_last  = record_slice == count - 4'd1;
    decode_cycle.play_slot    = cycle >= 4'd2 && play_slice < count;
    decode_cycle.play_first   = play_slice == 4'd0;
    decode_cycle.play_last    = play_slice == count - 4'd1;
    for (int j = 0; j < SLICES_IN; j++) decode_cycle.play_at[j] = play_slice == 4'(j);
  endfunction

  logic [3:0]    next_cycle, cycle_ahead, cycle_shown;
  cycle_decode_t ahead_io, ahead_in, cycle_now;

  tsf_tick_ahead tick_ahead (
    .tick_start (tick_start),
    .tick_cycle (tick_cycle),
    .next_cycle (next_cycle)
  );

  always_ff @(posedge clk) begin
    ahead_io    <= decode_cycle(next_cycle, 1'b1);
    ahead_in    <= decode_cycle(next_cycle, 1'b0);
    cycle_ahead <= next_cycle;
  end

  assign cycle_now   = tick_start ? decode_cycle(4'd0, run_io) : run_io ? ahead_io : ahead_in;
  // the cycle itself, for the record slice select
  assign cycle_shown = tick_start ? 4'd0 : cycle_ahead;

`ifndef SYNTHESIS
  // The registered decodes must equal the decodes of the cycle shown. In the
  // first cycle of a core reset the shell is back at cycle 0 while the
  // decodes follow the old count; the unit is held in reset then.
  logic reset_before;
  initial reset_before = 1'b1;
  always @(posedge clk) begin
    if (!reset_before && (cycle_now != decode_cycle(tick_cycle, run_io) || cycle_shown != tick_cycle))
      $error("%m: tick cycle decodes registered ahead do not match cycle %0d", tick_cycle);
    reset_before <= reset;
  end
`endif

  // Playback reads the first word of a tick in the boundary cycle, so the
  // tick decision is registered one cycle ahead, from the words, room and
  // length that the boundary cycle will hold. Only the FIFO fill levels are
  // one cycle old, less the word that this cycle writes. A tick takes at
  // most 14 words, so only the low bits of the room need a compare.
  assign tick_need     = 5'(tick_words) + 5'(record_write || play_counted);
  assign capacity_left = room[19:4] != '0 || 5'(room[3:0]) >= tick_need;
  // The length of this cycle counts a length written in this cycle. Both
  // candidates are compared with the tick count ahead of the choice, so the
  // core reset and the strobe, which come from across the device, meet only
  // the last step of the decision.
  assign length_write        = !reset && sram_space && config_address[15:0] == 16'h0002;
  assign length_done_held    = control_length != '0 && ticks == control_length;
  assign length_done_written = config_data[19:0] != '0 && ticks == config_data[19:0];
  assign length_done         = !board_reset && (length_write ? length_done_written : length_done_held);

  // A loop pass ends after the file length or at the last record that fits.
  // The next tick then restarts at residual 0, which drops the padding of
  // the last word of the file. The residual is cleared at the end of tick
  // cycle 1, which is early enough because the first read of a tick does
  // not depend on it and unpacking starts in cycle 2.
  assign loop_wrap  = run_loop && pass_started && (file_end || !capacity_left);
  assign wrap_words = run_io ? PLAY_READS_IO[0] : PLAY_READS_IN[0];
  assign space_play = playback_available >= 10'(tick_words);
  assign space_wrap = playback_available >= 10'(wrap_words);
  assign space_left = run_record ? record_free >= 10'd16 + 10'(record_write) : loop_wrap ? space_wrap : space_play;

  always_ff @(posedge clk) begin
    end_seen   <= (!run_loop && length_done) || (!capacity_left && !loop_wrap);
    full_seen  <= !capacity_left && !length_done;
    wrap_seen  <= loop_wrap;
    space_seen <= space_left;
  end

  assign run_end = control_pending || end_seen;
  assign play_go = state == RUN_ACTIVE && !run_record && !priming && !run_end && space_seen && !bridge_core;

  always_ff @(posedge clk) file_end <= loop_length != '0 && file_ticks == loop_length;

  assign consume_pending = tick_start && state == RUN_IDLE && control_pending && !bridge_core
                           && port_state == PORT_IDLE;

  // CDC: sram -> core : command acknowledge toggle, two-stage synchronizer, level held until the next request
  tsf_sram_sync acknowledge_sync (
    .clock (clk),
    .in    (command_acknowledge),
    .out   (command_acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= RUN_IDLE;
      run_mode          <= MODE_OFF;
      run_io            <= 1'b0;
      run_loop          <= 1'b0;
      loop_length       <= '0;
      priming           <= 1'b0;
      capacity          <= '0;
      room              <= '0;
      words             <= '0;
      ticks             <= '0;
      file_ticks        <= '0;
      pass_started      <= 1'b0;
      wrap_start        <= 1'b0;
      tick_active       <= 1'b0;
      flush             <= 1'b0;
      flush_word        <= 1'b0;
      stop_count        <= '0;
      command_request   <= 1'b0;
      command_op        <= '0;
      command_start     <= '0;
      status_full       <= 1'b0;
      status_aborted    <= 1'b0;
      status_overflows  <= '0;
      status_underflows <= '0;
    end else begin
      flush_word <= 1'b0;
      wrap_start <= 1'b0;
      if (tick_start || cycle_now.tick_end)
        tick_active <= 1'b0;

      case (state)
        RUN_IDLE: begin
          if (consume_pending && control_mode != MODE_OFF) begin
            state             <= RUN_START;
            run_mode          <= control_mode;
            run_io            <= control_mode == MODE_RECORD_IO
                                 || (control_mode == MODE_PLAYBACK && control_layout_io);
            run_loop          <= control_mode == MODE_PLAYBACK && control_loop;
            loop_length       <= control_length != '0 ? control_length : control_play_end;
            capacity          <= 20'(MEMORY_WORDS) - 20'(control_start);
            room              <= 20'(MEMORY_WORDS) - 20'(control_start);
            words             <= '0;
            ticks             <= '0;
            file_ticks        <= '0;
            pass_started      <= 1'b0;
            status_full       <= 1'b0;
            status_aborted    <= 1'b0;
            status_overflows  <= '0;
            status_underflows <= '0;
            command_op        <= control_mode == MODE_PLAYBACK ? COMMAND_PLAYBACK : COMMAND_RECORD;
            command_start     <= control_start;
            command_request   <= !command_request;
          end else if (port_command) begin
            command_op        <= port_fetch ? COMMAND_FETCH : COMMAND_RECORD;
            command_start     <= port_address;
            command_request   <= !command_request;
          end
        end

        RUN_START: begin
          if (command_acknowledge_synced == command_request) begin
            state   <= RUN_ACTIVE;
            priming <= run_mode == MODE_PLAYBACK;
          end
        end

        RUN_ACTIVE: begin
          if (tick_start) begin
            if (run_end) begin
              status_full <= run_record && full_seen && !control_pending;
              if (run_record) begin
                state      <= RUN_DRAIN;
                flush_word <= residual != '0;
              end else begin
                state <= RUN_STOP;
              end
            end else if (priming) begin
              priming <= 1'b0;
            end else begin
              if (wrap_seen) begin
                room         <= capacity;
                words        <= '0;
                file_ticks   <= '0;
                pass_started <= 1'b0;
                wrap_start   <= 1'b1;
              end
              if (!space_seen) begin
                if (run_record) status_overflows  <= status_overflows  + {15'd0, ~&status_overflows};
                else            status_underflows <= status_underflows + {15'd0, ~&status_underflows};
              end else begin
                tick_active <= 1'b1;
                ticks       <= ticks + 20'd1;
                file_ticks  <= wrap_seen ? 20'd1 : file_ticks + 20'd1;
              end
            end
          end
        end

        RUN_DRAIN: begin
          if (record_empty && !record_write && !flush_word)
            state <= RUN_STOP;
        end

        RUN_STOP: begin
          if (stop_count != 2'd3) begin
            flush      <= 1'b1;
            stop_count <= stop_count + 2'd1;
          end else begin
            flush <= 1'b0;
            if (!bridge_core) begin
              state      <= RUN_IDLE;
              stop_count <= '0;
            end
          end
        end

        default: state <= RUN_IDLE;
      endcase

      if (record_write || play_counted) begin
        room  <= room - 20'd1;
        words <= words + 20'd1;
      end
      if (play_counted)
        pass_started <= 1'b1;

      // A reset of the other side ends the run. The request toggle restarts
      // from zero with the acknowledge, so no old command is replayed.
      if (bridge_core) begin
        command_request <= 1'b0;
        if (state == RUN_START || state == RUN_ACTIVE || state == RUN_DRAIN) begin
          state          <= RUN_IDLE;
          tick_active    <= 1'b0;
          status_aborted <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Core side: packing
  // ===========================================================================

  // Slice j of a tick is handled in tick cycle j + 1 when recording. When
  // playing, its word is read in cycle j and leaves the EBR output register
  // in cycle j + 2, where it is unpacked.
  localparam int VECTOR_WORDS = SLICES_IO;

  logic [VECTOR_WORDS*WORD-1:0] record_vector;
  logic                         record_step, play_step, play_had_read;
  logic                         record_last, read_last, play_last;
  word_t                        slice_word, record_rotated, record_merged, play_rotated, play_merged;
  logic [3:0]                   select_residual;
  logic [8:0]                   rotate_record, rotate_play, merge_held;
  logic [3:0]                   step_bytes;
  logic                         last_fits, record_emit;

  assign record_vector = (VECTOR_WORDS*WORD)'({OUTPUT_FIELD'({record_momentum, record_linker}),
                                              INPUT_FIELD'(record_hits)});

  assign record_last  = cycle_now.record_last;
  assign read_last    = cycle_now.read_last;
  assign play_last    = cycle_now.play_last;

  // slice 0 is read in the boundary cycle, before tick_active rises
  assign record_step  = tick_active && run_record && cycle_now.record_slot;
  assign play_read    = (tick_start && play_go)
                        || (tick_active && !run_record && cycle_now.read_slot && (!read_last || residual < last_bytes));
  assign play_step    = tick_active && !run_record && cycle_now.play_slot;
  assign playback_pop = play_read || port_pop;

  // The record vector holds still from cycle 0 to the tick edge, so slice j
  // is taken one cycle early, in cycle j, to keep the cycle decode off the
  // packing path.
  always_ff @(posedge clk) begin
    slice_word <= '0;
    for (int j = 0; j < VECTOR_WORDS; j++)
      if (cycle_shown == 4'(j)) slice_word <= record_vector[WORD * j +: WORD];
  end

  // byte selects of the rotation and the merge
  // The residual holds still from the first slice of a tick to its last, so
  // the selects are decoded a cycle ahead. A loop wrap clears the residual
  // at the end of cycle 1, just before the first playback slice. Unpacked
  // builds keep residual 0, and the selects say so to let synthesis drop the
  // rotation.
  assign select_residual = wrap_start ? '0 : residual;

  always_ff @(posedge clk)
    for (int b = 0; b < 9; b++) begin
      rotate_record[b] <= (PACKED || b == 0) && run_record && select_residual == 4'(b);
      rotate_play[b]   <= (PACKED || b == 0) && !run_record && select_residual == 4'(b);
      merge_held[b]    <= PACKED && 4'(b) < select_residual;
    end

  // The two sources are rotated apart to keep the record slice off the
  // path from the EBR output register.
  assign record_rotated = rotate_select(slice_word, rotate_record);
  assign play_rotated   = rotate_select(playback_read_data, rotate_play);

  for (genvar i = 0; i < 9; i++) begin : g_merge
    assign record_merged[i] = merge_held[i] ? held[i] : record_rotated[i];
    assign play_merged[i]   = merge_held[i] ? held[i] : play_rotated[i];
  end

  // Words are counted one cycle after the read, in step with the tick, so a
  // run cut inside a tick counts only the words of its cycles.
  always_ff @(posedge clk) play_reads <= {play_reads[0], play_read};

  assign play_counted  = play_reads[0] && tick_active;
  assign play_had_read = play_reads[1];

  // words of the next tick
  // Every tick moves the residual by a fixed step, so the residual of the
  // next tick follows from the one at the first slice of this tick. A tick
  // that does not run keeps its residual. The counts are registered in
  // steps and settle by cycle 6.
  always_ff @(posedge clk) begin
    if ((record_step && cycle_now.record_first) || (play_step && cycle_now.play_first))
      start_residual <= residual;
    follow_residual <= run_record ? (run_io ? RECORD_NEXT_IO[start_residual] : RECORD_NEXT_IN[start_residual])
                                  : (run_io ? PLAY_NEXT_IO[start_residual] : PLAY_NEXT_IN[start_residual]);
    follow_words    <= run_record ? (run_io ? RECORD_WORDS_IO[follow_residual] : RECORD_WORDS_IN[follow_residual])
                                  : (run_io ? PLAY_READS_IO[follow_residual] : PLAY_READS_IN[follow_residual]);
    stay_words      <= run_record ? (run_io ? RECORD_WORDS_IO[residual] : RECORD_WORDS_IN[residual])
                                  : (run_io ? PLAY_READS_IO[residual] : PLAY_READS_IN[residual]);
    tick_words      <= tick_active ? follow_words : stay_words;
  end

  // bytes the record still owes after this slice
  assign step_bytes = (record_step ? record_last : play_last) ? last_bytes : 4'd9;

  // Only the last slice of a record can leave a word open, and the residual
  // holds still until that slice, so its check is registered a cycle early.
  always_ff @(posedge clk) last_fits <= {1'b0, residual} + {1'b0, last_bytes} >= 5'd9;

  assign record_emit = !record_last || last_fits;

  always_ff @(posedge clk) begin
    record_write <= 1'b0;
    if (bridge_core || state == RUN_IDLE || state == RUN_START) begin
      residual <= '0;
    end else if (record_step) begin
      // record: emit a word once nine bytes are together
      if (record_emit) begin
        record_write      <= 1'b1;
        record_write_data <= record_merged;
        held              <= record_rotated;
        if (PACKED) residual <= residual + step_bytes - 4'd9;
      end else begin
        held <= record_merged;
        if (PACKED) residual <= residual + step_bytes;
      end
    end else if (flush_word) begin
      record_write      <= 1'b1;
      record_write_data <= merge_low(held, '0, residual);
      residual          <= '0;
    end else if (wrap_start) begin
      residual <= '0;
    end else if (play_step) begin
      if (!play_last) begin
        held <= play_rotated;
      end else if (play_had_read) begin
        held <= run_io ? rotate_up(play_rotated, 4'(9 - LAST_IO_BYTES)) : rotate_up(play_rotated, 4'(9 - LAST_IN_BYTES));
        if (PACKED) residual <= residual + 4'd9 - last_bytes;
      end else begin
        held <= run_io ? shift_down(held, 4'(LAST_IO_BYTES)) : shift_down(held, 4'(LAST_IN_BYTES));
        if (PACKED) residual <= residual - last_bytes;
      end
    end
  end

  // ===========================================================================
  // Core side: playback output
  // ===========================================================================
  // bits above the hit vector carry output frames or padding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES_IN*WORD-1:0] assembly;
  /* verilator lint_on UNUSEDSIGNAL */
  word_t                     play_word;

  // the last slice may be served from the held bytes alone
  assign play_word = (play_last && !play_had_read) ? held : play_merged;

  for (genvar j = 0; j < SLICES_IN; j++) begin : g_assembly
    always_ff @(posedge clk)
      if (play_step && cycle_now.play_at[j])
        assembly[WORD * j +: WORD] <= play_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_ready <= 1'b0;
      playback_valid <= 1'b0;
      playback_hits  <= '0;
    end else if (tick_start) begin
      playback_valid <= assembly_ready;
      playback_hits  <= assembly_ready ? assembly[WIRES-1:0] : '0;
      assembly_ready <= 1'b0;
    end else if (tick_active && !run_record) begin
      assembly_ready <= !bridge_core;
    end
  end

  assign playback_on = state == RUN_ACTIVE && !run_record;

  // ===========================================================================
  // Core side: status
  // ===========================================================================
  always_ff @(posedge clk) begin
    status_mode  <= (state == RUN_IDLE || state == RUN_STOP) ? MODE_OFF : run_mode;
    status_words <= words + 20'(run_record && residual != '0);
    status_ticks <= ticks;
  end

  // ===========================================================================
  // Core side: host data port
  // ===========================================================================
  logic        port_access, port_write, port_data_word, port_busy, acknowledged;
  logic [31:0] port_value;
  logic [1:0]  port_part;
  logic [71:32] port_read_word;

  always_ff @(posedge clk) begin
    port_access    <= !reset && (config_write || config_read)
                      && config_address[CONFIG_ADDRESS_BITS-1 -: 4] == CONFIG_SPACE_SRAM
                      && (config_address[15:0] == 16'h0010 || config_address[15:0] == 16'h0011);
    port_write     <= config_write;
    port_data_word <= config_address[0];
    port_value     <= config_data;
  end

  assign port_busy    = state != RUN_IDLE || (control_pending && control_mode != MODE_OFF) || bridge_core;
  assign acknowledged = command_acknowledge_synced == command_request;
  assign port_command = port_state == PORT_SEND;
  assign port_pop     = port_state == PORT_WAIT && port_fetch && acknowledged && !bridge_core
                        && playback_available != '0;

  // Part 2 of a write and part 0 of a read wait for the SRAM side. The
  // answer of every other access leaves one cycle after it arrived.
  always_ff @(posedge clk) begin
    port_done <= 1'b0;
    port_push <= 1'b0;
    if (reset) begin
      port_state     <= PORT_IDLE;
      port_fetch     <= 1'b0;
      port_refused   <= 1'b0;
      port_read_data <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_access) begin
            port_done      <= 1'b1;
            port_refused   <= port_busy;
            port_read_data <= '0;
            if (!port_busy && !port_data_word) begin
              if (port_write) begin
                port_address <= port_value[18:0];
                port_part    <= 2'd0;
              end else begin
                port_read_data <= {13'd0, port_address};
              end
            end else if (!port_busy) begin
              case (port_part)
                2'd0: begin
                  if (port_write) begin
                    port_write_word[31:0] <= port_value;
                    port_part             <= 2'd1;
                  end else begin
                    port_done  <= 1'b0;
                    port_fetch <= 1'b1;
                    port_state <= PORT_SEND;
                  end
                end
                2'd1: begin
                  if (port_write) port_write_word[63:32] <= port_value;
                  else            port_read_data         <= port_read_word[63:32];
                  port_part <= 2'd2;
                end
                default: begin
                  if (port_write) begin
                    port_write_word[71:64] <= port_value[7:0];
                    port_push              <= 1'b1;
                    port_done              <= 1'b0;
                    port_fetch             <= 1'b0;
                    port_state             <= PORT_SEND;
                  end else begin
                    port_read_data <= {24'd0, port_read_word[71:64]};
                    port_part      <= 2'd0;
                    port_address   <= port_address + 19'd1;
                  end
                end
              endcase
            end
          end
        end

        PORT_SEND: begin
          port_state <= PORT_WAIT;
          if (bridge_core) begin
            port_state   <= PORT_IDLE;
            port_done    <= 1'b1;
            port_refused <= 1'b1;
          end
        end

        // the store has gone to the controller once the record FIFO is empty
        PORT_WAIT: begin
          if (bridge_core) begin
            port_state   <= PORT_IDLE;
            port_done    <= 1'b1;
            port_refused <= 1'b1;
          end else if (port_pop) begin
            port_state <= PORT_LOAD;
          end else if (acknowledged && !port_fetch && record_empty) begin
            port_state   <= PORT_IDLE;
            port_done    <= 1'b1;
            port_refused <= 1'b0;
            port_part    <= 2'd0;
            port_address <= port_address + 19'd1;
          end
        end

        // the fetched word reaches the EBR output register
        PORT_LOAD: port_state <= PORT_TAKE;

        default: begin
          port_state     <= PORT_IDLE;
          port_done      <= 1'b1;
          port_refused   <= 1'b0;
          port_read_word <= playback_read_data[71:32];
          port_read_data <= playback_read_data[31:0];
          port_part      <= 2'd1;
        end
      endcase
    end

    if (board_reset) begin
      port_address <= '0;
      port_part    <= '0;
    end
  end

  // ===========================================================================
  // SRAM side: command
  // ===========================================================================
  logic        command_request_synced, command_new;
  logic [1:0]  sram_op;
  logic [19:0] sram_pointer;
  logic        space_ok;
  logic        issue_write, issue_read, write_wanted, read_wanted, read_ready, write_ready, read_valid;
  logic [71:0] read_data;
  logic        sram_io, sram_loop;
  logic [18:0] sram_start;
  logic [19:0] sram_length;
  logic        first_read, last_read, wrap_next, length_reached;
  logic [3:0]  reads_left, sram_residual, record_reads;
  logic [19:0] record_count, next_start, end_pointer;

  // CDC: core -> sram : command request toggle, two-stage synchronizer, level held until acknowledged
  tsf_sram_sync request_sync (
    .clock (sram_clock),
    .in    (command_request),
    .out   (command_request_synced)
  );

  assign command_new = command_request_synced != command_acknowledge;

  // CDC: core -> sram : command_op and command_start, held from before the request toggle until the acknowledge, max delay 7.8 ns
  always_ff @(posedge sram_clock) begin
    if (bridge_sram) begin
      command_acknowledge <= 1'b0;
      sram_op             <= '0;
      sram_pointer        <= '0;
    end else begin
      if (command_new) begin
        command_acknowledge <= command_request_synced;
        sram_op             <= command_op;
        sram_pointer        <= {1'b0, command_start};
      end else begin
        if (write_wanted || read_wanted)
          sram_pointer <= last_read && wrap_next ? {1'b0, sram_start} : sram_pointer + 20'd1;
        if (read_wanted && sram_op == COMMAND_FETCH)
          sram_op <= COMMAND_IDLE;
      end
    end
  end

  // CDC: core -> sram : run_io, run_loop, loop_length and command_start, held for the whole run, max delay 7.8 ns
  always_ff @(posedge sram_clock) begin
    if (command_new) begin
      sram_io     <= run_io;
      sram_loop   <= run_loop;
      sram_length <= loop_length;
      sram_start  <= command_start;
    end
  end

  // ===========================================================================
  // SRAM side: loop playback
  // ===========================================================================

  // The reads are counted record by record with the residual arithmetic of
  // the core side, so the last read of the file is known ahead and the next
  // read goes to the start address without a gap. The wrap flag takes three
  // cycles to settle after the first read of a record, and every record is
  // at least eight reads long.
  assign record_reads = sram_io ? PLAY_READS_IO[sram_residual] : PLAY_READS_IN[sram_residual];

  always_ff @(posedge sram_clock) begin
    if (bridge_sram || command_new) begin
      first_read    <= 1'b1;
      last_read     <= 1'b0;
      sram_residual <= '0;
      record_count  <= '0;
    end else if (read_wanted) begin
      if (first_read) begin
        first_read    <= 1'b0;
        reads_left    <= record_reads - 4'd1;
        sram_residual <= sram_io ? PLAY_NEXT_IO[sram_residual] : PLAY_NEXT_IN[sram_residual];
        record_count  <= record_count + 20'd1;
        next_start    <= sram_pointer + 20'(record_reads);
      end else if (last_read) begin
        first_read <= 1'b1;
        last_read  <= 1'b0;
        if (wrap_next) begin
          sram_residual <= '0;
          record_count  <= '0;
        end
      end else begin
        reads_left <= reads_left - 4'd1;
        last_read  <= reads_left == 4'd2;
      end
    end
  end

  always_ff @(posedge sram_clock) begin
    end_pointer    <= next_start + 20'(record_reads);
    length_reached <= sram_length != '0 && record_count == sram_length;
    wrap_next      <= sram_op == COMMAND_PLAYBACK && sram_loop
                      && (length_reached || end_pointer > 20'(MEMORY_WORDS));
  end

  // ===========================================================================
  // SRAM side: transfers
  // ===========================================================================
  // The registers of this side give the bridge reset priority over a
  // transfer, so they step on the wanted transfer and keep the reset off
  // that path. Only the controller and the FIFO see the gated issue.
  assign write_wanted = sram_op == COMMAND_RECORD && (record_two || (record_one && !record_popped))
                        && write_ready && !sram_pointer[19];
  assign read_wanted  = (sram_op == COMMAND_FETCH || (sram_op == COMMAND_PLAYBACK && space_ok))
                        && read_ready && !sram_pointer[19];
  assign issue_write  = write_wanted && !bridge_sram;
  assign issue_read   = read_wanted && !bridge_sram;
  assign record_pop  = issue_write;

  always_ff @(posedge sram_clock) record_popped <= record_pop;

  // Reads are issued while the FIFO keeps room for every read in flight
  // plus the two cycles that space_ok lags behind.
  logic [9:0] playback_free_seen;

  always_ff @(posedge sram_clock) begin
    playback_free_seen <= playback_free;
    space_ok           <= playback_free_seen > 10'(READ_LATENCY + 12);
  end

  tsf_sram_zbt #(.READ_LATENCY(READ_LATENCY)) controller (
    .clock                (sram_clock),
    .reset                (sram_reset),
    .cancel               (bridge_sram),
    .command_valid        (issue_write || issue_read),
    .command_write        (issue_write),
    .command_address      (sram_pointer[18:0]),
    .read_ready           (read_ready),
    .write_ready          (write_ready),
    .write_data           (record_read_data),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .sram_address         (sram_address),
    .sram_write_n         (sram_write_n),
    .sram_advance_n       (sram_advance_n),
    .sram_enable_n        (sram_enable_n),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n  (sram_clock_enable_n),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_write_data      (sram_write_data),
    .sram_float           (sram_float),
    .sram_read_data       (sram_read_data)
  );

  assign playback_push      = read_valid && !bridge_sram;
  assign playback_push_data = read_data;

  logic unused;
  assign unused = ^local_tick;

endmodule
