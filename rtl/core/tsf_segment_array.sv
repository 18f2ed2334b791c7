// =============================================================================
// tsf_segment_array.sv : segment engines, pattern tables and slot plans
// =============================================================================

module tsf_segment_array
  import tsf_pkg::*;
#(
  parameter bit      AXIAL        = 1'b0,
  parameter int      EXTRA_GROUPS = 0,
  localparam int     E            = engine_count(AXIAL, EXTRA_GROUPS),
  localparam int     COPIES       = weight_copies(AXIAL, EXTRA_GROUPS)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        tick_start,
  input  logic [3:0]  tick_cycle,
  input  logic [15:0] local_tick,

  input  pattern_t    pattern [E],

  input  logic        table_access,
  input  logic        config_write,
  input  logic [19:0] config_address,
  input  logic [31:0] config_data,
  output logic        table_flag,

  input  logic        readback_start,
  output logic        readback_done,
  output logic        readback_complete,
  output logic [31:0] weight_crc [COPIES],
  output logic [31:0] calibration_crc [CALIBRATION_COPIES],

  output weight_t     aligned_weight [E][2],
  output logic [3:0]  aligned_position [E][2],

  output logic [E-1:0]      emit,
  output logic [E-1:0][1:0] emit_offset
);

  localparam int CYCLES              = CORE_CYCLES_PER_TICK;
  localparam int CLUSTERS            = COPIES;
  localparam int SAMPLE_DELAY        = 2;
  localparam int WEIGHT_LATENCY      = 12;
  localparam int CALIBRATION_LATENCY = 12;

  // Slot timing relies on the cycle count alone. tick_start and local_tick
  // carry nothing more for this block.
  logic unused;
  assign unused = tick_start ^ ^local_tick ^ ^config_data[31:9];

  // ---------------------------------------------------------------------------
  // Tick phase
  // ---------------------------------------------------------------------------
  // phase[c] is high during cycle c. Every strobe below is a register loaded
  // one cycle ahead from it. The calibration residue is a free-running count
  // of ticks modulo 3, so a jump of the local tick number never skips or
  // repeats a slot.
  logic [CYCLES-1:0] phase;
  logic [1:0]        residue;

  always_ff @(posedge clk)
    for (int c = 0; c < CYCLES; c++)
      phase[c] <= tick_cycle == 4'((c + CYCLES - 1) % CYCLES);

  always_ff @(posedge clk)
    if (reset)
      residue <= 2'd0;
    else if (phase[CYCLES - 1])
      residue <= residue == 2'd2 ? 2'd0 : residue + 2'd1;

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------
  // table_access is taken once per tick, in cycle 1, one cycle after the
  // configuration block may change it at tick_start. The value of tick X
  // governs the slot samples and table writes on the edges that end cycle 2
  // of X to cycle 1 of X + 1: samples are suppressed and writes accepted.
  // W(S) reads as 0 when X = S + 6 or S + 7 had access, a segment closed at S
  // is dropped when any of S + 8 to S + 11 had access, and table_flag during
  // tick L reports ticks L - 2 and L - 1 (sampled tick L - 8).
  logic       access_next, access_now;
  logic [3:0] access_history;

  assign access_next = phase[1] ? table_access : access_history[0];

  always_ff @(posedge clk)
    access_now <= access_next;

  always_ff @(posedge clk)
    if (reset) begin
      access_history <= '0;
      table_flag     <= 1'b0;
    end else begin
      if (phase[1])
        access_history <= {access_history[2:0], table_access};
      if (phase[CYCLES - 1])
        table_flag <= access_history[0] | access_history[1];
    end

  // ---------------------------------------------------------------------------
  // Table writes
  // ---------------------------------------------------------------------------
  // The write reaches the funnel in the same stage as a slot request, on an
  // edge whose slots are all suppressed, so it never meets a read.
  logic       config_write_held;
  logic [3:0] config_space_held;
  pattern_t   config_pattern_held;
  logic [8:0] config_word_held;

  logic       weight_write_valid, calibration_write_valid;
  pattern_t   weight_write_pattern, calibration_write_pattern;
  weight_t    weight_write_data;
  logic [8:0] calibration_write_word;

  always_ff @(posedge clk) begin
    config_write_held   <= config_write && !reset;
    config_space_held   <= config_address[19:16];
    config_pattern_held <= config_address[15:0];
    config_word_held    <= config_data[8:0];
  end

  always_ff @(posedge clk) begin
    weight_write_valid        <= config_write_held && access_now && config_space_held == CONFIG_SPACE_WEIGHT;
    calibration_write_valid   <= config_write_held && access_now
                                 && config_space_held == CONFIG_SPACE_CALIBRATION;
    weight_write_pattern      <= config_write_held && access_now && config_space_held == CONFIG_SPACE_WEIGHT
                                 ? config_pattern_held : '0;
    calibration_write_pattern <= config_write_held && access_now
                                 && config_space_held == CONFIG_SPACE_CALIBRATION ? config_pattern_held : '0;
    weight_write_data         <= config_word_held[1:0];
    calibration_write_word    <= config_word_held;
  end

  // ---------------------------------------------------------------------------
  // Table readback
  // ---------------------------------------------------------------------------
  // The readback waits until two successive ticks have sampled table access,
  // so that the last slot request has left the funnels. It then presents one
  // address per cycle to port B of every copy and ends once the last word has
  // reached every CRC. When table access ends first, the address is withdrawn
  // in the cycle that access_next falls, before the first slot request of the
  // next tick can reach a funnel, and the readback ends incomplete.
  localparam int READBACK_DRAIN = 8;

  logic        readback_waiting, readback_running, readback_issue;
  logic [16:0] readback_step;
  logic        readback_valid, readback_clear;
  pattern_t    readback_address;

  assign readback_issue = readback_running && !readback_step[16] && access_next;

  always_ff @(posedge clk) begin
    readback_done     <= 1'b0;
    readback_complete <= 1'b0;
    readback_clear    <= 1'b0;
    if (reset) begin
      readback_waiting <= 1'b0;
      readback_running <= 1'b0;
    end else if ((readback_waiting || readback_running) && phase[1] && !table_access) begin
      readback_waiting <= 1'b0;
      readback_running <= 1'b0;
      readback_done    <= 1'b1;
    end else if (readback_start) begin
      readback_waiting <= 1'b1;
      readback_running <= 1'b0;
    end else if (readback_waiting && access_history[1:0] == 2'b11 && access_next) begin
      readback_waiting <= 1'b0;
      readback_running <= 1'b1;
      readback_clear   <= 1'b1;
      readback_step    <= '0;
    end else if (readback_running) begin
      readback_step <= readback_step + 17'd1;
      if (readback_step == 17'(65536 + READBACK_DRAIN)) begin
        readback_running  <= 1'b0;
        readback_done     <= 1'b1;
        readback_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    readback_valid   <= readback_issue;
    readback_address <= readback_issue ? readback_step[15:0] : '0;
  end

  // ---------------------------------------------------------------------------
  // Cluster strobes
  // ---------------------------------------------------------------------------
  // Cluster k holds engines 30k to 30k + 29, the users of weight copy k, with
  // calibration residue k / 2. Slot c samples on the edge that ends cycle
  // c + 2, and both table results are captured 12 edges later, in cycle
  // c + 14. The request is loaded in cycle 1 and the tick edge is cycle 14.
  logic              tick_end_early [CLUSTERS];
  logic              request_load [CLUSTERS];
  logic              weight_zero_early [CLUSTERS];
  logic              calibration_drop_early [CLUSTERS];
  logic [CYCLES-1:0] weight_sample [CLUSTERS];
  logic [CYCLES-1:0] weight_capture [CLUSTERS];
  logic [CYCLES-1:0] calibration_sample [CLUSTERS];
  logic [CYCLES-1:0] calibration_capture [CLUSTERS];

  for (genvar k = 0; k < CLUSTERS; k++) begin : cluster_gen
    always_ff @(posedge clk) begin
      tick_end_early[k]         <= phase[CYCLES - 3];
      request_load[k]           <= phase[0];
      weight_zero_early[k]      <= access_history[0] | access_history[1];
      calibration_drop_early[k] <= |access_history;
      for (int c = 0; c < CYCLES; c++) begin
        weight_sample[k][c]       <= phase[(c + SAMPLE_DELAY - 1) % CYCLES] && !access_next;
        weight_capture[k][c]      <= phase[(c + SAMPLE_DELAY + WEIGHT_LATENCY - 1) % CYCLES];
        calibration_sample[k][c]  <= phase[(c + SAMPLE_DELAY - 1) % CYCLES] && !access_next
                                     && residue == 2'((k / 2 + (c + SAMPLE_DELAY - 1) / CYCLES) % 3);
        calibration_capture[k][c] <= phase[(c + SAMPLE_DELAY + CALIBRATION_LATENCY - 1) % CYCLES]
                                     && residue == 2'((k / 2 + (c + SAMPLE_DELAY + CALIBRATION_LATENCY - 1)
                                                       / CYCLES) % 3);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------
  pattern_t    weight_request [E];
  weight_t     weight_return [E];
  logic [19:0] calibration_request [E];
  logic [14:0] calibration_return [E];

  for (genvar e = 0; e < E; e++) begin : engine_gen
    localparam int K = e / 30;
    localparam int C = (e % 30) / 2;

    tsf_segment_engine #(
      .LATE_SLOT (C + SAMPLE_DELAY >= CYCLES)
    ) engine (
      .clk,
      .reset,
      .tick_end_early         (tick_end_early[K]),
      .request_load           (request_load[K]),
      .weight_sample          (weight_sample[K][C]),
      .weight_capture         (weight_capture[K][C]),
      .calibration_sample     (calibration_sample[K][C]),
      .calibration_capture    (calibration_capture[K][C]),
      .weight_zero_early      (weight_zero_early[K]),
      .calibration_drop_early (calibration_drop_early[K]),
      .pattern                (pattern[e]),
      .weight_request         (weight_request[e]),
      .weight_return          (weight_return[e]),
      .calibration_request    (calibration_request[e]),
      .calibration_return     (calibration_return[e]),
      .aligned_weight         (aligned_weight[e]),
      .aligned_position       (aligned_position[e]),
      .emit_flag              (emit[e]),
      .emit_offset            (emit_offset[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Weight copies
  // ---------------------------------------------------------------------------
  // Copy k port A serves engine 30k + 2c in cycle c, port B engine 30k + 2c + 1.
  for (genvar k = 0; k < CLUSTERS; k++) begin : weight_gen
    pattern_t request_a [15];
    pattern_t request_b [15];
    weight_t  return_a, return_b;

    for (genvar c = 0; c < 15; c++) begin : slot_gen
      localparam int EVEN = 30 * k + 2 * c;
      if (EVEN < E) begin : even_gen
        assign request_a[c] = weight_request[EVEN];
        assign weight_return[EVEN] = return_a;
      end else begin : even_idle_gen
        assign request_a[c] = '0;
      end
      if (EVEN + 1 < E) begin : odd_gen
        assign request_b[c] = weight_request[EVEN + 1];
        assign weight_return[EVEN + 1] = return_b;
      end else begin : odd_idle_gen
        assign request_b[c] = '0;
      end
    end

    tsf_weight_tables #(
      .SOURCES (15),
      .LATENCY (WEIGHT_LATENCY)
    ) tables (
      .clk,
      .request_a,
      .request_b,
      .write_valid   (weight_write_valid),
      .write_pattern (weight_write_pattern),
      .write_weight  (weight_write_data),
      .readback_address,
      .readback_valid,
      .readback_clear,
      .readback_crc  (weight_crc[k]),
      .return_a,
      .return_b
    );
  end

  // ---------------------------------------------------------------------------
  // Calibration copies
  // ---------------------------------------------------------------------------
  // Copy q port p serves engine 60r + 30q + 2c + p in cycle c of the ticks
  // with residue r, so its sources are clusters q, q + 2 and q + 4.
  for (genvar q = 0; q < CALIBRATION_COPIES; q++) begin : calibration_gen
    localparam int SOURCE_CLUSTERS = (CLUSTERS - q + 1) / 2;

    logic [19:0] request_a [SOURCE_CLUSTERS][15];
    logic [19:0] request_b [SOURCE_CLUSTERS][15];
    logic [14:0] return_a, return_b;

    for (genvar r = 0; r < SOURCE_CLUSTERS; r++) begin : residue_gen
      for (genvar c = 0; c < 15; c++) begin : slot_gen
        localparam int EVEN = 60 * r + 30 * q + 2 * c;
        if (EVEN < E) begin : even_gen
          assign request_a[r][c] = calibration_request[EVEN];
          assign calibration_return[EVEN] = return_a;
        end else begin : even_idle_gen
          assign request_a[r][c] = '0;
        end
        if (EVEN + 1 < E) begin : odd_gen
          assign request_b[r][c] = calibration_request[EVEN + 1];
          assign calibration_return[EVEN + 1] = return_b;
        end else begin : odd_idle_gen
          assign request_b[r][c] = '0;
        end
      end
    end

    tsf_calibration_tables #(
      .CLUSTERS (SOURCE_CLUSTERS),
      .LATENCY  (CALIBRATION_LATENCY)
    ) tables (
      .clk,
      .request_a,
      .request_b,
      .write_valid   (calibration_write_valid),
      .write_pattern (calibration_write_pattern),
      .write_word    (calibration_write_word),
      .readback_address,
      .readback_valid,
      .readback_clear,
      .readback_crc  (calibration_crc[q]),
      .return_a,
      .return_b
    );
  end

endmodule
