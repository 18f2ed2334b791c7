// =============================================================================
// tsf_shell.sv : shell common to both images
// =============================================================================

// Kept as its own module so that no constant of either image, image_axial in
// particular, is propagated into the shell netlist.
(* keep_hierarchy *)
module tsf_shell
  import tsf_pkg::*;
#(
  parameter logic [31:0] QUIET_CYCLES = 32'd134_217_728
) (
  // clocks and PLLs
  input  logic                             board_reset_n,
  input  logic                             host_clock,
  input  logic                             eth_rx_clock,
  input  logic                             tx_clock,
  input  logic                             core_clock,
  input  logic                             sram_clock,
  input  logic [LINKS-1:0]                 rx_clock,
  input  logic                             pll_ul_lock,
  input  logic                             pll_ll_lock,
  input  logic                             pll_ur_lock,
  output logic                             pll_reset,
  output logic [1:0]                       ref_select,
  output logic [1:0]                       substitute_link,

  // domain resets
  output logic                             host_reset,
  output logic                             host_board_reset,
  output logic                             core_reset,
  output logic                             core_board_reset,
  output logic [LINKS-1:0]                 rx_reset,
  output logic                             sram_reset,

  // I/O ring, host and eth_rx domains
  input  logic [7:0]                       rgmii_rx_data,
  input  logic [1:0]                       rgmii_rx_control,
  output logic [7:0]                       rgmii_tx_data,
  output logic [1:0]                       rgmii_tx_control,
  output logic                             mdc_out,
  output logic                             mdio_out,
  output logic                             mdio_oe,
  input  logic                             mdio_in,
  output logic                             phy_reset_n_out,
  output logic                             qspi_sck_out,
  output logic                             qspi_cs_n_out,
  output logic [3:0]                       qspi_dq_out,
  output logic [3:0]                       qspi_dq_oe,
  input  logic [3:0]                       qspi_dq_in,

  // host domain: DAQ event words
  input  logic [35:0]                      daq_word,
  input  logic                             daq_valid,
  output logic                             daq_ready,

  // I/O ring, tx domain
  input  logic [1:0]                       ref_samples,
  output logic [3:0]                       linker_nibble,
  output logic [3:0][3:0]                  momentum_nibble,

  // core domain: tick
  output logic                             tick_start,
  output logic [3:0]                       tick_cycle,
  output logic [15:0]                      local_tick,
  output logic                             tick_flag,

  // core domain: accept stream
  output logic                             accept,
  output logic [15:0]                      accept_tick,
  output logic [23:0]                      accept_event,
  output logic                             command_valid,
  output logic [7:0]                       command,
  output logic [7:0]                       argument,

  // core domain: configuration
  output logic                             config_write,
  output logic                             config_read,
  output logic [CONFIG_ADDRESS_BITS-1:0]   config_address,
  output logic [31:0]                      config_data,
  input  logic                             config_done,
  input  logic [1:0]                       config_status,
  input  logic [31:0]                      config_read_data,
  output logic                             table_access,

  // core domain: results
  input  logic [1:0][SUPERCELLS-1:0]       linker_occupancy,
  input  logic                             linker_flag,
  input  logic [SUPERCELLS-1:0][7:0]       momentum_word,
  input  logic                             momentum_flag,
  input  logic                             image_axial,

  // core domain: link status of the sampled tick
  input  logic [LINKS-1:0]                 link_lost,
  input  logic [LINKS*LANES_PER_LINK-1:0]  lane_valid,

  // receive domains: newest completed write tick, Gray code
  input  logic [LINKS-1:0][7:0]            link_count_gray
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic       board_reset;
  logic       eth_rx_reset;
  logic       tx_reset;
  logic [8:0] reset_request;
  logic [LINKS-1:0] link_live;

  tsf_reset_control resets (
    .board_reset_n (board_reset_n),
    .host_clock    (host_clock),
    .eth_rx_clock  (eth_rx_clock),
    .tx_clock      (tx_clock),
    .core_clock    (core_clock),
    .rx_clock      (rx_clock),
    .sram_clock    (sram_clock),
    .pll_ul_lock   (pll_ul_lock),
    .pll_ll_lock   (pll_ll_lock),
    .link_stable   (link_live),
    .reset_request (reset_request),
    .board_reset   (board_reset),
    .host_reset    (host_reset),
    .eth_rx_reset  (eth_rx_reset),
    .tx_reset      (tx_reset),
    .core_reset    (core_reset),
    .rx_reset      (rx_reset),
    .sram_reset    (sram_reset)
  );

  // PLL resets and the core copy of board reset are asynchronous, so they
  // take their own flop, never the synchronous board_reset net.
  logic board_hold_q;

  always_ff @(posedge host_clock) board_hold_q <= board_reset;

  assign pll_reset        = board_hold_q;
  assign host_board_reset = board_reset;

  // Core configuration is cleared by board reset only. The core clock stops
  // while PLL UL is held, so the reset asserts at once and releases on the
  // core clock after it returns.
  // CDC: board reset, host to core, asynchronous assert, four flops to release
  tsf_reset_sync core_board_sync (
    .clock (core_clock),
    .hold  (board_hold_q),
    .reset (core_board_reset)
  );

  // ===========================================================================
  // Reference monitor
  // ===========================================================================
  logic [7:0]              reference_gray;
  logic [LINKS-1:0][9:0]   link_gray;
  logic                    settings_write;
  logic [15:0]             settings_data;
  logic [15:0]             return_delay;
  logic                    reference_live;
  logic                    substitute_flag;
  logic                    link_settled;
  logic [1:0]              reference_mode;
  logic [LINKS-1:0]        link_preference;

  tsf_reference_edges #(.BITS(8)) reference_edges (
    .clock       (tx_clock),
    .ref_samples (ref_samples),
    .gray        (reference_gray)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_link_edges
    tsf_edge_count #(.BITS(10)) link_edges (
      .clock (rx_clock[l]),
      .count (1'b1),
      .gray  (link_gray[l])
    );
  end

  tsf_reference_monitor monitor (
    .clock           (host_clock),
    .board_reset     (board_reset),
    .reference_gray  (reference_gray),
    .link_gray       (link_gray),
    .pll_ul_lock     (pll_ul_lock),
    .settings_write  (settings_write),
    .settings_data   (settings_data),
    .return_delay    (return_delay),
    .mode            (reference_mode),
    .link_preference (link_preference),
    .ref_select      (ref_select),
    .substitute_link (substitute_link),
    .reference_live  (reference_live),
    .link_live       (link_live),
    .substitute_flag (substitute_flag),
    .link_settled    (link_settled)
  );

  // ===========================================================================
  // Accept stream and local tick, tx domain
  // ===========================================================================
  logic [4:0]  tx_tick_phase;
  logic        tx_tick_jump;
  logic [4:0]  tx_tick_jump_phase;
  logic [15:0] tx_tick_number;
  logic [15:0] tx_next_tick_number;
  logic        tx_tick_confirmed;
  logic        tx_phase_locked;
  logic        tx_accept;
  logic [15:0] tx_accept_tick;
  logic [23:0] tx_accept_event;
  logic        tx_command_valid;
  logic [7:0]  tx_command;
  logic [7:0]  tx_argument;
  logic        tx_decode_error;
  logic        tx_word_good;
  logic        tx_word_error;
  logic        tx_link_reload;
  logic [4:0]  tx_link_reload_phase;
  logic [15:0] tx_link_reload_number;

  tsf_accept_decoder decoder (
    .clock              (tx_clock),
    .reset              (tx_reset),
    .ref_samples        (ref_samples),
    .link_reload        (tx_link_reload),
    .link_reload_phase  (tx_link_reload_phase),
    .link_reload_number (tx_link_reload_number),
    .tick_phase         (tx_tick_phase),
    .tick_jump          (tx_tick_jump),
    .tick_jump_phase    (tx_tick_jump_phase),
    .tick_number        (tx_tick_number),
    .next_tick_number   (tx_next_tick_number),
    .tick_confirmed     (tx_tick_confirmed),
    .phase_locked       (tx_phase_locked),
    .accept             (tx_accept),
    .accept_tick        (tx_accept_tick),
    .accept_event       (tx_accept_event),
    .command_valid      (tx_command_valid),
    .command            (tx_command),
    .argument           (tx_argument),
    .decode_error       (tx_decode_error),
    .word_good          (tx_word_good),
    .word_error         (tx_word_error)
  );

  // ===========================================================================
  // Tick flag and reload from link arrivals, tx domain
  // ===========================================================================
  // On the reference a tick is good once its number is confirmed, and after
  // a substitute only from the next good broadcast word, because the relock
  // may have slipped the tick. On a settled link substitute it is good once
  // the link arrivals show the local tick on the offsets measured before.
  logic substitute_tx;
  logic settled_tx;
  logic substitute_seen_q;
  logic reference_good;
  logic reload_done;
  logic tx_next_flag;

  // CDC: substitute flag, host to tx, two flops, level
  tsf_bit_sync #(.STAGES(2), .INIT(1'b1)) substitute_sync (
    .clock (tx_clock),
    .in    (substitute_flag),
    .out   (substitute_tx)
  );

  // CDC: link substitute settled, host to tx, two flops, level
  tsf_bit_sync #(.STAGES(2)) settled_sync (
    .clock (tx_clock),
    .in    (link_settled),
    .out   (settled_tx)
  );

  always_ff @(posedge tx_clock) begin
    if (tx_reset)          substitute_seen_q <= 1'b0;
    else if (substitute_tx) substitute_seen_q <= 1'b1;
    else if (tx_word_good)  substitute_seen_q <= 1'b0;
  end

  assign reference_good = tx_tick_confirmed && tx_phase_locked && !substitute_tx && !substitute_seen_q;

  tsf_tick_reload arrivals (
    .clock         (tx_clock),
    .reset         (tx_reset),
    .count_gray    (link_count_gray),
    .measure       (reference_good),
    .armed         (settled_tx),
    .tick_phase    (tx_tick_phase),
    .tick_number   (tx_tick_number),
    .reload        (tx_link_reload),
    .reload_phase  (tx_link_reload_phase),
    .reload_number (tx_link_reload_number),
    .done          (reload_done)
  );

  // A jump of the local phase cuts the tick it falls in, and the core only
  // realigns at the next marker, so the records of the two ticks after a jump
  // are flagged as well.
  localparam int JUMP_HOLD = 2 * LINK_CYCLES_PER_TICK;

  logic [$clog2(JUMP_HOLD+1)-1:0] jump_hold_q;

  always_ff @(posedge tx_clock) begin
    if (tx_reset)              jump_hold_q <= '0;
    else if (tx_tick_jump)     jump_hold_q <= ($bits(jump_hold_q))'(JUMP_HOLD);
    else if (jump_hold_q != '0) jump_hold_q <= jump_hold_q - 1'b1;
  end

  assign tx_next_flag = !(reference_good || (reload_done && tx_phase_locked)) || jump_hold_q != '0;

  // ===========================================================================
  // Tick crossing into the core
  // ===========================================================================
  tsf_tick_crossing tick_crossing (
    .tx_clock            (tx_clock),
    .tx_reset            (tx_reset),
    .tx_tick_phase       (tx_tick_phase),
    .tx_next_tick_number (tx_next_tick_number),
    .tx_next_flag        (tx_next_flag),
    .tx_accept           (tx_accept),
    .tx_accept_tick      (tx_accept_tick),
    .tx_accept_event     (tx_accept_event),
    .tx_command_valid    (tx_command_valid),
    .tx_command          (tx_command),
    .tx_argument         (tx_argument),
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .tick_start          (tick_start),
    .tick_cycle          (tick_cycle),
    .local_tick          (local_tick),
    .tick_flag           (tick_flag),
    .accept              (accept),
    .accept_tick         (accept_tick),
    .accept_event        (accept_event),
    .command_valid       (command_valid),
    .command             (command),
    .argument            (argument)
  );

  // ===========================================================================
  // Output links, tx domain
  // ===========================================================================
  logic core_held_tx;
  logic image_axial_tx;

  // CDC: core reset, core to tx, two flops, level
  tsf_bit_sync #(.STAGES(2), .INIT(1'b1)) core_held_sync (
    .clock (tx_clock),
    .in    (core_reset),
    .out   (core_held_tx)
  );

  // CDC: image type, core to tx, two flops, static per image
  tsf_bit_sync #(.STAGES(2)) image_sync (
    .clock (tx_clock),
    .in    (image_axial),
    .out   (image_axial_tx)
  );

  // Frames read after a tx reset still carry samples taken before it, whose
  // flags do not show the restart, so every frame is flagged until the tick
  // number is confirmed again.
  logic restart_flag_q;

  always_ff @(posedge tx_clock) begin
    if (tx_reset)               restart_flag_q <= 1'b1;
    else if (tx_tick_confirmed) restart_flag_q <= 1'b0;
  end

  tsf_output_links output_links (
    .clock            (tx_clock),
    .reset            (tx_reset),
    .tick_jump        (tx_tick_jump),
    .tick_jump_phase  (tx_tick_jump_phase),
    .tick_number      (tx_tick_number[7:0]),
    .next_tick_number (tx_next_tick_number[7:0]),
    .core_held        (core_held_tx),
    .restart_flag     (restart_flag_q),
    .image_axial      (image_axial_tx),
    .linker_occupancy (linker_occupancy),
    .linker_flag      (linker_flag),
    .momentum_word    (momentum_word),
    .momentum_flag    (momentum_flag),
    .linker_data      (linker_nibble),
    .momentum_data    (momentum_nibble)
  );

  // ===========================================================================
  // Reference monitor registers, host domain
  // ===========================================================================
  logic        reference_write;
  logic [1:0]  reference_word;
  logic [31:0] reference_write_data;
  logic [31:0] reference_control;
  logic [31:0] reference_status;
  logic [31:0] reference_events;
  logic        host_settings_write;
  logic [15:0] host_settings_data;
  logic        hook_control_write;
  logic [15:0] hook_control_data;

  tsf_register_reference reference_registers (
    .clock           (host_clock),
    .board_reset     (board_reset),
    .write           (reference_write),
    .word            (reference_word),
    .write_data      (reference_write_data),
    .hook_write      (hook_control_write),
    .hook_data       (hook_control_data),
    .control         (reference_control),
    .status          (reference_status),
    .events          (reference_events),
    .settings_write  (host_settings_write),
    .settings_data   (host_settings_data),
    .return_delay    (return_delay),
    .mode            (reference_mode),
    .link_preference (link_preference),
    .ref_select      (ref_select),
    .substitute_link (substitute_link),
    .reference_live  (reference_live),
    .link_live       (link_live)
  );

  // ===========================================================================
  // Host port
  // ===========================================================================
  logic [8:0]                     host_reset_request;
  logic                           host_config_write;
  logic                           host_config_read;
  logic [CONFIG_ADDRESS_BITS-1:0] host_config_address;
  logic [31:0]                    host_config_data;

  // image_type passes two flops inside tsf_host before any logic
  tsf_host #(
    .QUIET_CYCLES (QUIET_CYCLES),
    .LINK_FLAGS   (1'b1)
  ) host (
    .host_clock           (host_clock),
    .host_reset           (host_reset),
    .eth_rx_clock         (eth_rx_clock),
    .eth_rx_reset         (eth_rx_reset),
    .core_clock           (core_clock),
    .core_reset           (core_reset),
    .rgmii_rx_data        (rgmii_rx_data),
    .rgmii_rx_control     (rgmii_rx_control),
    .rgmii_tx_data        (rgmii_tx_data),
    .rgmii_tx_control     (rgmii_tx_control),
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
    .image_type           ({1'b0, image_axial}),
    .pll_ul_lock          (pll_ul_lock),
    .pll_ll_lock          (pll_ll_lock),
    .pll_ur_lock          (pll_ur_lock),
    .reset_request        (host_reset_request),
    .reference_write      (reference_write),
    .reference_word       (reference_word),
    .reference_write_data (reference_write_data),
    .reference_control    (reference_control),
    .reference_status     (reference_status),
    .reference_events     (reference_events),
    .daq_word             (daq_word),
    .daq_valid            (daq_valid),
    .daq_ready            (daq_ready),
    .config_write         (host_config_write),
    .config_read          (host_config_read),
    .config_address       (host_config_address),
    .config_data          (host_config_data),
    .config_done          (config_done),
    .config_status        (config_status),
    .config_read_data     (config_read_data),
    .link_lost            (link_lost),
    .lane_valid           (lane_valid)
  );

  // ===========================================================================
  // Simulation hook
  // ===========================================================================
  // Under SIMULATION a testbench also reaches the configuration bus, the
  // domain resets and the monitor settings through tsf_shell_sim_port. Its
  // writes take the bus in their cycle and get no answer, so a testbench
  // must not use it while the host port is busy. Synthesis ties it off.
  logic                           hook_config_write;
  logic [CONFIG_ADDRESS_BITS-1:0] hook_config_address;
  logic [31:0]                    hook_config_data;
  logic                           hook_table_access;
  logic [8:0]                     hook_reset_request;
  logic                           hook_settings_write;
  logic [15:0]                    hook_settings_data;

`ifdef SIMULATION
  logic        image_axial_host;
  logic [31:0] identity_q;

  // CDC: image type, core to host, two flops, static per image
  tsf_bit_sync #(.STAGES(2)) image_host_sync (
    .clock (host_clock),
    .in    (image_axial),
    .out   (image_axial_host)
  );

  always_ff @(posedge host_clock) begin
    if (host_reset) identity_q <= '0;
    else            identity_q <= {16'h5453, 8'd1, 7'd0, image_axial_host};
  end

  tsf_shell_sim_port sim_port (
    .host_clock     (host_clock),
    .host_reset     (host_reset),
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .identity       (identity_q),
    .config_write   (hook_config_write),
    .config_address (hook_config_address),
    .config_data    (hook_config_data),
    .table_access   (hook_table_access),
    .reset_request  (hook_reset_request),
    .settings_write (hook_settings_write),
    .settings_data  (hook_settings_data),
    .control_write  (hook_control_write),
    .control_data   (hook_control_data)
  );
`else
  assign hook_config_write   = 1'b0;
  assign hook_config_address = '0;
  assign hook_config_data    = '0;
  assign hook_table_access   = 1'b0;
  assign hook_reset_request  = '0;
  assign hook_settings_write = 1'b0;
  assign hook_settings_data  = '0;
  assign hook_control_write  = 1'b0;
  assign hook_control_data   = '0;
`endif

  assign config_write   = host_config_write || hook_config_write;
  assign config_read    = host_config_read;
  assign config_address = hook_config_write ? hook_config_address : host_config_address;
  assign config_data    = hook_config_write ? hook_config_data : host_config_data;
  assign table_access   = hook_table_access;
  assign reset_request  = host_reset_request | hook_reset_request;
  assign settings_write = host_settings_write || hook_settings_write;
  assign settings_data  = hook_settings_write ? hook_settings_data : host_settings_data;

  // decoder status not mapped to a register yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic status_unused;
  assign status_unused = ^{tx_decode_error, tx_word_error, tx_tick_number[15:8]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
