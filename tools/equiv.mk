# ============================================================================
# equiv.mk : equivalence check of the placed netlist
# ============================================================================

EQUIV_TEMPLATE  = tools/equiv_job.yaml

# A passing check takes under a minute. The budget bounds a check that can
# find neither a proof nor a difference, which CI then fails.
EQUIV_BUDGET_S  = 600

# Both clocks run and scan is held off, as in the functional mode.
EQUIV_CLOCKS    = clk_main clk_ring
EQUIV_CONSTANTS = scan_en

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The RTL as word-level cells, without the scan outputs, which the chains
# drive once they are stitched. Arguments: output, findings.
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
                  --remove-port $(SCAN_OUT_PORT) -o $(1) --findings $(2) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Job and run
# ----------------------------------------------------------------------------

empty       :=
space       := $(empty) $(empty)
comma       := ,
quoted_list  = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
held_map     = $(subst :=,: ,$(subst $(space),$(comma)$(space),$(foreach item,$(1),$(item):=$(2))))

# Paths in the job count from the build folder, where the check runs.
# Arguments: job, reference, netlist, stages, report, log.
EQUIV_JOB = sed -e "s|@REFERENCE@|$(2)|g" -e "s|@NETLIST@|$(3)|" -e "s|@STAGES@|$(4)|" \
              -e "s|@REPORT@|$(5)|" -e "s|@LOG@|$(6)|" -e "s|@TOP@|$(DESIGN_TOP)|g" \
              -e "s|@LIBRARIES@|$(call quoted_list,$(SLOW_LIBS))|" \
              -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
              -e "s|@CONSTANTS@|$(call held_map,$(EQUIV_CONSTANTS),0)|" \
              -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
              $(EQUIV_TEMPLATE) > $(1)

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder. Only exit 0 is a pass.
EQUIV_RUN = cd $(realpath $(BUILD)) && $(EQUIV_TOOL) --config $(1)
