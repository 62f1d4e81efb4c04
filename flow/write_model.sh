#!/usr/bin/env bash
# Late and early timing models of a level at one corner, from its own session
#
#   flow/write_model.sh CORNER CLOCK_SLEW_PS SINGLE_VIEW PYTHON
#
# flow/abstract.tcl writes the nominal models and the session's figures;
# flow/model_sides.py checks the figures against the models and writes the
# late and early ones. Inputs whose figures disagree with the models are
# searched again, each on its own, in a second session, and the check runs
# again on both sessions' figures. OUT, LEVEL, HARD_BLOCKS and
# MODEL_INPUT_SLEWS come from make.
set -euo pipefail
corner=$1
clock_slew=$2
single=$3
python=$4
base=$OUT/${LEVEL}_$corner

session() {
  CORNERS=$corner THREADS=1 MODEL_CLOCK_SLEW=$clock_slew openroad -no_splash -threads 1 -exit flow/abstract.tcl
}

# The hardened blocks' models, as flow/common.tcl reads them
block_models=()
for block in ${HARD_BLOCKS:-}; do
  block_models+=("build/$block/${block}_${corner}_late.lib" "build/$block/${block}_${corner}_early.lib")
done

sides() {
  "$python" flow/model_sides.py --nominal "${base}_nominal_{slew}.lib" --slews "$MODEL_INPUT_SLEWS" \
    --clock-slew "$clock_slew" --arcs "${base}_arcs.tsv" --late "${base}_late.lib" --early "${base}_early.lib" \
    ${block_models[@]:+--block-models "${block_models[@]}"} "$@"
}

rm -f "${base}_refine.txt" "${base}_arcs_refined.tsv"
session
status=0
sides --mismatches "${base}_refine.txt" || status=$?
if [[ $status == 3 ]]; then
  echo "searching $(wc -l < "${base}_refine.txt") inputs again on their own"
  MODEL_REFINE=${base}_refine.txt session
  sides --refined "${base}_arcs_refined.tsv"
elif [[ $status != 0 ]]; then
  exit "$status"
fi
cp "${base}_$single.lib" "$OUT/${LEVEL}_$corner.lib"
