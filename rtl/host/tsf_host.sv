// =============================================================================
// tsf_host.sv : Ethernet host port of the shell
// =============================================================================

module tsf_host
  import tsf_host_pkg::*;
#(
  parameter logic [31:0] QUIET_CYCLES = 32'd134_217_728,
  parameter logic [31:0] LEASE_CYCLES = 32'd1_250_000_000,
  parameter bit          LINK_FLAGS   = 1'b0
) (
  // clocks and resets
  input  logic         host_clock,
  input  logic         host_reset,
  input  logic         eth_rx_clock,
  input  logic         eth_rx_reset,
  input  logic         core_clock,
  input  logic         core_reset,

  // RGMII, from and to the DDR cells
  input  logic [7:0]   rgmii_rx_data,
  input  logic [1:0]   rgmii_rx_control,
  output logic [7:0]   rgmii_tx_data,
  output logic [1:0]   rgmii_tx_control,

  // PHY management
  output logic         mdc_out,
  output logic         mdio_out,
  output logic         mdio_oe,
  input  logic         mdio_in,
  output logic         phy_reset_n_out,

  // QSPI flash
  output logic         qspi_sck_out,
  output logic         qspi_cs_n_out,
  output logic [3:0]   qspi_dq_out,
  output logic [3:0]   qspi_dq_oe,
  input  logic [3:0]   qspi_dq_in,

  // status inputs, any domain
  input  logic [1:0]   image_type,
  input  logic         pll_ul_lock,
  input  logic         pll_ll_lock,
  input  logic         pll_ur_lock,

  // host domain: domain resets and reference monitor registers
  output logic [8:0]   reset_request,
  output logic         reference_write,
  output logic [1:0]   reference_word,
  output logic [31:0]  reference_write_data,
  input  logic [31:0]  reference_control,
  input  logic [31:0]  reference_status,
  input  logic [31:0]  reference_events,

  // host domain: DAQ event words
  input  logic [35:0]  daq_word,
  input  logic         daq_valid,
  output logic         daq_ready,

  // core domain: configuration bus
  output logic         config_write,
  output logic         config_read,
  output logic [19:0]  config_address,
  output logic [31:0]  config_data,
  input  logic         config_done,
  input  logic [1:0]   config_status,
  input  logic [31:0]  config_read_data,

  // core domain: link status of the sampled tick, read with LINK_FLAGS set
  input  logic [3:0]   link_lost  = 4'h0,
  input  logic [11:0]  lane_valid = 12'hFFF
);

  localparam int POINTER_BITS = 12;

  // ===========================================================================
  // Status inputs
  // ===========================================================================
  // CDC: image type, core to host, two flops, static per image. It enters
  // through flops so that no image constant reaches a LUT of the shell.
  logic [1:0] image_type_host;
  logic [2:0] pll_lock_host;

  tsf_bit_sync #(.WIDTH(2)) image_sync (
    .clock (host_clock),
    .in    (image_type),
    .out   (image_type_host)
  );

  // CDC: PLL lock, PLLs to host, two flops, level
  tsf_bit_sync #(.WIDTH(3)) lock_sync (
    .clock (host_clock),
    .in    ({pll_ur_lock, pll_ll_lock, pll_ul_lock}),
    .out   (pll_lock_host)
  );

  // CDC: link status and core reset, core to host, two flops, levels that
  // each hold for a tick or more and are kept only as sticky flags
  logic [15:0] link_status_host;
  logic        core_held;

  tsf_bit_sync #(.WIDTH(16)) link_sync (
    .clock (host_clock),
    .in    ({~lane_valid, link_lost}),
    .out   (link_status_host)
  );

  tsf_bit_sync #(.INIT(1'b1)) core_reset_sync (
    .clock (host_clock),
    .in    (core_reset),
    .out   (core_held)
  );

  // ===========================================================================
  // Receive MAC and frame ring
  // ===========================================================================
  logic [POINTER_BITS-1:0] ring_address;
  logic [7:0]              ring_data;
  logic [POINTER_BITS:0]   commit_pointer;
  logic [POINTER_BITS:0]   free_pointer;
  logic                    frame_dropped;

  tsf_host_rx #(.POINTER_BITS(POINTER_BITS)) receive (
    .eth_rx_clock     (eth_rx_clock),
    .eth_rx_reset     (eth_rx_reset),
    .rgmii_rx_data    (rgmii_rx_data),
    .rgmii_rx_control (rgmii_rx_control),
    .host_clock       (host_clock),
    .ring_address     (ring_address),
    .ring_data        (ring_data),
    .commit_pointer   (commit_pointer),
    .free_pointer     (free_pointer),
    .frame_dropped    (frame_dropped)
  );

  // ===========================================================================
  // Addresses from flash
  // ===========================================================================
  logic        flash_done;
  logic        flash_ok;
  logic [47:0] board_mac;
  logic [31:0] board_ip;

  tsf_host_flash flash (
    .clock       (host_clock),
    .reset       (host_reset),
    .qspi_sck    (qspi_sck_out),
    .qspi_cs_n   (qspi_cs_n_out),
    .qspi_dq_out (qspi_dq_out),
    .qspi_dq_oe  (qspi_dq_oe),
    .qspi_dq_in  (qspi_dq_in),
    .done        (flash_done),
    .flash_ok    (flash_ok),
    .mac_address (board_mac),
    .ip_address  (board_ip)
  );

  // ===========================================================================
  // Control engine and registers
  // ===========================================================================
  logic         arp_valid, arp_sent;
  logic [47:0]  arp_mac;
  logic [31:0]  arp_ip;
  logic         reply_valid, reply_sent, reply_from_payload;
  logic [47:0]  reply_mac;
  logic [31:0]  reply_ip;
  logic [15:0]  reply_port;
  logic [143:0] reply_header;
  logic [7:0]   reply_status, reply_state;
  logic [8:0]   reply_words;
  logic [63:0]  reply_query;
  logic [7:0]   payload_address;
  logic [31:0]  payload_data;
  logic         readout_enable, datagram_sent;
  logic [47:0]  readout_mac;
  logic [31:0]  readout_ip;
  logic [15:0]  readout_port;
  logic         bridge_start, bridge_write, bridge_done;
  logic [19:0]  bridge_address;
  logic [31:0]  bridge_data, bridge_read_data;
  logic [1:0]   bridge_status;
  logic         mdio_start, mdio_busy;
  logic [31:0]  mdio_command;
  logic [15:0]  mdio_read_data;

  tsf_host_control #(
    .POINTER_BITS (POINTER_BITS),
    .QUIET_CYCLES (QUIET_CYCLES),
    .LEASE_CYCLES (LEASE_CYCLES),
    .LINK_FLAGS   (LINK_FLAGS)
  ) control (
    .clock                (host_clock),
    .reset                (host_reset),
    .ring_address         (ring_address),
    .ring_data            (ring_data),
    .commit_pointer       (commit_pointer),
    .free_pointer         (free_pointer),
    .frame_dropped        (frame_dropped),
    .flash_done           (flash_done),
    .flash_ok             (flash_ok),
    .board_mac            (board_mac),
    .board_ip             (board_ip),
    .image_type           (image_type_host),
    .pll_lock             (pll_lock_host),
    .link_status          (link_status_host),
    .core_held            (core_held),
    .arp_valid            (arp_valid),
    .arp_mac              (arp_mac),
    .arp_ip               (arp_ip),
    .arp_sent             (arp_sent),
    .reply_valid          (reply_valid),
    .reply_mac            (reply_mac),
    .reply_ip             (reply_ip),
    .reply_port           (reply_port),
    .reply_header         (reply_header),
    .reply_status         (reply_status),
    .reply_state          (reply_state),
    .reply_words          (reply_words),
    .reply_from_payload   (reply_from_payload),
    .reply_query          (reply_query),
    .reply_sent           (reply_sent),
    .payload_address      (payload_address),
    .payload_data         (payload_data),
    .readout_enable       (readout_enable),
    .readout_mac          (readout_mac),
    .readout_ip           (readout_ip),
    .readout_port         (readout_port),
    .datagram_sent        (datagram_sent),
    .bridge_start         (bridge_start),
    .bridge_write         (bridge_write),
    .bridge_address       (bridge_address),
    .bridge_data          (bridge_data),
    .bridge_done          (bridge_done),
    .bridge_status        (bridge_status),
    .bridge_read_data     (bridge_read_data),
    .mdio_start           (mdio_start),
    .mdio_command         (mdio_command),
    .mdio_busy            (mdio_busy),
    .mdio_read_data       (mdio_read_data),
    .reference_write      (reference_write),
    .reference_word       (reference_word),
    .reference_write_data (reference_write_data),
    .reference_control    (reference_control),
    .reference_status     (reference_status),
    .reference_events     (reference_events),
    .reset_request        (reset_request)
  );

  // ===========================================================================
  // Core configuration bus
  // ===========================================================================
  tsf_host_bridge bridge (
    .host_clock       (host_clock),
    .host_reset       (host_reset),
    .start            (bridge_start),
    .write            (bridge_write),
    .address          (bridge_address),
    .data             (bridge_data),
    .done             (bridge_done),
    .status           (bridge_status),
    .read_data        (bridge_read_data),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_done      (config_done),
    .config_status    (config_status),
    .config_read_data (config_read_data)
  );

  // ===========================================================================
  // Transmit MAC and readout
  // ===========================================================================
  tsf_host_tx transmit (
    .clock              (host_clock),
    .reset              (host_reset),
    .board_mac          (board_mac),
    .board_ip           (board_ip),
    .arp_valid          (arp_valid),
    .arp_mac            (arp_mac),
    .arp_ip             (arp_ip),
    .arp_sent           (arp_sent),
    .reply_valid        (reply_valid),
    .reply_mac          (reply_mac),
    .reply_ip           (reply_ip),
    .reply_port         (reply_port),
    .reply_header       (reply_header),
    .reply_status       (reply_status),
    .reply_state        (reply_state),
    .reply_words        (reply_words),
    .reply_from_payload (reply_from_payload),
    .reply_query        (reply_query),
    .reply_sent         (reply_sent),
    .payload_address    (payload_address),
    .payload_data       (payload_data),
    .readout_enable     (readout_enable),
    .readout_mac        (readout_mac),
    .readout_ip         (readout_ip),
    .readout_port       (readout_port),
    .daq_word           (daq_word),
    .daq_valid          (daq_valid),
    .daq_ready          (daq_ready),
    .datagram_sent      (datagram_sent),
    .rgmii_tx_data      (rgmii_tx_data),
    .rgmii_tx_control   (rgmii_tx_control)
  );

  // ===========================================================================
  // PHY management
  // ===========================================================================
  tsf_host_mdio mdio (
    .clock     (host_clock),
    .reset     (host_reset),
    .start     (mdio_start),
    .command   (mdio_command),
    .busy      (mdio_busy),
    .read_data (mdio_read_data),
    .mdc       (mdc_out),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in)
  );

  always_ff @(posedge host_clock) phy_reset_n_out <= !host_reset;

endmodule
