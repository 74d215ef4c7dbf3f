# ============================================================================
# bench.mk : engine count check of the derivative's bench
# ============================================================================

# Every run of the derivative's bench is given the build's engine count
# (+engines), and the bench fails when status word 1 reports another. The
# recipe first checks that every run of the design description has the
# count, then runs the workload run, which must pass on the derivative and
# fail on a copy built with two engines. Include this file after the
# derivative's variables (CMB12_DIR, CMB12_SOURCE, CMB12_DESIGN), since the
# rules name them as prerequisites.
CMB12_BENCH_TOP  = tb_maritime_cmb
CMB12_COUNT_CASE = tests/cases/cmb12_two_engines.patch

# cmb12_count_run source folder, folder
cmb12_count_run = rm -rf $(2) && mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(CMB12_DESIGN) | sed 's|^$(CMB12_SOURCE)/|$(1)/|' > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; } > $(2)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); runs = d["bench"]["plusargs"]; \
    bare = [run for run in runs if not any(word.startswith("+engines=") for word in run.split())]; \
    workload = [run.split() for run in runs if "+test=workload" in run.split()]; \
    sys.exit("cmb12_bench_count: runs without +engines: " + "; ".join(bare)) if bare else None; \
    sys.exit("cmb12_bench_count: not one workload run") if len(workload) != 1 else None; \
    print("\n".join(workload[0] + ["+period_ns=%s" % d["clocks"][0]["period_ns"]]))' \
    $(CMB12_DESIGN) > $(2)/plusargs.f && \
  $(call sim_gate,$(2)/files.f,$(CMB12_BENCH_TOP),$$(sed -n 's/^+seed=//p' $(2)/plusargs.f),$(2)/plusargs.f) \
    > $(2)/sim.txt 2>&1 && \
  tail -1 $(2)/sim.txt | grep -q '^BENCH PASS'

.PHONY: cmb12_bench_count cmb12_bench_count_bad

cmb12_bench_count: $(CMB12_DESIGN)
	@$(call cmb12_count_run,$(CMB12_SOURCE),$(CMB12_DIR)/bench_count); status=$$?; \
	  grep -h -E 'synthetic engines|^FIGURE|BENCH (PASS|FAIL)|\] FAIL ' $(CMB12_DIR)/bench_count/sim.txt \
	    2>/dev/null | head -8; exit $$status

# The bad case sets the derivative back to two engines. This target fails
# if the run passes, or fails on anything but the case's expected message.
cmb12_bench_count_bad: $(CMB12_DESIGN)
	@rm -rf $(CMB12_DIR)/bench_count_case && cp -r $(CMB12_SOURCE) $(CMB12_DIR)/bench_count_case
	@patch -p1 -s -d $(CMB12_DIR)/bench_count_case < $(CMB12_COUNT_CASE)
	@check=$$(sed -n 's/^# expect: *//p' $(CMB12_COUNT_CASE)); \
	if $(call cmb12_count_run,$(CMB12_DIR)/bench_count_case,$(CMB12_DIR)/bench_count_bad); then \
	  echo "cmb12_bench_count passed $(CMB12_COUNT_CASE)"; exit 1; \
	elif [ -z "$$check" ] || ! grep -F "$$check" $(CMB12_DIR)/bench_count_bad/sim.txt 2>/dev/null | \
	    grep -q '\] FAIL ' || ! grep -q "^BENCH FAIL" $(CMB12_DIR)/bench_count_bad/sim.txt; then \
	  echo "cmb12_bench_count did not refuse $(CMB12_COUNT_CASE) on '$$check': $(CMB12_DIR)/bench_count_bad"; \
	  exit 1; \
	fi; \
	grep -m1 -F "$$check" $(CMB12_DIR)/bench_count_bad/sim.txt; \
	echo "cmb12_bench_count refused $(CMB12_COUNT_CASE), as it must"
