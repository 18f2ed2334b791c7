// =============================================================================
// ecp5_pll.v : EHXPLLL model for Icarus
// =============================================================================

`timescale 1ps/1fs

// The shared model in sim/ecp5 uses unpacked array parameters, which Icarus
// 13 does not take. This one measures the CLKI period over eight stable
// edges, raises LOCK and then runs its four outputs from that period with
// the programmed dividers and coarse phases. The outputs start low and stay
// low until lock, hold their rate when CLKI stops, and ignore ENCLK, dynamic
// phase and the fine phase steps.
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "ENABLED",
  parameter         CLKOS2_ENABLE = "ENABLED",
  parameter         CLKOS3_ENABLE = "ENABLED"
) (
  input  CLKI, CLKFB, RST, STDBY,
  input  PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG, PLLWAKESYNC,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP = 1'b0, CLKOS = 1'b0, CLKOS2 = 1'b0, CLKOS3 = 1'b0,
  output reg LOCK = 1'b0,
  output INTLOCK, REFCLK, CLKINTFB
);

  // feedback divider of the output that closes the loop
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // --------------------------------------------------------------------------
  // Input period and lock
  // --------------------------------------------------------------------------
  real    last_edge = -1.0, period = 0.0, measured, vco = 0.0;
  integer stable = 0;
  event   start;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable = 0;
      LOCK   = 1'b0;
    end else begin
      if (last_edge >= 0.0) begin
        measured = $realtime - last_edge;
        if (period > 0.0 && measured > 0.99 * period && measured < 1.01 * period) stable = stable + 1;
        else stable = 0;
        period = measured;
      end
      last_edge = $realtime;
      if (stable == 8 && !LOCK) begin
        vco  = period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        LOCK = 1'b1;
        -> start;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs, rising CPHASE + 1 VCO cycles after the lock edge
  // --------------------------------------------------------------------------
  always @(start) if (CLKOP_ENABLE == "ENABLED") begin : clkop_run
    #(vco * (CLKOP_CPHASE + 1));
    forever begin
      CLKOP = 1'b1;
      #(vco * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco * CLKOP_DIV / 2.0);
    end
  end

  always @(start) if (CLKOS_ENABLE == "ENABLED") begin : clkos_run
    #(vco * (CLKOS_CPHASE + 1));
    forever begin
      CLKOS = 1'b1;
      #(vco * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco * CLKOS_DIV / 2.0);
    end
  end

  always @(start) if (CLKOS2_ENABLE == "ENABLED") begin : clkos2_run
    #(vco * (CLKOS2_CPHASE + 1));
    forever begin
      CLKOS2 = 1'b1;
      #(vco * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco * CLKOS2_DIV / 2.0);
    end
  end

  always @(start) if (CLKOS3_ENABLE == "ENABLED") begin : clkos3_run
    #(vco * (CLKOS3_CPHASE + 1));
    forever begin
      CLKOS3 = 1'b1;
      #(vco * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco * CLKOS3_DIV / 2.0);
    end
  end

  // a reset stops the outputs until the next lock
  always @(posedge RST) begin
    disable clkop_run;
    disable clkos_run;
    disable clkos2_run;
    disable clkos3_run;
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0;
  end

endmodule
