// =============================================================================
// zbt_sram.sv : pipelined ZBT SRAM model with board delays
// =============================================================================

// Simulation only. The I/O models of the FPGA have zero delay, so the model
// adds the FPGA pin delays, the board traces and its own timing, and places
// its read data on dq as the FPGA input register sees them. A word is stable
// on dq only while it is valid in every corner, and random data fill the rest
// of the drive window. The contention check uses the widest drive windows.
// fpga_drive is high on each data pin that the FPGA drives. Every command
// must load its own address, because burst continues are not modeled.
module zbt_sram #(
  // FPGA figures from the timing data, in ps
  parameter int CLOCK_OUT_MIN   = 2475,  // forwarded clock, ODDRX1F and output buffer
  parameter int CLOCK_OUT_MAX   = 2509,
  parameter int SIGNAL_OUT_MIN  = 2754,  // address, controls, write data, OREG and output buffer
  parameter int SIGNAL_OUT_MAX  = 2784,
  parameter int FLOAT_OUT_MIN   = 2510,  // data driver on and off, TSREG and output buffer
  parameter int FLOAT_OUT_MAX   = 2703,
  parameter int INPUT_MIN       = 826,   // input buffer
  parameter int INPUT_MAX       = 876,
  parameter int CAPTURE_SETUP   = 317,   // input register
  parameter int CAPTURE_HOLD    = 258,

  // board and part, assumed
  parameter int TRACE           = 500,
  parameter int TRACE_SKEW      = 100,
  parameter int CLOCK_TO_OUTPUT = 3200,
  parameter int OUTPUT_HOLD     = 1000,
  parameter int TURN_ON         = 1000,
  parameter int TURN_OFF        = 3200,
  parameter int SETUP           = 1500,
  parameter int HOLD            = 500,

  // contention and floating-write checks on fpga_drive
  parameter bit CHECK_DRIVE     = 1'b1
) (
  input  logic        clk,
  input  logic        cke_n,
  input  logic        ce_n,
  input  logic        adv_ld_n,
  input  logic        we_n,
  input  logic [3:0]  bw_n,
  input  logic        oe_n,
  input  logic [18:0] address,
  inout  wire  [35:0] dq,
  input  logic [35:0] fpga_drive
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLOCK_DELAY   = CLOCK_OUT_MIN + TRACE;
  localparam int CLOCK_SPREAD  = CLOCK_OUT_MAX - CLOCK_OUT_MIN;
  localparam int SIGNAL_DELAY  = SIGNAL_OUT_MAX + TRACE;
  localparam int SIGNAL_SPREAD = SIGNAL_OUT_MAX - SIGNAL_OUT_MIN;

  // read data at the FPGA input register, after the SRAM clock edge
  localparam int DATA_INVALID  = OUTPUT_HOLD + TRACE + INPUT_MIN - CAPTURE_HOLD;
  localparam int DATA_VALID    = CLOCK_SPREAD + CLOCK_TO_OUTPUT + TRACE + INPUT_MAX + CAPTURE_SETUP;
  localparam int DATA_ON       = TURN_ON + TRACE + INPUT_MIN;
  localparam int DATA_OFF      = CLOCK_SPREAD + TURN_OFF + TRACE + INPUT_MAX;

  logic [35:0] memory [1 << 19];
  int          writes = 0, reads = 0, errors = 0;

  // ===========================================================================
  // Pins at the SRAM
  // ===========================================================================

  // The clock copy arrives at its earliest, the signal copies at their
  // latest, so the checks below add the spreads.
  logic        clock_pin = 1'b0;
  logic [27:0] control_pin = '1;
  logic [35:0] data_pin;
  logic        cke_pin_n, ce_pin_n, adv_ld_pin_n, we_pin_n, oe_pin_n;
  logic [3:0]  bw_pin_n;
  logic [18:0] address_pin;

  always @(clk)                                                 clock_pin   <= #(CLOCK_DELAY) clk;
  always @(cke_n, ce_n, adv_ld_n, we_n, bw_n, oe_n, address)    control_pin <= #(SIGNAL_DELAY)
                                                                  {cke_n, ce_n, adv_ld_n, we_n, bw_n, oe_n, address};
  always @(dq)                                                  data_pin    <= #(SIGNAL_DELAY) dq;

  assign {cke_pin_n, ce_pin_n, adv_ld_pin_n, we_pin_n, bw_pin_n, oe_pin_n, address_pin} = control_pin;

  // FPGA driver, widest window for contention and narrowest for write data
  logic fpga_any = 1'b0, fpga_all = 1'b0;
  logic fpga_wide_fpga = 1'b0, fpga_wide_sram = 1'b0, fpga_narrow_sram = 1'b0;

  always @(fpga_drive) begin
    fpga_any = |fpga_drive;
    fpga_all = &fpga_drive;
  end

  always @(posedge fpga_any) fpga_wide_fpga   <= #(FLOAT_OUT_MIN) 1'b1;
  always @(negedge fpga_any) fpga_wide_fpga   <= #(FLOAT_OUT_MAX) 1'b0;
  always @(fpga_wide_fpga)   fpga_wide_sram   <= #(TRACE) fpga_wide_fpga;
  always @(posedge fpga_all) fpga_narrow_sram <= #(FLOAT_OUT_MAX + TRACE) 1'b1;
  always @(negedge fpga_all) fpga_narrow_sram <= #(FLOAT_OUT_MIN + TRACE) 1'b0;

  // ===========================================================================
  // Command pipeline, stage 1 one edge old and stage 2 two edges old
  // ===========================================================================
  logic        stage1_valid = 1'b0, stage2_valid = 1'b0;
  logic        stage1_write = 1'b0, stage2_write = 1'b0;
  logic [18:0] stage1_address, stage2_address;
  logic [3:0]  stage1_enable_n, stage2_enable_n;
  logic        output_cycle = 1'b0;

  // drive of the SRAM, widest window, at its own pins and at the FPGA
  logic        sram_wide_sram = 1'b0, sram_wide_fpga = 1'b0;
  logic        net_drive = 1'b0;
  logic [35:0] net_value = '0;

  assign dq = (net_drive && !oe_pin_n) ? net_value : 'z;

  always @(sram_wide_sram) sram_wide_fpga <= #(TRACE) sram_wide_sram;

  always @(posedge clock_pin) begin
    logic [35:0] word;
    logic        read_now;
    if (!cke_pin_n) begin
      // write of the command two edges old
      if (stage2_valid && stage2_write) begin
        for (int b = 0; b < 4; b++)
          if (!stage2_enable_n[b])
            memory[stage2_address][9 * b +: 9] <= data_pin[9 * b +: 9];
        writes <= writes + 1;
      end

      // read of the command one edge old, after any write to the same word
      read_now = stage1_valid && !stage1_write;
      word = (stage2_valid && stage2_write && stage2_address == stage1_address)
             ? merge_write(memory[stage1_address], data_pin, stage2_enable_n)
             : memory[stage1_address];
      if (read_now) reads <= reads + 1;

      // output word, random data outside its valid window
      if (output_cycle || read_now)
        net_value <= #(DATA_INVALID) 36'({$urandom, $urandom});
      if (read_now) begin
        if (!output_cycle) begin
          net_drive      <= #(DATA_ON) 1'b1;
          sram_wide_sram <= #(TURN_ON) 1'b1;
        end
        net_value <= #(DATA_VALID) word;
      end else if (output_cycle) begin
        net_drive      <= #(DATA_OFF) 1'b0;
        sram_wide_sram <= #(CLOCK_SPREAD + TURN_OFF) 1'b0;
      end
      output_cycle <= read_now;

      if (!ce_pin_n && adv_ld_pin_n) report("burst continue is not modeled");

      stage2_valid    <= stage1_valid;
      stage2_write    <= stage1_write;
      stage2_address  <= stage1_address;
      stage2_enable_n <= stage1_enable_n;
      stage1_valid    <= !ce_pin_n && !adv_ld_pin_n;
      stage1_write    <= !we_pin_n;
      stage1_address  <= address_pin;
      stage1_enable_n <= bw_pin_n;
    end
  end

  function automatic logic [35:0] merge_write(input logic [35:0] old_word, input logic [35:0] data,
                                              input logic [3:0] enable_n);
    logic [35:0] word;
    word = old_word;
    for (int b = 0; b < 4; b++)
      if (!enable_n[b]) word[9 * b +: 9] = data[9 * b +: 9];
    return word;
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================
  int reports = 0;

  function automatic void report(input string message);
    if (reports < 10) $display("ERROR %0t: zbt_sram %m: %s", $time, message);
    reports++;
    errors++;
  endfunction

  // setup and hold of the controls on every command edge, and of the write
  // data and the FPGA driver on every write data edge
  longint control_change = 0, data_change = 0, last_edge = 0;
  bit  command_edge = 1'b0, data_edge = 1'b0;

  always @(control_pin) begin
    control_change = longint'($time);
    if (command_edge && control_change - SIGNAL_SPREAD - (last_edge + CLOCK_SPREAD) < HOLD + TRACE_SKEW)
      report("control hold");
  end

  always @(data_pin, fpga_narrow_sram) begin
    data_change = longint'($time);
    if (data_edge && data_change - SIGNAL_SPREAD - (last_edge + CLOCK_SPREAD) < HOLD + TRACE_SKEW)
      report("write data hold");
  end

  always @(posedge clock_pin) begin
    command_edge = !cke_pin_n && !ce_pin_n;
    data_edge    = !cke_pin_n && stage2_valid && stage2_write;
    last_edge    = longint'($time);
    if (command_edge && last_edge - control_change < SETUP + TRACE_SKEW) report("control setup");
    if (data_edge && last_edge - data_change < SETUP + TRACE_SKEW)       report("write data setup");
    if (CHECK_DRIVE && data_edge && !fpga_narrow_sram)                   report("write data from a floating bus");
  end

  // both drivers on, at either end of the trace
  logic contention;

  assign contention = CHECK_DRIVE && ((sram_wide_sram && fpga_wide_sram) || (sram_wide_fpga && fpga_wide_fpga));

  always @(posedge contention) report("SRAM and FPGA drive the data bus together");

endmodule
