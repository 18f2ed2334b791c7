// =============================================================================
// tb_sram.sv : record and playback testbench for tsf_sram
// =============================================================================

`timescale 1ps / 1ps

module tb_sram
  import tsf_pkg::*;
#(
  parameter bit AXIAL        = 1'b0,
  parameter int EXTRA_GROUPS = 0
);

  localparam int WIRES        = SUPERLAYERS * LAYERS * wires_per_layer(AXIAL, EXTRA_GROUPS);
  localparam bit PACKED       = WIRES > 576;
  localparam int INPUT_FIELD  = PACKED ? WIRES : 576;
  localparam int OUTPUT_FIELD = PACKED ? 320 : 360;
  localparam int IO_BITS      = INPUT_FIELD + OUTPUT_FIELD;
  localparam int MEMORY_WORDS = 1 << 19;

  // ===========================================================================
  // Clocks and tick
  // ===========================================================================
  logic clk = 0, sram_clock = 0;

  initial forever #5556 clk = ~clk;
  initial forever #3906 sram_clock = ~sram_clock;

  logic        reset = 1, sram_reset = 1, board_reset = 1;
  logic [3:0]  tick_cycle = 0;
  logic [15:0] local_tick = 0;
  int          tick_number = 0;
  logic        tick_start;

  always @(posedge clk) begin
    if (tick_cycle == 4'd14) begin
      tick_cycle <= 0;
      local_tick <= local_tick + 16'd1;
      tick_number <= tick_number + 1;
    end else begin
      tick_cycle <= tick_cycle + 4'd1;
    end
  end

  assign tick_start = tick_cycle == 0;

  // ===========================================================================
  // Stimulus, a function of the local tick
  // ===========================================================================
  function automatic logic [31:0] hash(input logic [31:0] value);
    logic [31:0] h;
    h = value * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    return h ^ (h >> 13);
  endfunction

  // The stimulus follows a 32-bit tick count, because a full memory holds
  // more ticks than the 16-bit local tick counts.
  // Every fifth tick is all ones and the next all zeros, so every wire and
  // frame bit toggles; the others alternate or are random.
  function automatic logic [IO_BITS-1:0] record_of(input int tick);
    logic [1023:0] raw;
    logic [IO_BITS-1:0] record;
    for (int k = 0; k < 32; k++) begin
      case (tick % 5)
        0: raw[32 * k +: 32] = '1;
        1: raw[32 * k +: 32] = '0;
        2: raw[32 * k +: 32] = (tick % 2) ? 32'h5555_5555 : 32'hAAAA_AAAA;
        default: raw[32 * k +: 32] = hash(32'(tick) * 64 + 32'(k));
      endcase
    end
    record = '0;
    record[WIRES-1:0] = raw[WIRES-1:0];
    record[INPUT_FIELD +: 320] = raw[1023 -: 320];
    return record;
  endfunction

  logic [WIRES-1:0]           record_hits;
  logic [1:0][SUPERCELLS-1:0] record_linker;
  logic [SUPERCELLS-1:0][7:0] record_momentum;
  logic [IO_BITS-1:0]         next_record;

  always @(posedge clk) begin
    if (tick_cycle == 4'd14) begin
      next_record = record_of(tick_number + 1);
      record_hits     <= next_record[WIRES-1:0];
      record_linker   <= next_record[INPUT_FIELD +: 64];
      record_momentum <= next_record[INPUT_FIELD + 64 +: 256];
    end
  end

  // ===========================================================================
  // Unit, I/O ring and SRAM parts
  // ===========================================================================
  logic                          config_write = 0, config_read = 0;
  logic [CONFIG_ADDRESS_BITS-1:0] config_address = 0;
  logic [31:0]                   config_data = 0;
  logic                          port_done, port_refused;
  logic [31:0]                   port_read_data;
  logic                          playback_on, playback_valid;
  logic [WIRES-1:0]              playback_hits;
  logic [1:0]                    status_mode;
  logic                          status_full, status_aborted;
  logic [19:0]                   status_words, status_ticks;
  logic [15:0]                   status_overflows, status_underflows;

  logic [18:0] sram_address;
  logic        sram_write_n, sram_advance_n, sram_enable_n, sram_output_enable_n;
  logic        sram_clock_enable_n;
  logic [7:0]  sram_float;
  logic [7:0]  sram_byte_write_n;
  logic [71:0] sram_write_data, sram_read_data;

  tsf_sram #(.AXIAL(AXIAL), .EXTRA_GROUPS(EXTRA_GROUPS)) dut (.*);

  // The responder gives the answer the host bridge sees.
  logic        config_done;
  logic [1:0]  config_status;
  logic [31:0] config_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  tsf_config #(.AXIAL(AXIAL), .EXTRA_GROUPS(EXTRA_GROUPS)) responder (
    .clk                (clk),
    .reset              (reset),
    .board_reset        (board_reset),
    .tick_start         (tick_start),
    .tick_flag          (1'b0),
    .config_write       (config_write),
    .config_read        (config_read),
    .config_address     (config_address),
    .config_data        (config_data),
    .config_done        (config_done),
    .config_status      (config_status),
    .config_read_data   (config_read_data),
    .table_access_force (1'b0),
    .table_access       (),
    .wire_mask          ('0),
    .lane_valid         ('0),
    .link_lost          ('0),
    .crc_error_count    ('0),
    .lock_loss_count    ('0),
    .link_loss_count    ('0),
    .daq_mode           ('0),
    .daq_latency        ('0),
    .daq_counters       ('0),
    .sram_mode          (status_mode),
    .sram_full          (status_full),
    .sram_aborted       (status_aborted),
    .sram_words         (status_words),
    .sram_ticks         (status_ticks),
    .sram_overflows     (status_overflows),
    .sram_underflows    (status_underflows),
    .sram_port_done     (port_done),
    .sram_port_refused  (port_refused),
    .sram_port_data     (port_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [1:0]  pin_clk;
  logic [18:0] pin_addr;
  wire  [71:0] pin_dq;
  logic        pin_we_n, pin_adv_ld_n, pin_ce_n, pin_oe_n, pin_cke_n;
  logic [7:0]  pin_bw_n;

  tsf_io io (
    .link_clk ('0), .link_lane ('0),
    .linker_clk (), .linker_lane (), .momentum_clk (), .momentum_lane (),
    .ref_in (1'b0), .osc_125 (1'b0),
    .rgmii_txc (), .rgmii_tx_ctl (), .rgmii_txd (), .rgmii_rxc (1'b0), .rgmii_rx_ctl (1'b0),
    .rgmii_rxd ('0), .mdc (), .mdio (), .phy_reset_n (),
    .qspi_sck (), .qspi_cs_n (), .qspi_dq (), .board_reset_n (1'b1),
    .sram_clk (pin_clk), .sram_addr (pin_addr), .sram_dq (pin_dq), .sram_we_n (pin_we_n),
    .sram_adv_ld_n (pin_adv_ld_n), .sram_ce_n (pin_ce_n), .sram_oe_n (pin_oe_n),
    .sram_cke_n (pin_cke_n), .sram_bw_n (pin_bw_n),
    .rx_clk (), .rx_nibble (), .rx_delay_loadn ('0), .rx_delay_move ('0),
    .rx_delay_direction ('0), .rx_delay_limit (),
    .tx_clk (1'b0), .tx_edge_clk (1'b0), .linker_nibble ('0), .momentum_nibble ('0),
    .ref_samples (), .ref_clock (),
    .host_clk (), .eth_rx_clk (), .rgmii_tx_data ('0), .rgmii_tx_control ('0),
    .rgmii_rx_data (), .rgmii_rx_control (),
    .mdc_out (1'b0), .mdio_out (1'b0), .mdio_oe (1'b0), .mdio_in (), .phy_reset_n_out (1'b1),
    .qspi_sck_out (1'b0), .qspi_cs_n_out (1'b1), .qspi_dq_out ('0), .qspi_dq_oe ('0),
    .qspi_dq_in (), .board_reset_n_in (),
    .sram_clock (sram_clock),
    .sram_address (sram_address), .sram_write_n (sram_write_n), .sram_advance_n (sram_advance_n),
    .sram_enable_n (sram_enable_n), .sram_output_enable_n (sram_output_enable_n),
    .sram_clock_enable_n (sram_clock_enable_n), .sram_byte_write_n (sram_byte_write_n),
    .sram_write_data (sram_write_data), .sram_float (sram_float), .sram_read_data (sram_read_data)
  );

  // SRAM parts with the board delays of the read and write budgets
  for (genvar p = 0; p < 2; p++) begin : g_part
    zbt_sram #(
      .TRACE           (500),
      .CLOCK_TO_OUTPUT (3200),
      .OUTPUT_HOLD     (1000),
      .TURN_ON         (1000),
      .TURN_OFF        (3200)
    ) part (
      .clk        (pin_clk[p]),
      .cke_n      (pin_cke_n),
      .ce_n       (pin_ce_n),
      .adv_ld_n   (pin_adv_ld_n),
      .we_n       (pin_we_n),
      .bw_n       (pin_bw_n[4 * p +: 4]),
      .oe_n       (pin_oe_n),
      .address    (pin_addr),
      .dq         (pin_dq[36 * p +: 36]),
      .fpga_drive (~io.float_pin[36 * p +: 36])
    );
  end

  int errors = 0;

  // ===========================================================================
  // Controller alone at the pins
  // ===========================================================================

  // A second controller, I/O ring and pair of parts takes a random command
  // stream, so that reads and writes follow each other in every order.
  logic        bus_valid = 0, bus_write = 0, bus_cancel = 0;
  logic [18:0] bus_address = 0;
  logic [71:0] bus_write_data, bus_read_data;
  logic        bus_read_ready, bus_write_ready, bus_read_valid;

  logic [18:0] bus_sram_address;
  logic        bus_sram_write_n, bus_sram_advance_n, bus_sram_enable_n, bus_sram_output_enable_n;
  logic        bus_sram_clock_enable_n;
  logic [7:0]  bus_sram_byte_write_n, bus_sram_float;
  logic [71:0] bus_sram_write_data, bus_sram_read_data;

  tsf_sram_zbt bus_controller (
    .clock                (sram_clock),
    .reset                (sram_reset),
    .cancel               (bus_cancel),
    .command_valid        (bus_valid),
    .command_write        (bus_write),
    .command_address      (bus_address),
    .read_ready           (bus_read_ready),
    .write_ready          (bus_write_ready),
    .write_data           (bus_write_data),
    .read_valid           (bus_read_valid),
    .read_data            (bus_read_data),
    .sram_address         (bus_sram_address),
    .sram_write_n         (bus_sram_write_n),
    .sram_advance_n       (bus_sram_advance_n),
    .sram_enable_n        (bus_sram_enable_n),
    .sram_output_enable_n (bus_sram_output_enable_n),
    .sram_clock_enable_n  (bus_sram_clock_enable_n),
    .sram_byte_write_n    (bus_sram_byte_write_n),
    .sram_write_data      (bus_sram_write_data),
    .sram_float           (bus_sram_float),
    .sram_read_data       (bus_sram_read_data)
  );

  logic [1:0]  bus_pin_clk;
  logic [18:0] bus_pin_addr;
  wire  [71:0] bus_pin_dq;
  logic        bus_pin_we_n, bus_pin_adv_ld_n, bus_pin_ce_n, bus_pin_oe_n, bus_pin_cke_n;
  logic [7:0]  bus_pin_bw_n;

  tsf_io bus_io (
    .link_clk ('0), .link_lane ('0),
    .linker_clk (), .linker_lane (), .momentum_clk (), .momentum_lane (),
    .ref_in (1'b0), .osc_125 (1'b0),
    .rgmii_txc (), .rgmii_tx_ctl (), .rgmii_txd (), .rgmii_rxc (1'b0), .rgmii_rx_ctl (1'b0),
    .rgmii_rxd ('0), .mdc (), .mdio (), .phy_reset_n (),
    .qspi_sck (), .qspi_cs_n (), .qspi_dq (), .board_reset_n (1'b1),
    .sram_clk (bus_pin_clk), .sram_addr (bus_pin_addr), .sram_dq (bus_pin_dq), .sram_we_n (bus_pin_we_n),
    .sram_adv_ld_n (bus_pin_adv_ld_n), .sram_ce_n (bus_pin_ce_n), .sram_oe_n (bus_pin_oe_n),
    .sram_cke_n (bus_pin_cke_n), .sram_bw_n (bus_pin_bw_n),
    .rx_clk (), .rx_nibble (), .rx_delay_loadn ('0), .rx_delay_move ('0),
    .rx_delay_direction ('0), .rx_delay_limit (),
    .tx_clk (1'b0), .tx_edge_clk (1'b0), .linker_nibble ('0), .momentum_nibble ('0),
    .ref_samples (), .ref_clock (),
    .host_clk (), .eth_rx_clk (), .rgmii_tx_data ('0), .rgmii_tx_control ('0),
    .rgmii_rx_data (), .rgmii_rx_control (),
    .mdc_out (1'b0), .mdio_out (1'b0), .mdio_oe (1'b0), .mdio_in (), .phy_reset_n_out (1'b1),
    .qspi_sck_out (1'b0), .qspi_cs_n_out (1'b1), .qspi_dq_out ('0), .qspi_dq_oe ('0),
    .qspi_dq_in (), .board_reset_n_in (),
    .sram_clock (sram_clock),
    .sram_address (bus_sram_address), .sram_write_n (bus_sram_write_n),
    .sram_advance_n (bus_sram_advance_n), .sram_enable_n (bus_sram_enable_n),
    .sram_output_enable_n (bus_sram_output_enable_n), .sram_clock_enable_n (bus_sram_clock_enable_n),
    .sram_byte_write_n (bus_sram_byte_write_n), .sram_write_data (bus_sram_write_data),
    .sram_float (bus_sram_float), .sram_read_data (bus_sram_read_data)
  );

  for (genvar p = 0; p < 2; p++) begin : g_bus_part
    zbt_sram #(
      .TRACE           (500),
      .CLOCK_TO_OUTPUT (3200),
      .OUTPUT_HOLD     (1000),
      .TURN_ON         (1000),
      .TURN_OFF        (3200)
    ) part (
      .clk        (bus_pin_clk[p]),
      .cke_n      (bus_pin_cke_n),
      .ce_n       (bus_pin_ce_n),
      .adv_ld_n   (bus_pin_adv_ld_n),
      .we_n       (bus_pin_we_n),
      .bw_n       (bus_pin_bw_n[4 * p +: 4]),
      .oe_n       (bus_pin_oe_n),
      .address    (bus_pin_addr),
      .dq         (bus_pin_dq[36 * p +: 36]),
      .fpga_drive (~bus_io.float_pin[36 * p +: 36])
    );
  end

  // write data two cycles behind the command, expected words in issue order
  logic [71:0] bus_memory [64];
  logic [71:0] bus_data_stage [2];
  logic [71:0] bus_expected [$];
  int          bus_reads = 0, bus_writes = 0, bus_checked = 0, bus_mismatches = 0;
  int          bus_read_after_write = 0, bus_write_after_read = 0, bus_waits = 0;
  bit          bus_last_read = 0, bus_last_write = 0, bus_taken = 0;

  assign bus_write_data = bus_data_stage[1];

  always @(posedge sram_clock) begin
    logic [71:0] word;
    logic        read_issued, write_issued;
    read_issued  = !sram_reset && bus_valid && !bus_write && bus_read_ready;
    write_issued = !sram_reset && bus_valid && bus_write && bus_write_ready;
    word = {$urandom, $urandom, $urandom};
    if (write_issued) bus_memory[bus_address[5:0]] = word;
    if (read_issued) bus_expected.push_back(bus_memory[bus_address[5:0]]);
    if (bus_valid && !sram_reset && !read_issued && !write_issued) bus_waits++;
    if (write_issued && bus_last_read) bus_write_after_read++;
    if (read_issued && bus_last_write) bus_read_after_write++;
    bus_taken = read_issued || write_issued;
    bus_reads  += int'(read_issued);
    bus_writes += int'(write_issued);
    bus_data_stage[0] <= write_issued ? word : 72'(~word);
    bus_data_stage[1] <= bus_data_stage[0];
    if (read_issued || write_issued) begin
      bus_last_read  = read_issued;
      bus_last_write = write_issued;
    end

    if (bus_read_valid) begin
      if (bus_expected.size() == 0 || bus_read_data !== bus_expected[0]) begin
        if (bus_mismatches < 5)
          $display("ERROR %0t: bus read %h, expected %h", $time, bus_read_data,
                   bus_expected.size() ? bus_expected[0] : 72'bx);
        bus_mismatches++;
      end
      if (bus_expected.size() != 0) void'(bus_expected.pop_front());
      bus_checked++;
    end
  end

  // The command is held until taken, and the next one is drawn at random,
  // every fourth one idle, on 64 words.
  task automatic bus_test();
    logic [71:0] word;
    foreach (bus_memory[a]) begin
      word = {$urandom, $urandom, $urandom};
      bus_memory[a] = word;
      {g_bus_part[1].part.memory[a], g_bus_part[0].part.memory[a]} = word;
    end
    repeat (20000) begin
      @(negedge sram_clock);
      if (!bus_valid || bus_taken) begin
        bus_valid   <= $urandom_range(0, 3) != 0;
        bus_write   <= $urandom_range(0, 1);
        bus_address <= 19'($urandom_range(0, 63));
      end
    end
    @(negedge sram_clock);
    bus_valid <= 0;
    repeat (20) @(posedge sram_clock);
    if (bus_expected.size() != 0 || bus_checked != bus_reads) begin
      $display("ERROR: %0d reads issued, %0d returned", bus_reads, bus_checked);
      errors++;
    end
    if (bus_read_after_write == 0 || bus_write_after_read == 0) begin
      $display("ERROR: no turnaround exercised");
      errors++;
    end
    errors += bus_mismatches;
    $display("bus: %0d reads, %0d writes, %0d reads after a write, %0d writes after a read, %0d waits, %0d mismatches",
             bus_reads, bus_writes, bus_read_after_write, bus_write_after_read, bus_waits, bus_mismatches);
  endtask

  // ===========================================================================
  // Reference stream
  // ===========================================================================
  logic [71:0] expected [$];
  logic [71:0] partial;
  int          partial_bits;

  function automatic void stream_clear();
    expected.delete();
    partial = '0;
    partial_bits = 0;
  endfunction

  function automatic void stream_append(input logic [IO_BITS-1:0] record, input int bits);
    int padded;
    padded = PACKED ? bits : ((bits + 71) / 72) * 72;
    for (int i = 0; i < padded; i++) begin
      partial[partial_bits] = i < bits ? record[i] : 1'b0;
      partial_bits++;
      if (partial_bits == 72) begin
        expected.push_back(partial);
        partial = '0;
        partial_bits = 0;
      end
    end
  endfunction

  function automatic void stream_finish();
    if (partial_bits != 0) expected.push_back(partial);
    partial = '0;
    partial_bits = 0;
  endfunction

  function automatic logic [71:0] memory_word(input int address);
    return {g_part[1].part.memory[address], g_part[0].part.memory[address]};
  endfunction

  function automatic void memory_load(input int start);
    foreach (expected[w])
      {g_part[1].part.memory[start + w], g_part[0].part.memory[start + w]} = expected[w];
  endfunction

  function automatic int memory_compare(input int start);
    int mismatches = 0;
    foreach (expected[w])
      if (memory_word(start + w) !== expected[w]) begin
        if (mismatches < 5)
          $display("ERROR: word %0d reads %h, expected %h", w, memory_word(start + w), expected[w]);
        mismatches++;
      end
    return mismatches;
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================
  int          recorded_ticks [$];
  logic [WIRES-1:0] played [$];
  bit          valid_log [$];
  int          watch_counters = 1;

  always @(posedge clk) begin
    if (tick_cycle == 4'd1 && dut.tick_active && dut.run_record)
      recorded_ticks.push_back(tick_number);
    if (tick_cycle == 4'd1 && playback_valid)
      played.push_back(playback_hits);
    if (tick_cycle == 4'd1 && (playback_on || playback_valid))
      valid_log.push_back(playback_valid);
    if (watch_counters != 0 && (status_overflows != 0 || status_underflows != 0)) begin
      $display("ERROR %0t: overflow %0d, underflow %0d", $time, status_overflows, status_underflows);
      errors++;
      watch_counters = 0;
    end
  end

  // core-side ports, one line per cycle, for comparing two versions of the unit
  int trace_file = 0;

  initial begin
    string trace_name;
    if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");
  end

  always @(posedge clk)
    if (trace_file != 0)
      $fdisplay(trace_file, "%0d %0d %b %b %h %h %b %b %h %h %h %h %b %b %h", tick_number, tick_cycle, playback_on,
                playback_valid, playback_hits, status_mode, status_full, status_aborted, status_words, status_ticks,
                status_overflows, status_underflows, port_done, port_refused, port_read_data);

  // ===========================================================================
  // Tasks
  // ===========================================================================
  task automatic write_register(input logic [15:0] offset, input logic [31:0] data);
    config_write   <= 1'b1;
    config_address <= {CONFIG_SPACE_SRAM, offset};
    config_data    <= data;
    @(posedge clk);
    config_write   <= 1'b0;
  endtask

  task automatic start(input int mode, input int layout_io, input int address, input int length);
    @(posedge clk);
    write_register(16'h0001, 32'(address));
    write_register(16'h0002, 32'(length));
    write_register(16'h0000, 32'(mode | (layout_io << 2)));
  endtask

  task automatic wait_idle(input int limit_ticks);
    int cycles = 0;
    repeat (40) @(posedge clk);
    while (!(dut.state == 0 && !dut.control_pending && !dut.bridge_core)) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_ticks * 15) begin
        $display("ERROR: unit still busy after %0d ticks", limit_ticks);
        errors++;
        return;
      end
    end
  endtask

  // data port words and answers
  localparam logic [15:0] SRAM_ADDRESS  = 16'h0010;
  localparam logic [15:0] SRAM_DATA     = 16'h0011;
  localparam logic [15:0] SRAM_PLAY_END = 16'h0012;
  localparam logic [1:0]  ANSWER_OK     = 2'd0;
  localparam logic [1:0]  ANSWER_BUSY   = 2'd3;

  int longest_answer = 0;

  // one access as the host bridge makes it: strobe, then hold until done
  task automatic access(input bit write, input logic [15:0] offset, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int cycles = 0;
    @(negedge clk);
    config_write   <= write;
    config_read    <= !write;
    config_address <= {CONFIG_SPACE_SRAM, offset};
    config_data    <= data;
    @(negedge clk);
    config_write <= 1'b0;
    config_read  <= 1'b0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!config_done && cycles < 500);
    if (!config_done) begin
      $display("ERROR %0t: no answer to %s of word %h", $time, write ? "write" : "read", offset);
      errors++;
    end
    status = config_status;
    value  = config_read_data;
    if (cycles > longest_answer) longest_answer = cycles;
  endtask

  // an access that must be answered OK
  task automatic access_ok(input bit write, input logic [15:0] offset, input logic [31:0] data,
                           output logic [31:0] value);
    logic [1:0] status;
    access(write, offset, data, status, value);
    if (status != ANSWER_OK) begin
      $display("ERROR %0t: %s of word %h answered %0d", $time, write ? "write" : "read", offset, status);
      errors++;
    end
  endtask

  task automatic port_write(input logic [71:0] word);
    logic [31:0] value;
    access_ok(1, SRAM_DATA, word[31:0], value);
    access_ok(1, SRAM_DATA, word[63:32], value);
    access_ok(1, SRAM_DATA, {24'd0, word[71:64]}, value);
  endtask

  task automatic port_read(output logic [71:0] word);
    logic [31:0] value;
    access_ok(0, SRAM_DATA, 0, value);
    word[31:0] = value;
    access_ok(0, SRAM_DATA, 0, value);
    word[63:32] = value;
    access_ok(0, SRAM_DATA, 0, value);
    if (value[31:8] != '0) begin
      $display("ERROR: part 2 reads %h, bits 31:8 must be zero", value);
      errors++;
    end
    word[71:64] = value[7:0];
  endtask

  // the expected stream written through the data port
  task automatic port_load(input int start);
    logic [31:0] value;
    access_ok(1, SRAM_ADDRESS, 32'(start), value);
    foreach (expected[w]) port_write(expected[w]);
  endtask

  task automatic reset_all();
    reset = 1;
    sram_reset = 1;
    board_reset = 1;
    repeat (20) @(posedge clk);
    reset <= 0;
    board_reset <= 0;
    @(posedge sram_clock);
    sram_reset <= 0;
    repeat (20) @(posedge clk);
  endtask

  // expected records of the given local ticks, in recording order
  task automatic expect_records(input int ticks [$], input int io);
    stream_clear();
    foreach (ticks[i]) stream_append(record_of(ticks[i]), io ? IO_BITS : INPUT_FIELD);
    stream_finish();
  endtask

  // the first count played ticks against the records of the given ticks
  function automatic int compare_played(input int ticks [$], input int count, input bit exact);
    int mismatches = 0;
    if (exact ? played.size() != count : played.size() < count) begin
      $display("ERROR: %0d ticks played, expected %0d", played.size(), count);
      mismatches++;
    end
    for (int i = 0; i < played.size() && i < count; i++) begin
      logic [IO_BITS-1:0] record;
      record = record_of(ticks[i]);
      if (played[i] !== record[WIRES-1:0]) begin
        if (mismatches < 5) $display("ERROR: played tick %0d differs", i);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // record a run, compare the memory, play it back and compare tick by tick
  task automatic record_and_play(input int io, input int address, input int length);
    int ticks [$];
    recorded_ticks.delete();
    start(io ? 2 : 1, 0, address, length);
    wait_idle(length + 20);
    ticks = recorded_ticks;
    if (ticks.size() != length || status_ticks != 20'(length)) begin
      $display("ERROR: %0d ticks recorded (status %0d), expected %0d", ticks.size(), status_ticks, length);
      errors++;
    end
    expect_records(ticks, io);
    errors += memory_compare(address);
    if (status_words != 20'(expected.size())) begin
      $display("ERROR: status shows %0d words, expected %0d", status_words, expected.size());
      errors++;
    end
    $display("recorded %0d ticks in %0d words, %0d SRAM writes", ticks.size(), expected.size(),
             g_part[0].part.writes);

    played.delete();
    start(3, io, address, length);
    wait_idle(length + 20);
    errors += compare_played(ticks, length, 1);
    $display("played %0d ticks", played.size());
  endtask

  // play a file written straight into the memory
  task automatic play_file(input int io, input int address, input int length);
    int ticks [$];
    for (int t = 0; t < length; t++) ticks.push_back(t % 5 == 4 ? 0 : 5 * t);
    expect_records(ticks, io);
    memory_load(address);
    played.delete();
    start(3, io, address, length);
    wait_idle(length + 20);
    errors += compare_played(ticks, length, 1);
    $display("played %0d ticks of a %0d-word file", played.size(), expected.size());
  endtask

  // record until the memory is full and count the ticks
  task automatic fill(input int io, input int expected_ticks);
    int ticks [$];
    recorded_ticks.delete();
    start(io ? 2 : 1, 0, 0, 0);
    wait_idle(70000);
    ticks = recorded_ticks;
    $display("memory full after %0d ticks, full flag %0d", ticks.size(), status_full);
    if (ticks.size() != expected_ticks || !status_full || status_ticks != 20'(expected_ticks)) begin
      $display("ERROR: expected %0d ticks and the full flag", expected_ticks);
      errors++;
    end
    expect_records(ticks, io);
    $display("words %0d, SRAM writes %0d", status_words, g_part[0].part.writes);
    errors += memory_compare(0);
  endtask

  // reset one domain while a record runs, then access in the first cycle after
  task automatic reset_in_traffic(input int core_side);
    int ticks [$];
    recorded_ticks.delete();
    start(2, 0, 100, 0);
    repeat (40 * 15 + 7) @(posedge clk);
    if (core_side != 0) begin
      reset <= 1;
      repeat (5) @(posedge clk);
      reset <= 0;
      @(posedge clk);
    end else begin
      @(posedge sram_clock);
      sram_reset <= 1;
      repeat (7) @(posedge sram_clock);
      sram_reset <= 0;
      @(posedge clk);
    end

    // first cycle after the reset: new start address and mode
    write_register(16'h0001, 32'd5000);
    write_register(16'h0002, 32'd300);
    write_register(16'h0000, 32'd2);
    recorded_ticks.delete();
    wait_idle(400);
    ticks = recorded_ticks;
    if (ticks.size() != 300) begin
      $display("ERROR: %0d ticks recorded after the reset, expected 300", ticks.size());
      errors++;
    end
    expect_records(ticks, 1);
    errors += memory_compare(5000);

    played.delete();
    start(3, 1, 5000, 300);
    wait_idle(320);
    errors += compare_played(ticks, 300, 1);
    $display("%s reset: recorded and played %0d ticks after it", core_side ? "core" : "sram", played.size());
  endtask

  // a reset of one domain while playback runs
  task automatic reset_in_playback(input int core_side);
    int ticks [$];
    for (int t = 0; t < 400; t++) ticks.push_back(3 * t + 1);
    expect_records(ticks, 0);
    memory_load(7000);
    played.delete();
    start(3, 0, 7000, 400);
    repeat (100 * 15) @(posedge clk);
    if (core_side != 0) begin
      reset <= 1;
      repeat (3) @(posedge clk);
      reset <= 0;
    end else begin
      @(posedge sram_clock);
      sram_reset <= 1;
      @(posedge sram_clock);
      sram_reset <= 0;
    end
    @(posedge clk);
    if (core_side == 0) begin
      repeat (2) @(posedge clk);
      if (!status_aborted || playback_on) begin
        $display("ERROR: playback not ended by the SRAM reset");
        errors++;
      end
    end
    errors += compare_played(ticks, played.size(), 1);
    $display("%s reset in playback after %0d ticks", core_side ? "core" : "sram", played.size());

    // first cycle after the reset
    played.delete();
    write_register(16'h0001, 32'd7000);
    write_register(16'h0002, 32'd400);
    write_register(16'h0000, 32'd3);
    wait_idle(420);
    errors += compare_played(ticks, 400, 1);
  endtask

  // a new mode written in the middle of a record
  task automatic mode_change();
    int ticks [$];
    int stop_tick, cycles;
    recorded_ticks.delete();
    played.delete();
    start(2, 0, 0, 0);
    repeat (50 * 15 + 3) @(posedge clk);
    write_register(16'h0000, 32'd3 | 32'd4);
    stop_tick = tick_number;
    cycles = 0;
    while (!playback_valid && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    $display("first played tick %0d ticks after the write", (cycles + 14) / 15);
    ticks = recorded_ticks;
    if (ticks[ticks.size() - 1] != stop_tick) begin
      $display("ERROR: record ended in tick %0d, write in tick %0d", ticks[ticks.size() - 1], stop_tick);
      errors++;
    end
    expect_records(ticks, 1);
    errors += memory_compare(0);

    // playback of length 0 runs on to the end of the memory
    repeat ((ticks.size() + 4) * 15) @(posedge clk);
    write_register(16'h0000, 32'd0);
    wait_idle(10);
    errors += compare_played(ticks, ticks.size(), 0);
    $display("mode change: %0d ticks recorded, %0d played", ticks.size(), played.size());
  endtask


  // random words written through the data port across the top of the
  // memory, compared in the memory and read back through the port
  task automatic port_test();
    localparam int COUNT = 300;
    logic [71:0] words [COUNT];
    logic [71:0] word;
    logic [31:0] value;
    int          start, mismatches;
    start = MEMORY_WORDS - 100;
    foreach (words[i]) words[i] = {$urandom, $urandom, $urandom};

    access_ok(1, SRAM_ADDRESS, 32'(start), value);
    foreach (words[i]) begin
      port_write(words[i]);
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    access_ok(0, SRAM_ADDRESS, 0, value);
    if (value != 32'((start + COUNT) % MEMORY_WORDS)) begin
      $display("ERROR: SRAM_ADDRESS reads %h after the writes, expected %h", value, (start + COUNT) % MEMORY_WORDS);
      errors++;
    end

    mismatches = 0;
    foreach (words[i])
      if (memory_word((start + i) % MEMORY_WORDS) !== words[i]) begin
        if (mismatches < 5) $display("ERROR: memory word %h reads %h, written %h", (start + i) % MEMORY_WORDS,
                                     memory_word((start + i) % MEMORY_WORDS), words[i]);
        mismatches++;
      end

    access_ok(1, SRAM_ADDRESS, 32'(start), value);
    foreach (words[i]) begin
      port_read(word);
      if (word !== words[i]) begin
        if (mismatches < 5) $display("ERROR: port word %0d reads %h, written %h", i, word, words[i]);
        mismatches++;
      end
    end
    errors += mismatches;

    // an address write restarts the part counter
    access_ok(1, SRAM_ADDRESS, 32'd1000, value);
    access_ok(1, SRAM_DATA, 32'h1111_1111, value);
    access_ok(1, SRAM_ADDRESS, 32'd1000, value);
    port_write(72'hA5_2222_2222_3333_3333);
    access_ok(0, SRAM_ADDRESS, 0, value);
    if (memory_word(1000) !== 72'hA5_2222_2222_3333_3333 || value != 32'd1001) begin
      $display("ERROR: word 1000 reads %h and the address %0d after an address write", memory_word(1000), value);
      errors++;
    end
    $display("port: %0d words written and read back, %0d mismatches, longest answer %0d cycles",
             COUNT, mismatches, longest_answer);
  endtask

  // every kind of port access during a record and a playback
  task automatic refuse_all(input string phase);
    logic [1:0]  status;
    logic [31:0] value;
    for (int kind = 0; kind < 4; kind++) begin
      access(kind[0], kind[1] ? SRAM_DATA : SRAM_ADDRESS, 32'h0BAD_0BAD, status, value);
      if (status != ANSWER_BUSY) begin
        $display("ERROR: %s, %s of word %0h answered %0d, expected RESOURCE_BUSY", phase,
                 kind[0] ? "write" : "read", kind[1] ? SRAM_DATA : SRAM_ADDRESS, status);
        errors++;
      end
    end
  endtask

  task automatic busy_test();
    logic [1:0]  status;
    logic [31:0] value;
    logic [71:0] word;
    int          ticks [$];

    // a known address and a half-written word before the run
    access_ok(1, SRAM_ADDRESS, 32'd20000, value);
    access_ok(1, SRAM_DATA, 32'hCAFE_0001, value);

    recorded_ticks.delete();
    start(2, 0, 100, 200);
    refuse_all("record pending");
    repeat (20 * 15) @(posedge clk);
    refuse_all("record running");
    wait_idle(220);
    ticks = recorded_ticks;
    expect_records(ticks, 1);
    errors += memory_compare(100);

    played.delete();
    start(3, 1, 100, 200);
    repeat (30 * 15) @(posedge clk);
    refuse_all("playback running");
    wait_idle(220);
    errors += compare_played(ticks, 200, 1);

    // the refused accesses left address and part counter alone
    access_ok(0, SRAM_ADDRESS, 0, value);
    if (value != 32'd20000) begin
      $display("ERROR: SRAM_ADDRESS reads %0d after refused accesses", value);
      errors++;
    end
    access_ok(1, SRAM_DATA, 32'hCAFE_0002, value);
    access_ok(1, SRAM_DATA, 32'h0000_00AB, value);
    if (memory_word(20000) !== 72'hAB_CAFE_0002_CAFE_0001) begin
      $display("ERROR: word 20000 reads %h", memory_word(20000));
      errors++;
    end

    // a SRAM reset in the middle of a fetch
    access_ok(1, SRAM_ADDRESS, 32'd20000, value);
    fork
      access(0, SRAM_DATA, 0, status, value);
      begin
        repeat (3) @(posedge clk);
        @(posedge sram_clock);
        sram_reset <= 1;
        repeat (4) @(posedge sram_clock);
        sram_reset <= 0;
      end
    join
    if (status != ANSWER_BUSY) begin
      $display("ERROR: fetch cut by a SRAM reset answered %0d", status);
      errors++;
    end
    repeat (20) @(posedge clk);
    port_read(word);
    if (word !== 72'hAB_CAFE_0002_CAFE_0001) begin
      $display("ERROR: port reads %h after the SRAM reset", word);
      errors++;
    end
    $display("busy: %0d ticks recorded and played with refused accesses", played.size());
  endtask

  // a short file loaded through the port and played in a loop for several
  // passes; spare words behind the file must never play
  task automatic loop_case(input int io, input int address, input int file_ticks, input int spare,
                           input int length, input int play_end, input int passes);
    int          ticks [$];
    int          cycles, first, last, gaps;
    logic [31:0] value;
    for (int t = 0; t < file_ticks; t++) ticks.push_back(7 * t + 11);
    expect_records(ticks, io);
    repeat (spare) expected.push_back({$urandom, $urandom, $urandom});
    port_load(address);
    access_ok(1, SRAM_PLAY_END, 32'(play_end), value);

    played.delete();
    valid_log.delete();
    start(3 | 8, io, address, length);
    cycles = 0;
    while (played.size() < passes * file_ticks + 2 && cycles < (passes * file_ticks + 30) * 15) begin
      @(posedge clk);
      cycles++;
    end
    write_register(16'h0000, 32'd0);
    wait_idle(10);

    for (int i = 0; i < file_ticks; i++) ticks.push_back(ticks[i]);
    while (ticks.size() < played.size()) ticks.push_back(ticks[ticks.size() - file_ticks]);
    errors += compare_played(ticks, passes * file_ticks + 2, 0);

    first = -1;
    last  = -1;
    gaps  = 0;
    foreach (valid_log[i])
      if (valid_log[i]) begin
        if (first < 0) first = i;
        last = i;
      end
    for (int i = first; i <= last && first >= 0; i++)
      if (!valid_log[i]) gaps++;
    if (first < 0 || gaps != 0 || last - first + 1 != played.size()) begin
      $display("ERROR: %0d ticks without a recorded tick inside the loop, %0d valid ticks from %0d to %0d, %0d played",
               gaps, last - first + 1 - gaps, first, last, played.size());
      errors++;
    end
    $display("loop: %0d-tick file at %0d (%0d words), length %0d, play end %0d: %0d ticks played, %0d passes",
             file_ticks, address, expected.size(), length, play_end, played.size(), played.size() / file_ticks);
  endtask

  // SRAM_LENGTH written during a playback in the last two cycles of a tick
  // and in the boundary cycle: the run ends at the first boundary that sees
  // the written count
  logic [3:0] length_write_cycle;

  always @(posedge clk)
    if (config_write && config_address == {CONFIG_SPACE_SRAM, 16'h0002}) length_write_cycle = tick_cycle;

  task automatic length_test();
    int          ticks [$];
    int          write_cycles [3] = '{13, 14, 0};
    int          target;
    for (int t = 0; t < 200; t++) ticks.push_back(3 * t + 2);
    expect_records(ticks, 1);
    memory_load(4000);
    foreach (write_cycles[k]) begin
      played.delete();
      start(3, 1, 4000, 0);
      repeat ((40 + 7 * k) * 15) @(posedge clk);
      do @(negedge clk); while (tick_cycle != 4'(write_cycles[k]));
      target = int'(status_ticks) + int'(write_cycles[k] == 0);
      config_write   <= 1'b1;
      config_address <= {CONFIG_SPACE_SRAM, 16'h0002};
      config_data    <= 32'(target);
      @(negedge clk);
      config_write   <= 1'b0;
      wait_idle(200);
      if (length_write_cycle != 4'(write_cycles[k]) || status_ticks != 20'(target)) begin
        $display("ERROR: length %0d written in tick cycle %0d, %0d ticks played", target, length_write_cycle,
                 status_ticks);
        errors++;
      end
      errors += compare_played(ticks, target, 1);
      $display("length: %0d written in tick cycle %0d, %0d ticks played", target, length_write_cycle,
               played.size());
    end
  endtask

  task automatic loop_test();
    int bits_io, bits_in, words_io, words_in;
    bits_io  = PACKED ? IO_BITS : 936;
    bits_in  = PACKED ? INPUT_FIELD : 576;
    words_io = (5 * bits_io + 71) / 72;
    words_in = (5 * bits_in + 71) / 72;
    loop_case(1, 3000, 7, 4, 7, 3, 4);
    loop_case(0, 5000, 5, 4, 0, 5, 4);
    loop_case(1, 9000, 1, 2, 1, 0, 6);
    // no length: the loop ends at the last record that fits, 5 here
    loop_case(1, MEMORY_WORDS - words_io - 3, 5, 3, 0, 0, 4);
    loop_case(0, MEMORY_WORDS - words_in - 3, 5, 3, 0, 0, 4);
    // nine records end on the top word, and in packed builds the last one
    // reads one word less than the others
    loop_case(1, MEMORY_WORDS - 9 * bits_io / 72, 9, 0, 0, 0, 3);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "basic";
    $display("test %s, %0d wires, record %0d bits per tick with outputs, %0d without",
             name, WIRES, PACKED ? IO_BITS : 936, PACKED ? INPUT_FIELD : 576);
    reset_all();

    case (name)
      "basic": begin
        record_and_play(1, 16'h1234, 1200);
        record_and_play(0, 3, 1100);
        play_file(0, 200, 1100);
        play_file(1, 77, 1100);
      end
      "reset_core": begin
        reset_in_traffic(1);
        reset_in_playback(1);
      end
      "reset_sram": begin
        reset_in_traffic(0);
        reset_in_playback(0);
      end
      "mode_change": mode_change();
      "port": port_test();
      "busy": busy_test();
      "loop": loop_test();
      "length": length_test();
      "bus": bus_test();
      "fill_io": fill(1, PACKED ? (MEMORY_WORDS * 72) / IO_BITS : MEMORY_WORDS / 13);
      "fill_in": fill(0, PACKED ? (MEMORY_WORDS * 72) / INPUT_FIELD : MEMORY_WORDS / 8);
      default: begin
        $display("ERROR: unknown test %s", name);
        errors++;
      end
    endcase

    if (trace_file != 0) $fclose(trace_file);
    $display("SRAM model errors %0d/%0d, controller alone %0d/%0d", g_part[0].part.errors,
             g_part[1].part.errors, g_bus_part[0].part.errors, g_bus_part[1].part.errors);
    errors += g_part[0].part.errors + g_part[1].part.errors + g_bus_part[0].part.errors + g_bus_part[1].part.errors;
    if (errors == 0) $display("PASS %s", name);
    else             $display("FAIL %s: %0d errors", name, errors);
    $finish;
  end

endmodule
