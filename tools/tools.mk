# ============================================================================
# tools.mk : tool commands and their fixed options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOOLS_SYNTH         := gatesyn
TOOLS_SYNTH_SCRIPT  := tools/synth.tcl
TOOLS_SYNTH_THREADS := 4

# Arguments: TOP FILE_LIST SDC OUT_DIR
TOOLS_SYNTH_RUN = SYNTH_THREADS=$(TOOLS_SYNTH_THREADS) $(TOOLS_SYNTH) $(TOOLS_SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

TOOLS_PNR         := laypnr
TOOLS_PNR_THREADS := 8

# Argument: one stage script, which reads its settings from the environment
TOOLS_PNR_RUN = $(TOOLS_PNR) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

TOOLS_SIM   := poppy
TOOLS_EQUIV := eqcheck
