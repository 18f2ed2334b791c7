// =============================================================================
// tsf_link_rx.sv : link receiver and alignment buffer writer
// =============================================================================

module tsf_link_rx
  import tsf_pkg::*;
#(
  parameter int DELAY_TAPS     = 128,
  parameter int DWELL_FRAMES   = 128,
  parameter int GOOD_RUN       = 16,
  parameter int SWEEP_STEP     = 4,
  parameter bit DELAY_INCREASE = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [LANES_PER_LINK-1:0][3:0] nibble,

  output logic [LANES_PER_LINK-1:0]  delay_loadn,
  output logic [LANES_PER_LINK-1:0]  delay_move,
  output logic [LANES_PER_LINK-1:0]  delay_direction,

  input  logic                       retrain_request,
  output logic                       lock_report,

  output logic                       write_enable,
  output logic [9:0]                 write_address,
  output logic [17:0]                write_data,
  output logic [7:0]                 write_count_gray,
  output logic [15:0]                crc_error_gray,
  output logic [15:0]                lock_loss_gray,
  output logic                       link_locked
);

  localparam int LANES        = LANES_PER_LINK;
  localparam int ENTRY_WORDS  = 13;
  localparam int LAST_PHASE   = LINK_CYCLES_PER_TICK - 1;
  localparam int COUNT_UPDATE = 15;
  localparam int START_PHASE  = 10;
  localparam int MISMATCH_MAX = 4;

  // ---------------------------------------------------------------------------
  // Retrain request
  // ---------------------------------------------------------------------------
  // CDC: core -> rx : retrain_request level, two-stage synchronizer, held until lock_report, max delay 8.3 ns
  logic request;
  logic request_q;
  logic retrain;
  logic fresh;

  tsf_link_sync #(.WIDTH(1)) request_sync (
    .clk      (clk),
    .async_in (retrain_request),
    .sync_out (request)
  );

  always_ff @(posedge clk) request_q <= reset ? 1'b0 : request;

  // A request that finds the receiver still training since its last reset
  // or retrain needs no new retrain, because its next lock is new anyway.
  assign retrain = request && !request_q && !fresh && !reset;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       frame_done;
  logic [LANES-1:0]       frame_valid;
  logic [LANES-1:0][7:0]  frame_tick;
  logic [LANES-1:0][63:0] frame_hits;
  logic [LANES-1:0]       lane_locked;
  logic [LANES-1:0]       crc_error;
  logic [LANES-1:0]       lock_lost;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tsf_link_lane #(
      .DELAY_TAPS     (DELAY_TAPS),
      .DWELL_FRAMES   (DWELL_FRAMES),
      .GOOD_RUN       (GOOD_RUN),
      .SWEEP_STEP     (SWEEP_STEP),
      .DELAY_INCREASE (DELAY_INCREASE)
    ) lane (
      .clk             (clk),
      .reset           (reset),
      .retrain         (retrain),
      .nibble          (nibble[k]),
      .delay_loadn     (delay_loadn[k]),
      .delay_move      (delay_move[k]),
      .delay_direction (delay_direction[k]),
      .frame_done      (frame_done[k]),
      .frame_valid     (frame_valid[k]),
      .frame_tick      (frame_tick[k]),
      .frame_hits      (frame_hits[k]),
      .locked          (lane_locked[k]),
      .crc_error       (crc_error[k]),
      .lock_lost       (lock_lost[k])
    );
  end

  always_ff @(posedge clk) link_locked <= |lane_locked;

  // ---------------------------------------------------------------------------
  // Pending frames
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       pending_valid;
  logic [LANES-1:0][7:0]  pending_tick;
  logic [LANES-1:0][63:0] pending_hits;

  logic                   running;
  logic [4:0]             phase;
  logic [7:0]             link_tick;
  logic                   snapshot;
  logic                   stop;

  // The snapshot is taken in phase 0, and its flag is registered a cycle
  // ahead.
  always_ff @(posedge clk)
    snapshot <= running && phase == 5'(LAST_PHASE) && !reset && !retrain;

  // Every snapshot consumes the pending frames, so a lane that stops
  // delivering never offers an old frame again when the tick number wraps.
  for (genvar k = 0; k < LANES; k++) begin : g_pending
    always_ff @(posedge clk) begin
      if (frame_done[k]) begin
        pending_valid[k] <= frame_valid[k];
        pending_tick[k]  <= frame_tick[k];
        pending_hits[k]  <= frame_hits[k];
      end else if (snapshot) begin
        pending_valid[k] <= 1'b0;
      end
      if (reset || retrain) pending_valid[k] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry writer
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]        match;
  logic [LANES-1:0]        snap_valid;
  logic [LANES-1:0][7:0]   snap_tag;
  logic [197:0]            snap_hits;
  logic                    writing;
  logic [1:0]              mismatch;
  logic                    start;
  logic [7:0]              start_tick;
  logic                    reportable;
  logic                    written;
  logic                    scrubbing;
  logic [6:0]              scrub_delay;
  logic [5:0]              scrub_slot;

  always_comb begin
    for (int k = 0; k < LANES; k++)
      match[k] = pending_valid[k] && pending_tick[k] == link_tick;
  end

  // four ticks of locked lanes that all disagree with the link tick
  assign stop = snapshot && (!link_locked
                || (match == '0 && pending_valid != '0 && mismatch == 2'(MISMATCH_MAX - 1)));

  always_comb begin
    start      = 1'b0;
    start_tick = frame_tick[0];
    for (int k = LANES - 1; k >= 0; k--) begin
      if (frame_done[k] && frame_valid[k]) begin
        start      = fresh && !running && !scrubbing;
        start_tick = frame_tick[k];
      end
    end
  end

  // Entry words are written in phases 1 to 13, which writing marks a cycle
  // ahead. A start enters the pass at phase 10.
  always_ff @(posedge clk)
    writing <= !reset && !retrain && (running ? !stop && phase < 5'(ENTRY_WORDS) : start);

  always_ff @(posedge clk) begin
    write_enable <= 1'b0;

    if (running) begin
      phase <= phase == 5'(LAST_PHASE) ? 5'd0 : phase + 1'b1;

      if (snapshot) begin
        written    <= 1'b1;
        snap_valid <= match;
        snap_tag   <= pending_tick;
        snap_hits  <= {6'd0, pending_hits};
        if (match != '0)              mismatch <= '0;
        else if (pending_valid != '0) mismatch <= mismatch + 1'b1;
      end

      if (writing) begin
        write_enable  <= 1'b1;
        write_address <= {link_tick[5:0], 4'(phase - 1'b1)};
        case (phase)
          5'd1:    write_data <= {2'd0, snap_tag[1], snap_tag[0]};
          5'd2:    write_data <= {7'd0, snap_valid, snap_tag[2]};
          5'd3:    write_data <= snap_hits[17:0];
          5'd4:    write_data <= snap_hits[35:18];
          5'd5:    write_data <= snap_hits[53:36];
          5'd6:    write_data <= snap_hits[71:54];
          5'd7:    write_data <= snap_hits[89:72];
          5'd8:    write_data <= snap_hits[107:90];
          5'd9:    write_data <= snap_hits[125:108];
          5'd10:   write_data <= snap_hits[143:126];
          5'd11:   write_data <= snap_hits[161:144];
          5'd12:   write_data <= snap_hits[179:162];
          default: write_data <= snap_hits[197:180];
        endcase
      end

      // the first pass after a start reaches this phase before any snapshot
      if (phase == 5'(COUNT_UPDATE) && written) begin
        written          <= 1'b0;
        write_count_gray <= link_tick ^ (link_tick >> 1);
        link_tick        <= link_tick + 1'b1;
        reportable       <= 1'b1;
      end

      if (stop) begin
        running    <= 1'b0;
        reportable <= 1'b0;
        scrubbing   <= 1'b1;
        scrub_delay <= '0;
        scrub_slot  <= '0;
      end
    end else if (scrubbing) begin
      // Clear every valid word so no entry survives a restart. The wait lets
      // the core see the stalled count and stop reading first.
      if (scrub_delay != '1) begin
        scrub_delay <= scrub_delay + 1'b1;
      end else begin
        write_enable  <= 1'b1;
        write_address <= {scrub_slot, 4'd1};
        write_data    <= '0;
        scrub_slot    <= scrub_slot + 1'b1;
        if (scrub_slot == 6'd63) scrubbing <= 1'b0;
      end
    end else if (start) begin
      running   <= 1'b1;
      fresh     <= 1'b0;
      link_tick <= start_tick;
      phase     <= 5'(START_PHASE);
      mismatch  <= '0;
      written   <= 1'b0;
    end

    if (reset || retrain) begin
      running    <= 1'b0;
      reportable <= 1'b0;
      fresh       <= 1'b1;
      scrubbing   <= 1'b1;
      scrub_delay <= '0;
      scrub_slot  <= '0;
    end
    if (reset) write_count_gray <= '0;
  end

  // ---------------------------------------------------------------------------
  // Lock report
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || !request) lock_report <= 1'b0;
    else if (reportable)   lock_report <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  // Events are queued per lane and counted one per cycle, so each Gray
  // count changes by at most one step per receive clock. The queue flags are
  // registered beside the queues, so each counter enable is one flip-flop.
  logic [LANES-1:0] crc_queue;
  logic [LANES-1:0] loss_queue;
  logic [LANES-1:0] crc_queue_next;
  logic [LANES-1:0] loss_queue_next;
  logic             crc_queued;
  logic             loss_queued;
  logic [15:0]      crc_errors;
  logic [15:0]      lock_losses;

  assign crc_queue_next  = (crc_queue & (crc_queue - 1'b1)) | crc_error;
  assign loss_queue_next = (loss_queue & (loss_queue - 1'b1)) | lock_lost;

  always_ff @(posedge clk) begin
    crc_queue   <= crc_queue_next;
    loss_queue  <= loss_queue_next;
    crc_queued  <= crc_queue_next != '0;
    loss_queued <= loss_queue_next != '0;
    if (crc_queued)  crc_errors  <= crc_errors + 1'b1;
    if (loss_queued) lock_losses <= lock_losses + 1'b1;
    crc_error_gray <= crc_errors ^ (crc_errors >> 1);
    lock_loss_gray <= lock_losses ^ (lock_losses >> 1);
    if (reset) begin
      crc_queue   <= '0;
      loss_queue  <= '0;
      crc_queued  <= 1'b0;
      loss_queued <= 1'b0;
      crc_errors  <= '0;
      lock_losses <= '0;
    end
  end

endmodule
