#!/usr/bin/env bash
# ============================================================================
# ci_run.sh : the steps of make ci, in lanes
# ============================================================================
#
# Called by the ci target of the Makefile, which sets the variables below.
#
#   function groups the sign-off command's lock, design, bench, coverage and
#                   mutant checks on the RTL of each hand-off (release 1.6
#                   of maritime_cmb, and of maritime_cmb12 at 135 and at
#                   117.5 MHz), in the background at CI_JOBS jobs each
#   start lane      release 1.0's synthesis to scan stitching, then release
#                   1.6 of maritime_cmb through the steps of a level, at
#                   CI_THREADS threads
#   check lane      once release 1.0 is stitched, its flow and floorplan
#                   checks and their bad cases, equivalence and early
#                   sign-off, and the proof of mutant survivor 9 with its bad
#                   case, at CI_SIDE_THREADS threads
#   derivative lane releases 1.2, 1.3 and 1.4 through the steps of a level,
#                   at CI12_THREADS
#   release lane    release 1.6 of maritime_cmb12 at 135 and at 117.5 MHz
#                   through the steps of a level, the latter with the spare
#                   report of its stitched layout and its bad cases, at
#                   CI12_THREADS
#
# The steps of a level are synthesis to scan stitching, the flow and
# floorplan checks with their bad cases, equivalence of the placed netlist
# with the RTL and the early sign-off. No two lanes build the same file. A failed step stops the steps after it in its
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

# level_steps PREFIX: the steps of a level
level_steps() {
  local prefix=$1
  echo "${prefix}scan_stitch ${prefix}check_flow ${prefix}check_flow_bad ${prefix}check_floorplan" \
       "${prefix}check_floorplan_bad ${prefix}equiv ${prefix}early_signoff"
}

START_STEPS=(place scan_stitch)
CHECK_STEPS=(check_flow check_flow_bad check_floorplan check_floorplan_bad equiv early_signoff
             survivor_proof survivor_proof_bad)
FIX_STEPS=($(level_steps fix_))
CMB12_STEPS=($(level_steps cmb12_) $(level_steps cmb135_) $(level_steps lp_))
RELEASE_STEPS=($(level_steps fix135_) $(level_steps fixsp_) fixsp_spare_report_placed
               fixsp_spare_report_placed_bad)

# The function groups: name, the target that builds the release's patched
# copy, its sign-off configuration and its title.
FUNCTION_GROUPS=(
  "function_fix fix_source signoff/maritime_cmb-fix.toml release_1.6_of_maritime_cmb"
  "function_fix135 fix135_source signoff/maritime_cmb12_135-fix.toml release_1.6_at_135_MHz"
  "function_fixsp fixsp_source signoff/maritime_cmb12_sp-fix.toml release_1.6_at_117.5_MHz"
)

mkdir -p "$CI_OUT"
rm -f "$CI_OUT"/*.verdict "$CI_OUT"/function*_time.txt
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
echo "function groups ($CI_CHECKS) of release 1.6 in the background, -j $CI_JOBS each"
echo "start lane at $CI_THREADS threads, checks at $CI_SIDE_THREADS, other lanes at $CI12_THREADS"

flow_status=0
cmb12_lane_pid=
if step cmb12_source 1 > /dev/null; then
  lane "$CI12_THREADS" "${CMB12_STEPS[@]}" &
  cmb12_lane_pid=$!
fi
lane "$CI12_THREADS" "${RELEASE_STEPS[@]}" &
release_lane_pid=$!
if lane "$CI_THREADS" "${START_STEPS[@]}"; then
  lane "$CI_SIDE_THREADS" "${CHECK_STEPS[@]}" &
  check_pid=$!
  lane "$CI_THREADS" "${FIX_STEPS[@]}" || flow_status=1
  wait $check_pid || flow_status=1
else
  flow_status=1
fi
if [[ -n $cmb12_lane_pid ]]; then
  wait $cmb12_lane_pid || flow_status=1
fi
wait $release_lane_pid || flow_status=1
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
for name in "${SOURCE_STEPS[@]}" "${START_STEPS[@]}" "${CHECK_STEPS[@]}" "${FIX_STEPS[@]}" \
            "${CMB12_STEPS[@]}" "${RELEASE_STEPS[@]}"; do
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
  group_verdict "$name" "${group_status[$name]}" "function, ${title//_/ }"
  [[ ${group_status[$name]} -eq 0 ]] || function_status=1
done
echo "ci: flow $flow_time s, wall $(($(date +%s) - start)) s"
echo "ci: $passed passed, $failed failed, $missing not run (each function group counted as one step)"
[[ $flow_status -eq 0 && $function_status -eq 0 ]]
