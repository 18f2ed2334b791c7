// =============================================================================
// pins_top.sv : pin and clock placement top for tsf_io/tsf_clocks
// =============================================================================

module pins_top (
  input  logic [3:0]  link_clk,
  input  logic [11:0] link_lane,
  output logic        linker_clk,
  output logic        linker_lane,
  output logic        momentum_clk,
  output logic [3:0]  momentum_lane,
  input  logic        ref_in,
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

  // Every core-side signal is driven or observed by a few registers in its
  // own clock domain, so that no I/O cell or clock is optimized away. Single
  // bits that change domain pass two flip-flops.

  logic [3:0]        rx_clk;
  logic [11:0][3:0]  rx_nibble;
  logic [11:0]       rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_limit;
  logic              tx_clk, tx_edge_clk, core_clk, backup_clk;
  logic [3:0]        linker_nibble;
  logic [3:0][3:0]   momentum_nibble;
  logic [1:0]        ref_samples;
  logic              ref_clock, host_clk, eth_rx_clk;
  logic [7:0]        rgmii_tx_data, rgmii_rx_data;
  logic [1:0]        rgmii_tx_control, rgmii_rx_control;
  logic              mdio_in, board_reset_n_in;
  logic [3:0]        qspi_dq_in;
  logic              sram_clock;
  logic [71:0]       sram_read_data;
  logic              main_pll_locked, backup_pll_locked, sram_pll_locked;

  // ==========================================================================
  // Host domain
  // ==========================================================================

  logic [15:0] host_count;
  logic [1:0]  reset_sync, lock_sync, eth_sync, core_sync;
  logic [3:0]  rx_fold, rx_sync_0, rx_sync_1;
  logic        board_reset, eth_rx_fold;
  logic [7:0]  core_count;

  assign board_reset = ~reset_sync[1];

  always_ff @(posedge host_clk) begin
    reset_sync <= {reset_sync[0], board_reset_n_in};
    lock_sync  <= {lock_sync[0], main_pll_locked & backup_pll_locked & sram_pll_locked};
    eth_sync   <= {eth_sync[0], eth_rx_fold};
    core_sync  <= {core_sync[0], core_count[7]};
    rx_sync_0  <= rx_fold;
    rx_sync_1  <= rx_sync_0;
    host_count <= host_count + 16'd1 + {15'd0, lock_sync[1] ^ eth_sync[1] ^ core_sync[1] ^
                                        mdio_in ^ (^qspi_dq_in) ^ (^rx_sync_1)};
  end

  assign rgmii_tx_data    = host_count[15:8];
  assign rgmii_tx_control = host_count[1:0];

  // ==========================================================================
  // Other domains
  // ==========================================================================

  always_ff @(posedge eth_rx_clk) eth_rx_fold <= ^{rgmii_rx_data, rgmii_rx_control};
  always_ff @(posedge core_clk) core_count <= core_count + 8'd1;

  // tx: a 16-bit LFSR feeds the gearboxes and folds in the reference samples
  logic [15:0] tx_pattern = 16'h1;

  always_ff @(posedge tx_clk)
    tx_pattern <= {tx_pattern[14:0], tx_pattern[15] ^ tx_pattern[13] ^ tx_pattern[12] ^
                                     tx_pattern[10] ^ (^ref_samples)};

  assign linker_nibble   = tx_pattern[3:0];
  assign momentum_nibble = tx_pattern;

  // rx: each lane steers its own delay line, and each link's parity leaves
  for (genvar l = 0; l < 4; l++) begin : g_rx
    always_ff @(posedge rx_clk[l]) rx_fold[l] <= ^rx_nibble[3*l+2 -: 3];

    for (genvar k = 0; k < 3; k++) begin : g_lane
      localparam int LANE = 3 * l + k;

      always_ff @(posedge rx_clk[l]) begin
        rx_delay_loadn[LANE]     <= ~rx_delay_limit[LANE];
        rx_delay_move[LANE]      <= ^rx_nibble[LANE];
        rx_delay_direction[LANE] <= rx_nibble[LANE][0];
      end
    end
  end

  // sram: address counter, read data folded into the write data
  logic [18:0] sram_address;
  logic [71:0] sram_write_data;

  always_ff @(posedge sram_clock) begin
    sram_address    <= sram_address + 19'd1;
    sram_write_data <= {sram_write_data[70:0], sram_write_data[71]} ^ sram_read_data;
  end

  // ==========================================================================
  // Instances
  // ==========================================================================

  tsf_clocks clocks (
    .pll_reset          (board_reset),
    .ref_clock          (ref_clock),
    .osc_clk            (host_clk),
    .rx_clk             (rx_clk),
    .ref_select         (host_count[15:14]),
    .substitute_link    (host_count[13:12]),
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .tx_edge_clk        (tx_edge_clk),
    .sram_clk           (sram_clock),
    .backup_clk         (backup_clk),
    .main_pll_locked    (main_pll_locked),
    .backup_pll_locked  (backup_pll_locked),
    .sram_pll_locked    (sram_pll_locked)
  );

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
    .mdc_out              (host_count[3]),
    .mdio_out             (host_count[4]),
    .mdio_oe              (host_count[5]),
    .mdio_in              (mdio_in),
    .phy_reset_n_out      (reset_sync[1]),
    .qspi_sck_out         (host_count[2]),
    .qspi_cs_n_out        (host_count[6]),
    .qspi_dq_out          (host_count[11:8]),
    .qspi_dq_oe           ({4{host_count[7]}}),
    .qspi_dq_in           (qspi_dq_in),
    .board_reset_n_in     (board_reset_n_in),
    .sram_clock           (sram_clock),
    .sram_address         (sram_address),
    .sram_write_n         (sram_address[0]),
    .sram_advance_n       (sram_address[1]),
    .sram_enable_n        (sram_address[2]),
    .sram_output_enable_n (sram_address[3]),
    .sram_clock_enable_n  (sram_address[4]),
    .sram_byte_write_n    (sram_address[12:5]),
    .sram_write_data      (sram_write_data),
    .sram_float           (sram_address[7:0]),
    .sram_read_data       (sram_read_data)
  );

endmodule
