// =============================================================================
// ehxplll.sv : behavioral PLL model for simulation only
// =============================================================================

module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter string FEEDBK_PATH   = "CLKOP",
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOS3_DIV    = 8,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter int    LOCK_CYCLES   = 16
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK,
  output logic REFCLK, CLKINTFB
);

  timeunit 1ps;
  timeprecision 1ps;

  // Outputs follow the CLKI period averaged over the stable run before lock,
  // and the feedback output is realigned to CLKI every few input edges.
  // Dynamic phase, ENCLK and the analog loop are not modelled, odd dividers
  // give a 50 % duty cycle, and the outputs hold their rate when CLKI stops.
  //
  // A realign slews the phase of every output together at SLEW_RATE instead
  // of stepping it, because a VCO cannot step. A step of more than half a
  // period of the fastest output would move each output on its own next
  // edge, and a 4:1 gearbox clocked from two outputs would slip two bits.

  localparam int    DIV    [4] = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  localparam int    CPHASE [4] = '{CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE};
  localparam int    FPHASE [4] = '{CLKOP_FPHASE, CLKOS_FPHASE, CLKOS2_FPHASE, CLKOS3_FPHASE};
  localparam string ENABLE [4] = '{CLKOP_ENABLE, CLKOS_ENABLE, CLKOS2_ENABLE, CLKOS3_ENABLE};

  function automatic int feedback_index();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return 1;
      "CLKOS2", "INT_OS2": return 2;
      "CLKOS3", "INT_OS3": return 3;
      default:             return 0;
    endcase
  endfunction

  localparam int FB = feedback_index();

  // ==========================================================================
  // Input tracking and lock
  // ==========================================================================

  realtime last_edge    = 0;
  realtime input_period = 0;
  realtime vco_period   = 0;
  realtime anchor       = 0;
  realtime slew_start   = 0;
  real     slew_error   = 0.0;
  realtime run_start    = 0;
  int      stable_count = 0;
  int      locked_edges = 0;
  bit      running      = 0;

  // Output phase shift against CLKI in ps, for testbenches that sweep the
  // sampling phase of the reference. Change it slowly, a few ps per edge.
  real     phase_shift  = 0.0;

  // CLKI edges between two phase alignments, the fewest after which every
  // enabled output has a whole number of periods
  function automatic int align_edges();
    for (int k = 1; k <= 1024; k++) begin
      automatic bit whole = 1;
      for (int i = 0; i < 4; i++)
        if (ENABLE[i] == "ENABLED" || i == FB)
          if ((k * CLKFB_DIV * DIV[FB]) % (CLKI_DIV * DIV[i]) != 0) whole = 0;
      if (whole) return k;
    end
    return 0;
  endfunction

  localparam int ALIGN_EDGES = align_edges();

  // relock excursion assumed for PLL UL, as a fraction of the period
  localparam real SLEW_RATE = 0.02;

  // part of the last phase correction not yet slewed in
  function automatic real slew_left(input realtime now);
    automatic real left = (slew_error < 0 ? -slew_error : slew_error) - SLEW_RATE * (now - slew_start);
    if (left <= 0) return 0.0;
    return slew_error < 0 ? -left : left;
  endfunction

  // Aligns the feedback output to the CLKI edge at now with the nearest of
  // its edges. The outputs keep their phase at now and slew the error out.
  function automatic void realign(input realtime now, input realtime new_vco_period);
    if (!running || ALIGN_EDGES == 0) begin
      vco_period = new_vco_period;
      anchor     = now;
      slew_error = 0.0;
    end else begin
      automatic realtime common = ALIGN_EDGES * vco_period * CLKFB_DIV * DIV[FB] / CLKI_DIV;
      automatic realtime base   = anchor + slew_left(now);
      automatic realtime near   = base + $floor((now - base) / common + 0.5) * common;
      automatic realtime fb_period;
      automatic real     error;
      vco_period = new_vco_period;
      fb_period  = vco_period * DIV[FB];
      error      = near - now;
      error      = error - $floor(error / fb_period + 0.5) * fb_period;
      anchor     = near - error;
      slew_error = error;
      slew_start = now;
    end
  endfunction

  initial begin
    LOCK    = 1'b0;
    INTLOCK = 1'b0;
  end

  always @(posedge CLKI or posedge RST or posedge STDBY) begin
    if (RST || STDBY) begin
      running      = 0;
      stable_count = 0;
      LOCK         = 1'b0;
    end else begin
      automatic realtime period = $realtime - last_edge;

      if (last_edge > 0 && input_period > 0 &&
          period > 0.995 * input_period && period < 1.005 * input_period) begin
        stable_count = stable_count + 1;
      end else begin
        stable_count = 0;
        run_start    = last_edge;
        LOCK         = 1'b0;
      end
      input_period = (last_edge > 0) ? period : 0;
      last_edge    = $realtime;

      // The period is averaged over the whole stable run, because the input
      // edges come on a 1 ps grid and one period alone is off by up to 24 ppm.
      if (stable_count == LOCK_CYCLES) begin
        realign($realtime, ($realtime - run_start) / (LOCK_CYCLES + 1) * CLKI_DIV / (CLKFB_DIV * DIV[FB]));
        locked_edges = 0;
        running      = 1;
        LOCK         = 1'b1;
      end else if (LOCK && ALIGN_EDGES > 0) begin
        // Outputs follow the phase of CLKI as a locked loop does, so a
        // wandering or switched input never leaves a frequency error behind.
        locked_edges = locked_edges + 1;
        if (locked_edges % ALIGN_EDGES == 0) realign($realtime, vco_period);
      end
    end
    INTLOCK = LOCK;
  end

  // lock drops when CLKI misses three periods
  always begin
    if (input_period > 0) begin
      #(input_period);
      if ($realtime - last_edge > 3 * input_period) begin
        LOCK         = 1'b0;
        INTLOCK      = 1'b0;
        stable_count = 0;
      end
    end else begin
      #1000;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [3:0] out = '0;

  for (genvar i = 0; i < 4; i++) begin : g_out
    always begin
      if (!running || ENABLE[i] != "ENABLED") begin
        out[i] = 1'b0;
        @(posedge running);
      end else begin
        automatic realtime half   = vco_period * DIV[i] / 2.0;
        automatic realtime offset = ((CPHASE[i] - (DIV[i] - 1)) - (CPHASE[FB] - (DIV[FB] - 1)) +
                           (FPHASE[i] - FPHASE[FB]) / 8.0) * vco_period;
        automatic realtime base   = anchor + slew_left($realtime) + offset + phase_shift;
        automatic longint  n      = longint'($floor(($realtime - base) / half + 0.5)) + 1;
        automatic realtime next   = base + n * half;

        #((next > $realtime) ? next - $realtime : 0.0);
        out[i] = (n % 2 == 0);
      end
    end
  end

  assign CLKOP    = out[0];
  assign CLKOS    = out[1];
  assign CLKOS2   = out[2];
  assign CLKOS3   = out[3];
  assign CLKINTFB = out[FB];
  assign REFCLK   = CLKI;

endmodule
