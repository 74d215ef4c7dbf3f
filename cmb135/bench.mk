# ============================================================================
# bench.mk : resets run and held-clock reset probe of the speed grade
# ============================================================================

# The resets run holds clk_main through a reset, and the released clk_qtr
# period check of the clocking unit then reaches an edge from before it.
# The speed grade's patch lets that check count only edges after the
# synchronizer releases. The run must pass on the patched copy and fail at
# the released assertion on a copy without the patch. Include this file after
# the speed grade's variables (CMB135_DIR, CMB135_SOURCE, CMB135_DESIGN,
# CMB135_CASES, CMB135_PERIODS), since the rules name them as prerequisites.
CMB135_ASSERTION_PATCH = cmb135/01_reset_assertion.patch
CMB135_RESET_CASE      = $(CMB135_CASES)/reset_assertion_released.txt

# cmb135_reset_run_in source folder, folder
cmb135_reset_run_in = rm -rf $(2) && mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(CMB135_DESIGN) | sed 's|^$(CMB135_SOURCE)/|$(1)/|' > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; } > $(2)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    runs = [run.split() for run in d["bench"]["plusargs"] if "+test=resets" in run.split()]; \
    periods = [clock["period_ns"] for clock in d["clocks"] if clock["port"] == "clk_main"]; \
    sys.exit("cmb135_reset_run: not one resets run") if len(runs) != 1 else None; \
    sys.exit("cmb135_reset_run: no clk_main period") if len(periods) != 1 else None; \
    print("\n".join(runs[0] + ["+period_ns=%s" % periods[0]]))' \
    $(CMB135_DESIGN) > $(2)/plusargs.f && \
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(CMB135_DESIGN) > $(2)/top.txt && \
  $(call sim_gate,$(2)/files.f,$$(cat $(2)/top.txt),$$(sed -n 's/^+seed=//p' $(2)/plusargs.f),$(2)/plusargs.f) \
    > $(2)/sim.txt 2>&1 && \
  tail -1 $(2)/sim.txt | grep -q '^BENCH PASS'

.PHONY: cmb135_reset_run cmb135_reset_run_bad reset_hold_probe

cmb135_reset_run: $(CMB135_DESIGN)
	@$(call cmb135_reset_run_in,$(CMB135_SOURCE),$(CMB135_DIR)/reset_run); status=$$?; \
	  tr '\n' ' ' < $(CMB135_DIR)/reset_run/plusargs.f; echo; \
	  grep -h -E '^FIGURE|BENCH (PASS|FAIL)|\] FAIL ' $(CMB135_DIR)/reset_run/sim.txt 2>/dev/null | head -8; \
	  test $$status -eq 0 || echo "cmb135_reset_run failed: $(CMB135_DIR)/reset_run/sim.txt"; exit $$status

# The simulator does not stop at a failed assertion, so the bench still ends
# with its own verdict, and the run fails by the simulator's exit status. The
# target fails if the run passes, if the case's assertion is not named, or if
# a check of the bench failed as well.
cmb135_reset_run_bad: $(CMB135_DESIGN)
	@rm -rf $(CMB135_DIR)/reset_run_case && cp -r $(CMB135_SOURCE) $(CMB135_DIR)/reset_run_case
	@patch -R -f -p1 -s -d $(CMB135_DIR)/reset_run_case < $(CMB135_ASSERTION_PATCH)
	@check=$$(sed -n 's/^# expect: *//p' $(CMB135_RESET_CASE)); \
	log=$(CMB135_DIR)/reset_run_bad/sim.txt; \
	if $(call cmb135_reset_run_in,$(CMB135_DIR)/reset_run_case,$(CMB135_DIR)/reset_run_bad); then \
	  echo "cmb135_reset_run passed the released assertion: $(CMB135_DIR)/reset_run_bad"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q -F "$$check" $$log 2>/dev/null || grep -q '\] FAIL ' $$log; then \
	  echo "cmb135_reset_run did not refuse the released assertion on '$$check': $(CMB135_DIR)/reset_run_bad"; \
	  exit 1; \
	fi; \
	echo "cmb135_reset_run failed the released copy at $$check, the clk_qtr period check"; \
	echo "cmb135_reset_run refused the released assertion, as it must"

# ----------------------------------------------------------------------------
# Held-clock reset probe
# ----------------------------------------------------------------------------

# The clocking unit alone, released (releases 1.0 to 1.2) and corrected,
# takes a held-clock reset whose last clk_main edge lies 3 edges before to
# 3 edges after a clk_qtr edge, at release 1.2's period and the speed
# grade's. The table tells where the released check fires and whether a
# divided period was short. The probe fails if a case cannot run or be
# read, if a divided period is short, if the corrected check fires, or if
# the released one never fires at the speed grade's period, where the
# derivative's resets run showed it.
PROBE_DIR       = $(CMB135_DIR)/reset_hold_probe
PROBE_CASES     = tests/cases/reset_hold_probe
PROBE_UNITS     = rtl/cmb_sync.sv rtl/cmb_clock_gate.sv rtl/cmb_clock_mux.sv
PROBE_PERIODS   = $(foreach file,constraints/periods.tcl $(CMB135_PERIODS), \
                    $(shell sed -n 's/^set main_period  *\([0-9.]*\) *$$/\1/p' $(file)))
PROBE_OFFSETS   = -3 -2 -1 0 1 2 3
PROBE_POSITIONS = high low

reset_hold_probe: $(CMB135_DESIGN)
	@test $(words $(PROBE_PERIODS)) -eq 2 || (echo "reset_hold_probe: periods not read"; exit 1)
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@printf '%s\n' $(GATE_MODELS) $(PROBE_UNITS) rtl/cmb_clocking.sv \
	  $(PROBE_CASES)/tb_reset_hold_probe.sv > $(PROBE_DIR)/released.f
	@printf '%s\n' $(GATE_MODELS) $(PROBE_UNITS) $(CMB135_SOURCE)/rtl/cmb_clocking.sv \
	  $(PROBE_CASES)/tb_reset_hold_probe.sv > $(PROBE_DIR)/corrected.f
	@for period in $(PROBE_PERIODS); do for offset in $(PROBE_OFFSETS); do for position in $(PROBE_POSITIONS); do \
	  case=$(PROBE_DIR)/$${period}_$${offset}_$${position}; \
	  printf '%s\n' +period_ns=$$period +offset=$$offset +position=$$position > $$case.f; \
	  for unit in released corrected; do \
	    $(call sim_gate,$(PROBE_DIR)/$$unit.f,tb_reset_hold_probe,1,$$case.f) > $$case.$$unit.txt 2>&1; \
	    echo $$? > $$case.$$unit.status; \
	  done; \
	done; done; done
	@python3 $(PROBE_CASES)/probe_table.py --dir $(PROBE_DIR) --periods $(PROBE_PERIODS) \
	  --offsets $(PROBE_OFFSETS) --positions $(PROBE_POSITIONS) \
	  --released-check "$$(sed -n 's/^# expect: *//p' $(CMB135_RESET_CASE))" \
	  --must-fire $(lastword $(PROBE_PERIODS))
