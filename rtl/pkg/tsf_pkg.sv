// =============================================================================
// tsf_pkg.sv : board-wide sizes, formats and helper functions
// =============================================================================

package tsf_pkg;

  // ---------------------------------------------------------------------------
  // Images
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IMAGE_STEREO = 2'd0,
    IMAGE_AXIAL  = 2'd1
  } image_t;

  localparam int SUPERLAYERS          = 4;
  localparam int LAYERS               = 4;
  localparam int SUPERCELLS_PER_LAYER = 8;
  localparam int SUPERCELLS           = SUPERLAYERS * SUPERCELLS_PER_LAYER;

  // pivot groups per superlayer: 34 stereo, 30 axial, 36 stereo after the change
  function automatic int groups_per_superlayer(input bit axial, input int extra_groups);
    return axial ? 30 : 34 + extra_groups;
  endfunction

  function automatic int wires_per_layer(input bit axial, input int extra_groups);
    return groups_per_superlayer(axial, extra_groups) + 2;
  endfunction

  function automatic int engine_count(input bit axial, input int extra_groups);
    return SUPERLAYERS * groups_per_superlayer(axial, extra_groups);
  endfunction

  // supercell of group g within its superlayer
  function automatic int supercell_of_group(input int group, input int groups);
    return (group * SUPERCELLS_PER_LAYER) / groups;
  endfunction

  // ---------------------------------------------------------------------------
  // Tick schedule
  // ---------------------------------------------------------------------------
  localparam int CORE_CYCLES_PER_TICK = 15;
  localparam int LINK_CYCLES_PER_TICK = 20;
  localparam int TICK_NUMBER_BITS     = 16;

  localparam int SLOTS_PER_COPY       = 2 * CORE_CYCLES_PER_TICK;
  localparam int CALIBRATION_COPIES   = 2;
  localparam int CALIBRATION_PERIOD   = 3;

  function automatic int weight_copies(input bit axial, input int extra_groups);
    return (engine_count(axial, extra_groups) + SLOTS_PER_COPY - 1) / SLOTS_PER_COPY;
  endfunction

  // fixed pipeline offsets in local ticks after the sampled tick
  localparam int BUFFER_READ_DELAY    = 4;
  localparam int PATTERN_DELAY        = 6;
  localparam int WEIGHT_DELAY         = 8;
  localparam int CALIBRATION_APPLY    = 12;
  localparam int ALIGNED_READ_DELAY   = 20;
  localparam int MOMENTUM_LATENCY     = 24;
  localparam int LINKER_LATENCY       = 32;

  localparam int OCCUPANCY_WINDOW     = 12;

  // core outputs to the shell, local tick L minus aligned tick N
  localparam int MOMENTUM_PRESENT     = 21;
  localparam int LINKER_PRESENT       = 27;

  // ---------------------------------------------------------------------------
  // Core configuration bus (core domain)
  // ---------------------------------------------------------------------------
  localparam int CONFIG_ADDRESS_BITS  = 20;
  localparam logic [3:0] CONFIG_SPACE_MASK        = 4'h0;
  localparam logic [3:0] CONFIG_SPACE_WEIGHT      = 4'h1;
  localparam logic [3:0] CONFIG_SPACE_CALIBRATION = 4'h2;
  localparam logic [3:0] CONFIG_SPACE_CONTROL     = 4'h3;
  localparam logic [3:0] CONFIG_SPACE_DAQ         = 4'h4;
  localparam logic [3:0] CONFIG_SPACE_SRAM        = 4'h5;
  localparam logic [3:0] CONFIG_SPACE_SHELL       = 4'h8;

  // ---------------------------------------------------------------------------
  // Lane frame
  // ---------------------------------------------------------------------------
  localparam int FRAME_BITS    = 80;
  localparam int HIT_BITS      = 64;
  localparam int LANES_PER_LINK = 3;
  localparam int LINKS         = 4;
  localparam logic [7:0] FRAME_CRC_POLY = 8'h07;
  localparam logic [7:0] FRAME_CRC_INIT = 8'hFF;

  typedef struct packed {
    logic [HIT_BITS-1:0] hits;
    logic [7:0]          tick;
    logic [7:0]          crc;
  } lane_frame_t;

  // CRC-8 over a frame's first 72 bits, bit 79 first
  function automatic logic [7:0] frame_crc(input logic [71:0] bits);
    logic [7:0] crc;
    crc = FRAME_CRC_INIT;
    for (int i = 71; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= FRAME_CRC_POLY;
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Linker frame: two per tick, 40 bits each
  // ---------------------------------------------------------------------------
  localparam int LINKER_FRAME_BITS = 40;
  localparam logic [5:0] LINKER_CRC_POLY = 6'h03;
  localparam logic [5:0] LINKER_CRC_INIT = 6'h3F;

  typedef struct packed {
    logic [SUPERCELLS-1:0] occupancy;
    logic                  half;
    logic                  flag;
    logic [5:0]            crc;
  } linker_frame_t;

  function automatic logic [5:0] linker_crc(input logic [33:0] bits);
    logic [5:0] crc;
    crc = LINKER_CRC_INIT;
    for (int i = 33; i >= 0; i--) begin
      logic feedback;
      feedback = crc[5] ^ bits[i];
      crc = {crc[4:0], 1'b0};
      if (feedback) crc ^= LINKER_CRC_POLY;
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Table readback CRC-32 (IEEE 802.3, reflected)
  // ---------------------------------------------------------------------------
  localparam logic [31:0] TABLE_CRC_POLY = 32'hEDB88320;

  // one table word of the given width, least significant bit first
  function automatic logic [31:0] table_crc(input logic [31:0] crc, input logic [8:0] word, input int bits);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < bits; i++)
      next = (next >> 1) ^ ({32{next[0] ^ word[i]}} & TABLE_CRC_POLY);
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Segment words
  // ---------------------------------------------------------------------------
  typedef logic [15:0] pattern_t;
  typedef logic [1:0]  weight_t;

  typedef struct packed {
    logic signed [3:0] position;
    logic [2:0]        t0;
    logic [1:0]        delta_t;
  } calibration_t;

  typedef struct packed {
    logic [1:0] weight;
    logic [1:0] cell_index;
    logic [3:0] position;
  } momentum_word_t;

endpackage
