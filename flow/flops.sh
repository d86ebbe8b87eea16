#!/bin/bash
# Power recovery on the scan flops (flops.tcl), one step a session: extract
# eco.odb, measure each flop in each mode at each corner, swap at SS, and
# judge flops.odb in each view. With FLOPS_ENABLE=0 flops.odb is eco.odb.
# Usage: flops.sh OPENROAD-COMMAND...
# JOBS (default 4) sessions run side by side; the result does not depend on it.
set -euo pipefail
: "${BUILD:?}" "${FLOW_DIR:?}" "${FINAL_MODES:?}" "${FINAL_CORNERS:?}" "${FLOPS_ENABLE:?}"
reports=$BUILD/reports
jobs=${JOBS:-4}
rm -f "$BUILD/flops.odb" "$BUILD/flops_input.spef" "$reports"/flops*
if [[ $FLOPS_ENABLE != 1 ]]; then
  cp "$BUILD/eco.odb" "$BUILD/flops.odb"
  echo "flops swap: off" > "$reports/flops.txt"
  exit 0
fi

views=()
for mode in $FINAL_MODES; do
  for corner in $FINAL_CORNERS; do
    views+=("${mode}_$corner")
  done
done

# Runs one step in every view, JOBS at a time; fails if any session fails
each_view() {
  local step=$1; shift
  local pids=() names=() view
  for view in "${views[@]}"; do
    FLOPS_STEP=$step VIEW=$view "$@" "$FLOW_DIR/flops.tcl" > "$reports/flops_${step}_$view.log" 2>&1 &
    pids+=($!)
    names+=("$view")
    if (( ${#pids[@]} >= jobs )); then
      wait "${pids[0]}" || { echo "flops: $step ${names[0]} failed, see $reports/flops_${step}_${names[0]}.log" >&2; exit 1; }
      pids=("${pids[@]:1}")
      names=("${names[@]:1}")
    fi
  done
  local k
  for k in "${!pids[@]}"; do
    wait "${pids[$k]}" || { echo "flops: $step ${names[$k]} failed, see $reports/flops_${step}_${names[$k]}.log" >&2; exit 1; }
  done
  for view in "${views[@]}"; do
    grep -h "^flops $step $view: " "$reports/flops_${step}_$view.log" \
      || { echo "flops: no summary in $step $view" >&2; exit 1; }
  done
}

FLOPS_STEP=extract "$@" "$FLOW_DIR/flops.tcl"
each_view measure "$@" | tee "$reports/flops_measure.txt"
FLOPS_STEP=swap "$@" "$FLOW_DIR/flops.tcl"
[[ -f $BUILD/flops.odb && -f $reports/flops.txt ]] || { echo "flops: swap wrote no database or summary" >&2; exit 1; }
each_view judge "$@" | tee -a "$reports/flops.txt"
