// =============================================================================
// tsf_io.sv : board I/O cells, gearboxes and edge clocks
// =============================================================================

module tsf_io (
  // board: input links
  input  logic [3:0]        link_clk,
  input  logic [11:0]       link_lane,

  // board: output links
  output logic              linker_clk,
  output logic              linker_lane,
  output logic              momentum_clk,
  output logic [3:0]        momentum_lane,

  // board: reference and oscillator
  input  logic              ref_in,
  input  logic              osc_125,

  // board: RGMII and management
  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd,
  input  logic              rgmii_rxc,
  input  logic              rgmii_rx_ctl,
  input  logic [3:0]        rgmii_rxd,
  output logic              mdc,
  inout  wire               mdio,
  output logic              phy_reset_n,

  // board: QSPI flash and reset
  output logic              qspi_sck,
  output logic              qspi_cs_n,
  inout  wire  [3:0]        qspi_dq,
  input  logic              board_reset_n,

  // board: SRAM
  output logic [1:0]        sram_clk,
  output logic [18:0]       sram_addr,
  inout  wire  [71:0]       sram_dq,
  output logic              sram_we_n,
  output logic              sram_adv_ld_n,
  output logic              sram_ce_n,
  output logic              sram_oe_n,
  output logic              sram_cke_n,
  output logic [7:0]        sram_bw_n,

  // core: receive links
  output logic [3:0]        rx_clk,
  output logic [11:0][3:0]  rx_nibble,
  input  logic [11:0]       rx_delay_loadn,
  input  logic [11:0]       rx_delay_move,
  input  logic [11:0]       rx_delay_direction,
  output logic [11:0]       rx_delay_limit,

  // core: transmit links
  input  logic              tx_clk,
  input  logic              tx_edge_clk,
  input  logic [3:0]        linker_nibble,
  input  logic [3:0][3:0]   momentum_nibble,

  // core: reference
  output logic [1:0]        ref_samples,
  output logic              ref_clock,

  // core: host clock and RGMII
  output logic              host_clk,
  output logic              eth_rx_clk,
  input  logic [7:0]        rgmii_tx_data,
  input  logic [1:0]        rgmii_tx_control,
  output logic [7:0]        rgmii_rx_data,
  output logic [1:0]        rgmii_rx_control,

  // core: management, flash and reset
  input  logic              mdc_out,
  input  logic              mdio_out,
  input  logic              mdio_oe,
  output logic              mdio_in,
  input  logic              phy_reset_n_out,
  input  logic              qspi_sck_out,
  input  logic              qspi_cs_n_out,
  input  logic [3:0]        qspi_dq_out,
  input  logic [3:0]        qspi_dq_oe,
  output logic [3:0]        qspi_dq_in,
  output logic              board_reset_n_in,

  // core: SRAM
  input  logic              sram_clock,
  input  logic [18:0]       sram_address,
  input  logic              sram_write_n,
  input  logic              sram_advance_n,
  input  logic              sram_enable_n,
  input  logic              sram_output_enable_n,
  input  logic              sram_clock_enable_n,
  input  logic [7:0]        sram_byte_write_n,
  input  logic [71:0]       sram_write_data,
  input  logic [7:0]        sram_float,
  output logic [71:0]       sram_read_data
);

  // ==========================================================================
  // Receive links
  // ==========================================================================

  // nextpnr gives each bank's edge clocks out in packing order and places
  // every CLKDIVF at the index of its edge clock, so links 2 and 3 share
  // bank 2 to get ECLK0 and ECLK1 there. No BEL is set on these cells.
  logic [3:0]  rx_edge_clk;
  logic [11:0] lane_delayed;

  for (genvar l = 0; l < 4; l++) begin : g_link
    ECLKSYNCB edge_sync (
      .ECLKI (link_clk[l]),
      .STOP  (1'b0),
      .ECLKO (rx_edge_clk[l])
    );

    CLKDIVF #(.DIV("2.0")) divider (
      .CLKI    (rx_edge_clk[l]),
      .RST     (1'b0),
      .ALIGNWD (1'b0),
      .CDIVX   (rx_clk[l])
    );

    for (genvar k = 0; k < 3; k++) begin : g_lane
      localparam int LANE = 3 * l + k;

      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A         (link_lane[LANE]),
        .LOADN     (rx_delay_loadn[LANE]),
        .MOVE      (rx_delay_move[LANE]),
        .DIRECTION (rx_delay_direction[LANE]),
        .Z         (lane_delayed[LANE]),
        .CFLAG     (rx_delay_limit[LANE])
      );

      // Q0 holds the earliest bit, so it lands on nibble bit 3
      IDDRX2F gearbox (
        .D       (lane_delayed[LANE]),
        .SCLK    (rx_clk[l]),
        .ECLK    (rx_edge_clk[l]),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .Q0      (rx_nibble[LANE][3]),
        .Q1      (rx_nibble[LANE][2]),
        .Q2      (rx_nibble[LANE][1]),
        .Q3      (rx_nibble[LANE][0])
      );
    end
  end

  // ==========================================================================
  // Transmit links
  // ==========================================================================

  // The 240 MHz PLL output takes the first edge clock of bank 7. The
  // 120 MHz SCLK comes straight from the same PLL because all four CLKDIVF
  // serve the receivers.
  logic tx_eclk;

  ECLKSYNCB tx_edge_sync (
    .ECLKI (tx_edge_clk),
    .STOP  (1'b0),
    .ECLKO (tx_eclk)
  );

  logic [5:0][3:0] tx_word;
  logic [4:0]      tx_pin;

  // lanes 0..3 momentum, 4 linker, 5 and 6 forwarded clocks
  assign tx_word[0] = momentum_nibble[0];
  assign tx_word[1] = momentum_nibble[1];
  assign tx_word[2] = momentum_nibble[2];
  assign tx_word[3] = momentum_nibble[3];
  assign tx_word[4] = linker_nibble;
  assign tx_word[5] = 4'b1010;

  for (genvar i = 0; i < 5; i++) begin : g_tx_data
    ODDRX2F serializer (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (1'b0),
      .D0   (tx_word[i][3]),
      .D1   (tx_word[i][2]),
      .D2   (tx_word[i][1]),
      .D3   (tx_word[i][0]),
      .Q    (tx_pin[i])
    );
  end

  assign momentum_lane = tx_pin[3:0];
  assign linker_lane   = tx_pin[4];

  // forwarded clocks, edge aligned with the data
  ODDRX2F linker_clock_out (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (1'b0),
    .D0   (tx_word[5][3]),
    .D1   (tx_word[5][2]),
    .D2   (tx_word[5][1]),
    .D3   (tx_word[5][0]),
    .Q    (linker_clk)
  );

  ODDRX2F momentum_clock_out (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (1'b0),
    .D0   (tx_word[5][3]),
    .D1   (tx_word[5][2]),
    .D2   (tx_word[5][1]),
    .D3   (tx_word[5][0]),
    .Q    (momentum_clk)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  // The reference pin also feeds the PLL input multiplexer, and nextpnr packs
  // an IDDRX1F only when it is the pin's sole load. The two samples per tx
  // cycle are therefore taken by fabric flip-flops on both clock edges.
  // The samples start at zero, because the edge counters behind them are
  // never reset and would keep an unknown start value in a four-state run.
  /* verilator lint_off PROCASSINIT */
  logic       ref_rise = 1'b0, ref_fall = 1'b0;
  logic [1:0] ref_held = '0;
  /* verilator lint_on PROCASSINIT */

  assign ref_clock = ref_in;

  always_ff @(posedge tx_clk) ref_rise <= ref_in;
  always_ff @(negedge tx_clk) ref_fall <= ref_in;
  always_ff @(posedge tx_clk) ref_held <= {ref_rise, ref_fall};

  assign ref_samples = ref_held;

  // ==========================================================================
  // RGMII
  // ==========================================================================

  assign host_clk   = osc_125;
  assign eth_rx_clk = rgmii_rxc;

  // transmit: low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : g_rgmii_txd
    ODDRX1F txd_out (
      .SCLK (host_clk),
      .RST  (1'b0),
      .D0   (rgmii_tx_data[i]),
      .D1   (rgmii_tx_data[i + 4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F tx_ctl_out (
    .SCLK (host_clk),
    .RST  (1'b0),
    .D0   (rgmii_tx_control[0]),
    .D1   (rgmii_tx_control[1]),
    .Q    (rgmii_tx_ctl)
  );

  // The PHY adds the 2 ns clock skew in both directions (RGMII-ID), so the
  // clock leaves edge aligned with the data.
  ODDRX1F txc_out (
    .SCLK (host_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  // receive: Q0 is the rising-edge sample
  for (genvar i = 0; i < 4; i++) begin : g_rgmii_rxd
    IDDRX1F rxd_in (
      .D    (rgmii_rxd[i]),
      .SCLK (eth_rx_clk),
      .RST  (1'b0),
      .Q0   (rgmii_rx_data[i]),
      .Q1   (rgmii_rx_data[i + 4])
    );
  end

  IDDRX1F rx_ctl_in (
    .D    (rgmii_rx_ctl),
    .SCLK (eth_rx_clk),
    .RST  (1'b0),
    .Q0   (rgmii_rx_control[0]),
    .Q1   (rgmii_rx_control[1])
  );

  // ==========================================================================
  // Management, flash and reset
  // ==========================================================================

  assign mdc              = mdc_out;
  assign phy_reset_n      = phy_reset_n_out;
  assign qspi_sck         = qspi_sck_out;
  assign qspi_cs_n        = qspi_cs_n_out;
  assign board_reset_n_in = board_reset_n;

  BB mdio_pad (
    .I (mdio_out),
    .T (~mdio_oe),
    .O (mdio_in),
    .B (mdio)
  );

  for (genvar i = 0; i < 4; i++) begin : g_qspi_dq
    BB dq_pad (
      .I (qspi_dq_out[i]),
      .T (~qspi_dq_oe[i]),
      .O (qspi_dq_in[i]),
      .B (qspi_dq[i])
    );
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  // forwarded clocks, inverted so that the SRAM samples mid-cycle
  for (genvar i = 0; i < 2; i++) begin : g_sram_clk
    ODDRX1F clock_out (
      .SCLK (sram_clock),
      .RST  (1'b0),
      .D0   (1'b0),
      .D1   (1'b1),
      .Q    (sram_clk[i])
    );
  end

  // address and controls, one output register each
  logic [31:0] control_word;
  logic [31:0] control_pin;

  assign control_word = {sram_address, sram_write_n, sram_advance_n, sram_enable_n,
                         sram_output_enable_n, sram_clock_enable_n, sram_byte_write_n};
  assign {sram_addr, sram_we_n, sram_adv_ld_n, sram_ce_n,
          sram_oe_n, sram_cke_n, sram_bw_n} = control_pin;

  for (genvar i = 0; i < 32; i++) begin : g_sram_control
    OFS1P3DX control_reg (
      .SCLK (sram_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (control_word[i]),
      .Q    (control_pin[i])
    );
  end

  // Data lines. Output, tristate and input register share the IOLOGIC of
  // each pad, so all three run on the SRAM clock.
  logic [71:0] write_pin, float_pin, read_pin;

  for (genvar i = 0; i < 72; i++) begin : g_sram_dq
    OFS1P3DX write_reg (
      .SCLK (sram_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (sram_write_data[i]),
      .Q    (write_pin[i])
    );

    OFS1P3DX float_reg (
      .SCLK (sram_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (sram_float[i / 9]),
      .Q    (float_pin[i])
    );

    BB dq_pad (
      .I (write_pin[i]),
      .T (float_pin[i]),
      .O (read_pin[i]),
      .B (sram_dq[i])
    );

    IFS1P3DX read_reg (
      .SCLK (sram_clock),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (read_pin[i]),
      .Q    (sram_read_data[i])
    );
  end

endmodule
