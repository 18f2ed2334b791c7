# =============================================================================
# cdc_through_logic.lpf : clocks of the crossing case
# =============================================================================

FREQUENCY PORT "ref_in"          24.0 MHz;
FREQUENCY NET  "tx_clk"         122.4 MHz;
FREQUENCY NET  "core_clk"        91.8 MHz;
