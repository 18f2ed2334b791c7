// =============================================================================
// link.sv : one link receiver and its buffer for out-of-context timing
// =============================================================================

// The nibbles are registered once, as the IDDRX2F gearboxes deliver them, and
// the core inputs once, as the tick counter drives them. Status outputs leave
// unregistered.
module link_ooc
  import tsf_pkg::*;
(
  input  logic                      rx_clk,
  input  logic                      rx_reset,
  input  logic [LANES_PER_LINK-1:0][3:0] nibble,
  output logic [LANES_PER_LINK-1:0] delay_loadn,
  output logic [LANES_PER_LINK-1:0] delay_move,
  output logic [LANES_PER_LINK-1:0] delay_direction,
  output logic [7:0]                write_count_gray,

  input  logic                      clk,
  input  logic                      reset,
  input  logic [3:0]                tick_cycle,
  input  logic [15:0]               local_tick,
  output logic [LANES_PER_LINK-1:0][HIT_BITS-1:0] lane_hits,
  output logic [LANES_PER_LINK-1:0] lane_ok,
  output logic                      link_lost,
  output logic [15:0]               crc_error_count,
  output logic [15:0]               lock_loss_count,
  output logic [15:0]               link_loss_count
);

  logic [LANES_PER_LINK-1:0][3:0] nibble_q;
  logic                           rx_reset_q;
  logic                           reset_q;
  logic [3:0]                     tick_cycle_q;
  logic [15:0]                    local_tick_q;

  always_ff @(posedge rx_clk) begin
    nibble_q   <= nibble;
    rx_reset_q <= rx_reset;
  end

  always_ff @(posedge clk) begin
    reset_q      <= reset;
    tick_cycle_q <= tick_cycle;
    local_tick_q <= local_tick;
  end

  logic        write_enable;
  logic [9:0]  write_address;
  logic [17:0] write_data;
  logic [15:0] crc_error_gray;
  logic [15:0] lock_loss_gray;
  logic        retrain_request;
  logic        lock_report;

  tsf_link_rx receiver (
    .clk              (rx_clk),
    .reset            (rx_reset_q),
    .nibble           (nibble_q),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .retrain_request  (retrain_request),
    .lock_report      (lock_report),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_count_gray (write_count_gray),
    .crc_error_gray   (crc_error_gray),
    .lock_loss_gray   (lock_loss_gray),
    .link_locked      ()
  );

  tsf_link_buffer buffer (
    .rx_clk           (rx_clk),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_count_gray (write_count_gray),
    .lock_report      (lock_report),
    .crc_error_gray   (crc_error_gray),
    .lock_loss_gray   (lock_loss_gray),
    .retrain_request  (retrain_request),
    .clk              (clk),
    .reset            (reset_q),
    .tick_cycle       (tick_cycle_q),
    .local_tick       (local_tick_q),
    .lane_hits        (lane_hits),
    .lane_ok          (lane_ok),
    .link_lost        (link_lost),
    .crc_error_count  (crc_error_count),
    .lock_loss_count  (lock_loss_count),
    .link_loss_count  (link_loss_count)
  );

endmodule
