# ============================================================================
# bench.mk : apply probe and slot gate check of release 1.4
# ============================================================================

# The three channel engines of LP_SOURCE run alone beside release 1.2's,
# and each engine's sums are compared sample by sample with the bench's
# model. Release 1.2's files take a suffix on their module and package names
# so that both engines build in one run. Include this file after release
# 1.2's variables (CMB12_SOURCE), since the rules name them.
LP_DIR    ?= $(BUILD)/lp
LP_SOURCE ?= $(BUILD)/lp/source

APPLY_DIR      = $(LP_DIR)/apply_probe
APPLY_CASES    = tests/cases/apply_probe
APPLY_BAD_CASE = $(APPLY_CASES)/head_cycle_write.patch
APPLY_UNITS    = cmb_pkg cmb_clock_gate cmb_sram_1p_512x64 cmb_chan_engine
APPLY_RENAME   = cmb_pkg|cmb_clock_gate|cmb_sram_1p_512x64|cmb_chan_engine
APPLY_MODEL    = $(CMB12_SOURCE)/tb/cmb_model.sv

# A cut ends the epoch right after the flagged slot, so that the apply
# reaches the engines in an idle cycle, or after the next slot. Cuts run on
# running engines with one flagged slot.
APPLY_SLOTS    = 0 1 2 3 4 5 6 7 8 9 10 11
APPLY_LOADS    = 1 0
APPLY_STARTS   = stopped parked running
APPLY_CUTS     = apply effect
APPLY_IDLES    = 1 3

# apply_probe_run engine source folder, folder
apply_probe_run = test -f $(APPLY_MODEL) || { echo "apply_probe: no $(APPLY_MODEL)"; exit 1; } && \
  rm -rf $(2) && mkdir -p $(2)/released && \
  for unit in $(APPLY_UNITS); do \
    test -f $(1)/rtl/$$unit.sv || { echo "apply_probe: no $(1)/rtl/$$unit.sv"; exit 1; }; \
    test -f $(CMB12_SOURCE)/rtl/$$unit.sv || { echo "apply_probe: no $(CMB12_SOURCE)/rtl/$$unit.sv"; exit 1; }; \
    sed -E 's/\b($(APPLY_RENAME))\b/\1_released/g' $(CMB12_SOURCE)/rtl/$$unit.sv > $(2)/released/$$unit.sv; \
  done && \
  { printf '%s\n' $(GATE_MODELS); \
    for unit in $(APPLY_UNITS); do echo $(1)/rtl/$$unit.sv; echo $(2)/released/$$unit.sv; done; \
    echo $(APPLY_MODEL); echo $(APPLY_CASES)/tb_apply_probe.sv; } > $(2)/files.f && \
  { for slot in $(APPLY_SLOTS) all; do for load in $(APPLY_LOADS); do for start in $(APPLY_STARTS); do \
      echo "$$slot $$load $$start none 0"; \
    done; done; done; \
    for slot in $(APPLY_SLOTS); do for load in $(APPLY_LOADS); do for cut in $(APPLY_CUTS); do \
      for idle in $(APPLY_IDLES); do echo "$$slot $$load running $$cut $$idle"; done; \
    done; done; done; } > $(2)/cases.txt && \
  while read slot load start cut idle; do \
    case $$slot in all) tag=all ;; *) tag=$$(printf '%02d' $$slot) ;; esac; \
    case $$load in 1) kind=load ;; *) kind=keep ;; esac; \
    case $$cut in none) ending=none ;; *) ending=$$cut$$idle ;; esac; \
    name=s$${tag}_$${kind}_$${start}_$${ending}; \
    seed=$$(( $$(printf '%s' $$name | cksum | cut -d' ' -f1) % 1000000 )); \
    printf '%s\n' +case=$$name +slot=$$slot +load=$$load +start=$$start +cut=$$cut +idle=$$idle \
      +seed=$$seed > $(2)/$$name.f; \
    $(call sim_gate,$(2)/files.f,tb_apply_probe,1,$(2)/$$name.f) > $(2)/$$name.txt 2>&1 < /dev/null; \
    echo $$? > $(2)/$$name.status; \
  done < $(2)/cases.txt && \
  python3 $(APPLY_CASES)/apply_table.py --dir $(2) --cases $(2)/cases.txt

.PHONY: lp_apply_probe lp_apply_probe_bad

lp_apply_probe:
	@mkdir -p $(LP_DIR)
	@start=$$(date +%s); \
	($(call apply_probe_run,$(LP_SOURCE),$(APPLY_DIR))) > $(APPLY_DIR).txt 2>&1; status=$$?; \
	cat $(APPLY_DIR).txt; \
	echo "apply_probe: $$(( $$(date +%s) - start )) s, runs in $(APPLY_DIR)"; exit $$status

