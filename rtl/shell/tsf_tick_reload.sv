// =============================================================================
// tsf_tick_reload.sv : local tick reload from link arrivals
// =============================================================================

module tsf_tick_reload
  import tsf_pkg::*;
#(
  // arrival error in tx cycles that is taken as in place
  parameter int TOLERANCE = 2,
  // cycles from an arrival seen here to the local tick showing its reload
  parameter int LOOP_DELAY = 6
) (
  input  logic                  clock,
  input  logic                  reset,

  // receive domains, newest completed write tick of each receiver
  input  logic [LINKS-1:0][7:0] count_gray,

  input  logic                  measure,
  input  logic                  armed,
  input  logic [4:0]            tick_phase,
  input  logic [15:0]           tick_number,

  output logic                  reload,
  output logic [4:0]            reload_phase,
  output logic [15:0]           reload_number,
  output logic                  done
);

  localparam int PHASES = LINK_CYCLES_PER_TICK;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Write counts
  // ---------------------------------------------------------------------------
  // CDC: write counts, rx to tx, Gray code, two flops, skew below one rx cycle
  logic [LINKS-1:0][7:0] count_tx;

  tsf_bit_sync #(.WIDTH(LINKS * 8), .STAGES(2)) count_sync (
    .clock (clock),
    .in    (count_gray),
    .out   (count_tx)
  );

  // An arrival is the second of two steps of one, which passes over the
  // jumps of a receiver that restarts and any mixed sample of them. It is
  // registered with the local tick of the cycle in which it was seen.
  logic [LINKS-1:0][7:0] count_q;
  logic [LINKS-1:0][7:0] last_q;
  logic [LINKS-1:0][7:0] next_q;
  logic [LINKS-1:0]      steady_q;
  logic [LINKS-1:0]      changed;
  logic [LINKS-1:0]      stepped;
  logic [LINKS-1:0]      arrival_q;
  logic [LINKS-1:0][7:0] arrival_ticks_q;
  logic [4:0]            arrival_phase_q;
  logic [15:0]           arrival_number_q;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      changed[l] = count_q[l] != last_q[l];
      stepped[l] = count_q[l] == next_q[l];
    end
  end

  always_ff @(posedge clock) begin
    for (int l = 0; l < LINKS; l++) begin
      count_q[l]         <= gray_to_binary(count_tx[l]);
      last_q[l]          <= count_q[l];
      next_q[l]          <= count_q[l] + 8'd1;
      arrival_ticks_q[l] <= tick_number[7:0] - count_q[l];
      if (changed[l]) steady_q[l] <= stepped[l];
    end
    arrival_q        <= changed & stepped & steady_q;
    arrival_phase_q  <= tick_phase;
    arrival_number_q <= tick_number;
    if (reset) begin
      steady_q  <= '0;
      arrival_q <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Offsets, measured on the reference
  // ---------------------------------------------------------------------------
  // Each offset is the local tick, relative to the arriving tick number, and
  // the local phase at which the arrival is seen.
  logic [LINKS-1:0]      offset_valid_q;
  logic [LINKS-1:0][7:0] offset_ticks_q;
  logic [LINKS-1:0][4:0] offset_phase_q;

  always_ff @(posedge clock) begin
    for (int l = 0; l < LINKS; l++) begin
      if (measure && arrival_q[l]) begin
        offset_valid_q[l] <= 1'b1;
        offset_ticks_q[l] <= arrival_ticks_q[l];
        offset_phase_q[l] <= arrival_phase_q;
      end
    end
    if (reset) offset_valid_q <= '0;
  end

  // ---------------------------------------------------------------------------
  // Comparison on a substitute
  // ---------------------------------------------------------------------------
  logic [LINKS-1:0] candidate;
  logic [1:0]       chosen;

  assign candidate = arrival_q & offset_valid_q;

  always_comb begin
    chosen = '0;
    for (int l = LINKS - 1; l >= 0; l--)
      if (candidate[l]) chosen = 2'(l);
  end

  // The comparison takes three registered steps, so that no path of this
  // rarely used logic comes near the tx clock period.
  logic        hit_q;
  logic [7:0]  error_ticks_q;
  logic [4:0]  seen_phase_q;
  logic [4:0]  want_phase_q;
  logic [15:0] seen_number_q;
  logic        check_q;
  logic        in_place_q;
  logic [4:0]  target_phase_q;
  logic [15:0] target_number_q;
  logic        done_q;
  logic [2:0]  moving_q;
  logic        busy;

  assign busy = hit_q || check_q || reload || moving_q != '0;

  always_ff @(posedge clock) begin
    if (reset) hit_q <= 1'b0;
    else       hit_q <= armed && !done_q && !busy && candidate != '0;
    error_ticks_q <= arrival_ticks_q[chosen] - offset_ticks_q[chosen];
    seen_phase_q  <= arrival_phase_q;
    want_phase_q  <= offset_phase_q[chosen];
    seen_number_q <= arrival_number_q;
  end

  // distance from the stored offset within TOLERANCE either way, across a
  // tick boundary too
  logic [5:0] seen;
  logic [5:0] want;
  logic       in_place;

  assign seen = 6'(seen_phase_q);
  assign want = 6'(want_phase_q);

  always_comb begin
    unique case (error_ticks_q)
      8'd0:    in_place = seen + 6'(TOLERANCE) >= want && want + 6'(TOLERANCE) >= seen;
      8'd1:    in_place = want >= seen + 6'(PHASES - TOLERANCE);
      8'hFF:   in_place = seen >= want + 6'(PHASES - TOLERANCE);
      default: in_place = 1'b0;
    endcase
  end

  // A move puts the arrival back on its offset, as the local tick will show
  // it LOOP_DELAY cycles after the arrival was seen.
  logic [5:0]  target_phase;
  logic [15:0] target_number;

  assign target_phase  = want + 6'(LOOP_DELAY);
  assign target_number = seen_number_q - {{8{error_ticks_q[7]}}, error_ticks_q};

  always_ff @(posedge clock) begin
    if (reset) check_q <= 1'b0;
    else       check_q <= hit_q;
    in_place_q <= in_place;
    if (target_phase >= 6'(PHASES)) begin
      target_phase_q  <= 5'(target_phase - 6'(PHASES));
      target_number_q <= target_number + 16'd1;
    end else begin
      target_phase_q  <= 5'(target_phase);
      target_number_q <= target_number;
    end
  end

  // ---------------------------------------------------------------------------
  // Reload
  // ---------------------------------------------------------------------------
  // Only a later arrival in place ends the reload, so every move is checked
  // before the flag clears.
  always_ff @(posedge clock) begin
    if (reset) begin
      reload        <= 1'b0;
      reload_phase  <= '0;
      reload_number <= '0;
      done_q        <= 1'b0;
      moving_q      <= '0;
    end else begin
      reload <= 1'b0;
      if (moving_q != '0) moving_q <= moving_q - 3'd1;

      if (check_q && in_place_q) begin
        done_q <= 1'b1;
      end else if (check_q) begin
        reload        <= 1'b1;
        reload_phase  <= target_phase_q;
        reload_number <= target_number_q;
        moving_q      <= 3'd4;
      end

      if (!armed) done_q <= 1'b0;
    end
  end

  assign done = done_q;

endmodule
