// =============================================================================
// tsf_hit_path.sv : link receivers, alignment buffers and hit formatter
// =============================================================================

module tsf_hit_path
  import tsf_pkg::*;
#(
  parameter bit AXIAL        = 1'b0,
  parameter int EXTRA_GROUPS = 0,
  localparam int ENGINES     = engine_count(AXIAL, EXTRA_GROUPS),
  localparam int WIRES       = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS),
  localparam int LANES       = LINKS * LANES_PER_LINK
) (
  // core
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  config_reset,
  input  logic                  tick_start,
  input  logic [3:0]            tick_cycle,
  input  logic [15:0]           local_tick,

  input  logic                  config_write,
  input  logic [CONFIG_ADDRESS_BITS-1:0] config_address,
  input  logic [31:0]           config_data,

  input  logic                  playback_on,
  input  logic [WIRES-1:0]      playback_hits,
  output logic [WIRES-1:0]      record_hits,
  output logic [WIRES-1:0]      wire_mask,

  output pattern_t              pattern [ENGINES],
  output logic [WIRES-1:0][1:0] wire_counter,
  output logic                  tick_flag_hits,
  output logic [LINKS-1:0]      link_lost,
  output logic [LANES-1:0]      lane_valid,
  output logic [LINKS-1:0][15:0] crc_error_count,
  output logic [LINKS-1:0][15:0] lock_loss_count,
  output logic [LINKS-1:0][15:0] link_loss_count,
  output logic [LINKS-1:0][7:0]  write_count_gray,

  // receive
  input  logic [LINKS-1:0]      rx_clk,
  input  logic [LINKS-1:0]      rx_reset,
  input  logic [LANES-1:0][3:0] rx_nibble,
  output logic [LANES-1:0]      rx_delay_loadn,
  output logic [LANES-1:0]      rx_delay_move,
  output logic [LANES-1:0]      rx_delay_direction
);

  logic [LINKS-1:0][LANES_PER_LINK-1:0][HIT_BITS-1:0] lane_hits;
  logic [LINKS-1:0][LANES_PER_LINK-1:0]               lane_ok;
  logic [LINKS-1:0]                                   lost;

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic        write_enable;
    logic [9:0]  write_address;
    logic [17:0] write_data;
    logic [15:0] crc_error_gray;
    logic [15:0] lock_loss_gray;
    logic        retrain_request;
    logic        lock_report;

    tsf_link_rx receiver (
      .clk              (rx_clk[l]),
      .reset            (rx_reset[l]),
      .nibble           (rx_nibble[3 * l +: 3]),
      .delay_loadn      (rx_delay_loadn[3 * l +: 3]),
      .delay_move       (rx_delay_move[3 * l +: 3]),
      .delay_direction  (rx_delay_direction[3 * l +: 3]),
      .retrain_request  (retrain_request),
      .lock_report      (lock_report),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data),
      .write_count_gray (write_count_gray[l]),
      .crc_error_gray   (crc_error_gray),
      .lock_loss_gray   (lock_loss_gray),
      .link_locked      ()
    );

    tsf_link_buffer buffer (
      .rx_clk           (rx_clk[l]),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data),
      .write_count_gray (write_count_gray[l]),
      .lock_report      (lock_report),
      .crc_error_gray   (crc_error_gray),
      .lock_loss_gray   (lock_loss_gray),
      .retrain_request  (retrain_request),
      .clk              (clk),
      .reset            (reset),
      .tick_cycle       (tick_cycle),
      .local_tick       (local_tick),
      .lane_hits        (lane_hits[l]),
      .lane_ok          (lane_ok[l]),
      .link_lost        (lost[l]),
      .crc_error_count  (crc_error_count[l]),
      .lock_loss_count  (lock_loss_count[l]),
      .link_loss_count  (link_loss_count[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Formatter
  // ---------------------------------------------------------------------------
  // The tick update and reset reach about 4,000 formatter registers spread
  // over the device, so each wire and engine group has its own copy.
  localparam int COPIES = 8;

  logic [COPIES-1:0] update_copies;
  logic [COPIES-1:0] reset_copies;

  // scalar registers, so that the keep rule of the flow holds every copy
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic update_replica;
    logic reset_replica;

    always_ff @(posedge clk) begin
      update_replica <= !reset && tick_cycle == 4'(CORE_CYCLES_PER_TICK - 2);
      reset_replica  <= reset;
    end

    assign update_copies[i] = update_replica;
    assign reset_copies[i]  = reset_replica;
  end

  tsf_formatter #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS),
    .COPIES       (COPIES)
  ) formatter (
    .clk            (clk),
    .reset          (reset_copies),
    .config_reset   (config_reset),
    .update         (update_copies),
    .hits           (lane_hits),
    .lane_ok        (lane_ok),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .playback_on    (playback_on),
    .playback_hits  (playback_hits),
    .pattern        (pattern),
    .wire_counter   (wire_counter),
    .record_hits    (record_hits),
    .wire_mask      (wire_mask)
  );

  // ---------------------------------------------------------------------------
  // Link status of the sampled tick, aligned with its patterns
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] lane_valid_read;
  logic [LINKS-1:0] link_lost_read;

  // In the axial image lane 2 of every link carries no wired bit, so its
  // entry never flags a tick.
  localparam logic [LANES-1:0] WIRED_LANES = AXIAL ? {LINKS{3'b011}} : '1;

  always_ff @(posedge clk) begin
    if (reset_copies[0]) begin
      lane_valid_read <= '0;
      link_lost_read  <= '1;
      lane_valid      <= '0;
      link_lost       <= '1;
      tick_flag_hits  <= 1'b1;
    end else if (update_copies[0]) begin
      lane_valid_read <= lane_ok;
      link_lost_read  <= lost;
      lane_valid      <= lane_valid_read;
      link_lost       <= link_lost_read;
      tick_flag_hits  <= !(&(lane_valid_read | ~WIRED_LANES)) || (|link_lost_read);
    end
  end

endmodule
