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

# Release 1.4's engines take channel 3's words one slot early when an epoch
# mark ends the copy right after the flagged slot. The probe of release 1.4
# and of the spare base holds them to exactly that in these cases.
APPLY_EARLY    = $(APPLY_CASES)/channel3_early.txt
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

# apply_probe_run engine source folder, folder, list of early applies or empty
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
  python3 $(APPLY_CASES)/apply_table.py --dir $(2) --cases $(2)/cases.txt $(if $(3),--known-early $(3))

.PHONY: lp_apply_probe lp_apply_probe_bad

lp_apply_probe:
	@mkdir -p $(LP_DIR)
	@start=$$(date +%s); \
	($(call apply_probe_run,$(LP_SOURCE),$(APPLY_DIR),$(APPLY_EARLY))) > $(APPLY_DIR).txt 2>&1; status=$$?; \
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
	if ($(call apply_probe_run,$(APPLY_DIR)_case,$(APPLY_DIR)_bad,$(APPLY_EARLY))) > $$log 2>&1; then \
	  echo "lp_apply_probe passed $(APPLY_BAD_CASE): $$log"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q -F "FAIL  $$check" $$log || ! grep -q '^PROBE FAIL$$' $$log || \
	    grep -q '^FAIL  [^ ]*  not run' $$log; then \
	  echo "lp_apply_probe did not refuse $(APPLY_BAD_CASE) on '$$check': $$log"; exit 1; \
	fi; \
	grep -F "FAIL  $$check" $$log; \
	grep '^apply_probe: [0-9]* cases' $$log; \
	echo "lp_apply_probe refused $(APPLY_BAD_CASE), as it must"

# The fixed engines of release 1.5 follow the model in every case. The bad
# case is release 1.4's engine, which must fail exactly the listed cases,
# each as an early apply.
FIXED_SOURCE ?=
FIXED_DIR    ?=
UNFIXED_SOURCE ?= $(LP_SOURCE)

.PHONY: fixed_apply_probe fixed_apply_probe_bad

fixed_apply_probe:
	@test -n "$(FIXED_SOURCE)" -a -n "$(FIXED_DIR)" || { echo "apply_probe: FIXED_SOURCE and FIXED_DIR are needed"; exit 1; }
	@mkdir -p $(FIXED_DIR)
	@start=$$(date +%s); \
	($(call apply_probe_run,$(FIXED_SOURCE),$(FIXED_DIR)/apply_probe,)) > $(FIXED_DIR)/apply_probe.txt 2>&1; status=$$?; \
	cat $(FIXED_DIR)/apply_probe.txt; \
	echo "apply_probe: $$(( $$(date +%s) - start )) s, runs in $(FIXED_DIR)/apply_probe"; exit $$status

fixed_apply_probe_bad:
	@test -n "$(FIXED_DIR)" || { echo "apply_probe: FIXED_DIR is needed"; exit 1; }
	@mkdir -p $(FIXED_DIR)
	@log=$(FIXED_DIR)/apply_probe_bad.txt; \
	if ($(call apply_probe_run,$(UNFIXED_SOURCE),$(FIXED_DIR)/apply_probe_bad,)) > $$log 2>&1; then \
	  echo "apply_probe passed release 1.4's engine: $$log"; exit 1; \
	fi; \
	failed=$$(sed -n 's/^FAIL  \([^ ]*\)  .*/\1/p' $$log | sort -u); \
	listed=$$(grep -v '^#' $(APPLY_EARLY) | sort -u); \
	early=$$(grep -c '^FAIL  [^ ]*  the engine under test applies one slot early' $$log); \
	if [ -z "$$listed" ] || [ "$$failed" != "$$listed" ] || [ "$$early" -ne $$(echo "$$listed" | wc -l) ] || \
	    ! grep -q '^PROBE FAIL$$' $$log || grep -q '^FAIL  [^ ]*  not run' $$log; then \
	  echo "apply_probe did not fail exactly the listed cases of release 1.4's engine as early applies: $$log"; \
	  exit 1; \
	fi; \
	grep '^FAIL  ' $$log; \
	grep '^apply_probe: [0-9]* cases' $$log; \
	echo "apply_probe failed release 1.4's engine on exactly the $$early listed channel 3 cases, as it must"

# The engines of releases 1.1 (maritime_cmb, ECO_SOURCE) and 1.3 (the speed
# grade, CMB135_SOURCE) in the same probe: each passes only if it applies
# exactly the listed channel 3 cases one slot early and follows the model in
# every other case, which is release 1.4's weakness. Those releases keep
# their engines; the target records that they share it.
.PHONY: release_apply_probes

