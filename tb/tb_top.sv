// =============================================================================
// tb_top.sv : board pins and peers, configuration hook, core probes
// =============================================================================

`include "tb_paths.svh"

module tb_top #(
  parameter string IMAGE        = "stereo",
  parameter int    EXTRA_GROUPS = 0
) (
  // board pins
  input  logic        ref_in,
  input  logic [3:0]  link_clk,
  input  logic [11:0] link_lane,
  input  logic        osc_125,
  input  logic        rgmii_rxc,
  input  logic        board_reset_n,
  output logic        linker_clk,
  output logic        linker_lane,
  output logic        momentum_clk,
  output logic [3:0]  momentum_lane,

  // configuration hook
  input  logic        hook_config_write,
  input  logic [19:0] hook_config_address,
  input  logic [31:0] hook_config_data,
  input  logic        hook_table_access,
  input  logic        hook_core_reset,
  input  logic        hook_settings_write,
  input  logic [15:0] hook_settings_data,
  input  logic [31:0] hook_pll_shift,
  input  logic        hook_tx_reset,

  // core probes
  output logic        probe_core_clock,
  output logic        probe_core_reset,
  output logic        probe_config_write,
  output logic [31:0] probe_tick_count,
  output logic [15:0] probe_tick_number,
  output logic        probe_tick_flag,
  output logic        probe_table_access,
  output logic [31:0] probe_update_count,
  output logic [11:0] probe_lane_ok,
  output logic [3:0]  probe_link_lost,
  output logic [31:0] probe_status
);

  timeunit 1ps;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Board
  // ---------------------------------------------------------------------------
  wire        mdio;
  wire [3:0]  qspi_dq;
  wire [71:0] sram_dq;

  logic       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, qspi_sck, qspi_cs_n;
  logic [3:0] rgmii_txd;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd    = 4'h0;
  logic [1:0] sram_clk;
  logic [18:0] sram_addr;
  logic       sram_we_n, sram_adv_ld_n, sram_ce_n, sram_oe_n, sram_cke_n;
  logic [7:0] sram_bw_n;

  // The quiet time of the control port after a reset is cut from over a
  // second to 32 us, so the drop, its count and the first request after it
  // are still seen. The netlist keeps the full time.
`ifdef TB_GATE
  tsf_top dut (
`else
  tsf_top #(.IMAGE(IMAGE), .EXTRA_GROUPS(EXTRA_GROUPS), .QUIET_CYCLES(32'd4000)) dut (
`endif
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
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .qspi_sck      (qspi_sck),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_dq       (qspi_dq),
    .board_reset_n (board_reset_n),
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

  // ---------------------------------------------------------------------------
  // PHY peer (RGMII-ID), frames kept in the C++ host peer
  // ---------------------------------------------------------------------------
  import "DPI-C" function int  tb_rgmii_receive(input int rising);
  import "DPI-C" function void tb_rgmii_transmit(input int rising, input int control, input int data);
  import "DPI-C" function int  tb_flash_update(input int cs_n, input int sck, input int data);

  // The PHY delays its receive clock by 2 ns, so data change a quarter
  // period after each edge and are sampled at the next one.
  int rx_symbol;

  always @(rgmii_rxc) begin
    #2000;
    rx_symbol    = tb_rgmii_receive(rgmii_rxc ? 0 : 1);
    rgmii_rx_ctl = rx_symbol[4];
    rgmii_rxd    = rx_symbol[3:0];
  end

  // transmit leaves edge aligned; sampled 1 ns into each half period
  always @(rgmii_txc) begin
    #1000;
    tb_rgmii_transmit(rgmii_txc ? 1 : 0, int'(rgmii_tx_ctl), int'(rgmii_txd));
  end

  // ---------------------------------------------------------------------------
  // Flash and management pins
  // ---------------------------------------------------------------------------
  logic flash_data = 1'b1;
  int   flash_bit;

  // pins are read once the host clock edge that moved them has settled
  always @(qspi_sck or qspi_cs_n) begin
    #100;
    flash_bit  = tb_flash_update(int'(qspi_cs_n), int'(qspi_sck), int'(qspi_dq[0]));
    flash_data = flash_bit[0];
  end

  assign qspi_dq[1] = qspi_cs_n ? 1'bz : flash_data;
  assign mdio       = 1'b1;

  // ---------------------------------------------------------------------------
  // Two 512K by 36 SRAMs side by side, with the board delays
  // ---------------------------------------------------------------------------
  // The netlist build has no tristate register names to probe, so its parts
  // leave out the contention and floating-write checks.
  wire [71:0] sram_fpga_drive;

`ifdef TB_GATE
  localparam bit SRAM_CHECK_DRIVE = 1'b0;
  assign sram_fpga_drive = '0;
`else
  localparam bit SRAM_CHECK_DRIVE = 1'b1;
  assign sram_fpga_drive = ~dut.io.float_pin;
`endif

  zbt_sram #(
    .TRACE           (500),
    .CLOCK_TO_OUTPUT (3200),
    .OUTPUT_HOLD     (1000),
    .TURN_ON         (1000),
    .TURN_OFF        (3200),
    .CHECK_DRIVE     (SRAM_CHECK_DRIVE)
  ) sram_a (
    .clk        (sram_clk[0]),
    .cke_n      (sram_cke_n),
    .ce_n       (sram_ce_n),
    .adv_ld_n   (sram_adv_ld_n),
    .we_n       (sram_we_n),
    .bw_n       (sram_bw_n[3:0]),
    .oe_n       (sram_oe_n),
    .address    (sram_addr),
    .dq         (sram_dq[35:0]),
    .fpga_drive (sram_fpga_drive[35:0])
  );

  zbt_sram #(
    .TRACE           (500),
    .CLOCK_TO_OUTPUT (3200),
    .OUTPUT_HOLD     (1000),
    .TURN_ON         (1000),
    .TURN_OFF        (3200),
    .CHECK_DRIVE     (SRAM_CHECK_DRIVE)
  ) sram_b (
    .clk        (sram_clk[1]),
    .cke_n      (sram_cke_n),
    .ce_n       (sram_ce_n),
    .adv_ld_n   (sram_adv_ld_n),
    .we_n       (sram_we_n),
    .bw_n       (sram_bw_n[7:4]),
    .oe_n       (sram_oe_n),
    .address    (sram_addr),
    .dq         (sram_dq[71:36]),
    .fpga_drive (sram_fpga_drive[71:36])
  );

  export "DPI-C" function tb_sram_word;
  export "DPI-C" function tb_sram_errors;

  function longint tb_sram_word(input int part, input int address);
    return part != 0 ? longint'(sram_b.memory[address]) : longint'(sram_a.memory[address]);
  endfunction

  function int tb_sram_errors();
    return sram_a.errors + sram_b.errors;
  endfunction

  export "DPI-C" function tb_sram_poke;

  function void tb_sram_poke(input int part, input int address, input longint value);
    if (part != 0) sram_b.memory[address] = value[35:0];
    else           sram_a.memory[address] = value[35:0];
  endfunction

`ifndef TB_GATE
  // ---------------------------------------------------------------------------
  // Configuration hook
  // ---------------------------------------------------------------------------
  // tx reset request, set by the board tests
  bit tx_reset_hook = 1'b0;

  export "DPI-C" function tb_request_tx_reset;

  function void tb_request_tx_reset(input int on);
    tx_reset_hook = on != 0;
  endfunction

  always_comb begin
    `TB_SIM_PORT.config_write_request   = hook_config_write;
    `TB_SIM_PORT.config_address_request = hook_config_address;
    `TB_SIM_PORT.config_data_request    = hook_config_data;
    `TB_SIM_PORT.table_access_request   = hook_table_access;
    `TB_SIM_PORT.reset_pulse            = {5'b0, hook_core_reset, tx_reset_hook || hook_tx_reset, 2'b0};
    `TB_SIM_PORT.settings_write_request = hook_settings_write;
    `TB_SIM_PORT.settings_data_request  = hook_settings_data;
  end

  // PLL UL output phase against the reference pin, in ps
  always @(hook_pll_shift) `TB_MAIN_PLL.phase_shift = real'($signed(hook_pll_shift));

  // ---------------------------------------------------------------------------
  // Table back door
  // ---------------------------------------------------------------------------
  // A request names one word of one weight (kind 0) or calibration (kind 1)
  // copy. The block RAM that holds it returns the old word and, for a write,
  // stores the new one at the next evaluation, so the caller lets time pass
  // before it reads the result.
  localparam int WEIGHT_COPIES = tsf_pkg::weight_copies(IMAGE == "axial", EXTRA_GROUPS);

  int  table_serial = 0;
  int  table_kind, table_copy, table_pattern, table_value, table_result;
  bit  table_write;

  export "DPI-C" function tb_table_request;
  export "DPI-C" function tb_table_result;

  function void tb_table_request(input int kind, input int copy, input int pattern, input int write,
                                 input int value);
    table_kind    = kind;
    table_copy    = copy;
    table_pattern = pattern;
    table_write   = write != 0;
    table_value   = value;
    table_result  = -1;
    table_serial  = table_serial + 1;
  endfunction

  function int tb_table_result();
    return table_result;
  endfunction

  // weight blocks are 8K x 2, four words in each 9-bit half row
  for (genvar copy = 0; copy < WEIGHT_COPIES; copy++) begin : weight_hook
    for (genvar block = 0; block < 8; block++) begin : block_hook
      always @(table_serial)
        if (table_kind == 0 && table_copy == copy && table_pattern[15:13] == block) begin
          automatic int word = table_pattern & 32'h1FFF;
          automatic int base = (word / 4) * 9 + (word % 4) * 2;
          table_result = 0;
          for (int i = 0; i < 2; i++) begin
            table_result[i] = `TB_TABLES.weight_gen[copy].tables.block_gen[block].block_ram.memory[base + i];
            if (table_write)
              `TB_TABLES.weight_gen[copy].tables.block_gen[block].block_ram.memory[base + i] = table_value[i];
          end
        end
    end
  end

  // calibration blocks are 2K x 9
  for (genvar copy = 0; copy < tsf_pkg::CALIBRATION_COPIES; copy++) begin : calibration_hook
    for (genvar block = 0; block < 32; block++) begin : block_hook
      always @(table_serial)
        if (table_kind == 1 && table_copy == copy && table_pattern[15:11] == block) begin
          automatic int base = (table_pattern & 32'h7FF) * 9;
          table_result = 0;
          for (int i = 0; i < 9; i++) begin
            table_result[i] = `TB_TABLES.calibration_gen[copy].tables.block_gen[block].block_ram.memory[base + i];
            if (table_write)
              `TB_TABLES.calibration_gen[copy].tables.block_gen[block].block_ram.memory[base + i] = table_value[i];
          end
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Core probes
  // ---------------------------------------------------------------------------
  logic core_clock;
  assign core_clock         = `TB_CORE_CLOCK;
  assign probe_core_clock   = core_clock;
  assign probe_core_reset   = `TB_SHELL.core_reset;
  assign probe_config_write = `TB_SHELL.config_write;

  initial begin
    probe_tick_count   = '0;
    probe_update_count = '0;
  end

  // Shell and receiver state for traces. Only the decoder confirmation
  // (bit 3) is checked, by the boundary edge tests.
  assign probe_status = {12'd0,
                         `TB_HIT_PATH.g_link[3].receiver.running, `TB_HIT_PATH.g_link[2].receiver.running,
                         `TB_HIT_PATH.g_link[1].receiver.running, `TB_HIT_PATH.g_link[0].receiver.running,
                         `TB_HIT_PATH.g_link[3].receiver.fresh, `TB_HIT_PATH.g_link[2].receiver.fresh,
                         `TB_HIT_PATH.g_link[1].receiver.fresh, `TB_HIT_PATH.g_link[0].receiver.fresh,
                         `TB_SHELL.core_reset, `TB_SHELL.rx_reset,
                         `TB_SHELL.substitute_seen_q, `TB_SHELL.tx_phase_locked,
                         `TB_SHELL.tx_tick_confirmed, `TB_SHELL.substitute_flag,
                         `TB_SHELL.ref_select};

  // domain resets and the PLL UL input select, read by the board tests
  export "DPI-C" function tb_domain_resets;
  export "DPI-C" function tb_reference_select;
  export "DPI-C" function tb_set_pll_unlock;

  function int tb_domain_resets();
    return {22'd0, `TB_RESETS.board_reset, `TB_RESETS.host_reset, `TB_RESETS.eth_rx_reset,
            `TB_RESETS.tx_reset, `TB_RESETS.core_reset, `TB_RESETS.sram_reset, `TB_RESETS.rx_reset};
  endfunction

  function int tb_reference_select();
    return {28'd0, `TB_CLOCKS.substitute_link, `TB_CLOCKS.ref_select};
  endfunction

  // good broadcast words recognized by the decoder
  export "DPI-C" function tb_good_words;
  int good_words = 0;

  always @(posedge `TB_SHELL.tx_clock) if (`TB_SHELL.tx_word_good) good_words <= good_words + 1;

  function int tb_good_words();
    return good_words;
  endfunction

  // decode errors and confirmation losses of the decoder
  export "DPI-C" function tb_decoder_events;
  int   decode_errors = 0, confirmation_losses = 0;
  logic decode_error_q = 1'b0, confirmed_q = 1'b0;

  always @(posedge `TB_SHELL.tx_clock) begin
    decode_error_q <= `TB_SHELL.tx_decode_error;
    confirmed_q    <= `TB_SHELL.tx_tick_confirmed;
    if (`TB_SHELL.tx_decode_error && !decode_error_q) decode_errors <= decode_errors + 1;
    if (!`TB_SHELL.tx_tick_confirmed && confirmed_q) confirmation_losses <= confirmation_losses + 1;
  end

  function int tb_decoder_events(input int losses);
    return losses != 0 ? confirmation_losses : decode_errors;
  endfunction

  // Times of the last tx clock edges, which are the reference sample instants
  export "DPI-C" function tb_tx_edge;
  longint tx_rise_time = 0, tx_fall_time = 0;

  always @(posedge `TB_SHELL.tx_clock) tx_rise_time = $time;
  always @(negedge `TB_SHELL.tx_clock) tx_fall_time = $time;

  function longint tb_tx_edge(input int falling);
    return falling != 0 ? tx_fall_time : tx_rise_time;
  endfunction

  // PLL UL lock held low, as during a relock with a frequency excursion
  logic pll_unlock = 1'b0;

  function void tb_set_pll_unlock(input int on);
    pll_unlock = on != 0;
  endfunction

  // A released variable keeps the forced value until its next assignment,
  // and the model sets its lock only once per lock-in, so the release puts
  // back the lock that the model holds by its own count.
  always @(pll_unlock)
    if (pll_unlock) begin
      force `TB_MAIN_PLL.LOCK = 1'b0;
    end else begin
      release `TB_MAIN_PLL.LOCK;
      `TB_MAIN_PLL.LOCK = `TB_MAIN_PLL.stable_count >= `TB_MAIN_PLL.LOCK_CYCLES;
    end

  // ---------------------------------------------------------------------------
  // Crossing windows
  // ---------------------------------------------------------------------------
  // Held crossing data may change only while the far side cannot be sampling
  // it (Clocks and Resets, Sections 2.2 and 2.3). The core results are
  // sampled on the tx edge that ends phase 12, at least 7 tx cycles after
  // they change and at least 10 before they change again. The tick record is
  // sampled on the core edge that starts a core tick, which must lie at least
  // 4 tx cycles from any change of the record. A side in reset samples
  // nothing. The source registers drive the watched nets directly.
  localparam realtime TX_CYCLE_PS = 1.0e6 / 120.0;
  localparam realtime SLACK_PS    = 10.0;

  // kinds: 0 result change after a capture, 1 capture after a result change,
  // 2 record change after a core sample, 3 core sample after a record change;
  // cause 0 is a change on an edge of the source domain in reset, 1 any other
  bit      crossing_watch = 1'b0;
  int      crossing_count [4][2];
  int      crossing_first [4][2][4];
  realtime result_changed = -1.0e12, result_sampled = -1.0e12;
  realtime record_changed = -1.0e12, record_sampled = -1.0e12;
  int      result_cause = 1, record_cause = 1;
  int      core_reset_cycles = 0, tx_reset_phases = 0;
  bit      core_reset_last = 1'b0, tx_reset_last = 1'b0;

  function void crossing_violation(input int kind, input int cause, input realtime distance);
    if (!crossing_watch) return;
    if (crossing_count[kind][cause] == 0) begin
      crossing_first[kind][cause][0] = int'(distance);
      crossing_first[kind][cause][1] = int'(`TB_SHELL.tx_tick_phase);
      crossing_first[kind][cause][2] = int'(`TB_SHELL.tick_cycle);
      crossing_first[kind][cause][3] = int'(`TB_SHELL.tx_tick_number);
    end
    crossing_count[kind][cause]++;
  endfunction

  always @(`TB_CORE.linker_occupancy or `TB_CORE.linker_flag or `TB_CORE.momentum_word or `TB_CORE.momentum_flag) begin
    result_changed = $realtime;
    result_cause   = `TB_SHELL.core_reset ? 0 : 1;
    if (result_changed - result_sampled < 10 * TX_CYCLE_PS - SLACK_PS)
      crossing_violation(0, result_cause, result_changed - result_sampled);
  end

  always @(posedge `TB_SHELL.tx_clock)
    if (`TB_SHELL.output_links.capture && !`TB_SHELL.tx_reset) begin
      result_sampled = $realtime;
      if (result_sampled - result_changed < 7 * TX_CYCLE_PS - SLACK_PS)
        crossing_violation(1, result_cause, result_sampled - result_changed);
    end

  always @(`TB_SHELL.tick_crossing.record_q) begin
    record_changed = $realtime;
    record_cause   = `TB_SHELL.tx_reset ? 0 : 1;
    if (record_changed - record_sampled < 4 * TX_CYCLE_PS - SLACK_PS)
      crossing_violation(2, record_cause, record_changed - record_sampled);
  end

  always @(posedge core_clock)
    if (`TB_SHELL.tick_crossing.start_d && !`TB_SHELL.core_reset) begin
      record_sampled = $realtime;
      if (record_sampled - record_changed < 4 * TX_CYCLE_PS - SLACK_PS)
        crossing_violation(3, record_cause, record_sampled - record_changed);
    end

  // cycle of the tick that ends on the first edge of each reset
  always @(posedge core_clock) begin
    if (`TB_SHELL.core_reset && !core_reset_last) core_reset_cycles |= 1 << `TB_SHELL.tick_cycle;
    core_reset_last = `TB_SHELL.core_reset;
  end

  always @(posedge `TB_SHELL.tx_clock) begin
    if (`TB_SHELL.tx_reset && !tx_reset_last) tx_reset_phases |= 1 << `TB_SHELL.tx_tick_phase;
    tx_reset_last = `TB_SHELL.tx_reset;
  end

  export "DPI-C" function tb_crossing_watch;
  export "DPI-C" function tb_crossing_count;
  export "DPI-C" function tb_crossing_first;
  export "DPI-C" function tb_reset_cycles;

  function void tb_crossing_watch(input int on);
    crossing_watch = on != 0;
  endfunction

  function int tb_crossing_count(input int kind, input int cause);
    return crossing_count[kind][cause];
  endfunction

  // distance in ps, tx phase, core cycle and tx tick number of the first violation
  function int tb_crossing_first(input int kind, input int cause, input int field);
    return crossing_first[kind][cause][field];
  endfunction

  // mask of the core cycles (domain 0) or tx phases (domain 1) hit by a reset
  function int tb_reset_cycles(input int domain);
    return domain != 0 ? tx_reset_phases : core_reset_cycles;
  endfunction

  always_ff @(posedge core_clock) begin
    if (`TB_SHELL.tick_start) begin
      probe_tick_count   <= probe_tick_count + 32'd1;
      probe_tick_number  <= `TB_SHELL.local_tick;
      probe_tick_flag    <= `TB_SHELL.tick_flag;
      probe_table_access <= `TB_SHELL.table_access;
    end
    if (`TB_HIT_PATH.update_copies[0]) begin
      probe_update_count <= probe_update_count + 32'd1;
      probe_lane_ok      <= `TB_HIT_PATH.lane_ok;
      probe_link_lost    <= `TB_HIT_PATH.lost;
    end
  end

`else
  // The netlist has no hierarchy to probe, so the bench steps the model from
  // the reference and the hook stays unconnected.
  assign probe_core_clock   = 1'b0;
  assign probe_core_reset   = 1'b0;
  assign probe_config_write = 1'b0;
  assign probe_tick_count   = '0;
  assign probe_tick_number  = '0;
  assign probe_tick_flag    = 1'b0;
  assign probe_table_access = 1'b0;
  assign probe_update_count = '0;
  assign probe_lane_ok      = '0;
  assign probe_link_lost    = '0;
  assign probe_status       = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic hook_unused;
  assign hook_unused = ^{hook_config_write, hook_config_address, hook_config_data,
                         hook_table_access, hook_core_reset, hook_settings_write,
                         hook_settings_data, hook_pll_shift, hook_tx_reset};
  /* verilator lint_on UNUSEDSIGNAL */
`endif

endmodule
