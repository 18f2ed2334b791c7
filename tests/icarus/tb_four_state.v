// =============================================================================
// tb_four_state.v : board reset of tsf_top in four-state logic
// =============================================================================

`timescale 1ps/1ps

module tb_four_state;

  // ---------------------------------------------------------------------------
  // Board pins
  // ---------------------------------------------------------------------------
  reg         ref_in        = 1'b0;
  reg  [3:0]  link_clk      = 4'b0;
  reg  [11:0] link_lane     = 12'b0;
  reg         osc_125       = 1'b0;
  reg         rgmii_rxc     = 1'b0;
  reg         board_reset_n = 1'b0;

  wire        linker_clk, linker_lane, momentum_clk;
  wire [3:0]  momentum_lane;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, qspi_sck, qspi_cs_n;
  wire [3:0]  rgmii_txd;
  wire [1:0]  sram_clk;
  wire [18:0] sram_addr;
  wire        sram_we_n, sram_adv_ld_n, sram_ce_n, sram_oe_n, sram_cke_n;
  wire [7:0]  sram_bw_n;
  wire        mdio;
  wire [3:0]  qspi_dq;
  wire [71:0] sram_dq;

  // Board pull-ups. An erased flash answers ones, so the board takes its
  // fallback addresses.
  pullup (mdio);
  pullup (qspi_dq[0]);
  pullup (qspi_dq[1]);
  pullup (qspi_dq[2]);
  pullup (qspi_dq[3]);

  wire board_reset_pin = board_reset_n;

  // Planted fault: the core-domain reset left undriven after its synchronizer
`ifdef PLANT_UNDRIVEN_RESET
  initial force dut.\shell.resets.core_sync.chain  = 4'bxxxx;
`endif

  tsf_top dut (
    .ref_in        (ref_in),
    .link_clk      (link_clk),
    .link_lane     (link_lane),
    .linker_clk    (linker_clk),
    .linker_lane   (linker_lane),
    .momentum_clk  (momentum_clk),
    .momentum_lane (momentum_lane),
    .osc_125       (osc_125),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (1'b0),
    .rgmii_rxd     (4'h0),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .qspi_sck      (qspi_sck),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_dq       (qspi_dq),
    .board_reset_n (board_reset_pin),
    .sram_clk      (sram_clk),
    .sram_addr     (sram_addr),
    .sram_dq       (sram_dq),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_ce_n     (sram_ce_n),
    .sram_oe_n     (sram_oe_n),
    .sram_cke_n    (sram_cke_n),
    .sram_bw_n     (sram_bw_n)
  );

  zbt_sram sram_a (
    .clk (sram_clk[0]), .cke_n (sram_cke_n), .ce_n (sram_ce_n), .adv_ld_n (sram_adv_ld_n),
    .we_n (sram_we_n), .bw_n (sram_bw_n[3:0]), .oe_n (sram_oe_n), .address (sram_addr),
    .dq (sram_dq[35:0])
  );

  zbt_sram sram_b (
    .clk (sram_clk[1]), .cke_n (sram_cke_n), .ce_n (sram_ce_n), .adv_ld_n (sram_adv_ld_n),
    .we_n (sram_we_n), .bw_n (sram_bw_n[7:4]), .oe_n (sram_oe_n), .address (sram_addr),
    .dq (sram_dq[71:36])
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #4000 osc_125 = !osc_125;

  initial begin
    #1300;
    forever #4001 rgmii_rxc = !rgmii_rxc;
  end

  // forwarded link clocks at 240 MHz, each with its own phase
  genvar link;
  generate
    for (link = 0; link < 4; link = link + 1) begin : g_link
      initial begin
        #(500 + 377 * link);
        forever #2083 link_clk[link] = !link_clk[link];
      end
    end
  endgenerate

  // Reference at 24 MHz: a tick mark (6 samples high, 8 on every 32nd tick)
  // and three short data symbols per tick. No broadcast word passes its
  // CRC, so the ticks stay unconfirmed, which the reset sequence allows.
  localparam real SAMPLE_PS = 41666.667 / 10.0;
  integer cycle = 0;

  initial begin
    #2000;
    forever begin
      ref_in = 1'b1;
      if (cycle % 4 == 0) #((cycle % 128 == 0 ? 8 : 6) * SAMPLE_PS);
      else                #(2 * SAMPLE_PS);
      ref_in = 1'b0;
      if (cycle % 4 == 0) #((cycle % 128 == 0 ? 2 : 4) * SAMPLE_PS);
      else                #(8 * SAMPLE_PS);
      cycle = cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence and check
  // ---------------------------------------------------------------------------
  // RUN_US counts from the release of board_reset_n. Every domain reset is
  // released within about 10 us of it (PLL lock, 256 host cycles, the
  // synchronizers); the rest lets the shell, the links and the pipeline run.
`ifndef RUN_US
  `define RUN_US 40
`endif

  integer unknown = 0, checked = 0;

  task check_bits(input [1023:0] value, input integer width, input [8*96-1:0] name);
    integer bit_index, found;
    begin
      found = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) found = found + 1;
      checked = checked + 1;
      if (found != 0) begin
        unknown = unknown + 1;
        if (unknown <= 40) $display("  unknown: %0s (%0d of %0d bits)", name, found, width);
      end
    end
  endtask

  initial begin
    #(2_000_000);
    board_reset_n = 1'b1;
    #(`RUN_US * 1_000_000);

    // output pins
    check_bits(linker_clk,    1,  "pin linker_clk");
    check_bits(linker_lane,   1,  "pin linker_lane");
    check_bits(momentum_clk,  1,  "pin momentum_clk");
    check_bits(momentum_lane, 4,  "pin momentum_lane");
    check_bits(rgmii_txc,     1,  "pin rgmii_txc");
    check_bits(rgmii_tx_ctl,  1,  "pin rgmii_tx_ctl");
    check_bits(rgmii_txd,     4,  "pin rgmii_txd");
    check_bits(mdc,           1,  "pin mdc");
    check_bits(mdio,          1,  "pin mdio");
    check_bits(phy_reset_n,   1,  "pin phy_reset_n");
    check_bits(qspi_sck,      1,  "pin qspi_sck");
    check_bits(qspi_cs_n,     1,  "pin qspi_cs_n");
    check_bits(qspi_dq,       4,  "pin qspi_dq");
    check_bits(sram_clk,      2,  "pin sram_clk");
    check_bits(sram_addr,     19, "pin sram_addr");
    check_bits(sram_we_n,     1,  "pin sram_we_n");
    check_bits(sram_adv_ld_n, 1,  "pin sram_adv_ld_n");
    check_bits(sram_ce_n,     1,  "pin sram_ce_n");
    check_bits(sram_oe_n,     1,  "pin sram_oe_n");
    check_bits(sram_cke_n,    1,  "pin sram_cke_n");
    check_bits(sram_bw_n,     8,  "pin sram_bw_n");

    // registers with a reset, generated from the netlist
`include "reset_registers.vh"

    if (checked < 100) begin
      $display("four-state: only %0d items checked", checked);
      $display("FOUR-STATE FAIL");
    end else if (unknown != 0) begin
      $display("four-state: %0d of %0d pins and reset registers unknown %0d us after reset", unknown, checked, `RUN_US);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("four-state: %0d pins and reset registers known %0d us after reset", checked, `RUN_US);
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
