// =============================================================================
// tsf_formatter.sv : wire masks, two-bit counters and pivot-group patterns
// =============================================================================

module tsf_formatter
  import tsf_pkg::*;
#(
  parameter bit AXIAL        = 1'b0,
  parameter int EXTRA_GROUPS = 0,
  localparam int ENGINES     = engine_count(AXIAL, EXTRA_GROUPS),
  localparam int WIRES       = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS),
  localparam int INPUTS      = LINKS * LANES_PER_LINK * HIT_BITS,
  parameter int COPIES       = 8
) (
  input  logic                  clk,
  input  logic [COPIES-1:0]     reset,
  input  logic                  config_reset,
  input  logic [COPIES-1:0]     update,
  input  logic [INPUTS-1:0]     hits,
  input  logic [LINKS*LANES_PER_LINK-1:0] lane_ok,

  input  logic                  config_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0] config_address,
  input  logic [31:0]           config_data,

  input  logic                  playback_on,
  input  logic [WIRES-1:0]      playback_hits,

  output pattern_t              pattern [ENGINES],
  output logic [WIRES-1:0][1:0] wire_counter,
  output logic [WIRES-1:0]      record_hits,
  output logic [WIRES-1:0]      wire_mask
);

  `include "tsf_wire_map.svh"

  localparam int MAP        = AXIAL ? 1 : EXTRA_GROUPS == 2 ? 2 : EXTRA_GROUPS == 0 ? 0 : -1;
  localparam int MASK_WORDS = (WIRES + 31) / 32;

  if (MAP < 0 || int'(WIRE_MAP_WIRES[MAP]) != WIRES || int'(WIRE_MAP_ENGINES[MAP]) != ENGINES)
  begin : g_unmapped
    $error("tsf_formatter: no wire map for this build");
  end

  // ---------------------------------------------------------------------------
  // Wire masks
  // ---------------------------------------------------------------------------
  // Masks are configuration, so only board reset clears them.
  logic [MASK_WORDS*32-1:0] mask;
  logic                     mask_write;

  assign mask_write = config_write
                   && config_address[CONFIG_ADDRESS_BITS-1 -: 4] == CONFIG_SPACE_MASK;

  for (genvar word = 0; word < MASK_WORDS; word++) begin : g_mask
    always_ff @(posedge clk) begin
      if (config_reset)
        mask[32 * word +: 32] <= '0;
      else if (mask_write && config_address[15:0] == 16'(word))
        mask[32 * word +: 32] <= config_data;
    end
  end

  assign wire_mask = mask[WIRES-1:0];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Playback hits replace the link hits in wire order, ahead of the mask.
  logic [WIRES-1:0][1:0] counter;

  for (genvar w = 0; w < WIRES; w++) begin : g_wire
    localparam int SOURCE = int'(WIRE_MAP_INPUT[MAP][w]);

    localparam int COPY = w * COPIES / WIRES;

    logic link_hit;
    logic hit;
    assign link_hit = hits[SOURCE] && lane_ok[SOURCE / HIT_BITS];
    assign hit      = (playback_on ? playback_hits[w] : link_hit) && !mask[w];

    // Record copy of the counter input, held through the next tick. It has
    // no reset and loads the zero input during a core reset instead.
    always_ff @(posedge clk)
      if (update[COPY] || reset[COPY]) record_hits[w] <= hit;

    // 0 -> hit, 1 -> 2 -> 3, 3 -> hit
    // Each counter takes the reset of its own copy, which synthesis builds
    // into the counter LUTs. One shared reset net saved about 500 LUTs but
    // raised the placer's legalisation move by 61% in the 144-engine image.
    always_ff @(posedge clk) begin
      if (reset[COPY])
        counter[w] <= '0;
      else if (update[COPY])
        counter[w] <= (counter[w] == 2'd1 || counter[w] == 2'd2)
                       ? counter[w] + 2'd1 : {1'b0, hit};
    end
  end

  assign wire_counter = counter;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // The patterns have no reset. They also load in every cycle of a core
  // reset, so they take the cleared counters from its second cycle on.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int COPY = e * COPIES / ENGINES;

    pattern_t gathered;

    for (genvar c = 0; c < 8; c++) begin : g_cell
      assign gathered[2 * c +: 2] = counter[WIRE_MAP_CELL[MAP][8 * e + c]];
    end

    always_ff @(posedge clk)
      if (update[COPY] || reset[COPY]) pattern[e] <= gathered;
  end

endmodule
