// =============================================================================
// tsf_reducer_array.sv : 32 supercell reducers with their tick strobes
// =============================================================================

module tsf_reducer_array
  import tsf_pkg::*;
#(
  parameter bit      AXIAL        = 1'b0,
  parameter int      EXTRA_GROUPS = 0,
  localparam int     E            = engine_count(AXIAL, EXTRA_GROUPS)
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           tick_start,
  input  logic [3:0]     tick_cycle,
  input  logic [15:0]    local_tick,
  input  logic [3:0]     result_cycle,
  input  logic           result_clear,

  input  weight_t        aligned_weight [E][2],
  input  logic [3:0]     aligned_position [E][2],

  output logic [1:0][31:0] linker_occupancy,
  output momentum_word_t momentum_word [SUPERCELLS]
);

  localparam int G = groups_per_superlayer(AXIAL, EXTRA_GROUPS);

  logic unused;
  assign unused = tick_start ^ ^local_tick;

  // lowest group of supercell j, so supercell j holds groups first_group(j) .. first_group(j + 1) - 1
  function automatic int first_group(input int supercell);
    return (supercell * G + SUPERCELLS_PER_LAYER - 1) / SUPERCELLS_PER_LAYER;
  endfunction

  // ---------------------------------------------------------------------------
  // Step strobes
  // ---------------------------------------------------------------------------
  // The aligned inputs change at the tick edge. The largest weights are
  // registered in cycle 0, the even half steps in cycle 1, the odd half in
  // cycle 2, and the outputs load in cycle 14 of the result count, which a
  // core reset leaves running. One copy per superlayer.
  logic step_even [SUPERLAYERS];
  logic step_odd [SUPERLAYERS];
  logic tick_end [SUPERLAYERS];
  logic clear [SUPERLAYERS];

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : strobe_gen
    always_ff @(posedge clk) begin
      step_even[s] <= tick_cycle == 4'd0;
      step_odd[s]  <= tick_cycle == 4'd1;
      tick_end[s]  <= result_cycle == 4'(CORE_CYCLES_PER_TICK - 2);
      clear[s]     <= result_clear;
    end
  end

  // ---------------------------------------------------------------------------
  // Supercells
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SUPERLAYERS; s++) begin : superlayer_gen
    for (genvar j = 0; j < SUPERCELLS_PER_LAYER; j++) begin : supercell_gen
      localparam int FIRST = s * G + first_group(j);
      localparam int CELLS = first_group(j + 1) - first_group(j);

      weight_t    weight [CELLS][2];
      logic [3:0] position [CELLS][2];
      logic [1:0] occupancy;

      for (genvar member = 0; member < CELLS; member++) begin : cell_gen
        assign weight[member]   = aligned_weight[FIRST + member];
        assign position[member] = aligned_position[FIRST + member];
      end

      tsf_reducer #(
        .AXIAL (AXIAL),
        .CELLS (CELLS)
      ) reducer (
        .clk,
        .reset,
        .step_even   (step_even[s]),
        .step_odd    (step_odd[s]),
        .tick_end    (tick_end[s]),
        .clear       (clear[s]),
        .clear_early (result_clear),
        .weight,
        .position,
        .occupancy,
        .momentum    (momentum_word[SUPERCELLS_PER_LAYER * s + j])
      );

      assign linker_occupancy[0][SUPERCELLS_PER_LAYER * s + j] = occupancy[0];
      assign linker_occupancy[1][SUPERCELLS_PER_LAYER * s + j] = occupancy[1];
    end
  end

endmodule
