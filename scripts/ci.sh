#!/usr/bin/env bash
# Checks run on every landing: make ci
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci/lanes
passed=0
failed=0
failures=()

# Count and print one result
report() {
  local name=$1 status=$2 seconds=$3 note=${4:-}
  local log=build/ci/$name.log
  if [[ $status == PASS ]]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
    return
  fi
  failed=$((failed + 1))
  failures+=("$name")
  if [[ -n $note ]]; then
    echo "FAIL  $name ($note)"
  else
    echo "FAIL  $name ($seconds s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# Run one check and keep its log; a check that can't run counts as failed
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    report "$name" PASS $((SECONDS - start))
  else
    report "$name" FAIL $((SECONDS - start))
    return 1
  fi
}

# A check of our own must fail on its bad input
must_fail() {
  ! "$@"
}

# model and generated files
check model_factored python3 model/check_factored.py
check model_factored_inject must_fail python3 model/check_factored.py --inject swap
check model_accuracy python3 model/check_accuracy.py
check cases_regenerated python3 tests/cases/gen_cases.py --check
check transform_tables_regenerated python3 scripts/gen_transform_tables.py --check

# multiplier against the simulator's product
check mult scripts/check_mult.sh
check mult_inject must_fail scripts/check_mult.sh --inject

# four-state reset check
check xcheck scripts/xcheck.sh
check xcheck_inject must_fail scripts/xcheck.sh --inject

# IR-drop sum across the levels, on made-up reports
check ir_sum_self_test python3 scripts/ir_sum.py --self-test

# Both flows below read the approved-cell lists, and each make rewrites
# their hash on the way. We build the lists once here, and the top's make
# is told to leave them alone.
cells_built=0
check cells make cells && cells_built=1

# Checks of the lanes below, each with its own pinned thread count. The
# counts add up to the machine's 15 cores (4 + 2 + 6 + 3), so no check waits
# on another's and the runs repeat exactly. The partition's flow keeps the
# Makefile's 4 threads, so that its placement is the one a plain make gives.

flow_grid_engine() {
  make ci-flow THREADS=4
}

early_grid_engine() {
  signoff run signoff/grid_engine.toml --early build/grid_engine/global_place.odb -j 4 \
    --out build/signoff/ci-early-grid_engine
}

# grid_engine is a black box in the top's synthesis, which reads none of its views
synth_pme_mesh() {
  make synth LEVEL=pme_mesh THREADS=2 -o build/cells/cells.hash
}

early_pme_mesh() {
  signoff run signoff/pme_mesh.toml --early build/pme_mesh/synth.v -j 2 --out build/signoff/ci-early-pme_mesh
}

signoff_pme_mesh() {
  signoff run signoff/pme_mesh.toml --only lock,design,bench,mutants,coverage -j 6 \
    --out build/signoff/ci-pme_mesh
}

signoff_grid_engine() {
  signoff run signoff/grid_engine.toml --only lock,design,bench,mutants,coverage -j 3 \
    --out build/signoff/ci-grid_engine
}

# Lanes

declare -A lane_checks lane_pid lane_of_pid

# A lane runs its checks in turn, and each only after the one before it has
# passed, because it reads what that one built. A line for each result goes
# to the lane's file.
run_lane() {
  local results=$1 name start
  shift
  for name in "$@"; do
    start=$SECONDS
    if "$name" > "build/ci/$name.log" 2>&1; then
      echo "PASS $name $((SECONDS - start))" >> "$results"
    else
      echo "FAIL $name $((SECONDS - start))" >> "$results"
      return 1
    fi
  done
}

start_lane() {
  local lane=$1
  shift
  lane_checks[$lane]="$*"
  : > "build/ci/lanes/$lane"
  run_lane "build/ci/lanes/$lane" "$@" < /dev/null &
  lane_pid[$lane]=$!
  lane_of_pid[$!]=$lane
}

# Print a lane's results in its own order. A check with no result failed: it
# was cut short with its lane, or was not run after a failure before it.
finish_lane() {
  local lane=$1 status=$2 name verdict seconds before=""
  local -A status_of seconds_of
  while read -r verdict name seconds; do
    status_of[$name]=$verdict
    seconds_of[$name]=$seconds
  done < "build/ci/lanes/$lane"
  for name in ${lane_checks[$lane]}; do
    if [[ -n ${status_of[$name]:-} ]]; then
      report "$name" "${status_of[$name]}" "${seconds_of[$name]}"
      [[ ${status_of[$name]} == FAIL ]] && before=$name
    elif [[ -n $before ]]; then
      report "$name" FAIL 0 "not run, after the failure of $before"
    else
      report "$name" FAIL 0 "no result, lane $lane ended with status $status, log build/ci/$name.log"
      before=$name
    fi
  done
  if ((status != 0)) && [[ -z $before ]]; then
    report "lane_$lane" FAIL 0 "lane ended with status $status after its checks"
  fi
}

# Each lane has its own process group, so that stopping the run or a lane
# takes the tools it started with it.
stop_lanes() {
  local pid
  for pid in "${lane_pid[@]}"; do
    kill -- -"$pid" 2> /dev/null
  done
}
trap 'stop_lanes; exit 130' INT
trap 'stop_lanes; exit 143' TERM HUP
trap stop_lanes EXIT
set -m

if ((cells_built)); then
  start_lane partition flow_grid_engine early_grid_engine
  start_lane top synth_pme_mesh early_pme_mesh
else
  for name in flow_grid_engine early_grid_engine synth_pme_mesh early_pme_mesh; do
    report "$name" FAIL 0 "not run, after the failure of cells"
  done
fi
start_lane top_function signoff_pme_mesh
start_lane partition_function signoff_grid_engine

# Results in the order the lanes end
while ((${#lane_pid[@]} > 0)); do
  ended=""
  wait -n -p ended "${lane_pid[@]}"
  status=$?
  if [[ -z $ended ]]; then
    for lane in "${!lane_pid[@]}"; do
      finish_lane "$lane" 127
    done
    break
  fi
  lane=${lane_of_pid[$ended]}
  kill -- -"$ended" 2> /dev/null
  unset "lane_pid[$lane]"
  finish_lane "$lane" "$status"
done
set +m

echo
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
