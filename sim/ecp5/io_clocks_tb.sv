// =============================================================================
// io_clocks_tb.sv : testbench for tsf_io and tsf_clocks on the models
// =============================================================================

module io_clocks_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime REF_PERIOD  = 1.0e6 / 24.0;
  localparam realtime LINK_PERIOD = REF_PERIOD / 10.0;
  localparam realtime OSC_PERIOD  = 8000.0;
  localparam int      NIBBLES     = 600;

  // ===========================================================================
  // Board and core signals
  // ===========================================================================

  logic [3:0]        link_clk;
  logic [11:0]       link_lane;
  logic              linker_clk, linker_lane, momentum_clk;
  logic [3:0]        momentum_lane;
  logic              ref_in  = 1'b0;
  logic              osc_125 = 1'b0;
  logic              rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, qspi_sck, qspi_cs_n;
  logic [3:0]        rgmii_txd;
  logic              rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
  logic [3:0]        rgmii_rxd = '0;
  wire               mdio;
  wire  [3:0]        qspi_dq;
  wire  [71:0]       sram_dq;
  logic [1:0]        sram_clk;
  logic [18:0]       sram_addr;
  logic              sram_we_n, sram_adv_ld_n, sram_ce_n, sram_oe_n, sram_cke_n;
  logic [7:0]        sram_bw_n;

  logic [3:0]        rx_clk;
  logic [11:0][3:0]  rx_nibble;
  logic [11:0]       rx_delay_loadn = '1, rx_delay_move = '0, rx_delay_direction = '0;
  logic [11:0]       rx_delay_limit;
  logic              tx_clk, tx_edge_clk, core_clk, sram_clock, backup_clk;
  logic [3:0]        linker_nibble = '0;
  logic [3:0][3:0]   momentum_nibble = '0;
  logic [1:0]        ref_samples;
  logic              ref_clock, host_clk, eth_rx_clk;
  logic [7:0]        rgmii_rx_data;
  logic [1:0]        rgmii_rx_control;
  logic              mdio_in, board_reset_n_in;
  logic [3:0]        qspi_dq_in;
  logic [71:0]       sram_read_data;
  logic [71:0]       sram_word = '0;
  logic              sram_drive = 1'b0;
  logic              pll_reset = 1'b1;
  logic [1:0]        ref_select = 2'd0, substitute_link = 2'd0;
  logic              main_pll_locked, backup_pll_locked, sram_pll_locked;

  int errors = 0;

  assign sram_dq = sram_drive ? sram_word : 'z;

  // ===========================================================================
  // Devices under test
  // ===========================================================================

  tsf_clocks clocks (
    .pll_reset, .ref_clock, .osc_clk (host_clk), .rx_clk, .ref_select, .substitute_link,
    .core_clk, .tx_clk, .tx_edge_clk, .sram_clk (sram_clock), .backup_clk,
    .main_pll_locked, .backup_pll_locked, .sram_pll_locked
  );

  tsf_io io (
    .link_clk, .link_lane, .linker_clk, .linker_lane, .momentum_clk, .momentum_lane,
    .ref_in, .osc_125, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl,
    .rgmii_rxd, .mdc, .mdio, .phy_reset_n, .qspi_sck, .qspi_cs_n, .qspi_dq,
    .board_reset_n (1'b1), .sram_clk, .sram_addr, .sram_dq, .sram_we_n, .sram_adv_ld_n,
    .sram_ce_n, .sram_oe_n, .sram_cke_n, .sram_bw_n,
    .rx_clk, .rx_nibble, .rx_delay_loadn, .rx_delay_move, .rx_delay_direction,
    .rx_delay_limit, .tx_clk, .tx_edge_clk, .linker_nibble, .momentum_nibble,
    .ref_samples, .ref_clock, .host_clk, .eth_rx_clk,
    .rgmii_tx_data ('0), .rgmii_tx_control ('0), .rgmii_rx_data, .rgmii_rx_control,
    .mdc_out (1'b0), .mdio_out (1'b0), .mdio_oe (1'b0), .mdio_in, .phy_reset_n_out (1'b1),
    .qspi_sck_out (1'b0), .qspi_cs_n_out (1'b1), .qspi_dq_out ('0), .qspi_dq_oe ('0),
    .qspi_dq_in, .board_reset_n_in,
    .sram_clock, .sram_address ('0), .sram_write_n (1'b1),
    .sram_advance_n (1'b1), .sram_enable_n (1'b1), .sram_output_enable_n (1'b1),
    .sram_clock_enable_n (1'b0), .sram_byte_write_n ('1), .sram_write_data ('0),
    .sram_float (8'hFF), .sram_read_data
  );

  // ===========================================================================
  // Reference and oscillator
  // ===========================================================================

  // The high phase carries one bit per cycle, 6 or 4 tx half periods wide
  int ref_high_total = 0;
  bit ref_running    = 1'b1;

  always #(OSC_PERIOD / 2.0) osc_125 = ~osc_125;

  initial begin
    automatic int unsigned seed = 32'h1234_5678;
    forever begin
      realtime high;
      seed  = seed * 1103515245 + 12345;
      high  = (seed[16] ? 6 : 4) * LINK_PERIOD;
      if (ref_running) begin
        ref_in = 1'b1;
        ref_high_total += seed[16] ? 6 : 4;
      end
      #(high);
      ref_in = 1'b0;
      #(REF_PERIOD - high);
    end
  end

  // ===========================================================================
  // Input links
  // ===========================================================================

  // Every lane repeats its own nibble stream, bit 3 first, centred on the
  // forwarded clock edges. +reverse_lanes sends bit 0 first instead.
  bit [3:0] lane_reference [12][NIBBLES];
  bit       reverse_lanes;

  initial reverse_lanes = $test$plusargs("reverse_lanes");

  for (genvar l = 0; l < 4; l++) begin : g_link_drive
    localparam realtime SKEW = 700.0 * l + 150.0;

    logic       clock = 1'b0;
    logic [2:0] lanes = '0;

    assign link_clk[l]             = clock;
    assign link_lane[3 * l +: 3]   = lanes;

    initial begin
      #(SKEW);
      forever #(LINK_PERIOD / 2.0) clock = ~clock;
    end

    initial begin
      automatic int unsigned seed = 32'hACE1 + 17 * l;
      for (int n = 0; n < NIBBLES; n++)
        for (int k = 0; k < 3; k++) begin
          seed = seed * 1664525 + 1013904223;
          lane_reference[3 * l + k][n] = seed[27:24];
        end

      #(SKEW + 4 * LINK_PERIOD - LINK_PERIOD / 4.0);
      forever
        for (int n = 0; n < NIBBLES; n++)
          for (int b = 0; b < 4; b++) begin
            for (int k = 0; k < 3; k++)
              lanes[k] = lane_reference[3 * l + k][n][reverse_lanes ? b : 3 - b];
            #(LINK_PERIOD / 2.0);
          end
    end
  end

  // received bits, earliest first. Fixed arrays are used because Verilator
  // 5.046 mishandles push_back on an array of queues.
  localparam int BITS = 16384;

  bit rx_stream [12][BITS];
  int rx_count  [12] = '{default: 0};

  for (genvar l = 0; l < 4; l++) begin : g_link_collect
    always @(posedge rx_clk[l])
      for (int k = 0; k < 3; k++)
        for (int b = 3; b >= 0; b--)
          if (rx_count[3 * l + k] < BITS) begin
            rx_stream[3 * l + k][rx_count[3 * l + k]] = rx_nibble[3 * l + k][b];
            rx_count[3 * l + k]++;
          end
  end

  // ===========================================================================
  // Output links
  // ===========================================================================

  bit [3:0] tx_reference [5][BITS / 4];
  bit       tx_stream    [5][BITS];
  int       tx_words = 0;
  int       tx_bits  = 0;
  bit       tx_started = 1'b0;

  always @(posedge tx_clk) begin
    if (tx_started && tx_words < BITS / 4) begin
      linker_nibble   <= 4'($urandom);
      momentum_nibble <= 16'($urandom);
      tx_reference[4][tx_words] = linker_nibble;
      for (int i = 0; i < 4; i++) tx_reference[i][tx_words] = momentum_nibble[i];
      tx_words++;
    end
  end

  // sample every bit in its middle, a quarter edge period after the clock
  // edge, on the linker clock for all five lanes
  always @(posedge linker_clk or negedge linker_clk) begin
    if (tx_started && tx_bits < BITS) begin
      #(LINK_PERIOD / 4.0);
      tx_stream[4][tx_bits] = linker_lane;
      for (int i = 0; i < 4; i++) tx_stream[i][tx_bits] = momentum_lane[i];
      tx_bits++;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end else begin
      $display("pass %s", message);
    end
  endtask

  // A stream passes when one bit offset aligns `length` of its bits with the
  // reference nibbles taken bit 3 first
  function automatic bit tx_matches(int lane, int skip, int length);
    for (int offset = -64; offset < 64; offset++) begin
      automatic bit good = 1'b1;
      for (int i = 0; i < length && good; i++) begin
        automatic int r = skip + i;
        automatic int t = r + offset;
        if (t < 0 || t / 4 >= tx_words || r >= tx_bits) good = 1'b0;
        else if (tx_stream[lane][r] != tx_reference[lane][t / 4][3 - t % 4]) good = 1'b0;
      end
      if (good) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit rx_matches(int lane, int length);
    for (int offset = 0; offset + length < rx_count[lane]; offset++) begin
      automatic bit good = 1'b1;
      for (int i = 0; i < length && good; i++)
        if (rx_stream[lane][offset + i] != lane_reference[lane][i / 4][3 - i % 4]) good = 1'b0;
      if (good) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_edge(input int clock);
    case (clock)
      0:       @(posedge core_clk);
      1:       @(posedge tx_clk);
      2:       @(posedge tx_edge_clk);
      3:       @(posedge sram_clock);
      4:       @(posedge backup_clk);
      default: @(posedge rx_clk[clock - 5]);
    endcase
  endtask

  task automatic measure(input int clock, input real expected_mhz, input string name);
    realtime first, last;
    real     mhz;
    repeat (10) wait_edge(clock);
    first = $realtime;
    repeat (200) wait_edge(clock);
    last = $realtime;
    mhz  = 200.0e6 / (last - first);
    check(mhz > expected_mhz * 0.999 && mhz < expected_mhz * 1.001,
          $sformatf("%s at %.3f MHz, expected %.3f", name, mhz, expected_mhz));
  endtask

  realtime lane_edge, delayed_edge;

  initial begin
    int      ones, samples;

    #(20 * OSC_PERIOD);
    pll_reset = 1'b0;

    // lock and frequencies
    wait (main_pll_locked && backup_pll_locked && sram_pll_locked);
    check(1'b1, $sformatf("all PLLs locked at %.2f us", $realtime / 1.0e6));
    measure(0, 90.0,  "core_clk");
    measure(1, 120.0, "tx_clk");
    measure(2, 240.0, "tx_edge_clk");
    measure(3, 128.0, "sram_clk");
    measure(4, 24.0,  "backup_clk");
    for (int l = 0; l < 4; l++) measure(5 + l, 120.0, $sformatf("rx_clk[%0d]", l));

    // SRAM data pins into the input registers on sram_clock
    sram_drive = 1'b1;
    @(negedge sram_clock) sram_word = 72'hA5_0123_4567_89AB_CDEF;
    @(posedge sram_clock) #100;
    check(sram_read_data === sram_word, $sformatf("SRAM read data %h after the edge, driven %h",
                                                  sram_read_data, sram_word));
    @(negedge sram_clock) sram_word = ~sram_word;
    #100;
    check(sram_read_data === ~sram_word, "SRAM read data held until the next sram clock edge");
    @(posedge sram_clock) #100;
    check(sram_read_data === sram_word, "SRAM read data follow the pins at the next edge");
    sram_drive = 1'b0;

    // reference oversampling: ten samples per cycle, ones follow the high time
    ones = 0;
    samples = 0;
    ref_high_total = 0;
    repeat (2000) begin
      @(posedge tx_clk);
      ones    += int'(ref_samples[1]) + int'(ref_samples[0]);
      samples += 2;
    end
    check(ones > ref_high_total - 10 && ones < ref_high_total + 10,
          $sformatf("reference samples: %0d ones of %0d, high time %0d", ones, samples, ref_high_total));

    // transmit
    @(posedge tx_clk) tx_started = 1'b1;
    repeat (300) @(posedge tx_clk);
    tx_started = 1'b0;
    for (int i = 0; i < 5; i++)
      check(tx_matches(i, 16, 800),
            $sformatf("transmit lane %0d carries its nibbles bit 3 first", i));

    // receive
    for (int lane = 0; lane < 12; lane++)
      check(rx_matches(lane, 1200), $sformatf("receive lane %0d gives its nibbles bit 3 first", lane));

    // delay line: ten steps of lane 0
    repeat (10) begin
      @(posedge rx_clk[0]) rx_delay_move[0] <= 1'b1;
      @(posedge rx_clk[0]) rx_delay_move[0] <= 1'b0;
    end
    @(link_lane[0]) lane_edge = $realtime;
    @(io.lane_delayed[0]) delayed_edge = $realtime;
    check(delayed_edge - lane_edge == 250.0,
          $sformatf("DELAYF after 10 steps adds %.0f ps", delayed_edge - lane_edge));

    // reference lost: substitute from link 2, then the oscillator
    ref_running = 1'b0;
    force ref_in = 1'b0;
    ref_select = 2'd1;
    substitute_link = 2'd2;
    wait (!main_pll_locked);
    wait (main_pll_locked);
    check(1'b1, $sformatf("PLL UL relocked on link 2 at %.2f us", $realtime / 1.0e6));
    // The model slews the relock's phase error out at 2%, which takes up to
    // 0.21 us, so the measurement starts after 1 us.
    #1us;
    // the link half period rounds to 2083 ps, so the links run at 240.04 MHz
    measure(1, 120.019, "tx_clk on the link substitute");

    ref_select = 2'd2;
    @(posedge clocks.main_input);
    repeat (40) @(posedge clocks.main_input);
    wait (main_pll_locked);
    measure(1, 120.0, "tx_clk on the oscillator");

    $display("%0d errors", errors);
    if (errors != 0) $fatal(1, "io_clocks_tb failed");
    $finish;
  end

  initial begin
    #(400.0e6);
    $fatal(1, "io_clocks_tb timed out");
  end

endmodule
