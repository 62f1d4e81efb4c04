#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then the signoff command and the
# project's own checks: make signoff
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff-logs
passed=0
failed=0
failures=()

# Run one step and keep its log; a step that can't run counts as failed
step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# A step in the background, collected later with its result
declare -A background_pid
background() {
  local name=$1
  shift
  (
    start=$SECONDS
    if "$@" > "build/signoff-logs/$name.log" 2>&1; then
      echo "PASS $((SECONDS - start))"
    else
      echo "FAIL $((SECONDS - start))"
    fi > "build/signoff-logs/$name.status"
  ) &
  background_pid[$name]=$!
}

collect() {
  local name=$1 verdict="" seconds=0
  wait "${background_pid[$name]}"
  read -r verdict seconds < "build/signoff-logs/$name.status" 2> /dev/null
  if [[ $verdict == PASS ]]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (${seconds:-0} s), last lines of build/signoff-logs/$name.log:"
    tail -n 15 "build/signoff-logs/$name.log" | sed 's/^/      /'
  fi
}

# Thread counts are pinned so that a run repeats exactly. The partition's
# signoff run (4 jobs) goes beside the top's placement and clock tree (8
# threads) and ends before the top's detailed route, which takes about 33 GB
# of the machine's 47: beside that route, it ran the machine out of memory.
# Each level's signoff run writes its figures to runs/signoff.csv (--record).

# partition: layout and views, then its own signoff run beside the top
step grid_engine_gds make gds LEVEL=grid_engine THREADS=8
step grid_engine_views make abstract LEVEL=grid_engine
background grid_engine_signoff signoff run signoff/grid_engine.toml -j 4 --record --out build/signoff/grid_engine

# top
step pme_mesh_cts make cts LEVEL=pme_mesh THREADS=8
collect grid_engine_signoff
step pme_mesh_gds make gds LEVEL=pme_mesh THREADS=8
step bump_points python3 scripts/bump_sources.py build/pme_mesh/final.def signoff/pme_mesh.toml --check
step pme_mesh_signoff signoff run signoff/pme_mesh.toml -j 8 --record --out build/signoff/pme_mesh

# own checks on the final databases and netlists
step scan_shift_grid_engine make scan-shift LEVEL=grid_engine CHECK_STAGE=final
step scan_shift_pme_mesh make scan-shift LEVEL=pme_mesh CHECK_STAGE=final
step figures_grid_engine make figures LEVEL=grid_engine CHECK_STAGE=final
step figures_pme_mesh make figures LEVEL=pme_mesh CHECK_STAGE=final
step flat_timing make flat-timing
step power_windows make power-windows
step ir_sum make ir-sum
step xcheck make xcheck

echo
if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
