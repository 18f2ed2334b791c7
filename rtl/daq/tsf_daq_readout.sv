// =============================================================================
// tsf_daq_readout.sv : host-side event FIFO reader and word stream
// =============================================================================

// CDC: core to host, committed event count, 16-bit Gray code through two
//      flops, skew bound below one host cycle (8 ns).
module tsf_daq_readout (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  board_reset,

  input  logic [15:0]           event_count_gray,
  output logic [14:0]           read_count_gray,

  output logic [6:0]            fifo_read_enable,
  output logic [10:0]           fifo_read_row,
  input  logic [6:0][1:0][35:0] fifo_read_data,

  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [35:0]           read_data,
  output logic                  read_last,
  output logic [15:0]           read_length
);

  localparam int BUFFER = 8;

  // ---------------------------------------------------------------------------
  // Committed event count
  // ---------------------------------------------------------------------------
  (* async_reg = "true" *) logic [15:0] event_sync_0, event_sync_1;
  logic [15:0] events_committed;

  always_ff @(posedge clock) begin
    event_sync_0 <= event_count_gray;
    event_sync_1 <= event_sync_0;
  end

  logic [15:0] events_binary;

  always_comb
    for (int i = 0; i < 16; i++)
      events_binary[i] = ^(event_sync_1 >> i);

  always_ff @(posedge clock)
    events_committed <= events_binary;

  // ---------------------------------------------------------------------------
  // Read pointers, cleared by board reset only
  // ---------------------------------------------------------------------------
  // A host reset alone keeps these, so the reader resumes at an event boundary
  // and the write side never sees the read count move backwards.
  logic [10:0] row;
  logic [2:0]  column;
  logic [14:0] count;
  logic [15:0] events_read;
  logic [15:0] remaining;
  logic        remaining_zero, remaining_one;

  typedef enum logic [2:0] {IDLE, LENGTH, STREAM, FLUSH, SKIP} state_t;
  state_t state;

  logic        issue, issue_header, step, step_ahead;
  logic        push, pop;
  logic        header_arrived;
  logic [15:0] header_length;
  logic [35:0] arrived_word;
  logic [10:0] header_row;
  logic [2:0]  header_column;
  logic [3:0]  credits;
  logic [3:0]  occupancy;
  logic        event_waiting, idle_seen;

  assign header_column = (column == 3'd6) ? 3'd0 : column + 3'd1;
  assign header_row    = (column == 3'd6) ? row + 11'd1 : row;

  // The event compare is registered, so a header is issued only after one
  // full cycle of IDLE, when it has seen the count of the event just read.
  always_ff @(posedge clock) begin
    event_waiting <= events_committed != events_read;
    idle_seen     <= state == IDLE && !issue_header;
  end

  assign issue_header = state == IDLE && idle_seen && !reset && remaining_zero && event_waiting;
  // STREAM always holds a non-zero count. Credits count the buffer entries
  // and the body reads in flight.
  assign issue        = state == STREAM && credits < 4'(BUFFER);
  assign step         = issue || (state == SKIP && !remaining_zero);

  // Only the column of the word read is enabled, because the copy can be
  // writing the next event into the other columns of this row.
  logic [6:0] read_column;
  logic       read_issued;

  always_comb
    for (int c = 0; c < 7; c++)
      read_column[c] = (issue && column == 3'(c)) || (issue_header && header_column == 3'(c));

  always_ff @(posedge clock) begin
    if (reset) begin
      fifo_read_enable <= '0;
      read_issued      <= 1'b0;
    end else begin
      fifo_read_enable <= read_column;
      read_issued      <= issue || issue_header;
    end
    fifo_read_row <= issue_header ? header_row : row;
  end

  always_ff @(posedge clock) begin
    if (board_reset) begin
      row         <= '0;
      column      <= '0;
      count       <= '0;
      events_read    <= '0;
      remaining      <= '0;
      remaining_zero <= 1'b1;
      remaining_one  <= 1'b0;
    end else if (!reset) begin
      if (step_ahead) begin
        column         <= (column == 3'd6) ? 3'd0 : column + 3'd1;
        row            <= (column == 3'd6) ? row + 11'd1 : row;
        count          <= count + 15'd1;
        remaining      <= remaining - 16'd1;
        remaining_zero <= remaining_one;
        remaining_one  <= remaining == 16'd2;
        if (remaining_one)
          events_read <= events_read + 16'd1;
      end else if (state == LENGTH && header_arrived) begin
        remaining      <= header_length;
        remaining_zero <= arrived_word[31:16] == 16'hFFFE;
        remaining_one  <= arrived_word[31:16] == 16'hFFFF;
      end
    end
  end

  always_ff @(posedge clock)
    read_count_gray <= count ^ (count >> 1);

  // ---------------------------------------------------------------------------
  // Read pipeline: address register, EBR latch and output register, word
  // ---------------------------------------------------------------------------
  logic       tag_valid_1, tag_valid_2, tag_valid_3;
  logic       tag_header_0, tag_header_1, tag_header_2, tag_header_3;
  logic       tag_last_0, tag_last_1, tag_last_2, tag_last_3;
  logic [2:0] tag_column_0, tag_column_1, tag_column_2;
  logic       tag_depth_1, tag_depth_2;

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
      tag_valid_3 <= 1'b0;
    end else begin
      tag_valid_1 <= read_issued;
      tag_valid_2 <= tag_valid_1;
      tag_valid_3 <= tag_valid_2;
    end
    tag_header_0 <= issue_header;
    tag_last_0   <= remaining_one;
    tag_column_0 <= issue_header ? header_column : column;
    tag_header_1 <= tag_header_0;
    tag_last_1   <= tag_last_0;
    tag_column_1 <= tag_column_0;
    tag_depth_1  <= fifo_read_row[10];
    tag_header_2 <= tag_header_1;
    tag_last_2   <= tag_last_1;
    tag_column_2 <= tag_column_1;
    tag_depth_2  <= tag_depth_1;
    tag_header_3 <= tag_header_2;
    tag_last_3   <= tag_last_2;
    arrived_word <= fifo_read_data[tag_column_2][tag_depth_2];
  end

  assign header_arrived = tag_valid_3 && tag_header_3;
  // The flags of a loaded length compare the body length before the two
  // header words are added, so that no adder lies ahead of them.
  assign header_length  = arrived_word[31:16] + 16'd2;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset || board_reset) begin
      state       <= IDLE;
      read_length <= '0;
    end else begin
      case (state)
        IDLE:
          if (!remaining_zero)
            state <= SKIP;
          else if (issue_header)
            state <= LENGTH;
        LENGTH:
          if (header_arrived) begin
            read_length <= header_length;
            state       <= STREAM;
          end
        STREAM:
          if (step && remaining_one)
            state <= FLUSH;
        // credits include the buffered words, so none is left to pop
        FLUSH:
          if (credits == 0)
            state <= IDLE;
        SKIP:
          if (remaining_one || remaining_zero)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // step_ahead is the step of the next cycle, formed from the next STREAM
  // and SKIP states, credits and zero flag, so that the pointer enables start
  // at a register.
  logic       stream_next, skip_next;
  logic [3:0] credits_next;
  logic       remaining_zero_next;

  assign stream_next  = !reset && !board_reset
                        && ((state == LENGTH && header_arrived) || (state == STREAM && !(step && remaining_one)));
  assign skip_next    = !reset && !board_reset
                        && ((state == IDLE && !remaining_zero) || (state == SKIP && !remaining_one && !remaining_zero));
  // The credits load their next count only outside a reset, and stream_next
  // is low in a reset, so the count has no reset term: the host reset, which
  // comes from the shell, reaches step_ahead through one LUT only.
  assign credits_next = credits + 4'(issue) - 4'(pop);

  always_comb begin
    remaining_zero_next = remaining_zero;
    if (board_reset)
      remaining_zero_next = 1'b1;
    else if (!reset && step)
      remaining_zero_next = remaining_one;
    else if (!reset && state == LENGTH && header_arrived)
      remaining_zero_next = arrived_word[31:16] == 16'hFFFE;
  end

  always_ff @(posedge clock)
    step_ahead <= (stream_next && credits_next < 4'(BUFFER)) || (skip_next && !remaining_zero_next);

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!board_reset && !reset)
      assert (step_ahead == step) else $error("tsf_daq_readout: step_ahead %b, step %b", step_ahead, step);
`endif

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  logic [BUFFER-1:0][36:0] buffer;
  logic [2:0] head, tail;
  logic [3:0] occupancy_next;
  logic       nonempty;

  // Outside a reset read_valid is nonempty, and the buffer and the credits
  // take a pop only outside a reset, so the pop leaves the reset out.
  assign push           = tag_valid_3 && !tag_header_3;
  assign pop            = nonempty && read_ready;
  assign occupancy_next = occupancy + 4'(push) - 4'(pop);

  always_ff @(posedge clock) begin
    if (reset || board_reset) begin
      head      <= '0;
      tail      <= '0;
      occupancy <= '0;
      nonempty  <= 1'b0;
      credits   <= '0;
    end else begin
      credits <= credits_next;
      if (push) begin
        buffer[tail] <= {tag_last_3, arrived_word};
        tail         <= tail + 3'd1;
      end
      if (pop)
        head <= head + 3'd1;
      occupancy <= occupancy_next;
      nonempty  <= occupancy_next != 0;
    end
  end

  // registered, so that the host's ready is the only logic ahead of a pop
  assign read_valid = !reset && nonempty;
  assign read_data  = buffer[head][35:0];
  assign read_last  = buffer[head][36];

endmodule
