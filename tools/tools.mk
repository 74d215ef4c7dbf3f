# ============================================================================
# tools.mk : tool commands and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL    = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router takes OpenROAD's commands and writes a database of its own,
# which OpenROAD cannot read, so every stage also writes DEF.
PNR_TOOL      = laypnr
PNR_RUN       = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Commands that only the router has, wrapped in procedures for flow/.
PNR_HOOKS     = tools/pnr_hooks.tcl
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD renders them from DEF.
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The sign-off's power figure comes from OpenROAD's power engine, which
# reads the router's layouts as DEF.
POWER_RUN     = openroad -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL      = poppy
EQUIV_TOOL    = eqcheck
