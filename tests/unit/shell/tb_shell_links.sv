// =============================================================================
// tb_shell_links.sv : shell with the link receivers and formatter
// =============================================================================

module tb_shell_links
  import tsf_pkg::*;
#(
  parameter bit AXIAL  = 1'b0,
  localparam int WIRES = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, 0),
  localparam int LANES = LINKS * LANES_PER_LINK
) (
  // clocks and PLLs
  input  logic                       board_reset_n,
  input  logic                       host_clock,
  input  logic                       eth_rx_clock,
  input  logic                       tx_clock,
  input  logic                       core_clock,
  input  logic                       sram_clock,
  input  logic [LINKS-1:0]           rx_clock,
  input  logic                       pll_ul_lock,
  input  logic                       pll_ll_lock,
  output logic [1:0]                 ref_select,
  output logic [1:0]                 substitute_link,

  // reference and link lanes
  input  logic [1:0]                 ref_samples,
  input  logic [LANES-1:0][3:0]      rx_nibble,
  output logic [LANES-1:0]           rx_delay_loadn,
  output logic [LANES-1:0]           rx_delay_move,
  output logic [LANES-1:0]           rx_delay_direction,

  // output links
  output logic [3:0]                 linker_nibble,
  output logic [3:0][3:0]            momentum_nibble,
  output logic [4:0]                 tx_tick_phase,
  output logic [15:0]                tx_tick_number,

  // core side: tick, reads of the sampled tick, and the results that stand
  // in for the segment pipeline
  output logic                       tick_start,
  output logic [15:0]                local_tick,
  output logic                       tick_flag,
  output logic                       core_reset,
  output logic [LANES-1:0]           lane_valid,
  output logic [LINKS-1:0]           link_lost,
  output logic [WIRES-1:0]           record_hits,
  input  logic [1:0][SUPERCELLS-1:0] linker_occupancy,
  input  logic                       linker_flag,
  input  logic [SUPERCELLS-1:0][7:0] momentum_word,
  input  logic                       momentum_flag
);

  // ---------------------------------------------------------------------------
  // Shell
  // ---------------------------------------------------------------------------
  logic                           core_board_reset;
  logic [LINKS-1:0]               rx_reset;
  logic [3:0]                     tick_cycle;
  logic                           config_write;
  logic [CONFIG_ADDRESS_BITS-1:0] config_address;
  logic [31:0]                    config_data;
  logic [LINKS-1:0][7:0]          link_count_gray;

  tsf_shell shell (
    .board_reset_n    (board_reset_n),
    .host_clock       (host_clock),
    .eth_rx_clock     (eth_rx_clock),
    .tx_clock         (tx_clock),
    .core_clock       (core_clock),
    .sram_clock       (sram_clock),
    .rx_clock         (rx_clock),
    .pll_ul_lock      (pll_ul_lock),
    .pll_ll_lock      (pll_ll_lock),
    .pll_ur_lock      (1'b1),
    .pll_reset        (),
    .ref_select       (ref_select),
    .substitute_link  (substitute_link),
    .host_reset       (),
    .host_board_reset (),
    .core_reset       (core_reset),
    .core_board_reset (core_board_reset),
    .rx_reset         (rx_reset),
    .sram_reset       (),
    .rgmii_rx_data    ('0),
    .rgmii_rx_control ('0),
    .rgmii_tx_data    (),
    .rgmii_tx_control (),
    .mdc_out          (),
    .mdio_out         (),
    .mdio_oe          (),
    .mdio_in          (1'b1),
    .phy_reset_n_out  (),
    .qspi_sck_out     (),
    .qspi_cs_n_out    (),
    .qspi_dq_out      (),
    .qspi_dq_oe       (),
    .qspi_dq_in       ('0),
    .daq_word         ('0),
    .daq_valid        (1'b0),
    .daq_ready        (),
    .ref_samples      (ref_samples),
    .linker_nibble    (linker_nibble),
    .momentum_nibble  (momentum_nibble),
    .tick_start       (tick_start),
    .tick_cycle       (tick_cycle),
    .local_tick       (local_tick),
    .tick_flag        (tick_flag),
    .accept           (),
    .accept_tick      (),
    .accept_event     (),
    .command_valid    (),
    .command          (),
    .argument         (),
    .config_write     (config_write),
    .config_read      (),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_done      (1'b0),
    .config_status    ('0),
    .config_read_data ('0),
    .table_access     (),
    .linker_occupancy (linker_occupancy),
    .linker_flag      (linker_flag),
    .momentum_word    (momentum_word),
    .momentum_flag    (momentum_flag),
    .image_axial      (AXIAL),
    .link_lost        (link_lost),
    .lane_valid       (lane_valid),
    .link_count_gray  (link_count_gray)
  );

  // nibble k of a tick leaves in local phase k
  assign tx_tick_phase  = shell.tx_tick_phase;
  assign tx_tick_number = shell.tx_tick_number;

  // ---------------------------------------------------------------------------
  // Receivers, alignment buffers and formatter
  // ---------------------------------------------------------------------------
  tsf_hit_path #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (0)
  ) hit_path (
    .clk                (core_clock),
    .reset              (core_reset),
    .config_reset       (core_board_reset),
    .tick_start         (tick_start),
    .tick_cycle         (tick_cycle),
    .local_tick         (local_tick),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_data        (config_data),
    .playback_on        (1'b0),
    .playback_hits      ('0),
    .record_hits        (record_hits),
    .wire_mask          (),
    .pattern            (),
    .wire_counter       (),
    .tick_flag_hits     (),
    .link_lost          (link_lost),
    .lane_valid         (lane_valid),
    .crc_error_count    (),
    .lock_loss_count    (),
    .link_loss_count    (),
    .write_count_gray   (link_count_gray),
    .rx_clk             (rx_clock),
    .rx_reset           (rx_reset),
    .rx_nibble          (rx_nibble),
    .rx_delay_loadn     (rx_delay_loadn),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction)
  );

endmodule
