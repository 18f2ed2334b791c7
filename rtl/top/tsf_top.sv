// =============================================================================
// tsf_top.sv : board top level of both images
// =============================================================================

module tsf_top
  import tsf_pkg::*;
#(
  parameter string       IMAGE        = "stereo",
  parameter int          EXTRA_GROUPS = 0,
  // host cycles of the control port's quiet time after a reset
  parameter logic [31:0] QUIET_CYCLES = 32'd134_217_728
) (
  input  logic        ref_in,
  input  logic [3:0]  link_clk,
  input  logic [11:0] link_lane,

  output logic        linker_clk,
  output logic        linker_lane,
  output logic        momentum_clk,
  output logic [3:0]  momentum_lane,

  input  logic        osc_125,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        qspi_sck,
  output logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_dq,

  input  logic        board_reset_n,

  output logic [1:0]  sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [71:0] sram_dq,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic [7:0]  sram_bw_n
);

  localparam bit AXIAL = IMAGE == "axial";

  if (IMAGE != "stereo" && IMAGE != "axial") begin : g_bad_image
    $error("IMAGE must be \"stereo\" or \"axial\"");
  end

  // ===========================================================================
  // I/O ring
  // ===========================================================================
  logic                   host_clk;
  logic                   eth_rx_clk;
  logic                   tx_clk;
  logic                   tx_edge_clk;
  logic                   core_clk;
  logic                   sram_clock;
  logic [LINKS-1:0]       rx_clk;
  logic [11:0][3:0]       rx_nibble;
  logic [11:0]            rx_delay_loadn;
  logic [11:0]            rx_delay_move;
  logic [11:0]            rx_delay_direction;
  logic [11:0]            rx_delay_limit;
  logic [1:0]             ref_samples;
  logic                   ref_clock;
  logic [3:0]             linker_nibble;
  logic [3:0][3:0]        momentum_nibble;
  logic                   board_reset_n_in;
  logic [7:0]             rgmii_rx_data;
  logic [1:0]             rgmii_rx_control;
  logic                   mdio_in;
  logic [3:0]             qspi_dq_in;
  logic [71:0]            sram_read_data;
  logic [7:0]             rgmii_tx_data;
  logic [1:0]             rgmii_tx_control;
  logic                   mdc_out;
  logic                   mdio_out;
  logic                   mdio_oe;
  logic                   phy_reset_n_out;
  logic                   qspi_sck_out;
  logic                   qspi_cs_n_out;
  logic [3:0]             qspi_dq_out;
  logic [3:0]             qspi_dq_oe;
  logic [18:0]            sram_address;
  logic                   sram_write_n;
  logic                   sram_advance_n;
  logic                   sram_enable_n;
  logic                   sram_output_enable_n;
  logic                   sram_clock_enable_n;
  logic [7:0]             sram_byte_write_n;
  logic [71:0]            sram_write_data;
  logic [7:0]             sram_float;

  tsf_io io (
    .link_clk             (link_clk),
    .link_lane            (link_lane),
    .linker_clk           (linker_clk),
    .linker_lane          (linker_lane),
    .momentum_clk         (momentum_clk),
    .momentum_lane        (momentum_lane),
    .ref_in               (ref_in),
    .osc_125              (osc_125),
    .rgmii_txc            (rgmii_txc),
    .rgmii_tx_ctl         (rgmii_tx_ctl),
    .rgmii_txd            (rgmii_txd),
    .rgmii_rxc            (rgmii_rxc),
    .rgmii_rx_ctl         (rgmii_rx_ctl),
    .rgmii_rxd            (rgmii_rxd),
    .mdc                  (mdc),
    .mdio                 (mdio),
    .phy_reset_n          (phy_reset_n),
    .qspi_sck             (qspi_sck),
    .qspi_cs_n            (qspi_cs_n),
    .qspi_dq              (qspi_dq),
    .board_reset_n        (board_reset_n),
    .sram_clk             (sram_clk),
    .sram_addr            (sram_addr),
    .sram_dq              (sram_dq),
    .sram_we_n            (sram_we_n),
    .sram_adv_ld_n        (sram_adv_ld_n),
    .sram_ce_n            (sram_ce_n),
    .sram_oe_n            (sram_oe_n),
    .sram_cke_n           (sram_cke_n),
    .sram_bw_n            (sram_bw_n),
    .rx_clk               (rx_clk),
    .rx_nibble            (rx_nibble),
    .rx_delay_loadn       (rx_delay_loadn),
    .rx_delay_move        (rx_delay_move),
    .rx_delay_direction   (rx_delay_direction),
    .rx_delay_limit       (rx_delay_limit),
    .tx_clk               (tx_clk),
    .tx_edge_clk          (tx_edge_clk),
    .linker_nibble        (linker_nibble),
    .momentum_nibble      (momentum_nibble),
    .ref_samples          (ref_samples),
    .ref_clock            (ref_clock),
    .host_clk             (host_clk),
    .eth_rx_clk           (eth_rx_clk),
    .rgmii_tx_data        (rgmii_tx_data),
    .rgmii_tx_control     (rgmii_tx_control),
    .rgmii_rx_data        (rgmii_rx_data),
    .rgmii_rx_control     (rgmii_rx_control),
    .mdc_out              (mdc_out),
    .mdio_out             (mdio_out),
    .mdio_oe              (mdio_oe),
    .mdio_in              (mdio_in),
    .phy_reset_n_out      (phy_reset_n_out),
    .qspi_sck_out         (qspi_sck_out),
    .qspi_cs_n_out        (qspi_cs_n_out),
    .qspi_dq_out          (qspi_dq_out),
    .qspi_dq_oe           (qspi_dq_oe),
    .qspi_dq_in           (qspi_dq_in),
    .board_reset_n_in     (board_reset_n_in),
    .sram_clock           (sram_clock),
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
  // Clocks
  // ===========================================================================
  logic       pll_reset;
  logic [1:0] ref_select;
  logic [1:0] substitute_link;
  logic       backup_clk;
  logic       main_pll_locked;
  logic       backup_pll_locked;
  logic       sram_pll_locked;

  tsf_clocks clocks (
    .pll_reset         (pll_reset),
    .ref_clock         (ref_clock),
    .osc_clk           (host_clk),
    .rx_clk            (rx_clk),
    .ref_select        (ref_select),
    .substitute_link   (substitute_link),
    .core_clk          (core_clk),
    .tx_clk            (tx_clk),
    .tx_edge_clk       (tx_edge_clk),
    .sram_clk          (sram_clock),
    .backup_clk        (backup_clk),
    .main_pll_locked   (main_pll_locked),
    .backup_pll_locked (backup_pll_locked),
    .sram_pll_locked   (sram_pll_locked)
  );

  // ===========================================================================
  // Shell
  // ===========================================================================
  logic                           host_reset;
  logic                           host_board_reset;
  logic                           core_reset;
  logic                           core_board_reset;
  logic [LINKS-1:0]               rx_reset;
  logic                           sram_reset;
  logic                           tick_start;
  logic [3:0]                     tick_cycle;
  logic [15:0]                    local_tick;
  logic                           tick_flag;
  logic                           accept;
  logic [15:0]                    accept_tick;
  logic [23:0]                    accept_event;
  logic                           command_valid;
  logic [7:0]                     command;
  logic [7:0]                     argument;
  logic                           config_write;
  logic                           config_read;
  logic [CONFIG_ADDRESS_BITS-1:0] config_address;
  logic [31:0]                    config_data;
  logic                           config_done;
  logic [1:0]                     config_status;
  logic [31:0]                    config_read_data;
  logic                           table_access_force;
  logic [1:0][SUPERCELLS-1:0]     linker_occupancy;
  logic                           linker_flag;
  logic [SUPERCELLS-1:0][7:0]     momentum_word;
  logic                           momentum_flag;
  logic                           image_axial;
  logic [LINKS-1:0]               link_lost;
  logic [LINKS*LANES_PER_LINK-1:0] lane_valid;
  logic [LINKS-1:0][7:0]          link_count_gray;
  logic [35:0]                    daq_word;
  logic                           daq_valid;
  logic                           daq_ready;

  tsf_shell #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) shell (
    .board_reset_n    (board_reset_n_in),
    .host_clock       (host_clk),
    .eth_rx_clock     (eth_rx_clk),
    .tx_clock         (tx_clk),
    .core_clock       (core_clk),
    .sram_clock       (sram_clock),
    .rx_clock         (rx_clk),
    .pll_ul_lock      (main_pll_locked),
    .pll_ll_lock      (sram_pll_locked),
    .pll_ur_lock      (backup_pll_locked),
    .pll_reset        (pll_reset),
    .ref_select       (ref_select),
    .substitute_link  (substitute_link),
    .host_reset       (host_reset),
    .host_board_reset (host_board_reset),
    .core_reset       (core_reset),
    .core_board_reset (core_board_reset),
    .rx_reset         (rx_reset),
    .sram_reset       (sram_reset),
    .rgmii_rx_data    (rgmii_rx_data),
    .rgmii_rx_control (rgmii_rx_control),
    .rgmii_tx_data    (rgmii_tx_data),
    .rgmii_tx_control (rgmii_tx_control),
    .mdc_out          (mdc_out),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in),
    .phy_reset_n_out  (phy_reset_n_out),
    .qspi_sck_out     (qspi_sck_out),
    .qspi_cs_n_out    (qspi_cs_n_out),
    .qspi_dq_out      (qspi_dq_out),
    .qspi_dq_oe       (qspi_dq_oe),
    .qspi_dq_in       (qspi_dq_in),
    .daq_word         (daq_word),
    .daq_valid        (daq_valid),
    .daq_ready        (daq_ready),
    .ref_samples      (ref_samples),
    .linker_nibble    (linker_nibble),
    .momentum_nibble  (momentum_nibble),
    .tick_start       (tick_start),
    .tick_cycle       (tick_cycle),
    .local_tick       (local_tick),
    .tick_flag        (tick_flag),
    .accept           (accept),
    .accept_tick      (accept_tick),
    .accept_event     (accept_event),
    .command_valid    (command_valid),
    .command          (command),
    .argument         (argument),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_done      (config_done),
    .config_status    (config_status),
    .config_read_data (config_read_data),
    .table_access     (table_access_force),
    .linker_occupancy (linker_occupancy),
    .linker_flag      (linker_flag),
    .momentum_word    (momentum_word),
    .momentum_flag    (momentum_flag),
    .image_axial      (image_axial),
    .link_lost        (link_lost),
    .lane_valid       (lane_valid),
    .link_count_gray  (link_count_gray)
  );

  // ===========================================================================
  // Core
  // ===========================================================================
  tsf_core #(
    .AXIAL        (AXIAL),
    .EXTRA_GROUPS (EXTRA_GROUPS)
  ) core (
    .clk                  (core_clk),
    .reset                (core_reset),
    .config_reset         (core_board_reset),
    .tick_start           (tick_start),
    .tick_cycle           (tick_cycle),
    .local_tick           (local_tick),
    .tick_flag            (tick_flag),
    .accept               (accept),
    .accept_tick          (accept_tick),
    .accept_event         (accept_event),
    .config_write         (config_write),
    .config_read          (config_read),
    .config_address       (config_address),
    .config_data          (config_data),
    .config_done          (config_done),
    .config_status        (config_status),
    .config_read_data     (config_read_data),
    .table_access_force   (table_access_force),
    .linker_occupancy     (linker_occupancy),
    .linker_flag          (linker_flag),
    .momentum_word        (momentum_word),
    .momentum_flag        (momentum_flag),
    .image_axial          (image_axial),
    .link_lost            (link_lost),
    .lane_valid           (lane_valid),
    .rx_clk               (rx_clk),
    .rx_reset             (rx_reset),
    .rx_nibble            (rx_nibble),
    .rx_delay_loadn       (rx_delay_loadn),
    .rx_delay_move        (rx_delay_move),
    .rx_delay_direction   (rx_delay_direction),
    .link_count_gray      (link_count_gray),
    .host_clock           (host_clk),
    .host_reset           (host_reset),
    .host_board_reset     (host_board_reset),
    .daq_valid            (daq_valid),
    .daq_ready            (daq_ready),
    .daq_word             (daq_word),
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

  // broadcast commands have no user yet, and the delay limit flags are not
  // read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic pending_unused;
  assign pending_unused = ^{command_valid, command, argument, rx_delay_limit, backup_clk};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
