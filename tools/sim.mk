# ============================================================================
# sim.mk : gate-level simulation commands and options
# ============================================================================

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------

# Four states from X, with the kit's cell models and their specify blocks
# off. FUNCTIONAL selects the kit SRAM models without timing checks, which
# would need the delays that -nospecify takes away.
SIM_GATE_OPTIONS = -nospecify +define+FUNCTIONAL --threads $(THREADS)

# sim_gate file-list, top, seed, files of plusargs
sim_gate = $(SIM_TOOL) sim -f $(1) $(foreach file,$(4),-f $(file)) $(SIM_GATE_OPTIONS) \
  --top $(2) --seed $(3)
