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
PNR_TIMEOUT  := 7200
CORE_REGION  :=

# -----------------------------------------------------------------------------
# Out of context
# -----------------------------------------------------------------------------
OOC_FREQ     := 120
