// =============================================================================
// tsf_reducer.sv : supercell occupancy rule and fine position
// =============================================================================

module tsf_reducer
  import tsf_pkg::*;
#(
  parameter bit AXIAL = 1'b0,
  parameter int CELLS = 4
) (
  input  logic           clk,
  input  logic           reset,

  input  logic           step_even,
  input  logic           step_odd,
  input  logic           tick_end,
  input  logic           clear,
  input  logic           clear_early,

  input  weight_t        weight [CELLS][2],
  input  logic [3:0]     position [CELLS][2],

  output logic [1:0]     occupancy,
  output momentum_word_t momentum
);

  // ---------------------------------------------------------------------------
  // Largest weight per half tick
  // ---------------------------------------------------------------------------
  weight_t largest [2];

  function automatic weight_t largest_of(input weight_t weights [CELLS][2], input bit half);
    logic high, low_any, low_high;
    high     = 1'b0;
    low_any  = 1'b0;
    low_high = 1'b0;
    for (int member = 0; member < CELLS; member++) begin
      high     |= weights[member][half][1];
      low_any  |= weights[member][half][0];
      low_high |= &weights[member][half];
    end
    return {high, high ? low_high : low_any};
  endfunction

  always_ff @(posedge clk)
    for (int half = 0; half < 2; half++)
      largest[half] <= largest_of(weight, 1'(half));

  // ---------------------------------------------------------------------------
  // Six-tick rule
  // ---------------------------------------------------------------------------
  // window[i] is set while record[i] belongs to the running window, so
  // window[0] is the active bit and window[11] marks its last half tick.
  logic [11:0] record, window;
  weight_t     held;

  weight_t     value;
  logic        running, raise, start, equal;
  logic [11:0] record_next, window_next;

  assign value   = step_odd ? largest[1] : largest[0];
  assign running = window[0] && !window[11];
  assign raise   = running && value > held;
  assign start   = !running && value != 2'd0;
  assign equal   = running && value == held;

  always_comb begin
    record_next[0] = raise || start || equal;
    window_next[0] = running || start;
    for (int i = 1; i < 12; i++) begin
      record_next[i] = record[i - 1] && !(raise && window[i - 1]);
      window_next[i] = running && !raise && window[i - 1];
    end
  end

  logic [1:0] occupancy_pending;
  logic       occupancy_even;

  always_ff @(posedge clk)
    if (reset) begin
      record            <= '0;
      window            <= '0;
      occupancy_even    <= 1'b0;
      occupancy_pending <= '0;
    end else begin
      if (step_even || step_odd) begin
        record <= record_next;
        window <= window_next;
      end
      if (step_odd)
        occupancy_even <= record_next[11];
      if (step_even)
        occupancy_pending <= {record_next[11], occupancy_even};
    end

  // The output crosses to the tx domain, so it loads only at the tick end,
  // also in a core reset.
  always_ff @(posedge clk)
    if (tick_end) occupancy <= clear ? 2'b00 : occupancy_pending;

  always_ff @(posedge clk)
    if ((step_even || step_odd) && (raise || start))
      held <= value;

  // ---------------------------------------------------------------------------
  // Fine position
  // ---------------------------------------------------------------------------
  if (AXIAL) begin : momentum_gen
    typedef struct packed {
      weight_t    weight;
      logic [1:0] index;
      logic [3:0] position;
    } candidate_t;

    candidate_t choice [4];
    candidate_t pair [2];
    candidate_t winner;
    candidate_t best;
    weight_t    cell_weight [4][2];
    logic [3:0] cell_position [4][2];

    initial
      if (CELLS > 4)
        $fatal(1, "tsf_reducer: %0d cells do not fit the 2-bit cell index", CELLS);

    for (genvar member = 0; member < 4; member++) begin : cell_gen
      if (member < CELLS) begin : used_gen
        assign cell_weight[member]   = weight[member];
        assign cell_position[member] = position[member];
      end else begin : empty_gen
        assign cell_weight[member]   = '{default: '0};
        assign cell_position[member] = '{default: '0};
      end
    end

    function automatic candidate_t better(input candidate_t low, input candidate_t high);
      return high.weight > low.weight ? high : low;
    endfunction

    assign winner = better(pair[0], pair[1]);

    // Pipeline registers run every cycle. The inputs hold for the whole tick,
    // so the result settles long before the tick edge loads the output. The
    // best stage is cleared on clear_early, which leads clear by one cycle,
    // so the output register loads without a gate of its own.
    always_ff @(posedge clk) begin
      for (int member = 0; member < 4; member++) begin
        choice[member].index <= 2'(member);
        if (cell_weight[member][1] > cell_weight[member][0]) begin
          choice[member].weight   <= cell_weight[member][1];
          choice[member].position <= cell_position[member][1];
        end else begin
          choice[member].weight   <= cell_weight[member][0];
          choice[member].position <= cell_position[member][0];
        end
      end
      pair[0] <= better(choice[0], choice[1]);
      pair[1] <= better(choice[2], choice[3]);
      best    <= clear_early || winner.weight == 2'd0 ? '0 : winner;
    end

    always_ff @(posedge clk)
      if (tick_end) momentum <= momentum_word_t'(best);
  end else begin : idle_gen
    logic unused_inputs;

    always_comb begin
      unused_inputs = clear_early;
      for (int member = 0; member < CELLS; member++)
        unused_inputs ^= ^position[member][0] ^ ^position[member][1];
    end

    assign momentum = '0;
  end

endmodule
