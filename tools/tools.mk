# ============================================================================
# tools.mk   Commands of the synthesis, layout and simulation tools
# ============================================================================

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------

SYNTH_EXE      := gatesyn
PNR_EXE        := /usr/local/bin/laypnr
SIM_EXE        := poppy
EQUIV_EXE      := eqcheck

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------

# Synthesis reads its settings from the environment (see tools/synth.tcl).
SYNTH_RUN       = $(SYNTH_EXE) tools/synth.tcl

# A layout script in batch mode, with the pinned thread count
PNR_RUN         = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# The layout tool stands in for OpenROAD inside the flow scripts.
FLOW_TOOL_VARS  = OPENROAD_EXE=$(PNR_EXE)

include tools/equiv.mk
