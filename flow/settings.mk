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
SEED         := 1
OTHER_SEEDS  := 2 3 4
# Wall time of one nextpnr run. The stereo runs of the final RTL need more
# than two hours of router1 beside seven other runs (run record "Full-Size
# Place and Route", Section 13).
PNR_TIMEOUT  := 10800
REGIONS      := flow/core_regions.txt
# Only the link regions are held: with the engine, reducer and formatter
# regions as well the placement took 31% (axial) and 52% (stereo) more wire
# and the axial image did not route (run record "Core Floorplan").
HELD_REGIONS := links01 links23
REGION_FILL  := 0.70

# -----------------------------------------------------------------------------
# Out of context
# -----------------------------------------------------------------------------
OOC_FREQ     := 120
