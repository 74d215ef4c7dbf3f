#!/usr/bin/env bash
# ============================================================================
# ci_run.sh : the steps of make ci, in lanes
# ============================================================================
#
# Called by the ci target of the Makefile, which sets the variables below.
#
#   function groups the sign-off command's lock, design, bench, coverage and
#                   mutant checks on the RTL of each hand-off (releases 1.1,
#                   1.3 and 1.5), in the background at CI_JOBS jobs each
#   start           synthesis to scan stitching, and the ECO's patched copy,
#                   in turn at CI_THREADS threads
#   layout lane     routing and hand-off of release 1.0, the release 1.1 ECO
#                   on it and the ECO's early sign-off, at CI_THREADS threads
#   check lane      the flow and floorplan checks and their bad cases,
#                   equivalence and early sign-off of the placed design, the
#                   ECO's synthesis and the proof of mutant survivor 9 with
#                   its bad case, at CI_SIDE_THREADS threads; then,
#                   once the layout lane has made the ECO, the ECO's
#                   frozen-layout and equivalence checks (its bench runs in
#                   release 1.1's function group)
#   derivative lane the derivative's, the speed grade's and then the power
#                   recovery's synthesis to scan stitching, flow and
#                   floorplan checks with their bad cases, equivalence and
#                   early sign-off, at CI12_THREADS
#   spare lane      the spare cell base's synthesis, placement, spare
#                   clusters and scan stitching, its flow and floorplan
#                   checks, the spare report of the stitched layout, each
#                   with its bad cases, equivalence and early sign-off, at
#                   CI12_THREADS
#
# The start builds everything that both lanes read, so that the two lanes
# never build the same file. A failed step stops the steps after it in its
# lane; the script still waits for every lane, prints each step's verdict
# and time and fails if any step failed.
#
# Each step writes its log to CI_OUT/STEP.txt.

set -u

for name in MAKE CI_OUT DESIGN_TOP CI_CHECKS CI_JOBS CI_THREADS CI_SIDE_THREADS CI12_THREADS; do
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
CMB12_STEPS=(cmb12_scan_stitch cmb12_check_flow cmb12_check_flow_bad cmb12_check_floorplan
             cmb12_check_floorplan_bad cmb12_equiv cmb12_early_signoff)
CMB135_STEPS=(cmb135_scan_stitch cmb135_check_flow cmb135_check_flow_bad cmb135_check_floorplan
              cmb135_check_floorplan_bad cmb135_equiv cmb135_early_signoff)
LP_STEPS=(lp_scan_stitch lp_check_flow lp_check_flow_bad lp_check_floorplan lp_check_floorplan_bad
          lp_equiv lp_early_signoff)
SP_STEPS=(sp_scan_stitch sp_check_flow sp_check_flow_bad sp_check_floorplan sp_check_floorplan_bad
          sp_spare_report_placed sp_spare_report_placed_bad sp_equiv sp_early_signoff)

# The function groups: name, the target that builds the release's patched
# copy, its sign-off configuration and its title.
FUNCTION_GROUPS=(
  "function11 eco_source signoff/maritime_cmb_eco.toml release_1.1"
  "function13 cmb135_source signoff/maritime_cmb12_135.toml release_1.3"
  "function15 spe_source signoff/maritime_cmb12_sp-eco.toml release_1.5"
)