# The bad case writes each channel slot in its head cycle. This target
# fails if the probe passes, if it does not refuse the case on the line
# that the patch expects, or if any case failed to run.
lp_apply_probe_bad:
	@rm -rf $(APPLY_DIR)_case && mkdir -p $(APPLY_DIR)_case && cp -r $(LP_SOURCE)/rtl $(APPLY_DIR)_case/
	@patch -p1 -s -d $(APPLY_DIR)_case < $(APPLY_BAD_CASE)
	@check=$$(sed -n 's/^# expect: *//p' $(APPLY_BAD_CASE)); \
	log=$(APPLY_DIR)_bad.txt; \
	if ($(call apply_probe_run,$(APPLY_DIR)_case,$(APPLY_DIR)_bad)) > $$log 2>&1; then \
	  echo "lp_apply_probe passed $(APPLY_BAD_CASE): $$log"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q -F "FAIL  $$check" $$log || ! grep -q '^PROBE FAIL$$' $$log || \
	    grep -q '^FAIL  [^ ]*  not run' $$log; then \
	  echo "lp_apply_probe did not refuse $(APPLY_BAD_CASE) on '$$check': $$log"; exit 1; \
	fi; \
	grep -F "FAIL  $$check" $$log; \
	grep '^apply_probe: [0-9]* cases' $$log; \
	echo "lp_apply_probe refused $(APPLY_BAD_CASE), as it must"

# The clock gates of the channel slots and of the correlator sums, read by
# probes that tests/cases/lp/tb_slot_gates.sv binds into the design while
# the locked testbench runs one run of the design description at its
# clk_main period.
SLOT_GATES_DIR      = $(LP_DIR)/slot_gates
SLOT_GATES_DESIGN   = $(LP_DIR)/design.json
SLOT_GATES_CASES    = tests/cases/lp
SLOT_GATES_BENCH    = tb_slot_gates
SLOT_GATES_TEST     = workload
SLOT_GATES_BAD_CASE = $(SLOT_GATES_CASES)/slot_gate_stuck.patch

# slot_gates_run source folder, folder
slot_gates_run = test -f $(SLOT_GATES_DESIGN) || { echo "slot_gates: no $(SLOT_GATES_DESIGN)"; exit 1; } && \
  mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(SLOT_GATES_DESIGN) | sed 's|^$(LP_SOURCE)/rtl/|$(1)/rtl/|' > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; echo $(SLOT_GATES_CASES)/$(SLOT_GATES_BENCH).sv; } > $(2)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    runs = [r.split() for r in d["bench"]["plusargs"] if r.split()[0] == "+test=" + sys.argv[2]]; \
    periods = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk_main"]; \
    len(runs) == 1 and len(periods) == 1 or sys.exit("slot_gates: no single run %s or clk_main period" % sys.argv[2]); \
    print("\n".join(runs[0] + ["+period_ns=%g" % periods[0]]))' \
    $(SLOT_GATES_DESIGN) $(SLOT_GATES_TEST) > $(2)/plusargs.f && \
  seed=$$(sed -n 's/^+seed=//p' $(2)/plusargs.f) && \
  $(call sim_gate,$(2)/files.f,$(SLOT_GATES_BENCH),$$seed,$(2)/plusargs.f) > $(2)/sim.txt 2>&1 && \
  grep -q '^BENCH PASS$$' $(2)/sim.txt && grep -q '^SLOT GATES PASS$$' $(2)/sim.txt

# slot_gates_lines folder
slot_gates_lines = grep '^slot gates' $(1)/sim.txt 2>/dev/null; \
  grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.txt 2>/dev/null || tail -5 $(1)/sim.txt 2>/dev/null

.PHONY: lp_slot_gates lp_slot_gates_bad

lp_slot_gates:
	@rm -rf $(SLOT_GATES_DIR)
	@start=$$(date +%s); \
	($(call slot_gates_run,$(LP_SOURCE),$(SLOT_GATES_DIR))); status=$$?; \
	echo "slot_gates: $$(( $$(date +%s) - start )) s, $(SLOT_GATES_TEST) run in $(SLOT_GATES_DIR)"; \
	$(call slot_gates_lines,$(SLOT_GATES_DIR)); exit $$status

# The bad case holds the enable of one engine slot gate at 1. This target
# fails if the check passes, or if it does not refuse the case on the line
# that the patch expects.
lp_slot_gates_bad:
	@rm -rf $(SLOT_GATES_DIR)_bad && mkdir -p $(SLOT_GATES_DIR)_bad/source
	@cp -r $(LP_SOURCE)/rtl $(SLOT_GATES_DIR)_bad/source/
	@patch -p1 -s -d $(SLOT_GATES_DIR)_bad/source < $(SLOT_GATES_BAD_CASE)
	@check=$$(sed -n 's/^# expect: *//p' $(SLOT_GATES_BAD_CASE)); \
	log=$(SLOT_GATES_DIR)_bad/sim.txt; \
	if ($(call slot_gates_run,$(SLOT_GATES_DIR)_bad/source,$(SLOT_GATES_DIR)_bad)); then \
	  echo "slot_gates passed $(SLOT_GATES_BAD_CASE)"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q -F "SLOT GATE FAIL: $$check" $$log || \
	    ! grep -q '^SLOT GATES FAIL$$' $$log || ! grep -q '^BENCH FAIL$$' $$log; then \
	  echo "slot_gates did not refuse $(SLOT_GATES_BAD_CASE) on '$$check': $$log"; exit 1; \
	fi; \
	grep -m1 -F "SLOT GATE FAIL: $$check" $$log; \
	echo "slot_gates refused $(SLOT_GATES_BAD_CASE), as it must"
