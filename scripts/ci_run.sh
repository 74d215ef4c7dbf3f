#!/usr/bin/env bash
# ============================================================================
# ci_run.sh : the steps of make ci, in three lanes
# ============================================================================
#
# Called by the ci target of the Makefile, which sets the variables below.
#
#   function group  the sign-off command's lock, design, bench, coverage and
#                   mutant checks, in the background at CI_JOBS jobs
#   start           synthesis to scan stitching, and the ECO's patched copy,
#                   in turn at CI_THREADS threads
#   layout lane     routing and hand-off of release 1.0, the release 1.1 ECO
#                   on it and the ECO's early sign-off, at CI_THREADS threads
#   check lane      the flow and floorplan checks and their bad cases,
#                   equivalence and early sign-off of the placed design, the
#                   ECO's synthesis and the proof of mutant survivor 9 with
#                   its bad case, at CI_SIDE_THREADS threads; then,
#                   once the layout lane has made the ECO, the ECO's
#                   function group
#
# The start builds everything that both lanes read, so that the two lanes
# never build the same file. A failed step stops the steps after it in its
# lane; the script still waits for every lane, prints each step's verdict
# and time and fails if any step failed.
#
# Each step writes its log to CI_OUT/STEP.txt.

set -u

for name in MAKE CI_OUT DESIGN_TOP CI_CHECKS CI_JOBS CI_THREADS CI_SIDE_THREADS; do
  if [[ -z "${!name:-}" ]]; then
    echo "ci_run.sh: $name is not set" >&2
    exit 2
  fi
done

START_STEPS=(place scan_stitch eco_source)
LAYOUT_STEPS=(eco_finish eco_early_signoff)
CHECK_STEPS=(check_flow check_flow_bad check_floorplan check_floorplan_bad equiv early_signoff
             eco_synth survivor_proof survivor_proof_bad)
AFTER_LAYOUT_STEPS=(eco_function)

mkdir -p "$CI_OUT"
rm -f "$CI_OUT"/*.verdict "$CI_OUT"/layout.done "$CI_OUT"/function_time.txt
start=$(date +%s)

# step NAME THREADS: runs one make target, writes NAME.verdict as
# "NAME VERDICT SECONDS" and returns the target's status.
step() {
  local name=$1 threads=$2 begin status verdict
  begin=$(date +%s)
  "$MAKE" --no-print-directory "$name" THREADS="$threads" > "$CI_OUT/$name.txt" 2>&1
  status=$?
  verdict=pass
  [[ $status -eq 0 ]] || verdict=FAIL
  printf '%-20s %-4s %5d s  %s\n' "$name" "$verdict" $(($(date +%s) - begin)) \
    "$CI_OUT/$name.txt" > "$CI_OUT/$name.verdict"
  cat "$CI_OUT/$name.verdict"
  return $status
}

# lane THREADS STEP..: runs the steps in turn and stops at the first failure.
lane() {
  local threads=$1
  shift
  local name
  for name in "$@"; do
    step "$name" "$threads" || { tail -n 20 "$CI_OUT/$name.txt"; return 1; }
  done
}

( signoff run "signoff/$DESIGN_TOP.toml" --only "$CI_CHECKS" --out "$CI_OUT/function" \
    -j "$CI_JOBS" > "$CI_OUT/function.txt" 2>&1
  status=$?
  echo $(($(date +%s) - start)) > "$CI_OUT/function_time.txt"
  exit $status ) &
function_pid=$!
echo "function group ($CI_CHECKS) in the background, -j $CI_JOBS"
echo "layout steps at $CI_THREADS threads, checks at $CI_SIDE_THREADS"

flow_status=0
if lane "$CI_THREADS" "${START_STEPS[@]}"; then
  ( lane "$CI_THREADS" "${LAYOUT_STEPS[0]}"; status=$?
    echo $status > "$CI_OUT/layout.done"
    [[ $status -eq 0 ]] && lane "$CI_THREADS" "${LAYOUT_STEPS[@]:1}" ) &
  layout_pid=$!
  ( lane "$CI_SIDE_THREADS" "${CHECK_STEPS[@]}" || exit 1
    while [[ ! -f "$CI_OUT/layout.done" ]]; do sleep 5; done
    if [[ $(cat "$CI_OUT/layout.done") -ne 0 ]]; then
      echo "${AFTER_LAYOUT_STEPS[*]}: not run, since ${LAYOUT_STEPS[0]} failed"
      exit 1
    fi
    lane "$CI_THREADS" "${AFTER_LAYOUT_STEPS[@]}" ) &
  check_pid=$!
  wait $layout_pid || flow_status=1
  wait $check_pid || flow_status=1
else
  flow_status=1
fi
flow_time=$(($(date +%s) - start))

wait $function_pid
function_status=$?

echo "steps:"
passed=0 failed=0 missing=0
for name in "${START_STEPS[@]}" "${LAYOUT_STEPS[@]}" "${CHECK_STEPS[@]}" "${AFTER_LAYOUT_STEPS[@]}"; do
  if [[ -f "$CI_OUT/$name.verdict" ]]; then
    sed 's/^/  /' "$CI_OUT/$name.verdict"
    if grep -q " pass " "$CI_OUT/$name.verdict"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  else
    printf '  %-20s %-4s\n' "$name" "not run"
    missing=$((missing + 1))
    flow_status=1
  fi
done
verdict=pass
if [[ $function_status -eq 0 ]]; then passed=$((passed + 1)); else verdict=FAIL failed=$((failed + 1)); fi
printf '%-20s %-4s %5s s  %s\n' "function group" "$verdict" \
  "$(cat "$CI_OUT/function_time.txt" 2>/dev/null || echo '?')" "$CI_OUT/function.txt"
grep -E '^(PASS|FAIL|N/A|ERROR) ' "$CI_OUT/function.txt" | sed 's/^/  /'
tail -n 1 "$CI_OUT/function.txt"
echo "ci: flow $flow_time s, wall $(($(date +%s) - start)) s"
echo "ci: $passed passed, $failed failed, $missing not run (the function group counted as one step)"
[[ $flow_status -eq 0 && $function_status -eq 0 ]]
