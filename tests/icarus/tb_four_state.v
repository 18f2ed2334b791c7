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
  // Output monitor
  // ---------------------------------------------------------------------------
  // Control outputs are every clock, strobe and enable pin, the serial output
  // lanes, which carry no valid signal of their own, and the tristate enables
  // of the bidirectional pins. Each must be 0 or 1 from WATCH_US after the
  // release of board_reset_n to the end of the run. The data buses count only
  // while their qualifier is active: rgmii_txd while rgmii_tx_ctl is high,
  // sram_addr on an SRAM clock edge with sram_ce_n low, and each sram_dq bit
  // while the board drives it. MDIO and the QSPI data lines have pull-ups, so
  // the pin itself shows an unknown drive or enable.
`ifndef RUN_US
  `define RUN_US 40
`endif
`ifndef WATCH_US
  `define WATCH_US 10
`endif

  reg     watching = 1'b0;
  integer control_unknown = 0, data_unknown = 0;

  task output_event(input is_control, input [8*40-1:0] name);
    begin
      if (is_control) control_unknown = control_unknown + 1;
      else            data_unknown    = data_unknown + 1;
      if (control_unknown + data_unknown <= 40)
        $display("  unknown %0s: %0s at %0.3f us", is_control ? "control output" : "data output", name,
                 $realtime / 1.0e6);
    end
  endtask

  // output enables inside the I/O ring (an SRAM data bit floats while high)
  wire        mdio_drive = dut.\io.mdio_oe ;
  wire [3:0]  qspi_drive = dut.\io.qspi_dq_oe ;
  wire [71:0] sram_float = dut.\io.float_pin ;

`define WATCH_CONTROL(pin, name) always @(pin or watching) if (watching && ^(pin) === 1'bx) output_event(1'b1, name);

  `WATCH_CONTROL(linker_clk,                "linker_clk")
  `WATCH_CONTROL(linker_lane,               "linker_lane")
  `WATCH_CONTROL(momentum_clk,              "momentum_clk")
  `WATCH_CONTROL(momentum_lane,             "momentum_lane")
  `WATCH_CONTROL(rgmii_txc,                 "rgmii_txc")
  `WATCH_CONTROL(rgmii_tx_ctl,              "rgmii_tx_ctl")
  `WATCH_CONTROL(mdc,                       "mdc")
  `WATCH_CONTROL(mdio,                      "mdio")
  `WATCH_CONTROL(mdio_drive,                "MDIO output enable")
  `WATCH_CONTROL(phy_reset_n,               "phy_reset_n")
  `WATCH_CONTROL(qspi_sck,                  "qspi_sck")
  `WATCH_CONTROL(qspi_cs_n,                 "qspi_cs_n")
  `WATCH_CONTROL(qspi_dq,                   "qspi_dq")
  `WATCH_CONTROL(qspi_drive,                "QSPI output enables")
  `WATCH_CONTROL(sram_clk,                  "sram_clk")
  `WATCH_CONTROL(sram_we_n,                 "sram_we_n")
  `WATCH_CONTROL(sram_adv_ld_n,             "sram_adv_ld_n")
  `WATCH_CONTROL(sram_ce_n,                 "sram_ce_n")
  `WATCH_CONTROL(sram_oe_n,                 "sram_oe_n")
  `WATCH_CONTROL(sram_cke_n,                "sram_cke_n")
  `WATCH_CONTROL(sram_bw_n,                 "sram_bw_n")
  `WATCH_CONTROL(sram_float,                "SRAM data output enables")

  always @(rgmii_txc)
    if (watching && rgmii_tx_ctl === 1'b1 && ^rgmii_txd === 1'bx) output_event(1'b0, "rgmii_txd");

  always @(posedge sram_clk[0])
    if (watching && sram_ce_n === 1'b0 && ^sram_addr === 1'bx) output_event(1'b0, "sram_addr");

  genvar dq;
  generate
    for (dq = 0; dq < 72; dq = dq + 1) begin : g_dq
      always @(sram_dq[dq] or sram_float[dq] or watching)
        if (watching && sram_float[dq] === 1'b0 && sram_dq[dq] !== 1'b0 && sram_dq[dq] !== 1'b1)
          output_event(1'b0, "sram_dq while driven");
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Reset sequence and register check
  // ---------------------------------------------------------------------------
  // RUN_US counts from the release of board_reset_n. Every domain reset is
  // released within about 10 us of it (PLL lock, 256 host cycles, the
  // synchronizers); the rest lets the shell, the links and the pipeline run.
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
        if (unknown <= 400) $display("  unknown: %0s (%0d of %0d bits)", name, found, width);
      end
    end
  endtask

  initial begin
    #(2_000_000);
    board_reset_n = 1'b1;
    #(`WATCH_US * 1_000_000);
    watching = 1'b1;
    #((`RUN_US - `WATCH_US) * 1_000_000);

    // registers with a reset, generated from the netlist
`include "reset_registers.vh"

    if (checked < 100) begin
      $display("four-state: only %0d registers checked", checked);
      $display("FOUR-STATE FAIL");
    end else if (unknown != 0 || control_unknown != 0 || data_unknown != 0) begin
      $display("four-state: %0d of %0d reset registers unknown %0d us after reset, %0d control and %0d data output events unknown from %0d us on",
               unknown, checked, `RUN_US, control_unknown, data_unknown, `WATCH_US);
      $display("FOUR-STATE FAIL");
    end else begin
      $display("four-state: %0d reset registers known %0d us after reset, every control output known from %0d us on",
               checked, `RUN_US, `WATCH_US);
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
