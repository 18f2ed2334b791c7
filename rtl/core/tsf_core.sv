// =============================================================================
// tsf_core.sv : segment pipeline of one image
// =============================================================================

module tsf_core
  import tsf_pkg::*;
#(
  parameter bit AXIAL        = 1'b0,
  parameter int EXTRA_GROUPS = 0,
  localparam int ENGINES     = engine_count(AXIAL, EXTRA_GROUPS),
  localparam int COPIES      = weight_copies(AXIAL, EXTRA_GROUPS),
  localparam int WIRES       = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS),
  localparam int LANES       = LINKS * LANES_PER_LINK
) (
  // core domain
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             config_reset,
  input  logic                             tick_start,
  input  logic [3:0]                       tick_cycle,
  input  logic [15:0]                      local_tick,
  input  logic                             tick_flag,

  input  logic                             accept,
  input  logic [15:0]                      accept_tick,
  input  logic [23:0]                      accept_event,

  input  logic                             config_write,
  input  logic                             config_read,
  input  logic [CONFIG_ADDRESS_BITS-1:0]   config_address,
  input  logic [31:0]                      config_data,
  output logic                             config_done,
  output logic [1:0]                       config_status,
  output logic [31:0]                      config_read_data,
  input  logic                             table_access_force,

  output logic [1:0][SUPERCELLS-1:0]       linker_occupancy,
  output logic                             linker_flag,
  output logic [SUPERCELLS-1:0][7:0]       momentum_word,
  output logic                             momentum_flag,
  output logic                             image_axial,
  output logic [LINKS-1:0]                 link_lost,
  output logic [LANES-1:0]                 lane_valid,

  // receive domains
  input  logic [LINKS-1:0]                 rx_clk,
  input  logic [LINKS-1:0]                 rx_reset,
  input  logic [LANES-1:0][3:0]            rx_nibble,
  output logic [LANES-1:0]                 rx_delay_loadn,
  output logic [LANES-1:0]                 rx_delay_move,
  output logic [LANES-1:0]                 rx_delay_direction,
  output logic [LINKS-1:0][7:0]            link_count_gray,

  // host domain: DAQ event words
  input  logic                             host_clock,
  input  logic                             host_reset,
  input  logic                             host_board_reset,
  output logic                             daq_valid,
  input  logic                             daq_ready,
  output logic [35:0]                      daq_word,

  // sram domain
  input  logic                             sram_clock,
  input  logic                             sram_reset,
  output logic [18:0]                      sram_address,
  output logic                             sram_write_n,
  output logic                             sram_advance_n,
  output logic                             sram_enable_n,
  output logic                             sram_output_enable_n,
  output logic                             sram_clock_enable_n,
  output logic [7:0]                       sram_byte_write_n,
  output logic [71:0]                      sram_write_data,
  output logic [7:0]                       sram_float,
  input  logic [71:0]                      sram_read_data
);

  // The image type leaves the core from a register set by board reset. As a
  // constant it would be folded into the shell's LUTs, which then differ
  // between the images. The start value is the other image's, so that
  // synthesis cannot take the register for a constant either.
  /* verilator lint_off PROCASSINIT */
  logic image_axial_q = !AXIAL;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (config_reset) image_axial_q <= AXIAL;

  assign image_axial = image_axial_q;

  // ===========================================================================
  // Hit path
  // ===========================================================================
  pattern_t               pattern [ENGINES];
  logic [WIRES-1:0][1:0]  wire_counter;
  logic                   tick_flag_hits;
  logic [LINKS-1:0][15:0] crc_error_count;
  logic [LINKS-1:0][15:0] lock_loss_count;
  logic [LINKS-1:0][15:0] link_loss_count;
  logic                   playback_on;
  logic [WIRES-1:0]       playback_hits;
  logic [WIRES-1:0]       record_hits;
  logic [WIRES-1:0]       wire_mask;
  logic                   table_access;

  tsf_hit_path #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) hit_path (
    .clk                (clk),
    .reset              (reset),
    .config_reset       (config_reset),
    .tick_start         (tick_start),
    .tick_cycle         (tick_cycle),
    .local_tick         (local_tick),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_data        (config_data),
    .playback_on        (playback_on),
    .playback_hits      (playback_hits),
    .record_hits        (record_hits),
    .wire_mask          (wire_mask),
    .pattern            (pattern),
    .wire_counter       (wire_counter),
    .tick_flag_hits     (tick_flag_hits),
    .link_lost          (link_lost),
    .lane_valid         (lane_valid),
    .crc_error_count    (crc_error_count),
    .lock_loss_count    (lock_loss_count),
    .link_loss_count    (link_loss_count),
    .write_count_gray   (link_count_gray),
    .rx_clk             (rx_clk),
    .rx_reset           (rx_reset),
    .rx_nibble          (rx_nibble),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction)
  );

  // ===========================================================================
  // Segment engines and tables
  // ===========================================================================
  logic                     table_flag;
  weight_t                  aligned_weight   [ENGINES][2];
  logic [3:0]               aligned_position [ENGINES][2];
  logic [ENGINES-1:0]       emit;
  logic [ENGINES-1:0][1:0]  emit_offset;
  logic                     readback_start;
  logic                     readback_done;
  logic                     readback_complete;
  logic [31:0]              weight_crc [COPIES];
  logic [31:0]              calibration_crc [CALIBRATION_COPIES];

  tsf_segment_array #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) segment_array (
    .clk               (clk),
    .reset             (reset),
    .tick_start        (tick_start),
    .tick_cycle        (tick_cycle),
    .local_tick        (local_tick),
    .pattern           (pattern),
    .table_access      (table_access),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_data       (config_data),
    .table_flag        (table_flag),
    .readback_start    (readback_start),
    .readback_done     (readback_done),
    .readback_complete (readback_complete),
    .weight_crc        (weight_crc),
    .calibration_crc   (calibration_crc),
    .aligned_weight    (aligned_weight),
    .aligned_position  (aligned_position),
    .emit              (emit),
    .emit_offset       (emit_offset)
  );

  // ===========================================================================
  // Result load
  // ===========================================================================
  // The results cross to the tx domain without a synchronizer, so they change
  // only on the edge that ends core cycle 14, never on a reset edge. The tick
  // count of the shell is cleared by a core reset, so the load keeps its own
  // count, which runs on through the reset in step with the tx tick because
  // both clocks come from PLL UL. From the reset to the next tick start the
  // results load empty and flagged.
  logic [3:0] result_cycle_q;
  logic       result_load_q;
  logic       result_clear_q;

  always_ff @(posedge clk) begin
    if (config_reset)    result_cycle_q <= '0;
    else if (tick_start) result_cycle_q <= 4'd1;
    else                 result_cycle_q <= result_cycle_q == 4'(CORE_CYCLES_PER_TICK - 1) ? 4'd0 : result_cycle_q + 4'd1;
  end

  always_ff @(posedge clk) result_load_q <= result_cycle_q == 4'(CORE_CYCLES_PER_TICK - 2);

  always_ff @(posedge clk) begin
    if (reset)           result_clear_q <= 1'b1;
    else if (tick_start) result_clear_q <= 1'b0;
  end

  // ===========================================================================
  // Supercell reducers
  // ===========================================================================
  momentum_word_t reduced_momentum [SUPERCELLS];

  tsf_reducer_array #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) reducer_array (
    .clk              (clk),
    .reset            (reset),
    .tick_start       (tick_start),
    .tick_cycle       (tick_cycle),
    .local_tick       (local_tick),
    .result_cycle     (result_cycle_q),
    .result_clear     (result_clear_q),
    .aligned_weight   (aligned_weight),
    .aligned_position (aligned_position),
    .linker_occupancy (linker_occupancy),
    .momentum_word    (reduced_momentum)
  );

  for (genvar j = 0; j < SUPERCELLS; j++) begin : g_momentum
    assign momentum_word[j] = reduced_momentum[j];
  end

  // ===========================================================================
  // Tick flag delay line
  // ===========================================================================
  // Each flag is sampled in the last cycle of the tick in which it is shown,
  // and the outputs load on the same edge as the reducer outputs. During
  // local tick M the hit flag belongs to sampled tick M - 6, the table flag
  // to M - 8 and the shell flag to local tick M, which is counted against
  // the sampled tick whose buffer slot it reads (M - 4).
  localparam int HITS_SHOWN  = PATTERN_DELAY;
  localparam int TABLE_SHOWN = WEIGHT_DELAY;
  localparam int SHELL_SHOWN = BUFFER_READ_DELAY;

  localparam int HITS_AGE    = TABLE_SHOWN - HITS_SHOWN - 1;
  localparam int SHELL_AGE   = TABLE_SHOWN - SHELL_SHOWN - 1;
  localparam int LINKER_AGE  = LINKER_PRESENT - TABLE_SHOWN - 2;
  localparam int MOMENTUM_AGE = MOMENTUM_PRESENT - TABLE_SHOWN - 2;
  localparam int DEPTH       = LINKER_AGE + 1;

  logic                 sample;
  logic [HITS_AGE:0]    hits_history_q;
  logic [SHELL_AGE:0]   shell_history_q;
  logic [DEPTH-1:0]     flag_history_q;
  logic                 sampled_flag;

  assign sample       = tick_cycle == 4'(CORE_CYCLES_PER_TICK - 1);
  assign sampled_flag = table_flag || hits_history_q[HITS_AGE] || shell_history_q[SHELL_AGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      hits_history_q  <= '1;
      shell_history_q <= '1;
      flag_history_q  <= '1;
    end else if (sample) begin
      hits_history_q  <= {hits_history_q[HITS_AGE-1:0], tick_flag_hits};
      shell_history_q <= {shell_history_q[SHELL_AGE-1:0], tick_flag};
      flag_history_q  <= {flag_history_q[DEPTH-2:0], sampled_flag};
    end
  end

  always_ff @(posedge clk) begin
    if (result_load_q) begin
      linker_flag   <= result_clear_q || flag_history_q[LINKER_AGE];
      momentum_flag <= result_clear_q || flag_history_q[MOMENTUM_AGE];
    end
  end

  // ===========================================================================
  // DAQ
  // ===========================================================================
  // The formatter counters hold sampled tick S during local tick S + 5. The
  // DAQ writes the row of S in local tick S + 6, so the counters wait one
  // tick here.
  logic [WIRES-1:0][1:0] row_counter;
  logic                  row_load;
  logic [1:0]            daq_mode;
  logic [5:0]            daq_latency;
  logic [5:0][31:0]      daq_counters;

  always_ff @(posedge clk) row_load <= tick_cycle == 4'(CORE_CYCLES_PER_TICK - 2);

  always_ff @(posedge clk)
    if (row_load) row_counter <= wire_counter;

  /* verilator lint_off PINCONNECTEMPTY */
  tsf_daq #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) daq (
    .clock            (clk),
    .reset            (reset),
    .board_reset      (config_reset),
    .tick_start       (tick_start),
    .tick_cycle       (tick_cycle),
    .local_tick       (local_tick),
    .wire_counter     (row_counter),
    .lane_valid       (lane_valid),
    .link_lost        (link_lost),
    .emit             (emit),
    .emit_offset      (emit_offset),
    .accept           (accept),
    .accept_tick      (accept_tick),
    .event_number     (accept_event),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .mode             (daq_mode),
    .accept_latency   (daq_latency),
    .events_written   (daq_counters[0]),
    .overruns         (daq_counters[1]),
    .deadline_misses  (daq_counters[2]),
    .queue_overflows  (daq_counters[3]),
    .fifo_overflows   (daq_counters[4]),
    .events_lost      (daq_counters[5]),
    .host_clock       (host_clock),
    .host_reset       (host_reset),
    .host_board_reset (host_board_reset),
    .read_valid       (daq_valid),
    .read_ready       (daq_ready),
    .read_data        (daq_word),
    .read_last        (),
    .read_length      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // SRAM record and playback
  // ===========================================================================
  logic        playback_valid;
  logic [1:0]  sram_mode;
  logic        sram_full;
  logic        sram_aborted;
  logic [19:0] sram_words;
  logic [19:0] sram_ticks;
  logic [15:0] sram_overflows;
  logic [15:0] sram_underflows;
  logic        sram_port_done;
  logic        sram_port_refused;
  logic [31:0] sram_port_data;

  tsf_sram #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) sram (
    .clk                  (clk),
    .reset                (reset),
    .board_reset          (config_reset),
    .tick_start           (tick_start),
    .tick_cycle           (tick_cycle),
    .local_tick           (local_tick),
    .config_write         (config_write),
    .config_read          (config_read),
    .config_address       (config_address),
    .config_data          (config_data),
    .port_done            (sram_port_done),
    .port_refused         (sram_port_refused),
    .port_read_data       (sram_port_data),
    .record_hits          (record_hits),
    .record_linker        (linker_occupancy),
    .record_momentum      (momentum_word),
    .playback_on          (playback_on),
    .playback_valid       (playback_valid),
    .playback_hits        (playback_hits),
    .status_mode          (sram_mode),
    .status_full          (sram_full),
    .status_aborted       (sram_aborted),
    .status_words         (sram_words),
    .status_ticks         (sram_ticks),
    .status_overflows     (sram_overflows),
    .status_underflows    (sram_underflows),
    .sram_clock           (sram_clock),
    .sram_reset           (sram_reset),
    .sram_address         (sram_address),
    .sram_write_n         (sram_write_n),
    .sram_advance_n       (sram_advance_n),
    .sram_enable_n        (sram_enable_n),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n  (sram_clock_enable_n),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_write_data      (sram_write_data),
    .sram_float           (sram_float),
    .sram_read_data       (sram_read_data)
  );

  // ===========================================================================
  // Configuration responder
  // ===========================================================================
  tsf_config #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) config_responder (
    .clk                (clk),
    .reset              (reset),
    .board_reset        (config_reset),
    .tick_start         (tick_start),
    .tick_flag          (tick_flag),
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
    .wire_mask          (wire_mask),
    .lane_valid         (lane_valid),
    .link_lost          (link_lost),
    .crc_error_count    (crc_error_count),
    .lock_loss_count    (lock_loss_count),
    .link_loss_count    (link_loss_count),
    .daq_mode           (daq_mode),
    .daq_latency        (daq_latency),
    .daq_counters       (daq_counters),
    .sram_mode          (sram_mode),
    .sram_full          (sram_full),
    .sram_aborted       (sram_aborted),
    .sram_words         (sram_words),
    .sram_ticks         (sram_ticks),
    .sram_overflows     (sram_overflows),
    .sram_underflows    (sram_underflows),
    .sram_port_done     (sram_port_done),
    .sram_port_refused  (sram_port_refused),
    .sram_port_data     (sram_port_data)
  );

  // playback_hits already read zero in ticks without a recorded tick
  /* verilator lint_off UNUSEDSIGNAL */
  logic playback_unused;
  assign playback_unused = playback_valid;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
