// =============================================================================
// tsf_daq.sv : cyclic buffer, event builder and event FIFO
// =============================================================================

// CDC: host to core, FIFO read count, 15-bit Gray code through two flops,
//      skew bound below one host cycle (8 ns).
// CDC: core to host, committed event count (tsf_daq_readout) and event words
//      (tsf_daq_fifo).
module tsf_daq #(
  parameter bit  AXIAL        = 1'b0,
  parameter int  EXTRA_GROUPS = 0,
  localparam int GROUPS       = AXIAL ? 30 : 34 + EXTRA_GROUPS,
  localparam int WIDTH        = GROUPS + 2,
  localparam int ENGINES      = 4 * GROUPS,
  localparam int WIRES        = 16 * WIDTH
) (
  // core domain
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    board_reset,
  input  logic                    tick_start,
  input  logic [3:0]              tick_cycle,
  input  logic [15:0]             local_tick,
  input  logic [2*WIRES-1:0]      wire_counter,
  input  logic [11:0]             lane_valid,
  input  logic [3:0]              link_lost,
  input  logic [ENGINES-1:0]      emit,
  input  logic [ENGINES-1:0][1:0] emit_offset,
  input  logic                    accept,
  input  logic [15:0]             accept_tick,
  input  logic [23:0]             event_number,
  input  logic                    config_write,
  input  logic [19:0]             config_address,
  input  logic [31:0]             config_data,
  output logic [1:0]              mode,
  output logic [5:0]              accept_latency,
  output logic [31:0]             events_written,
  output logic [31:0]             overruns,
  output logic [31:0]             deadline_misses,
  output logic [31:0]             queue_overflows,
  output logic [31:0]             fifo_overflows,
  output logic [31:0]             events_lost,

  // host domain
  input  logic                    host_clock,
  input  logic                    host_reset,
  input  logic                    host_board_reset,
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [35:0]             read_data,
  output logic                    read_last,
  output logic [15:0]             read_length
);

  // ===========================================================================
  // Row layout
  // ===========================================================================
  localparam int SUPERLAYER_BITS = 8 * WIDTH;
  localparam int CORE            = SUPERLAYER_BITS / 36;
  localparam int LEFTOVER        = SUPERLAYER_BITS - 36 * CORE;
  localparam int SPARE           = 36 - GROUPS;
  localparam int STATUS_IN_FLAGS = (4 * SPARE < 32) ? 4 * SPARE : 32;
  localparam int EXTRA_BITS      = 4 * LEFTOVER + 32 - STATUS_IN_FLAGS;
  localparam int EXTRA           = (EXTRA_BITS + 35) / 36;
  localparam int BLOCK           = CORE + 1;
  localparam int ROW             = 4 * BLOCK + EXTRA;
  localparam int EARLY           = 4 * CORE + EXTRA;
  localparam int BANKS           = (EARLY + 3) / 4;
  localparam int FLAG_BANK       = BANKS;
  localparam int RAMS            = BANKS + 1;
  localparam bit SPLIT           = ((EARLY - 1) % BANKS) < 5;
  localparam int WINDOW          = (BLOCK > 7) ? BLOCK : 7;

  localparam int ROWS_PER_EVENT  = 32;
  localparam int RAW_BODY        = ROWS_PER_EVENT * ROW;
  localparam int FIFO_WORDS      = 14336;

  // early index of a row position, -1 for a flag word
  function automatic int early_index(input int position);
    if (position < 4 * BLOCK) begin
      if (position % BLOCK == 0) return -1;
      return CORE * (position / BLOCK) + position % BLOCK - 1;
    end
    return 4 * CORE + position - 4 * BLOCK;
  endfunction

  // Consecutive early words go to consecutive banks. Where the row length
  // would put a row's last words and the next row's first words in one bank,
  // the first BANKS words take every bank and the rest cycle over one fewer.
  function automatic int early_bank(input int index);
    if (!SPLIT) return index % BANKS;
    return (index < BANKS) ? index : (index - BANKS) % (BANKS - 1);
  endfunction

  function automatic int early_slot(input int index);
    if (!SPLIT) return index / BANKS;
    return (index < BANKS) ? 0 : 1 + (index - BANKS) / (BANKS - 1);
  endfunction

  function automatic int position_bank(input int position);
    return (early_index(position) < 0) ? FLAG_BANK : early_bank(early_index(position));
  endfunction

  function automatic int position_slot(input int position);
    return (early_index(position) < 0) ? position / BLOCK : early_slot(early_index(position));
  endfunction

  // A window is seven words, or a whole superlayer block where it starts one.
  function automatic int window_width(input int start);
    return (start < 4 * BLOCK && start % BLOCK == 0) ? BLOCK : 7;
  endfunction

  // per window start and bank: hit, next row, slot
  function automatic logic [RAMS*ROW*4-1:0] read_plan();
    logic [RAMS*ROW*4-1:0] plan;
    plan = '0;
    for (int start = 0; start < ROW; start++)
      for (int offset = 0; offset < window_width(start); offset++) begin
        int position, bank;
        position = (start + offset) % ROW;
        bank     = position_bank(position);
        plan[(bank * ROW + start) * 4 +: 4] = {1'b1, 1'(start + offset >= ROW), 2'(position_slot(position))};
      end
    return plan;
  endfunction

  // per window start and offset: bank
  function automatic logic [ROW*WINDOW*4-1:0] bank_plan();
    logic [ROW*WINDOW*4-1:0] plan;
    plan = '0;
    for (int start = 0; start < ROW; start++)
      for (int offset = 0; offset < window_width(start); offset++)
        plan[(start * WINDOW + offset) * 4 +: 4] = 4'(position_bank((start + offset) % ROW));
    return plan;
  endfunction

  // early index written by a bank in a slot, -1 for none
  function automatic int bank_word(input int bank, input int slot);
    for (int index = 0; index < EARLY; index++)
      if (early_bank(index) == bank && early_slot(index) == slot) return index;
    return -1;
  endfunction

  localparam logic [RAMS*ROW*4-1:0]      READ_PLAN = read_plan();
  localparam logic [ROW*WINDOW*4-1:0]    BANK_PLAN = bank_plan();

`ifndef SYNTHESIS
  initial begin
    for (int start = 0; start < ROW; start++)
      for (int a = 0; a < window_width(start); a++)
        for (int b = a + 1; b < window_width(start); b++)
          if (position_bank((start + a) % ROW) == position_bank((start + b) % ROW))
            $fatal(1, "tsf_daq: window at %0d reads bank %0d twice", start, position_bank((start + a) % ROW));
    for (int index = 0; index < EARLY; index++)
      if (early_slot(index) > 3) $fatal(1, "tsf_daq: early word %0d beyond slot 3", index);
  end
`endif

  // ===========================================================================
  // Configuration
  // ===========================================================================
  // Mode and latency survive a core reset, as the rest of the core
  // configuration does.
  logic       counter_clear;
  logic [2:0] counter_select;

  always_ff @(posedge clock) begin
    if (board_reset) begin
      mode           <= '0;
      accept_latency <= '0;
    end else if (!reset && config_write && config_address[19:16] == 4'h4 && config_address[15:0] == 16'h0000) begin
      mode           <= config_data[1:0];
      accept_latency <= config_data[13:8];
    end
  end

  always_ff @(posedge clock) begin
    counter_clear  <= !reset && config_write && config_address[19:16] == 4'h4
                      && config_address[15:3] == '0 && config_address[2:0] != 3'd0 && config_data == '0;
    counter_select <= config_address[2:0];
  end

  // ===========================================================================
  // Local tick of the next cycle
  // ===========================================================================
  // The age checks below are registered, so they compare against the tick
  // that holds in the cycle where their result is used.
  logic [15:0] next_tick;

  always_ff @(posedge clock)
    next_tick <= (tick_cycle >= 4'd13) ? local_tick + 16'd1 : local_tick;

  // ===========================================================================
  // Best flags
  // ===========================================================================
  // flags_late[o] collects the flags of sampled tick L - 8 - o during local
  // tick L; the held copy is row L - 11.
  logic [2:0][ENGINES-1:0] flags_late;
  logic [ENGINES-1:0]      flags_held;
  logic [2:0][ENGINES-1:0] flag_hits;

  always_comb
    for (int o = 0; o < 3; o++)
      for (int e = 0; e < ENGINES; e++)
        flag_hits[o][e] = emit[e] && emit_offset[e] == 2'(o);

  always_ff @(posedge clock) begin
    if (reset) begin
      flags_late <= '0;
      flags_held <= '0;
    end else if (tick_start) begin
      flags_held    <= flags_late[2];
      flags_late[2] <= flags_late[1] | flag_hits[2];
      flags_late[1] <= flags_late[0] | flag_hits[1];
      flags_late[0] <= flag_hits[0];
    end else begin
      for (int o = 0; o < 3; o++)
        flags_late[o] <= flags_late[o] | flag_hits[o];
    end
  end

  // ===========================================================================
  // Row status
  // ===========================================================================
  logic [31:0]      status;
  logic [4:0][31:0] status_delay;

  assign status = {local_tick - 16'd6, link_lost, lane_valid};

  always_ff @(posedge clock)
    if (tick_cycle == 4'd5) begin
      status_delay[0] <= status;
      for (int i = 1; i < 5; i++)
        status_delay[i] <= status_delay[i - 1];
    end

  // ===========================================================================
  // Row words
  // ===========================================================================
  logic [EARLY-1:0][35:0] early_word;
  logic [3:0][35:0]       flag_word;
  logic [36*EXTRA-1:0]    extra_bits;

  always_comb begin
    extra_bits = '0;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < LEFTOVER; b++)
        extra_bits[LEFTOVER * s + b] = wire_counter[SUPERLAYER_BITS * s + 36 * CORE + b];
    for (int b = STATUS_IN_FLAGS; b < 32; b++)
      extra_bits[4 * LEFTOVER + b - STATUS_IN_FLAGS] = status[b];

    for (int s = 0; s < 4; s++)
      for (int j = 0; j < CORE; j++)
        early_word[CORE * s + j] = wire_counter[SUPERLAYER_BITS * s + 36 * j +: 36];
    for (int x = 0; x < EXTRA; x++)
      early_word[4 * CORE + x] = extra_bits[36 * x +: 36];

    for (int s = 0; s < 4; s++) begin
      flag_word[s] = '0;
      flag_word[s][GROUPS-1:0] = flags_held[GROUPS * s +: GROUPS];
      for (int b = 0; b < SPARE; b++)
        if (SPARE * s + b < STATUS_IN_FLAGS)
          flag_word[s][GROUPS + b] = status_delay[4][SPARE * s + b];
    end
  end

  // ===========================================================================
  // Cyclic buffer
  // ===========================================================================
  // Every bank is one block RAM in 512 x 36 pseudo dual-port mode. Row words
  // are selected in cycles 1 to 4 and written one cycle later on the write
  // port, so the read port serves the copy in every cycle of the tick.
  logic [1:0]            write_slot;
  logic                  write_select;
  logic [6:0]            early_row, flag_row;
  logic [RAMS-1:0][8:0]  read_address;
  logic [RAMS-1:0][35:0] bank_data;

  assign write_select = !reset && tick_cycle >= 4'd1 && tick_cycle <= 4'd4;
  assign write_slot   = 2'(tick_cycle - 4'd1);
  assign early_row    = 7'(local_tick - 16'd6);
  assign flag_row     = 7'(local_tick - 16'd11);

  for (genvar bank = 0; bank < RAMS; bank++) begin : g_bank
    logic [35:0] write_word;
    logic        write_used;
    logic [35:0] word_q;
    logic        enable_q;
    logic [8:0]  address_q;
    logic [35:0] memory [512];
    logic [35:0] memory_data;

    if (bank == FLAG_BANK) begin : g_flags
      assign write_word = flag_word[write_slot];
      assign write_used = 1'b1;
    end else begin : g_early
      always_comb begin
        write_word = '0;
        write_used = 1'b0;
        for (int slot = 0; slot < 4; slot++)
          if (write_slot == 2'(slot) && bank_word(bank, slot) >= 0) begin
            write_word = early_word[bank_word(bank, slot)];
            write_used = 1'b1;
          end
      end
    end

    always_ff @(posedge clock) begin
      enable_q  <= write_select && write_used;
      word_q    <= write_word;
      address_q <= {(bank == FLAG_BANK) ? flag_row : early_row, write_slot};
    end

    always_ff @(posedge clock) begin
      if (enable_q)
        memory[address_q] <= word_q;
      memory_data <= memory[read_address[bank]];
    end

    always_ff @(posedge clock)
      bank_data[bank] <= memory_data;
  end

  // ===========================================================================
  // Accept queue
  // ===========================================================================
  // Eight accepts wait for a copy. Up to eight more are held behind them and
  // leave as header-only events, so every accept keeps its place and number.
  localparam int QUEUE       = 8;
  localparam int QUEUE_SLOTS = 16;

  logic [40:0] queue_memory [QUEUE_SLOTS];
  logic [3:0]  queue_head, queue_tail;
  logic [4:0]  queue_count;
  logic        queue_push, queue_pop, queue_drop;
  logic [40:0] queue_entry;

  assign queue_push = !reset && accept && queue_count != 5'(QUEUE_SLOTS);
  assign queue_drop = !reset && accept && queue_count == 5'(QUEUE_SLOTS);

  always_ff @(posedge clock)
    if (queue_push)
      queue_memory[queue_tail] <= {queue_count >= 5'(QUEUE), accept_tick, event_number};

  always_ff @(posedge clock)
    queue_entry <= queue_memory[queue_head];

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // ===========================================================================
  // FIFO pointers
  // ===========================================================================
  // Committed pointers and the event count are cleared by board reset only,
  // so a core reset never takes back events the host side may be reading.
  (* async_reg = "true" *) logic [14:0] read_sync_0, read_sync_1;
  logic [14:0] read_count_gray, read_binary, read_count;
  logic [10:0] committed_row;
  logic [2:0]  committed_column;
  logic [14:0] committed_count;
  logic [15:0] event_count;
  /* verilator lint_off PROCASSINIT */
  logic [15:0] event_count_gray = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    read_sync_0 <= read_count_gray;
    read_sync_1 <= read_sync_0;
  end

  always_comb
    for (int i = 0; i < 15; i++)
      read_binary[i] = ^(read_sync_1 >> i);

  always_ff @(posedge clock)
    read_count <= read_binary;

  // ===========================================================================
  // Copy engine
  // ===========================================================================
  typedef enum logic [2:0] {IDLE, RAW, SPARSE, DRAIN, HEAD_FIRST, HEAD_SECOND, COMMIT} state_t;

  localparam logic [1:0] MODE_RAW = 2'd0, MODE_BEST = 2'd1, MODE_ONE = 2'd2, MODE_TWO = 2'd3;

  localparam int FLAG_OVERRUN  = 0;
  localparam int FLAG_DEADLINE = 1;
  localparam int FLAG_QUEUE    = 2;
  localparam int FLAG_FIFO     = 3;
  localparam int FLAG_ROW_LOST = 4;

  localparam logic [1:0] KIND_RAW = 2'd0, KIND_EXTRA = 2'd1, KIND_BLOCK = 2'd2;

  // latest start in ticks after A - D: raw and one-word, two-word and best
  localparam int RAW_DEADLINE    = 91;
  localparam int SPARSE_DEADLINE = 87;

  state_t      state;
  logic [23:0] copy_event;
  logic [15:0] copy_tick;
  logic [1:0]  copy_mode;
  logic [7:0]  copy_flags;
  logic [15:0] body_length;
  logic [10:0] base_row, cursor_row, cursor_row_next;
  logic [2:0]  base_column, cursor_column;
  logic [14:0] base_count, cursor_count;
  logic [15:0] row_tick;
  logic [4:0]  row_index;
  logic [5:0]  position;
  logic [10:0] remaining;
  logic        remaining_large;
  logic [2:0]  column_phase;

  // ---------------------------------------------------------------------------
  // Registered checks
  // ---------------------------------------------------------------------------
  // Each check is computed from the registers of the cycle before it is used.
  // The FIFO checks are corrected by the words added in that cycle, so they
  // are exact. The row age uses the row of the cycle before, which is never
  // newer than the row being read, so it can only stop a copy early.
  logic [15:0] head_age;
  logic [14:0] free_committed, free_cursor;
  logic        row_alive;
  logic        free_seven, free_fourteen, free_one, free_two;
  logic [2:0]  advance;
  logic        head_settled;
  logic        start_ready, start_deadline, start_early, start_room, start_lost;

  assign head_age       = next_tick - queue_entry[39:24] + 16'(accept_latency);
  assign free_committed = 15'(FIFO_WORDS) - (committed_count - read_count);
  assign free_cursor    = 15'(FIFO_WORDS) - (cursor_count - read_count);

  always_ff @(posedge clock) begin
    row_alive      <= (next_tick - row_tick) <= 16'd133;
    free_seven     <= free_cursor >= 15'd7;
    free_fourteen  <= free_cursor >= 15'd14;
    free_one       <= free_cursor >= 15'd1;
    free_two       <= free_cursor >= 15'd2;
    start_deadline <= head_age > ((mode == MODE_TWO || mode == MODE_BEST) ? 16'(SPARSE_DEADLINE) : 16'(RAW_DEADLINE));
    start_early    <= head_age < 16'd12;
    start_room     <= free_committed >= 15'd9;
    start_lost     <= free_committed < 15'd2;
  end

  // ---------------------------------------------------------------------------
  // Head of queue
  // ---------------------------------------------------------------------------
  // The head entry and the start checks are registered, so a decision waits
  // until they have seen two full cycles of IDLE with a waiting accept.
  logic       overrun_start, copy_start;
  logic [7:0] overrun_flags;

  logic head_waiting, head_seen;

  assign head_waiting = state == IDLE && queue_count != 0 && !queue_pop;

  always_ff @(posedge clock)
    if (reset) begin
      head_seen    <= 1'b0;
      head_settled <= 1'b0;
    end else begin
      head_seen    <= head_waiting;
      head_settled <= head_waiting && head_seen;
    end

  assign start_ready = state == IDLE && head_settled;

  always_comb begin
    overrun_start = 1'b0;
    copy_start    = 1'b0;
    overrun_flags = '0;
    overrun_flags[FLAG_OVERRUN] = 1'b1;
    if (start_ready) begin
      if (queue_entry[40]) begin
        overrun_start = 1'b1;
        overrun_flags[FLAG_QUEUE] = 1'b1;
      end else if (start_deadline) begin
        overrun_start = 1'b1;
        overrun_flags[FLAG_DEADLINE] = 1'b1;
      end else if (start_early) begin
        overrun_start = 1'b0;
      end else if (!start_room) begin
        overrun_start = 1'b1;
        overrun_flags[FLAG_FIFO] = 1'b1;
      end else begin
        copy_start = 1'b1;
      end
    end
  end

  assign queue_pop = overrun_start || copy_start;

  // ---------------------------------------------------------------------------
  // Sparse read sequence and scanner state
  // ---------------------------------------------------------------------------
  // Block windows run ahead of the scanner by up to sixteen blocks, held in
  // distributed RAM. Rows are then read at the window rate, and the scanner's
  // one word per cycle holds the reads back only when the queue is full.
  localparam int BLOCKS_QUEUED = 16;
  localparam int ENTRY         = GROUPS + SUPERLAYER_BITS;

  logic                        sparse_step;
  logic [1:0]                  sparse_block;
  logic                        sparse_issued;
  logic [4:0]                  blocks_held;
  logic [ENTRY-1:0]            block_memory [BLOCKS_QUEUED];
  logic [3:0]                  block_head, block_tail;
  logic [4:0]                  block_count;
  logic                        block_push, block_pop;
  logic [ENTRY-1:0]            block_entry;
  logic [SUPERLAYER_BITS-1:0]  arriving_counters;
  logic                        chunk_full;
  logic [1:0]                  chunk_block, load_block;
  logic [4:0]                  chunk_row, load_row;
  logic [GROUPS-1:0]           chunk_flags;
  logic [SUPERLAYER_BITS-1:0]  chunk_counters;
  logic [EXTRA-1:0][35:0]      extra;
  logic [GROUPS-1:0]           scan_candidates;
  logic [GROUPS-1:0][15:0]     scan_patterns;
  logic [7:0]                  scan_base;
  logic [4:0]                  scan_row;
  logic [2:0][GROUPS-1:0][1:0] found;
  logic [GROUPS-1:0][1:0]      found_scan;
  logic [GROUPS-1:0]           scan_lowest;
  logic                        transfer, scan_step, emit_word;
  logic [GROUPS-1:0][15:0]     chunk_patterns;
  logic [GROUPS-1:0]           chunk_candidates;
  logic [1:0]                  limit;
  logic                        sparse_room;

  // emit stage: the chosen group waits one cycle before its word is formed
  logic                        emit_valid;
  logic [GROUPS-1:0]           emit_select;
  logic [7:0]                  emit_base;
  logic [4:0]                  emit_row;
  logic [2:0]                  emit_column;
  logic [10:0]                 emit_fifo_row;

  assign limit       = (copy_mode == MODE_ONE) ? 2'd1 : 2'd2;
  assign sparse_room = emit_valid ? free_two : free_one;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic       issue, abort;
  logic [1:0] issue_kind;
  logic [2:0] issue_count;
  logic       raw_room;
  logic       pipeline_busy;

  assign raw_room    = (advance != 0) ? free_fourteen : free_seven;
  // remaining_large is remaining >= 7, registered one step ahead, so the
  // compare stays out of the cursor adders.
  assign issue_count = remaining_large ? 3'd7 : 3'(remaining);

  // A block window needs a free queue entry, counted from its issue until
  // the scanner takes it. The extra window of a row needs none.
  always_comb begin
    issue_kind = KIND_RAW;
    issue      = 1'b0;
    if (state == RAW) begin
      issue = row_alive && raw_room;
    end else if (state == SPARSE && !sparse_issued) begin
      issue_kind = sparse_step ? KIND_BLOCK : KIND_EXTRA;
      issue      = row_alive && !(sparse_step && blocks_held[4]);
    end
  end

  assign abort = (state == RAW && (!row_alive || !raw_room))
              || (state == SPARSE && !sparse_issued && !row_alive)
              || (state == SPARSE && scan_candidates != 0 && !sparse_room);

  // bank addresses of the window: plan, then address
  logic [6:0] plan_row, plan_row_next;

  always_ff @(posedge clock) begin
    plan_row      <= 7'(row_tick);
    plan_row_next <= 7'(row_tick + 16'd1);
  end

  for (genvar bank = 0; bank < RAMS; bank++) begin : g_read
    logic [2:0] plan;
    always_ff @(posedge clock)
      plan <= READ_PLAN[(bank * ROW + 32'(position)) * 4 +: 3];
    always_ff @(posedge clock)
      read_address[bank] <= {plan[2] ? plan_row_next : plan_row, plan[1:0]};
  end

  // ---------------------------------------------------------------------------
  // Read pipeline: plan, address, block RAM, bank register, column register
  // ---------------------------------------------------------------------------
  localparam int LAST = 5;

  logic              stage_valid  [1:LAST];
  logic [1:0]        stage_kind   [1:LAST];
  logic [1:0]        stage_block  [1:LAST];
  logic [6:0]        stage_write  [1:LAST];
  logic [6:0][10:0]  stage_row    [1:LAST];
  logic [WINDOW-1:0][3:0]      offset_bank;
  logic [WINDOW-1:0][3:0]      stage_select [2:3];
  logic [WINDOW-1:0][RAMS-1:0] column_select;
  logic [6:0]        issue_write;
  logic [6:0][10:0]  issue_row;
  logic [WINDOW-1:0][35:0]     column_data;

  // window offset that lands in FIFO column c
  function automatic logic [2:0] column_offset(input logic [2:0] column, input logic [2:0] phase);
    return (column >= phase) ? column - phase : column + 3'd7 - phase;
  endfunction

  always_comb
    for (int c = 0; c < 7; c++) begin
      issue_write[c] = issue_kind == KIND_RAW && column_offset(3'(c), column_phase) < issue_count;
      issue_row[c]   = (3'(c) >= cursor_column) ? cursor_row : cursor_row_next;
    end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int s = 1; s <= LAST; s++)
        stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[1] <= issue;
      for (int s = 2; s <= LAST; s++)
        stage_valid[s] <= stage_valid[s - 1];
    end

    stage_kind[1]  <= issue_kind;
    stage_block[1] <= sparse_block;
    stage_write[1] <= issue_write;
    stage_row[1]   <= issue_row;
    for (int o = 0; o < WINDOW; o++)
      offset_bank[o] <= BANK_PLAN[(32'(position) * WINDOW + o) * 4 +: 4];
    for (int s = 2; s <= LAST; s++) begin
      stage_kind[s]  <= stage_kind[s - 1];
      stage_block[s] <= stage_block[s - 1];
      stage_write[s] <= stage_write[s - 1];
      stage_row[s]   <= stage_row[s - 1];
    end

    // Rotate the window into FIFO columns, the phase is fixed for an event.
    // Columns past the seventh carry only block windows, which use phase 0.
    for (int c = 0; c < WINDOW; c++)
      stage_select[2][c] <= (c < 7) ? offset_bank[column_offset(3'(c), column_phase)] : offset_bank[c];
    stage_select[3] <= stage_select[2];
    for (int c = 0; c < WINDOW; c++)
      for (int bank = 0; bank < RAMS; bank++)
        column_select[c][bank] <= stage_select[3][c] == 4'(bank);

    // one-hot AND-OR crossbar from registered selects
    for (int c = 0; c < WINDOW; c++) begin
      logic [35:0] word;
      word = '0;
      for (int bank = 0; bank < RAMS; bank++)
        word = word | ({36{column_select[c][bank]}} & bank_data[bank]);
      column_data[c] <= word;
    end
  end

  always_comb begin
    pipeline_busy = emit_valid;
    for (int s = 1; s <= LAST; s++)
      pipeline_busy = pipeline_busy || stage_valid[s];
  end

  // ---------------------------------------------------------------------------
  // Block queue
  // ---------------------------------------------------------------------------
  // An arriving block takes the leftover counters of its superlayer from the
  // extra words, which the row's extra window brought in just before.
  always_comb begin
    arriving_counters = '0;
    for (int j = 0; j < CORE; j++)
      arriving_counters[36 * j +: 36] = column_data[1 + j];
    for (int b = 0; b < LEFTOVER; b++)
      case (stage_block[LAST])
        2'd0:    arriving_counters[36 * CORE + b] = extra[(LEFTOVER * 0 + b) / 36][(LEFTOVER * 0 + b) % 36];
        2'd1:    arriving_counters[36 * CORE + b] = extra[(LEFTOVER * 1 + b) / 36][(LEFTOVER * 1 + b) % 36];
        2'd2:    arriving_counters[36 * CORE + b] = extra[(LEFTOVER * 2 + b) / 36][(LEFTOVER * 2 + b) % 36];
        default: arriving_counters[36 * CORE + b] = extra[(LEFTOVER * 3 + b) / 36][(LEFTOVER * 3 + b) % 36];
      endcase
  end

  assign block_push  = state == SPARSE && stage_valid[LAST] && stage_kind[LAST] == KIND_BLOCK;
  assign block_pop   = state == SPARSE && block_count != 0 && (!chunk_full || transfer);
  assign block_entry = block_memory[block_head];

  always_ff @(posedge clock) begin
    if (block_push)
      block_memory[block_tail] <= {column_data[0][GROUPS-1:0], arriving_counters};
    if (state == SPARSE && stage_valid[LAST] && stage_kind[LAST] == KIND_EXTRA)
      for (int x = 0; x < EXTRA; x++)
        extra[x] <= column_data[x];
  end

  // A core reset puts the copy in IDLE, which clears the queue from the
  // second cycle of the reset on, so the queue needs no reset of its own.
  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      block_head  <= '0;
      block_tail  <= '0;
      block_count <= '0;
      blocks_held <= '0;
      load_block  <= '0;
      load_row    <= '0;
    end else begin
      if (block_push)
        block_tail <= block_tail + 4'd1;
      if (block_pop) begin
        block_head <= block_head + 4'd1;
        load_block <= load_block + 2'd1;
        if (load_block == 2'd3)
          load_row <= load_row + 5'd1;
      end
      block_count <= block_count + 5'(block_push) - 5'(block_pop);
      blocks_held <= blocks_held + 5'(issue && issue_kind == KIND_BLOCK) - 5'(block_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk and scan registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock)
    if (block_pop) begin
      chunk_flags    <= block_entry[SUPERLAYER_BITS +: GROUPS];
      chunk_counters <= block_entry[SUPERLAYER_BITS-1:0];
      chunk_block    <= load_block;
      chunk_row      <= load_row;
    end

  // pivot group cells, layer and offset from the pivot wire
  function automatic int cell_wire(input int group, input int member);
    int pivot;
    pivot = group + 1;
    case (member)
      0:       return 0 * WIDTH + pivot + 1;
      1:       return 1 * WIDTH + pivot;
      2:       return 3 * WIDTH + pivot - 1;
      3:       return 0 * WIDTH + pivot;
      4:       return 2 * WIDTH + pivot;
      5:       return 1 * WIDTH + pivot - 1;
      6:       return 3 * WIDTH + pivot;
      default: return 0 * WIDTH + pivot - 1;
    endcase
  endfunction

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      for (int member = 0; member < 8; member++)
        chunk_patterns[g][2 * member +: 2] = chunk_counters[2 * cell_wire(g, member) +: 2];
      if (copy_mode == MODE_BEST)
        chunk_candidates[g] = chunk_flags[g];
      else
        chunk_candidates[g] = chunk_patterns[g] != 0 && found[0][g] < limit;
    end

  assign scan_lowest = scan_candidates & (~scan_candidates + GROUPS'(1));
  assign transfer    = state == SPARSE && chunk_full && scan_candidates == 0;
  assign scan_step   = state == SPARSE && scan_candidates != 0;
  assign emit_word   = scan_step && !abort;

  always_ff @(posedge clock) begin
    if (transfer) begin
      scan_patterns <= chunk_patterns;
      scan_row      <= chunk_row;
      case (chunk_block)
        2'd0:    scan_base <= 8'(0 * GROUPS);
        2'd1:    scan_base <= 8'(1 * GROUPS);
        2'd2:    scan_base <= 8'(2 * GROUPS);
        default: scan_base <= 8'(3 * GROUPS);
      endcase
    end
  end

  // emit stage and word
  logic [15:0]            emit_pattern;
  logic [7:0]             emit_group;

  always_ff @(posedge clock) begin
    emit_select   <= scan_lowest;
    emit_base     <= scan_base;
    emit_row      <= scan_row;
    emit_column   <= cursor_column;
    emit_fifo_row <= cursor_row;
  end

  always_comb begin
    emit_pattern = '0;
    emit_group   = '0;
    for (int g = 0; g < GROUPS; g++)
      if (emit_select[g]) begin
        emit_pattern = emit_pattern | scan_patterns[g];
        emit_group   = emit_group | 8'(g);
      end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic        broadcast_valid;
  logic [2:0]  broadcast_column;
  logic [10:0] broadcast_row;
  logic [35:0] broadcast_data;
  logic [3:0]  commit_pulse;
  logic [15:0] first_tick;

  assign first_tick = queue_entry[39:24] - 16'(accept_latency) - 16'd31;

  always_ff @(posedge clock) begin
    if (board_reset) begin
      committed_row    <= '0;
      committed_column <= '0;
      committed_count  <= '0;
      event_count      <= '0;
      event_count_gray <= '0;
    end else if (!reset && state == COMMIT) begin
      committed_row    <= cursor_row;
      committed_column <= cursor_column;
      committed_count  <= cursor_count;
      event_count      <= event_count + 16'd1;
      event_count_gray <= (event_count + 16'd1) ^ ((event_count + 16'd1) >> 1);
    end
  end

  always_ff @(posedge clock) begin
    broadcast_valid <= 1'b0;
    commit_pulse    <= '0;
    advance         <= '0;
    if (reset) begin
      state           <= IDLE;
      scan_candidates <= '0;
      chunk_full      <= 1'b0;
      emit_valid      <= 1'b0;
    end else begin
      emit_valid <= emit_word;
      if (emit_valid) begin
        broadcast_valid  <= 1'b1;
        broadcast_column <= emit_column;
        broadcast_row    <= emit_fifo_row;
        broadcast_data   <= {7'd0, emit_row, emit_base + emit_group, emit_pattern};
      end

      case (state)
        IDLE: begin
          base_row        <= committed_row;
          base_column     <= committed_column;
          base_count      <= committed_count;
          cursor_row      <= (committed_column >= 3'd5) ? committed_row + 11'd1 : committed_row;
          cursor_row_next <= (committed_column >= 3'd5) ? committed_row + 11'd2 : committed_row + 11'd1;
          cursor_column   <= (committed_column >= 3'd5) ? committed_column - 3'd5 : committed_column + 3'd2;
          cursor_count    <= committed_count + 15'd2;
          column_phase    <= (committed_column >= 3'd5) ? committed_column - 3'd5 : committed_column + 3'd2;
          copy_event      <= queue_entry[23:0];
          copy_tick       <= queue_entry[39:24];
          row_tick        <= first_tick;
          copy_mode       <= mode;
          body_length     <= '0;
          row_index       <= '0;
          position        <= '0;
          remaining       <= 11'(RAW_BODY);
          remaining_large <= RAW_BODY >= 7;
          sparse_step     <= LEFTOVER == 0;
          sparse_block    <= '0;
          sparse_issued   <= 1'b0;
          chunk_full      <= 1'b0;
          scan_candidates <= '0;
          found           <= '0;
          found_scan      <= '0;
          if (overrun_start) begin
            copy_flags <= overrun_flags;
            if (start_lost)
              commit_pulse[3] <= 1'b1;
            else
              state <= HEAD_FIRST;
          end else if (copy_start) begin
            copy_flags <= '0;
            if (mode != MODE_RAW) begin
              column_phase <= '0;
              position     <= (LEFTOVER > 0) ? 6'(4 * BLOCK) : '0;
            end
            state <= (mode == MODE_RAW) ? RAW : SPARSE;
          end
        end

        RAW: begin
          if (abort) begin
            copy_flags[FLAG_OVERRUN]  <= 1'b1;
            copy_flags[FLAG_DEADLINE] <= !row_alive;
            copy_flags[FLAG_ROW_LOST] <= !row_alive;
            copy_flags[FLAG_FIFO]     <= row_alive;
            state <= DRAIN;
          end
          if (issue) begin
            advance         <= issue_count;
            cursor_count    <= cursor_count + 15'(issue_count);
            body_length     <= body_length + 16'(issue_count);
            remaining       <= remaining - 11'(issue_count);
            remaining_large <= remaining >= 11'd14;
            if (4'(cursor_column) + 4'(issue_count) >= 4'd7) begin
              cursor_column   <= 3'(cursor_column + issue_count - 3'd7);
              cursor_row      <= cursor_row + 11'd1;
              cursor_row_next <= cursor_row_next + 11'd1;
            end else begin
              cursor_column <= cursor_column + issue_count;
            end
            if (position >= 6'(ROW - 7)) begin
              position  <= position - 6'(ROW - 7);
              row_tick  <= row_tick + 16'd1;
            end else begin
              position  <= position + 6'd7;
            end
            if (remaining <= 11'd7)
              state <= DRAIN;
          end
        end

        // A read issued in the cycle of an abort still runs through the
        // pipeline, and DRAIN waits for it.
        SPARSE: begin
          if (issue) begin
            if (!sparse_step) begin
              sparse_step <= 1'b1;
              position    <= '0;
            end else if (sparse_block != 2'd3) begin
              sparse_block <= sparse_block + 2'd1;
              position     <= position + 6'(BLOCK);
            end else begin
              sparse_block <= '0;
              sparse_step  <= LEFTOVER == 0;
              position     <= (LEFTOVER > 0) ? 6'(4 * BLOCK) : '0;
              if (row_index == 5'(ROWS_PER_EVENT - 1)) begin
                sparse_issued <= 1'b1;
              end else begin
                row_index <= row_index + 5'd1;
                row_tick  <= row_tick + 16'd1;
              end
            end
          end

          // The scan still steps in the cycle of an abort, and only the
          // word's emit_valid is held back. DRAIN restores the cursor and
          // length and IDLE clears the rest, so the abort stays out of the
          // enables of the scan registers.
          if (block_pop)
            chunk_full <= 1'b1;
          else if (transfer)
            chunk_full <= 1'b0;

          // Blocks are scanned in a fixed order, so the found counts of
          // the other three blocks rotate through a queue.
          if (transfer) begin
            scan_candidates <= chunk_candidates;
            found_scan      <= found[0];
            found[0]        <= found[1];
            found[1]        <= found[2];
            found[2]        <= found_scan;
          end else if (scan_step) begin
            scan_candidates <= scan_candidates & ~scan_lowest;
            for (int g = 0; g < GROUPS; g++)
              if (scan_lowest[g])
                found_scan[g] <= found_scan[g] + 2'd1;
          end

          if (scan_step) begin
            cursor_count    <= cursor_count + 15'd1;
            cursor_column   <= (cursor_column == 3'd6) ? 3'd0 : cursor_column + 3'd1;
            cursor_row      <= (cursor_column == 3'd6) ? cursor_row + 11'd1 : cursor_row;
            cursor_row_next <= (cursor_column == 3'd6) ? cursor_row_next + 11'd1 : cursor_row_next;
            body_length     <= body_length + 16'd1;
          end

          // A lost row is a missed deadline, whatever the start check saw.
          if (abort) begin
            copy_flags[FLAG_OVERRUN]  <= 1'b1;
            copy_flags[FLAG_DEADLINE] <= scan_candidates == 0 || sparse_room;
            copy_flags[FLAG_ROW_LOST] <= scan_candidates == 0 || sparse_room;
            copy_flags[FLAG_FIFO]     <= scan_candidates != 0 && !sparse_room;
            state                     <= DRAIN;
          end else if (sparse_issued && !chunk_full && block_count == 0 && scan_candidates == 0 && !pipeline_busy) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (copy_flags[FLAG_OVERRUN]) begin
            body_length     <= '0;
            cursor_count    <= base_count + 15'd2;
            cursor_column   <= (base_column >= 3'd5) ? base_column - 3'd5 : base_column + 3'd2;
            cursor_row      <= (base_column >= 3'd5) ? base_row + 11'd1 : base_row;
          end
          if (!pipeline_busy && !broadcast_valid)
            state <= HEAD_FIRST;
        end

        HEAD_FIRST: begin
          broadcast_valid  <= 1'b1;
          broadcast_column <= base_column;
          broadcast_row    <= base_row;
          broadcast_data   <= {copy_flags, 2'b00, copy_mode, copy_event};
          state            <= HEAD_SECOND;
        end

        HEAD_SECOND: begin
          broadcast_valid  <= 1'b1;
          broadcast_column <= (base_column == 3'd6) ? 3'd0 : base_column + 3'd1;
          broadcast_row    <= (base_column == 3'd6) ? base_row + 11'd1 : base_row;
          broadcast_data   <= {4'd0, body_length, copy_tick};
          state            <= COMMIT;
        end

        COMMIT: begin
          commit_pulse[0] <= 1'b1;
          commit_pulse[1] <= copy_flags[FLAG_OVERRUN];
          commit_pulse[2] <= copy_flags[FLAG_DEADLINE];
          state           <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ===========================================================================
  // FIFO write port
  // ===========================================================================
  logic [6:0]       fifo_write;
  logic [6:0][10:0] fifo_row;
  logic [6:0][35:0] fifo_data;

  always_comb
    for (int c = 0; c < 7; c++) begin
      logic own;
      own          = broadcast_valid && broadcast_column == 3'(c);
      fifo_write[c] = own || (stage_valid[LAST] && stage_kind[LAST] == KIND_RAW && stage_write[LAST][c]);
      fifo_row[c]   = own ? broadcast_row : stage_row[LAST][c];
      fifo_data[c]  = own ? broadcast_data : column_data[c];
    end

  logic [6:0]            host_read_enable;
  logic [10:0]           host_read_row;
  logic [6:0][1:0][35:0] host_read_data;

  tsf_daq_fifo fifo (
    .write_clock  (clock),
    .write_enable (fifo_write),
    .write_row    (fifo_row),
    .write_data   (fifo_data),
    .read_clock   (host_clock),
    .read_enable  (host_read_enable),
    .read_row     (host_read_row),
    .read_data    (host_read_data)
  );

  tsf_daq_readout readout (
    .clock            (host_clock),
    .reset            (host_reset),
    .board_reset      (host_board_reset),
    .event_count_gray (event_count_gray),
    .read_count_gray  (read_count_gray),
    .fifo_read_enable (host_read_enable),
    .fifo_read_row    (host_read_row),
    .fifo_read_data   (host_read_data),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .read_last        (read_last),
    .read_length      (read_length)
  );

  // ===========================================================================
  // Counters
  // ===========================================================================
  logic [5:0]       counter_event;
  logic [5:0][31:0] counter_value;

  assign counter_event = {commit_pulse[3] || queue_drop,
                          commit_pulse[0] && copy_flags[FLAG_FIFO],
                          commit_pulse[0] && copy_flags[FLAG_QUEUE],
                          commit_pulse[2],
                          commit_pulse[1],
                          commit_pulse[0]};

  always_ff @(posedge clock)
    for (int i = 0; i < 6; i++)
      if (reset)
        counter_value[i] <= '0;
      else if (counter_clear && counter_select == 3'(i + 1))
        counter_value[i] <= '0;
      else if (counter_event[i] && counter_value[i] != '1)
        counter_value[i] <= counter_value[i] + 32'd1;

  assign events_written  = counter_value[0];
  assign overruns        = counter_value[1];
  assign deadline_misses = counter_value[2];
  assign queue_overflows = counter_value[3];
  assign fifo_overflows  = counter_value[4];
  assign events_lost     = counter_value[5];

endmodule
