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

# ----------------------------------------------------------------------------
# Proof on one module
# ----------------------------------------------------------------------------

# Proves that a small module of the RTL and another one compute the same:
# the first is written as the reference, the second is synthesized and
# proved against it. The reference must have no finding that would need a
# don't-care (x, z, undriven, start values, latches, case pragmas). The
# check runs in FOLDER, with its inputs in FOLDER/in. Only exit 0 passes.
# Arguments: folder, top, reference source, candidate source.
UNIT_EQUIV_TEMPLATE = tools/unit_equiv_job.yaml
UNIT_EQUIV_BUDGET_S = 120
UNIT_EQUIV = cd $(1) && \
  $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) -o in/reference.v \
    --findings in/reference_findings.txt $(3) > ref_log.txt 2>&1 && \
  ! grep -E '^(x|z|undriven|init|latch|async|full_case|parallel_case|case_equality|stop) ' \
    in/reference_findings.txt && \
  $(SYNTH_TOOL) --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) --same-polarity \
    -o in/candidate.v $(4) > synth_log.txt 2>&1 && \
  sed -e "s|@TOP@|$(2)|g" -e "s|@LIBRARIES@|$(call quoted_list,$(SLOW_LIBS))|" \
    -e "s|@BUDGET@|$(UNIT_EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
    $(realpath $(UNIT_EQUIV_TEMPLATE)) > job.yaml && \
  $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1
