# ============================================================================
# bench.mk : engine count check of the derivative's bench
# ============================================================================

# Every run of the derivative's bench is given the build's engine count
# (+engines), and the bench fails when status word 1 reports another. The
# recipe first checks that every run of the design description has the
# count, then runs the workload run, which must pass on the patched copy
# and fail on a copy built with two engines. The copy, its description and
# folder are GATE_SOURCE, GATE_DESIGN and GATE_DIR, which the level's make
# passes: make cmb12_bench_count, or cmb135_bench_count for the speed grade.
COUNT_BENCH_TOP = tb_maritime_cmb
COUNT_CASE      = tests/cases/cmb12_two_engines.patch

# bench_count_run source folder, folder
bench_count_run = rm -rf $(2) && mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(GATE_DESIGN) | sed 's|^$(GATE_SOURCE)/|$(1)/|' > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; } > $(2)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); runs = d["bench"]["plusargs"]; \
    bare = [run for run in runs if not any(word.startswith("+engines=") for word in run.split())]; \
    workload = [run.split() for run in runs if "+test=workload" in run.split()]; \
    sys.exit("bench_count: runs without +engines: " + "; ".join(bare)) if bare else None; \
    sys.exit("bench_count: not one workload run") if len(workload) != 1 else None; \
    print("\n".join(workload[0] + ["+period_ns=%s" % d["clocks"][0]["period_ns"]]))' \
    $(GATE_DESIGN) > $(2)/plusargs.f && \
  $(call sim_gate,$(2)/files.f,$(COUNT_BENCH_TOP),$$(sed -n 's/^+seed=//p' $(2)/plusargs.f),$(2)/plusargs.f) \
    > $(2)/sim.txt 2>&1 && \
  tail -1 $(2)/sim.txt | grep -q '^BENCH PASS'

.PHONY: bench_count bench_count_bad

bench_count: $(GATE_DESIGN)
	@$(call bench_count_run,$(GATE_SOURCE),$(GATE_DIR)/bench_count); status=$$?; \
	  grep -h -E 'synthetic engines|^FIGURE|BENCH (PASS|FAIL)|\] FAIL ' $(GATE_DIR)/bench_count/sim.txt \
	    2>/dev/null | head -8; exit $$status

# The bad case sets the copy back to two engines. This target fails if the
# run passes, or fails on anything but the case's expected message.
bench_count_bad: $(GATE_DESIGN)
	@rm -rf $(GATE_DIR)/bench_count_case && cp -r $(GATE_SOURCE) $(GATE_DIR)/bench_count_case
	@patch -p1 -s -d $(GATE_DIR)/bench_count_case < $(COUNT_CASE)
	@check=$$(sed -n 's/^# expect: *//p' $(COUNT_CASE)); \
	if $(call bench_count_run,$(GATE_DIR)/bench_count_case,$(GATE_DIR)/bench_count_bad); then \
	  echo "bench_count passed $(COUNT_CASE)"; exit 1; \
	elif [ -z "$$check" ] || ! grep -F "$$check" $(GATE_DIR)/bench_count_bad/sim.txt 2>/dev/null | \
	    grep -q '\] FAIL ' || ! grep -q "^BENCH FAIL" $(GATE_DIR)/bench_count_bad/sim.txt; then \
	  echo "bench_count did not refuse $(COUNT_CASE) on '$$check': $(GATE_DIR)/bench_count_bad"; \
	  exit 1; \
	fi; \
	grep -m1 -F "$$check" $(GATE_DIR)/bench_count_bad/sim.txt; \
	echo "bench_count refused $(COUNT_CASE), as it must"
