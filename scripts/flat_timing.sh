#!/bin/bash
# Flat timing of pme_mesh across the grid_engine copies, one OpenSTA session per mode and corner
#
#   scripts/flat_timing.sh --top build/pme_mesh/final.v --block build/grid_engine/final.v \
#     --top-spef 'build/signoff/pme_mesh/parasitics/{corner}.spef' \
#     --block-spef 'build/signoff/grid_engine/parasitics/{corner}.spef'
#   scripts/flat_timing.sh --top build/pme_mesh/placed.v --block build/grid_engine/placed.v --pre-route
#
# {corner} in a SPEF path becomes SS or FF. Without --pre-route the netlists
# must hold a clock tree, which is then propagated.

set -u
cd "$(dirname "$0")/.."

top=""
block=""
top_spef=""
block_spef=""
modes="func shift"
corners="SS FF"
out=build/sta/flat
jobs=4
pre_route=0
inject=""
skew_limit=100
# The mean counted here and the helper's own can differ by a ps or so.
reference_limit=5

usage() {
  sed -n '2,10p' "$0" | sed 's/^# \{0,1\}//'
  echo "options: --top V --block V [--top-spef P --block-spef P] [--modes 'func shift'] [--corners 'SS FF']"
  echo "         [--out DIR] [--jobs N (at most 4)] [--pre-route] [--inject crossing|reference]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --block) block=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --block-spef) block_spef=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --pre-route) pre_route=1; shift ;;
    --inject) inject=$2; shift 2 ;;
    -h|--help) usage ;;
    *) echo "ERROR: unknown argument $1"; usage ;;
  esac
done

# Inputs

[ -n "$top" ] && [ -n "$block" ] || usage
for file in "$top" "$block" constraints/pme_mesh.sdc flow/libs.tcl; do
  [ -r "$file" ] || { echo "ERROR: cannot read $file"; exit 2; }
done
command -v sta > /dev/null || { echo "ERROR: sta is not installed"; exit 2; }
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
  echo "ERROR: --jobs must be 1 to 4, each session has one thread"
  exit 2
fi
for corner in $corners; do
  case "$corner" in SS|FF) ;; *) echo "ERROR: corner $corner is not SS or FF"; exit 2 ;; esac
  for pattern in "$top_spef" "$block_spef"; do
    [ -z "$pattern" ] && continue
    spef=${pattern//\{corner\}/$corner}
    [ -r "$spef" ] || { echo "ERROR: cannot read $spef"; exit 2; }
  done
done
for mode in $modes; do
  case "$mode" in func|shift) ;; *) echo "ERROR: mode $mode is not func or shift"; exit 2 ;; esac
done
case "$inject" in ""|crossing|reference) ;; *) echo "ERROR: --inject takes crossing or reference"; exit 2 ;; esac

# Clock tree
#
# OpenROAD's tree builder names its buffers clkbuf_* and its nets clknet_*.

tree_in() {
  grep -q -m 1 -E '\bclk(buf|net)_' "$1"
}
if [ "$pre_route" = 1 ]; then
  clocks=ideal
  echo "pre-route run: ideal clocks, core skew not judged"
elif tree_in "$top" && tree_in "$block"; then
  clocks=propagated
else
  echo "ERROR: no clock tree in $top or $block; give --pre-route to time them with ideal clocks"
  exit 2
fi
[ -z "$top_spef$block_spef" ] && echo "no parasitics given: wire delays are zero"

# Sessions

mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=flow
export FLAT_TOP_NETLIST=$top FLAT_BLOCK_NETLIST=$block FLAT_SDC=constraints/pme_mesh.sdc
export FLAT_CLOCKS=$clocks FLAT_INJECT=$inject FLAT_SKEW_LIMIT_PS=$skew_limit FLAT_REFERENCE_LIMIT_PS=$reference_limit

runs=()
for mode in $modes; do
  for corner in $corners; do
    runs+=("$mode $corner")
  done
done

run_session() {
  local mode=$1 corner=$2
  local log=$out/${mode}_${corner}.log
  SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_SDC_OUT=$out/${mode}_${corner}.sdc \
    FLAT_TOP_SPEF=${top_spef//\{corner\}/$corner} FLAT_BLOCK_SPEF=${block_spef//\{corner\}/$corner} \
    timeout 3600 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1
  echo $? > "$out/${mode}_${corner}.rc"
}

start=$(date +%s)
pids=()
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_session $run &
  pids+=($!)
done
wait

# Verdict
#
# A session passes only with exit 0, its own PASS line and a link that left
# no module but the tap cells as a black box.

status=0
for run in "${runs[@]}"; do
  set -- $run
  log=$out/${1}_${2}.log
  rc=$(cat "$out/${1}_${2}.rc" 2>/dev/null || echo missing)
  grep -h '^FIGURE ' "$log"
  blackboxes=$(grep 'Creating black box' "$log" | grep -v -c -E 'module (TAPCELL|FILLER)')
  errors=$(grep -c -E '^(Error|ERROR)' "$log")
  if [ "$rc" = 0 ] && [ "$blackboxes" = 0 ] && [ "$errors" = 0 ] && grep -q "^FLAT $1 $2 PASS" "$log"; then
    echo "$1 $2: $(grep "^FLAT $1 $2 PASS" "$log")"
  else
    echo "$1 $2: FAIL (exit $rc, $blackboxes modules not linked, $errors errors), see $log"
    grep -h -E '^(FAIL|ERROR|Error)' "$log" | head -n 5
    status=1
  fi
done
echo "flat timing took $(( $(date +%s) - start )) s"
if [ "$status" = 0 ] && [ "$clocks" = ideal ]; then
  echo "FLAT TIMING PASS (pre-route: ideal clocks, core skew not judged)"
elif [ "$status" = 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
