# =============================================================================
# link_clocks.py : clock targets of the link out-of-context run
# =============================================================================

# nextpnr runs this before packing. The targets come from link.sh.
import os

ctx.addClock("rx_clk", float(os.environ["RX_MHZ"]))
ctx.addClock("clk", float(os.environ["CORE_MHZ"]))