release_apply_probes: $(ECO_DESIGN) $(CMB135_DESIGN)
	@mkdir -p $(APPLY_DIR)_releases
	@status=0; for release in eco:$(ECO_SOURCE) cmb135:$(CMB135_SOURCE); do \
	  rel=$${release%%:*}; src=$${release#*:}; log=$(APPLY_DIR)_releases/$$rel.txt; \
	  if ($(call apply_probe_run,$$src,$(APPLY_DIR)_releases/$$rel,$(APPLY_EARLY))) > $$log 2>&1; then \
	    grep '^apply_probe: [0-9]* cases' $$log; \
	    echo "apply_probe: the engine of $$src applies exactly the listed channel 3 cases one slot early"; \
	  else \
	    grep '^FAIL  ' $$log; echo "apply_probe: the engine of $$src does not match the list: $$log"; status=1; \
	  fi; \
	done; exit $$status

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

# Copies of a level's sources with the enable of every slot gate of one kind
# held at 1 (the patches slot_gates_held_*.patch): each copy must fail the
# locked bench in each of HELD_TESTS, with the bench's own failure line. The
# level's sources and design description are HELD_SOURCE and HELD_DESIGN,
# release 1.4's unless a level names its own. Each copy and run goes to a
# folder of its own, and the runs go side by side.
HELD_SOURCE ?= $(LP_SOURCE)
HELD_DESIGN ?= $(LP_DESIGN)
HELD_DIR    ?= $(LP_DIR)/slot_gates_held
HELD_CASES   = $(sort $(wildcard $(SLOT_GATES_CASES)/slot_gates_held_*.patch))
HELD_TESTS   = workload tracking

# held_run copy folder, run folder, test: leaves the bench's output in
# sim.txt and its exit status in status
held_run = mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(HELD_DESIGN) | sed "s|^$(HELD_SOURCE)/rtl/|$(1)/rtl/|" > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; } > $(2)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    runs = [r.split() for r in d["bench"]["plusargs"] if r.split()[0] == "+test=" + sys.argv[2]]; \
    periods = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk_main"]; \
    len(runs) == 1 and len(periods) == 1 or sys.exit("slot_gates_held: no single run %s or clk_main period" % sys.argv[2]); \
    print("\n".join(runs[0] + ["+period_ns=%g" % periods[0]]))' \
    $(HELD_DESIGN) $(3) > $(2)/plusargs.f && \
  top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(HELD_DESIGN)) && \
  seed=$$(sed -n 's/^+seed=//p' $(2)/plusargs.f) && \
  { $(call sim_gate,$(2)/files.f,$$top,$$seed,$(2)/plusargs.f) > $(2)/sim.txt 2>&1; echo $$? > $(2)/status; }

# held_copies folder, list of cases: one copy of HELD_SOURCE's RTL for each
# case, with the case applied (an empty case name applies none)
held_copies = rm -rf $(1) && mkdir -p $(1) && \
  for case in $(2); do \
    copy=$(1)/$$(basename $$case .patch); mkdir -p $$copy && cp -r $(HELD_SOURCE)/rtl $$copy/ || exit 1; \
    test "$$case" = unpatched || patch -p1 -s -d $$copy < $$case || \
      { echo "slot_gates_held: $$case does not apply to $(HELD_SOURCE)"; exit 1; }; \
  done

# held_judge folder: passes only if every run of every copy ended in the
# bench's failure line
held_judge = status=0; \
  for run in $(1)/*/run_*; do \
    name=$${run\#$(1)/}; \
    if grep -q '^BENCH PASS$$' $$run/sim.txt; then \
      echo "FAIL  $$name  the copy passed the bench"; status=1; \
    elif grep -q '^BENCH FAIL$$' $$run/sim.txt && grep -q '^\[.*\] FAIL test=' $$run/sim.txt; then \
      echo "PASS  $$name  $$(grep -m1 '^\[.*\] FAIL test=' $$run/sim.txt)"; \
    else \
      echo "FAIL  $$name  the run ended without the bench's verdict: $$run/sim.txt"; status=1; \
    fi; \
  done; \
  test $$(ls -d $(1)/*/run_* 2>/dev/null | wc -l) -gt 0 || { echo "FAIL  no run"; status=1; }; \
  test $$status -eq 0

.PHONY: slot_gates_held slot_gates_held_bad

slot_gates_held: $(HELD_DESIGN)
	@test -n "$(HELD_CASES)" || { echo "slot_gates_held: no cases in $(SLOT_GATES_CASES)"; exit 1; }
	@$(call held_copies,$(HELD_DIR),$(HELD_CASES))
	@start=$$(date +%s); \
	for copy in $(HELD_DIR)/*/; do copy=$${copy%/}; for test in $(HELD_TESTS); do \
	  ( $(call held_run,$$copy,$$copy/run_$$test,$$test) ) & \
	done; done; wait; \
	$(call held_judge,$(HELD_DIR)); status=$$?; \
	echo "slot_gates_held: $$(( $$(date +%s) - start )) s, copies of $(HELD_SOURCE) in $(HELD_DIR)"; \
	exit $$status

# The bad case is a copy with no enable held, which passes the bench, so the
# check must refuse it.
slot_gates_held_bad: $(HELD_DESIGN)
	@$(call held_copies,$(HELD_DIR)_bad,unpatched)
	@( $(call held_run,$(HELD_DIR)_bad/unpatched,$(HELD_DIR)_bad/unpatched/run_workload,workload) ); \
	if ($(call held_judge,$(HELD_DIR)_bad)) > $(HELD_DIR)_bad/judge.txt 2>&1; then \
	  cat $(HELD_DIR)_bad/judge.txt; echo "slot_gates_held passed a copy with no enable held"; exit 1; \
	elif ! grep -q '^FAIL  unpatched/run_workload  the copy passed the bench$$' $(HELD_DIR)_bad/judge.txt; then \
	  cat $(HELD_DIR)_bad/judge.txt; echo "slot_gates_held did not refuse the unpatched copy as passing the bench"; exit 1; \
	fi; \
	cat $(HELD_DIR)_bad/judge.txt; \
	echo "slot_gates_held refused the copy with no enable held, as it must"
