// =============================================================================
// tsf_link_lane.sv : lane delay training, CRC hunting and lock
// =============================================================================

module tsf_link_lane
  import tsf_pkg::*;
#(
  parameter int DELAY_TAPS     = 128,
  parameter int DWELL_FRAMES   = 128,
  parameter int GOOD_RUN       = 16,
  parameter int SWEEP_STEP     = 4,
  parameter bit DELAY_INCREASE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        retrain,
  input  logic [3:0]  nibble,

  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  output logic        frame_done,
  output logic        frame_valid,
  output logic [7:0]  frame_tick,
  output logic [63:0] frame_hits,
  output logic        locked,
  output logic        crc_error,
  output logic        lock_lost
);

  localparam int TAP_BITS   = $clog2(DELAY_TAPS);
  localparam int DWELL_BITS = $clog2(DWELL_FRAMES);
  localparam int RUN_BITS   = $clog2(GOOD_RUN + 1);
  localparam int STEP_BITS  = SWEEP_STEP > 1 ? $clog2(SWEEP_STEP) : 1;
  localparam int LAST_TAP   = DELAY_TAPS - SWEEP_STEP;

  initial
    if (SWEEP_STEP < 1 || (SWEEP_STEP & (SWEEP_STEP - 1)) != 0 || DELAY_TAPS % SWEEP_STEP != 0)
      $fatal(1, "tsf_link_lane: SWEEP_STEP %0d must be a power of two dividing %0d",
             SWEEP_STEP, DELAY_TAPS);
  localparam int LOCK_COUNT = 4;

  function automatic logic [7:0] crc_nibble(input logic [7:0] state, input logic [3:0] bits);
    logic [7:0] value;
    logic       feedback;
    value = state;
    for (int i = 3; i >= 0; i--) begin
      feedback = value[7] ^ bits[i];
      value    = {value[6:0], 1'b0} ^ (feedback ? FRAME_CRC_POLY : 8'h00);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Bit alignment
  // ---------------------------------------------------------------------------
  logic [3:0] nibble_q;
  logic [3:0] current;
  logic [3:0] previous;
  logic [1:0] slip;
  logic [3:0] aligned;
  logic [3:0] aligned_next;

  function automatic logic [3:0] align(input logic [1:0] offset, input logic [7:0] window);
    case (offset)
      2'd0:    return window[7:4];
      2'd1:    return window[6:3];
      2'd2:    return window[5:2];
      default: return window[4:1];
    endcase
  endfunction

  // current delays the lane by one receive cycle, so that the look-ahead
  // nibble comes from a flip-flop. COUNT_UPDATE of the receiver takes the
  // cycle back.
  always_ff @(posedge clk) begin
    nibble_q <= nibble;
    current  <= nibble_q;
    previous <= current;
  end

  // aligned_next is the next cycle's nibble unless the slip moves
  assign aligned      = align(slip, {previous, current});
  assign aligned_next = align(slip, {current, nibble_q});

  // ---------------------------------------------------------------------------
  // Frame assembly and CRC
  // ---------------------------------------------------------------------------
  // The frame decisions take registered inputs only. frame_end, the CRC check
  // and the tick check are formed one cycle ahead, in the cycle of nibble 18,
  // when the CRC of nibbles 0 to 17 is in crc. The residue after the two CRC
  // nibbles is zero exactly when they equal it, and the slip changes only at
  // the frame end, so aligned_next is nibble 19.
  logic        hold;
  logic [4:0]  index;
  logic [7:0]  crc;
  logic [71:0] data;
  logic        frame_end;
  logic        crc_good;
  logic        consecutive;
  logic [7:0]  expected_tick;

  always_ff @(posedge clk) begin
    frame_end   <= !reset && !hold && index == 5'd18;
    crc_good    <= {aligned, aligned_next} == crc;
    consecutive <= data[7:0] == expected_tick;
  end

  // ---------------------------------------------------------------------------
  // Lock
  // ---------------------------------------------------------------------------
  logic       framer_locked;
  logic [1:0] good_count;
  logic [1:0] bad_count;
  logic       trained;
  logic       unlock;

  logic       locked_next;
  logic [1:0] good_next;
  logic [1:0] bad_next;
  logic       slip_now;
  logic       lost_now;

  always_comb begin
    locked_next = framer_locked;
    good_next   = good_count;
    bad_next    = bad_count;
    slip_now    = 1'b0;
    lost_now    = 1'b0;
    if (!framer_locked) begin
      if (!crc_good) begin
        good_next = '0;
        slip_now  = 1'b1;
      end else if (good_count != 0 && consecutive) begin
        if (good_count == 2'(LOCK_COUNT - 1)) locked_next = 1'b1;
        else                             good_next   = good_count + 1'b1;
      end else begin
        good_next = 2'd1;
      end
    end else if (crc_good && consecutive) begin
      bad_next = '0;
    end else if (bad_count == 2'(LOCK_COUNT - 1)) begin
      locked_next = 1'b0;
      good_next   = '0;
      bad_next    = '0;
      lost_now    = 1'b1;
      slip_now    = !crc_good;
    end else begin
      bad_next = bad_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_done <= 1'b0;
    crc_error  <= 1'b0;
    lock_lost  <= 1'b0;

    if (hold) begin
      hold <= 1'b0;
    end else begin
      crc   <= crc_nibble(index == 0 ? FRAME_CRC_INIT : crc, aligned);
      index <= frame_end ? 5'd0 : index + 1'b1;
      if (index < 5'd18) data <= {data[67:0], aligned};
    end

    if (frame_end) begin
      frame_done    <= 1'b1;
      frame_valid   <= crc_good && locked_next && trained;
      framer_locked <= locked_next;
      good_count    <= good_next;
      bad_count     <= bad_next;
      crc_error     <= trained && framer_locked && !crc_good;
      lock_lost     <= trained && lost_now;
      // In lock the count steps on every frame, so a bad frame never
      // moves the number that the next good frame is checked against.
      if (framer_locked || crc_good)
        expected_tick <= (framer_locked ? expected_tick : data[7:0]) + 1'b1;
      if (slip_now) begin
        slip <= slip + 1'b1;
        hold <= slip == 2'd3;
      end
    end

    if (unlock) begin
      framer_locked <= 1'b0;
      good_count    <= '0;
      bad_count     <= '0;
    end

    if (reset) begin
      hold          <= 1'b0;
      index         <= '0;
      slip          <= '0;
      frame_done    <= 1'b0;
      frame_valid   <= 1'b0;
      framer_locked <= 1'b0;
      good_count    <= '0;
      bad_count     <= '0;
    end
  end

  assign frame_tick = data[7:0];
  assign frame_hits = data[71:8];
  assign locked     = framer_locked && trained;

  // ---------------------------------------------------------------------------
  // Delay training
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_DWELL,
    TRAIN_STEP,
    TRAIN_CHOOSE,
    TRAIN_RETURN,
    TRAIN_DONE
  } train_state_t;

  train_state_t        train_state;
  logic [1:0]          load_wait;
  logic [TAP_BITS-1:0] tap;
  logic [TAP_BITS-1:0] target;
  logic [DWELL_BITS-1:0] dwell;
  logic [RUN_BITS-1:0] run;
  logic [TAP_BITS-1:0] region_start;
  logic [TAP_BITS:0]   region_length;
  logic [TAP_BITS-1:0] best_start;
  logic [TAP_BITS:0]   best_length;
  logic [STEP_BITS-1:0] step_count;
  logic [TAP_BITS+STEP_BITS:0] best_span;

  assign best_span = (TAP_BITS+STEP_BITS+1)'(best_length - 1'b1) * (TAP_BITS+STEP_BITS+1)'(SWEEP_STEP);

  logic frame_crc_good;
  logic run_full;
  logic run_long;
  logic dwell_last;
  logic region_longer;
  logic last_tap;
  logic tap_good;
  logic tap_bad;

  always_ff @(posedge clk) if (frame_end) frame_crc_good <= crc_good;

  // Comparisons for the dwell decisions, one cycle old. Their inputs change
  // only at a frame or outside the dwell, and frames are 20 cycles apart.
  always_ff @(posedge clk) begin
    run_full      <= run == RUN_BITS'(GOOD_RUN - 1);
    run_long      <= run >= RUN_BITS'(LOCK_COUNT);
    dwell_last    <= dwell == DWELL_BITS'(DWELL_FRAMES - 1);
    region_longer <= region_length >= best_length;
    last_tap      <= tap == TAP_BITS'(LAST_TAP);
  end

  // A bad frame after four good ones marks the tap bad at once, so the edge
  // of the eye is not taken for open when the framer keeps its lock.
  assign tap_good = frame_crc_good && run_full;
  assign tap_bad  = (!frame_crc_good && run_long) || dwell_last;

  // tap step, up in the sweep and down on the return
  logic [TAP_BITS-1:0] tap_moved;
  assign tap_moved = tap + (train_state == TRAIN_RETURN ? '1 : TAP_BITS'(1));

  always_ff @(posedge clk) begin
    unlock     <= 1'b0;
    delay_move <= 1'b0;

    case (train_state)
      TRAIN_LOAD: begin
        delay_loadn     <= 1'b0;
        delay_direction <= DELAY_INCREASE;
        tap             <= '0;
        region_length   <= '0;
        best_length     <= '0;
        load_wait       <= load_wait + 1'b1;
        if (load_wait == 2'd3) begin
          delay_loadn <= 1'b1;
          train_state <= TRAIN_SETTLE;
        end
      end

      // first frame after a tap change may straddle it
      TRAIN_SETTLE: begin
        dwell <= '0;
        run   <= '0;
        if (frame_done) train_state <= TRAIN_DWELL;
      end

      TRAIN_DWELL: begin
        if (frame_done) begin
          dwell <= dwell + 1'b1;
          run   <= frame_crc_good ? run + 1'b1 : '0;
          if (tap_good) begin
            region_length <= region_length + 1'b1;
            if (region_length == 0) region_start <= tap;
            if (region_longer) begin
              best_length <= region_length + 1'b1;
              best_start  <= region_length == 0 ? tap : region_start;
            end
          end else if (tap_bad) begin
            region_length <= '0;
          end
          if (tap_good || tap_bad)
            train_state <= last_tap ? TRAIN_CHOOSE : TRAIN_STEP;
          step_count <= '0;
        end
      end

      // one tap per pulse, a pulse every other cycle
      TRAIN_STEP: begin
        if (!delay_move) begin
          delay_move <= 1'b1;
          tap        <= tap_moved;
          step_count <= step_count + 1'b1;
          if (step_count == STEP_BITS'(SWEEP_STEP - 1)) train_state <= TRAIN_SETTLE;
        end
      end

      // middle of the widest region, between two sweep points when its
      // length is even
      TRAIN_CHOOSE: begin
        target          <= best_start + TAP_BITS'(best_span >> 1);
        delay_direction <= !DELAY_INCREASE;
        load_wait       <= '0;
        train_state     <= best_length == 0 ? TRAIN_LOAD : TRAIN_RETURN;
      end

      TRAIN_RETURN: begin
        if (tap == target) begin
          unlock      <= 1'b1;
          train_state <= TRAIN_DONE;
        end else if (!delay_move) begin
          delay_move <= 1'b1;
          tap        <= tap_moved;
        end
      end

      default: ;
    endcase

    if (reset || retrain) begin
      train_state     <= TRAIN_LOAD;
      load_wait       <= '0;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= DELAY_INCREASE;
      unlock          <= 1'b1;
    end
  end

  assign trained = train_state == TRAIN_DONE;

endmodule
