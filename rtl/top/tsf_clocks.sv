// =============================================================================
// tsf_clocks.sv : PLLs and the reference input multiplexer
// =============================================================================

module tsf_clocks (
  input  logic       pll_reset,
  input  logic       ref_clock,
  input  logic       osc_clk,
  input  logic [3:0] rx_clk,
  input  logic [1:0] ref_select,
  input  logic [1:0] substitute_link,

  output logic       core_clk,
  output logic       tx_clk,
  output logic       tx_edge_clk,
  output logic       sram_clk,
  output logic       backup_clk,
  output logic       main_pll_locked,
  output logic       backup_pll_locked,
  output logic       sram_pll_locked
);

  localparam logic [1:0] REF_SELECT_REFERENCE  = 2'd0;
  localparam logic [1:0] REF_SELECT_SUBSTITUTE = 2'd1;

  // ==========================================================================
  // Link substitutes, 120 MHz / 5
  // ==========================================================================

  logic [3:0] substitute_clk;

  for (genvar l = 0; l < 4; l++) begin : g_substitute
    logic [2:0] count   = '0;
    logic       divided = 1'b0;

    always_ff @(posedge rx_clk[l]) begin
      count   <= (count == 3'd4) ? 3'd0 : count + 3'd1;
      divided <= (count < 3'd2);
    end

    assign substitute_clk[l] = divided;
  end

  // ==========================================================================
  // PLL UL input multiplexer
  // ==========================================================================

  // A LUT multiplexer, because nextpnr 0.11.1 cannot route a DCSC output.
  // The select is static between monitor decisions, and PLL UL relocks after
  // every switch anyway.
  logic main_input;

  always_comb begin
    case (ref_select)
      REF_SELECT_REFERENCE:  main_input = ref_clock;
      REF_SELECT_SUBSTITUTE: main_input = substitute_clk[substitute_link];
      default:               main_input = backup_clk;
    endcase
  end

  // ==========================================================================
  // PLL UL: 24 MHz in, VCO 720 MHz
  // ==========================================================================

  // CLKOP 240 MHz edge, CLKOS 120 MHz tx and feedback, CLKOS2 90 MHz core,
  // CLKOS3 24 MHz to PLL LL
  logic main_feedback, sram_reference;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("INT_OS"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (3),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (5),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (8),
    .CLKOS2_CPHASE    (7),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (30),
    .CLKOS3_CPHASE    (29)
  ) main_pll (
    .CLKI         (main_input),
    .CLKFB        (main_feedback),
    .RST          (pll_reset),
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
    .ENCLKOS3     (1'b1),
    .CLKOP        (tx_edge_clk),
    .CLKOS        (tx_clk),
    .CLKOS2       (core_clk),
    .CLKOS3       (sram_reference),
    .LOCK         (main_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (main_feedback)
  );

  // ==========================================================================
  // PLL UR: 125 MHz oscillator in, VCO 720 MHz
  // ==========================================================================

  // CLKOP 24 MHz last-resort reference. Feedback runs through the 80 MHz
  // CLKOS because 24 MHz is not a whole multiple of the 5 MHz PFD.
  logic backup_feedback;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (25),
    .CLKFB_DIV        (16),
    .FEEDBK_PATH      ("INT_OS"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (30),
    .CLKOP_CPHASE     (29),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (9),
    .CLKOS_CPHASE     (8),
    .CLKOS_FPHASE     (0)
  ) backup_pll (
    .CLKI         (osc_clk),
    .CLKFB        (backup_feedback),
    .RST          (pll_reset),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (backup_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (backup_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (backup_feedback)
  );

  // ==========================================================================
  // PLL LL: 24 MHz from PLL UL, VCO 768 MHz
  // ==========================================================================

  // CLKOP 128 MHz SRAM clock and feedback
  logic sram_feedback;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (3),
    .CLKFB_DIV        (16),
    .FEEDBK_PATH      ("INT_OP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0)
  ) sram_pll (
    .CLKI         (sram_reference),
    .CLKFB        (sram_feedback),
    .RST          (pll_reset),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sram_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sram_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (sram_feedback)
  );

endmodule
