// =============================================================================
// tsf_segment_engine.sv : best-pattern window and coincidence alignment
// =============================================================================

module tsf_segment_engine
  import tsf_pkg::*;
#(
  parameter bit LATE_SLOT = 1'b0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        tick_end_early,
  input  logic        request_load,
  input  logic        weight_sample,
  input  logic        weight_capture,
  input  logic        calibration_sample,
  input  logic        calibration_capture,
  input  logic        weight_zero_early,
  input  logic        calibration_drop_early,

  input  pattern_t    pattern,

  output pattern_t    weight_request,
  input  weight_t     weight_return,
  output logic [19:0] calibration_request,
  input  logic [14:0] calibration_return,

  output weight_t     aligned_weight [2],
  output logic [3:0]  aligned_position [2],

  output logic        emit_flag,
  output logic [1:0]  emit_offset
);

  // ---------------------------------------------------------------------------
  // Tick edge
  // ---------------------------------------------------------------------------
  // Each engine keeps its own copy of the cycle-14 strobe and of the table
  // access decisions, so the window step starts from registers placed beside
  // it. The synthesis flow marks every *_replica register keep, because yosys
  // would otherwise merge the copies back into one driver.
  logic tick_end_replica, weight_zero_replica, calibration_drop_replica;
  logic tick_end, weight_zero, calibration_drop;

  always_ff @(posedge clk) begin
    tick_end_replica         <= tick_end_early;
    weight_zero_replica      <= weight_zero_early;
    calibration_drop_replica <= calibration_drop_early;
  end

  assign tick_end         = tick_end_replica;
  assign weight_zero      = weight_zero_replica;
  assign calibration_drop = calibration_drop_replica;

  // ---------------------------------------------------------------------------
  // Weight lookup
  // ---------------------------------------------------------------------------
  pattern_t pattern_held;
  logic     trigger_held;
  weight_t  weight_held;

  function automatic logic trigger_of(input pattern_t bits);
    logic [3:0] layer_hit;
    layer_hit[0] = |{bits[1:0], bits[7:6], bits[15:14]};
    layer_hit[1] = |{bits[3:2], bits[11:10]};
    layer_hit[2] = |bits[9:8];
    layer_hit[3] = |{bits[5:4], bits[13:12]};
    return (layer_hit[0] & layer_hit[1] & (layer_hit[2] | layer_hit[3]))
         | (layer_hit[2] & layer_hit[3] & (layer_hit[0] | layer_hit[1]));
  endfunction

  // A late slot samples in the first cycles of the next tick, when the
  // pattern input already shows P(S + 1) and the held copy holds P(S).
  // The strobe gates the request after the register, because a sync reset of
  // a few flip-flops costs the engine whole tiles (one LSR net per tile).
  pattern_t weight_pattern_q;
  logic     weight_valid_q;

  always_ff @(posedge clk) begin
    weight_pattern_q <= LATE_SLOT ? pattern_held : pattern;
    weight_valid_q   <= weight_sample;
  end

  assign weight_request = weight_valid_q ? weight_pattern_q : '0;

  always_ff @(posedge clk)
    if (weight_capture)
      weight_held <= weight_return;

  // A pattern taken at a tick edge during reset never triggers, so the
  // window restarts empty.
  always_ff @(posedge clk)
    if (tick_end)
      pattern_held <= pattern;

  always_ff @(posedge clk)
    if (reset)
      trigger_held <= 1'b0;
    else if (tick_end)
      trigger_held <= trigger_of(pattern);

  // ---------------------------------------------------------------------------
  // Best-pattern window
  // ---------------------------------------------------------------------------
  logic       active;
  logic [1:0] age;
  weight_t    best_weight;
  pattern_t   best_pattern;
  logic [1:0] best_offset;
  logic       closing_held;
  logic [3:0] emit_pipe;

  weight_t    weight_now;
  logic       start, raise, closing, emit;

  assign weight_now = weight_zero ? 2'd0 : weight_held;
  assign start      = !active && trigger_held;
  assign raise      = active && weight_now > best_weight;
  assign closing    = active && age == 2'd1;
  assign emit       = closing && (best_weight != 2'd0 || weight_now != 2'd0);

  always_ff @(posedge clk)
    if (reset) begin
      active       <= 1'b0;
      closing_held <= 1'b0;
      emit_pipe    <= '0;
    end else if (tick_end) begin
      if (start)
        active <= 1'b1;
      else if (closing)
        active <= 1'b0;
      closing_held <= closing;
      emit_pipe    <= {emit_pipe[2:0], emit};
    end

  always_ff @(posedge clk)
    if (tick_end) begin
      age <= start ? 2'd0 : age + 2'd1;
      if (start || raise) begin
        best_weight  <= weight_now;
        best_pattern <= pattern_held;
        best_offset  <= start ? 2'd0 : age + 2'd1;
      end
    end

  // DAQ best flag, held through local tick S + 8 for the window that closed
  // at S. The offset counts back from S to the best tick.
  always_ff @(posedge clk)
    if (tick_end)
      emit_offset <= raise ? 2'd0 : 2'd2 - best_offset;

  assign emit_flag = emit_pipe[0];

  // ---------------------------------------------------------------------------
  // Calibration request
  // ---------------------------------------------------------------------------
  // The request is taken one cycle after the window step, so it needs no
  // multiplexer between the held pattern and the incoming one.
  logic [19:0] request;
  logic [14:0] calibration_held;

  always_ff @(posedge clk)
    if (request_load && closing_held)
      request <= {best_weight, best_offset, best_pattern};

  logic [19:0] calibration_word_q;
  logic        calibration_valid_q;

  always_ff @(posedge clk) begin
    calibration_word_q  <= request;
    calibration_valid_q <= calibration_sample;
  end

  assign calibration_request = calibration_valid_q ? calibration_word_q : '0;

  always_ff @(posedge clk)
    if (calibration_capture)
      calibration_held <= calibration_return;

  // ---------------------------------------------------------------------------
  // Alignment register
  // ---------------------------------------------------------------------------
  // first and last are kept relative to the half tick read out at the next
  // tick edge and move down by two at every edge.
  logic              valid;
  weight_t           held_weight;
  logic [3:0]        held_position;
  logic signed [5:0] first;
  logic [4:0]        last;

  weight_t           new_weight;
  logic [3:0]        new_position, new_first;
  logic [4:0]        new_last;
  logic              expired, load, present_even, present_odd;

  assign {new_weight, new_position, new_first, new_last} = calibration_held;

  assign expired      = last[4:1] == 4'd0;
  assign load         = emit_pipe[3] && !calibration_drop
                        && (!valid || expired || new_weight > held_weight);

  // The bounds on first are written as sign and zero tests, which map to
  // LUTs. Written as signed compares, each took a carry chain.
  assign present_even = valid && (first[5] || first == 6'sd0);
  assign present_odd  = valid && (first[5] || first[4:1] == 4'd0) && last != 5'd0;

  always_ff @(posedge clk)
    if (reset) begin
      valid            <= 1'b0;
      aligned_weight   <= '{default: '0};
      aligned_position <= '{default: '0};
    end else if (tick_end) begin
      aligned_weight[0]   <= present_even ? held_weight   : 2'd0;
      aligned_position[0] <= present_even ? held_position : 4'd0;
      aligned_weight[1]   <= present_odd  ? held_weight   : 2'd0;
      aligned_position[1] <= present_odd  ? held_position : 4'd0;
      valid <= load || (valid && !expired);
    end

  always_ff @(posedge clk)
    if (tick_end) begin
      if (load) begin
        held_weight   <= new_weight;
        held_position <= new_position;
        first         <= {2'b00, new_first};
        last          <= new_last;
      end else begin
        first <= first - 6'sd2;
        last  <= last - 5'd2;
      end
    end

`ifndef SYNTHESIS
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off UNUSEDSIGNAL */
  // ---------------------------------------------------------------------------
  // Arrival checks
  // ---------------------------------------------------------------------------
  // Each table result must come from a read of the right tick and be captured
  // before the tick edge that uses it. The checks look at the state before
  // the edge, then record what the edge samples.
  longint unsigned edge_count;
  longint unsigned weight_captured_at, calibration_captured_at;
  logic [29:0]     weight_samples, calibration_samples;
  logic [59:0]     request_loads;
  logic            weight_capture_matched, calibration_capture_matched;
  longint unsigned last_tick_end;
  int              regular_ticks;

  initial begin
    edge_count                  = 0;
    last_tick_end               = 0;
    regular_ticks               = 0;
    weight_captured_at          = 0;
    calibration_captured_at     = 0;
    weight_samples              = '0;
    calibration_samples         = '0;
    request_loads               = '0;
    weight_capture_matched      = 1'b0;
    calibration_capture_matched = 1'b0;
  end

  always @(posedge clk) begin
    edge_count++;

    // A realigned tick after a reset or a reference phase step is shorter
    // than 15 cycles and skips slots by design, so only ticks that follow
    // five regular ones are checked.
    if (reset)
      regular_ticks = 0;
    else if (tick_end) begin
      regular_ticks = edge_count - last_tick_end == 15 ? regular_ticks + 1 : 0;
      last_tick_end = edge_count;
    end

    if (tick_end && !reset && regular_ticks > 5) begin
      if (!weight_zero)
        assert (weight_capture_matched && edge_count - weight_captured_at inside {[1:15]})
          else $error("%m: weight for the step captured %0d edges earlier", edge_count - weight_captured_at);
      // request 58 edges before the apply, sample within its 45 edges, capture before the apply
      if (emit_pipe[3] && !calibration_drop)
        assert (request_loads[57] && calibration_capture_matched
                && edge_count - calibration_captured_at inside {[1:45]})
          else $error("%m: calibration word out of order (request %b, matched %b, captured %0d edges earlier)",
                      request_loads[57], calibration_capture_matched, edge_count - calibration_captured_at);
    end

    weight_samples      = {weight_samples[28:0], weight_sample};
    calibration_samples = {calibration_samples[28:0], calibration_sample};
    request_loads       = {request_loads[58:0], request_load && closing_held && !reset};

    if (weight_capture) begin
      weight_captured_at     = edge_count;
      weight_capture_matched = weight_samples[12];
    end
    if (calibration_capture) begin
      calibration_captured_at     = edge_count;
      calibration_capture_matched = calibration_samples[12];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on BLKSEQ */
`endif

endmodule
