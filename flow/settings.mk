# =============================================================================
# settings.mk : device, tool options and seeds by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
# Device
# -----------------------------------------------------------------------------
DEVICE       := --85k
SPEED        := 8
PACKAGE      := CABGA554
LPF          := constraints/tsf.lpf

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
TOP            := tsf_top
SHELL_MODULES  := tsf_shell tsf_io tsf_clocks
SHELL_PREFIXES := shell. io. clocks.
SYNTH_OPTS     := -nowidelut
RESET_FLOOR    := 512

# Later change: two more pivot groups per stereo superlayer (144 engines).
# The axial image never takes them.
STEREO_EXTRA_GROUPS := 2

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
PLACER       := static
# Committed seed: its bitstreams ship, and shell_compare runs on it. Stereo
# seed 3 did not route within PNR_TIMEOUT in the release runs of 966f388
# and a01575e. In the run of a01575e seeds 2 and 1 met every clock in both
# images, seed 2 with the larger stereo core_clk margin (104.73 against
# 96.02 MHz), so seed 2 ships (run record "Releases", Section 1).
SEED         := 2
OTHER_SEEDS  := 1 3 4
# The frozen shell placement was written on this seed (make
# shell-placement), from the 144-engine image of commit 6cacafd. Of seeds 1
# to 12, seeds 2 and 11 reached seven eighths of every shell clock's target
# on the placer's estimate, and seed 11 had the larger tx_clk estimate
# (osc_125 111.40, tx_clk 120.28, rgmii_rxc 170.13 MHz; run record "Shell
# Placement").
SHELL_SEED   := 11
# Clocks whose registers lie mostly in the shell, screened on the placer's
# estimate before a shell placement is written
SHELL_CLOCKS := osc_125 tx_clk rgmii_rxc
# Wall time of one nextpnr run. The stereo runs of the final RTL need more
# than two hours of router1 beside seven other runs; stereo seed 3 of the
# release-2.0 run of 69a1d0f ended about 600 s short of a three-hour limit
# (run records "Full-Size Place and Route", Section 13, and "Releases",
# Section 7.2). In the release run of b5566c6 stereo seed 1 reached this
# limit in router1 with 61,206 arcs overused, and seeds 2 to 4 took 9,035
# to 11,433 s of router1 ("Releases", Section 4.3), which left the slowest
# under 1,000 s of the limit. The limit is four hours since.
PNR_TIMEOUT  := 14400
REGIONS      := flow/core_regions.txt
# Only the link regions are held: with the engine, reducer and formatter
# regions as well the placement took 31% (axial) and 52% (stereo) more wire
# and the axial image did not route (run record
# "Core Floorplan: Regions Against the Locked Shell").
HELD_REGIONS := links01 links23
REGION_FILL  := 0.70

# -----------------------------------------------------------------------------
# Out of context
# -----------------------------------------------------------------------------
OOC_FREQ     := 120
