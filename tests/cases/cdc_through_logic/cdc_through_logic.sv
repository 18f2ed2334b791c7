// =============================================================================
// cdc_through_logic.sv : tx-to-core crossings into flops and through LUTs
// =============================================================================

module cdc_through_logic (
  input  logic        ref_in,
  input  logic [15:0] tx_data,
  input  logic        tx_load,
  output logic [15:0] held,
  output logic [15:0] local_tick
);

  // ==========================================================================
  // PLL: 24 MHz in, VCO 720 MHz, tx 120 MHz, core 90 MHz
  // ==========================================================================

  logic feedback, tx_clk, core_clk;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("INT_OS"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (6),
    .CLKOP_CPHASE  (5),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (8),
    .CLKOS2_CPHASE (7)
  ) pll (
    .CLKI         (ref_in),
    .CLKFB        (feedback),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b0),
    .CLKOP        (),
    .CLKOS        (tx_clk),
    .CLKOS2       (core_clk),
    .CLKOS3       (),
    .LOCK         (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (feedback)
  );

  // ==========================================================================
  // tx side
  // ==========================================================================

  logic [15:0] word_q;
  logic [15:0] record_q;
  logic        serial_q;

  always_ff @(posedge tx_clk) begin
    if (tx_load) begin
      word_q   <= tx_data;
      record_q <= ~tx_data;
      serial_q <= !serial_q;
    end
  end

  // ==========================================================================
  // core side
  // ==========================================================================

  logic [1:0] serial_sync;
  logic       seen_q;
  logic       fresh;

  always_ff @(posedge core_clk) serial_sync <= {serial_sync[0], serial_q};

  assign fresh = serial_sync[1] != seen_q;

  // held takes the word straight into flops, local_tick takes the record
  // through a LUT that also reads its own value and the core-side fresh
  always_ff @(posedge core_clk) begin
    seen_q     <= serial_sync[1];
    held       <= word_q;
    local_tick <= fresh ? record_q : local_tick + 16'd1;
  end

endmodule
