// =============================================================================
// tb_core.sv : segment, reducer and configuration units under one top
// =============================================================================

module tb_core
  import tsf_pkg::*;
#(
  parameter bit  AXIAL        = 1'b0,
  parameter int  EXTRA_GROUPS = 0,
  localparam int E            = engine_count(AXIAL, EXTRA_GROUPS),
  localparam int COPIES       = weight_copies(AXIAL, EXTRA_GROUPS),
  localparam int WIRES        = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS)
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           board_reset,
  input  logic           tick_start,
  input  logic [3:0]     tick_cycle,
  input  logic [15:0]    local_tick,
  input  pattern_t       pattern [E],
  input  logic           table_access_force,
  output logic           table_access,
  input  logic           config_write,
  input  logic           config_read,
  input  logic [19:0]    config_address,
  input  logic [31:0]    config_data,
  output logic           config_done,
  output logic [1:0]     config_status,
  output logic [31:0]    config_read_data,
  output logic           table_flag,
  output weight_t        aligned_weight [E][2],
  output logic [3:0]     aligned_position [E][2],
  output logic [E-1:0]   emit,
  output logic [E-1:0][1:0] emit_offset,
  output logic [1:0][31:0] linker_occupancy,
  output momentum_word_t momentum_word [SUPERCELLS],

  input  logic           door_flip,
  input  logic           door_calibration,
  input  logic [2:0]     door_copy,
  input  logic [15:0]    door_address,
  input  logic [3:0]     door_bit
);

  logic        readback_start;
  logic        readback_done;
  logic        readback_complete;
  logic [31:0] weight_crc [COPIES];
  logic [31:0] calibration_crc [CALIBRATION_COPIES];

  tsf_segment_array #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) segments (.*);

  // result count and clear as tsf_core makes them
  logic [3:0] result_cycle;
  logic       result_clear;

  assign result_cycle = tick_cycle;

  always_ff @(posedge clk) begin
    if (reset)           result_clear <= 1'b1;
    else if (tick_start) result_clear <= 1'b0;
  end

  tsf_reducer_array #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) reducers (.*);

  // ---------------------------------------------------------------------------
  // Configuration responder
  // ---------------------------------------------------------------------------
  tsf_config #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) config_responder (
    .clk                (clk),
    .reset              (reset),
    .board_reset        (board_reset),
    .tick_start         (tick_start),
    .tick_flag          (1'b0),
    .config_write       (config_write),
    .config_read        (config_read),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_done        (config_done),
    .config_status      (config_status),
    .config_read_data   (config_read_data),
    .table_access_force (table_access_force),
    .table_access       (table_access),
    .readback_start     (readback_start),
    .readback_done      (readback_done),
    .readback_complete  (readback_complete),
    .weight_crc         (weight_crc),
    .calibration_crc    (calibration_crc),
    .wire_mask          ({WIRES{1'b0}}),
    .lane_valid         ('0),
    .link_lost          ('0),
    .crc_error_count    ('0),
    .lock_loss_count    ('0),
    .link_loss_count    ('0),
    .daq_mode           (2'd0),
    .daq_latency        (6'd0),
    .daq_counters       ('0),
    .sram_mode          (2'd0),
    .sram_full          (1'b0),
    .sram_aborted       (1'b0),
    .sram_words         (20'd0),
    .sram_ticks         (20'd0),
    .sram_overflows     (16'd0),
    .sram_underflows    (16'd0),
    .sram_port_done     (1'b0),
    .sram_port_refused  (1'b0),
    .sram_port_data     (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Block RAM back door
  // ---------------------------------------------------------------------------
  // A strobe flips one stored bit of one copy in the array of the DP16KD
  // model, past both ports, as a corrupted word would look.
  function automatic int weight_bit(input logic [12:0] word, input logic index);
    return (int'(word) / 4) * 9 + (int'(word) % 4) * 2 + int'(index);
  endfunction

  function automatic int calibration_bit(input logic [10:0] word, input logic [3:0] index);
    return int'(word) * 9 + int'(index);
  endfunction

  /* verilator lint_off MULTIDRIVEN */
  /* verilator lint_off BLKSEQ */
  for (genvar k = 0; k < COPIES; k++) begin : weight_door_gen
    for (genvar block = 0; block < 8; block++) begin : block_gen
      always @(posedge clk)
        if (door_flip && !door_calibration && door_copy == 3'(k) && door_address[15:13] == 3'(block))
          segments.weight_gen[k].tables.block_gen[block].block_ram.memory[weight_bit(door_address[12:0], door_bit[0])]
            = !segments.weight_gen[k].tables.block_gen[block].block_ram.memory[weight_bit(door_address[12:0], door_bit[0])];
    end
  end

  for (genvar q = 0; q < CALIBRATION_COPIES; q++) begin : calibration_door_gen
    for (genvar block = 0; block < 32; block++) begin : block_gen
      always @(posedge clk)
        if (door_flip && door_calibration && door_copy == 3'(q) && door_address[15:11] == 5'(block))
          segments.calibration_gen[q].tables.block_gen[block].block_ram.memory[calibration_bit(door_address[10:0], door_bit)]
            = !segments.calibration_gen[q].tables.block_gen[block].block_ram.memory[calibration_bit(door_address[10:0], door_bit)];
    end
  end
  /* verilator lint_on BLKSEQ */
  /* verilator lint_on MULTIDRIVEN */

endmodule