mkdir -p "$CI_OUT"
rm -f "$CI_OUT"/*.verdict "$CI_OUT"/layout.done "$CI_OUT"/function*_time.txt
start=$(date +%s)

# step NAME THREADS: runs one make target, writes NAME.verdict as
# "NAME VERDICT SECONDS" and returns the target's status. The steps run at a
# lower priority than the function groups, whose simulator builds are the
# longest chain of the run.
step() {
  local name=$1 threads=$2 begin status verdict
  begin=$(date +%s)
  nice -n 10 "$MAKE" --no-print-directory "$name" THREADS="$threads" > "$CI_OUT/$name.txt" 2>&1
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

# function_group NAME CONFIG JOBS: the function group of one level in the
# background, its log in CI_OUT/NAME.txt and its time in NAME_time.txt.
function_group() {
  local name=$1 config=$2 jobs=$3
  ( signoff run "$config" --only "$CI_CHECKS" --out "$CI_OUT/$name" -j "$jobs" \
      > "$CI_OUT/$name.txt" 2>&1
    status=$?
    echo $(($(date +%s) - start)) > "$CI_OUT/${name}_time.txt"
    exit $status ) &
}

SOURCE_STEPS=(cmb12_source)
declare -A group_pid
for entry in "${FUNCTION_GROUPS[@]}"; do
  read -r name source config title <<< "$entry"
  [[ " ${START_STEPS[*]} " == *" $source "* ]] || SOURCE_STEPS+=("$source")
  if step "$source" 1 > /dev/null; then
    function_group "$name" "$config" "$CI_JOBS"
    group_pid[$name]=$!
  fi
done
echo "function groups ($CI_CHECKS) of releases 1.1, 1.3 and 1.5 in the background, -j $CI_JOBS each"
echo "layout steps at $CI_THREADS threads, checks at $CI_SIDE_THREADS, derivative at $CI12_THREADS"

flow_status=0
cmb12_lane_pid=
if step cmb12_source 1 > /dev/null; then
  lane "$CI12_THREADS" "${CMB12_STEPS[@]}" "${CMB135_STEPS[@]}" "${LP_STEPS[@]}" &
  cmb12_lane_pid=$!
fi
lane "$CI12_THREADS" "${SP_STEPS[@]}" &
spare_lane_pid=$!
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
if [[ -n $cmb12_lane_pid ]]; then
  wait $cmb12_lane_pid || flow_status=1
fi
wait $spare_lane_pid || flow_status=1
flow_time=$(($(date +%s) - start))

declare -A group_status
for entry in "${FUNCTION_GROUPS[@]}"; do
  read -r name source config title <<< "$entry"
  group_status[$name]=1
  if [[ -n ${group_pid[$name]:-} ]]; then
    wait "${group_pid[$name]}"
    group_status[$name]=$?
  fi
done

echo "steps:"
passed=0 failed=0 missing=0
for name in "${SOURCE_STEPS[@]}" "${START_STEPS[@]}" "${LAYOUT_STEPS[@]}" "${CHECK_STEPS[@]}" \
            "${AFTER_LAYOUT_STEPS[@]}" "${CMB12_STEPS[@]}" "${CMB135_STEPS[@]}" "${LP_STEPS[@]}" \
            "${SP_STEPS[@]}"; do
  if [[ -f "$CI_OUT/$name.verdict" ]]; then
    sed 's/^/  /' "$CI_OUT/$name.verdict"
    if grep -q " pass " "$CI_OUT/$name.verdict"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  else
    printf '  %-20s %-4s\n' "$name" "not run"
    missing=$((missing + 1))
    flow_status=1
  fi
done

# group_verdict NAME STATUS TITLE: prints the group's verdict, time and
# check lines, and counts it as one step.
group_verdict() {
  local name=$1 status=$2 title=$3 verdict=pass
  if [[ ! -f "$CI_OUT/$name.txt" ]]; then
    printf '%-20s %-4s\n' "$title" "not run"
    missing=$((missing + 1))
    return
  fi
  if [[ $status -eq 0 ]]; then passed=$((passed + 1)); else verdict=FAIL failed=$((failed + 1)); fi
  printf '%-20s %-4s %5s s  %s\n' "$title" "$verdict" \
    "$(cat "$CI_OUT/${name}_time.txt" 2>/dev/null || echo '?')" "$CI_OUT/$name.txt"
  grep -E '^(PASS|FAIL|N/A|ERROR) ' "$CI_OUT/$name.txt" | sed 's/^/  /'
  tail -n 1 "$CI_OUT/$name.txt"
}

function_status=0
for entry in "${FUNCTION_GROUPS[@]}"; do
  read -r name source config title <<< "$entry"
  group_verdict "$name" "${group_status[$name]}" "function, ${title/_/ }"
  [[ ${group_status[$name]} -eq 0 ]] || function_status=1
done
echo "ci: flow $flow_time s, wall $(($(date +%s) - start)) s"
echo "ci: $passed passed, $failed failed, $missing not run (each function group counted as one step)"
[[ $flow_status -eq 0 && $function_status -eq 0 ]]
