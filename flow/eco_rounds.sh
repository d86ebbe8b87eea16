#!/bin/bash
# Rounds of the timing ECO (eco.tcl) on the routed database of kiska_irc.
# Each round runs in a session of its own and judges the extraction of the
# round before; it repairs where setup at SS, hold at FF or the electrical
# margins miss. The rounds stop at the first that finds nothing to repair,
# or after ECO_ROUNDS repair rounds and one more that only judges. The last
# round's database becomes eco.odb, its reports the eco reports, and
# reports/eco.txt gathers every round's summary.
# Usage: eco_rounds.sh OPENROAD-COMMAND...
set -euo pipefail
: "${BUILD:?}" "${FLOW_DIR:?}" "${ECO_ROUNDS:?}" "${FINAL_MODES:?}" "${FINAL_CORNERS:?}" "${ECO_ENDPOINT_HOLD_MARGIN_PS:?}"
reports=$BUILD/reports
rm -f "$BUILD"/eco_round*.odb "$BUILD"/eco_round*.spef "$reports"/eco_round*
rm -f "$BUILD/eco.odb" "$reports/eco.txt"
last=$((ECO_ROUNDS + 1))

# Each round's result is judged again in one mode at one corner a session
# (eco_judge.tcl), as the final timing and sign-off judge it; the hold
# endpoints under the margin there go to the next round
judge() {
  local round=$1; shift
  local pids=() view
  for mode in $FINAL_MODES; do
    for corner in $FINAL_CORNERS; do
      view=${mode}_$corner
      VIEW=$view ECO_ROUND=$round JUDGE_SETUP=$judge_setup "$@" "$FLOW_DIR/eco_judge.tcl" \
        > "$reports/eco_round${round}_judge_$view.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "eco_rounds: a judge of round $round failed, see $reports/eco_round${round}_judge_*.log" >&2; exit 1; }
  done
  for mode in $FINAL_MODES; do
    for corner in $FINAL_CORNERS; do
      grep -h "^eco judge " "$reports/eco_round${round}_judge_${mode}_$corner.log" >> "$reports/eco_round$round.txt" \
        || { echo "eco_rounds: no summary in the judge of ${mode}_$corner, round $round" >&2; exit 1; }
    done
  done
  cat "$reports"/eco_round"${round}"_endpoints_*.txt | sort -u > "$reports/eco_round${round}_endpoints.txt"
}

endpoints=
for round in $(seq 1 "$last"); do
  echo "== eco round $round"
  ECO_ROUND=$round ECO_ENDPOINTS=$endpoints "$@" "$FLOW_DIR/eco.tcl"
  summary=$reports/eco_round$round.txt
  if [[ ! -f $summary || ! -f $BUILD/eco_round$round.odb ]]; then
    echo "eco_rounds: round $round wrote no summary or database" >&2
    exit 1
  fi
  outcome=$(tail -n 1 "$summary")
  echo "$outcome"
  case $outcome in
    "eco round $round: repaired"|"eco round $round: met") ;;
    "eco round $round: off"|"eco round $round: missed after"*) break ;;
    *) echo "eco_rounds: unknown outcome of round $round: $outcome" >&2; exit 1 ;;
  esac
  # Setup must meet in every view once the round found it met or no round
  # follows; after a repair the next round repairs what the views miss
  judge_setup=0
  if [[ $outcome == "eco round $round: met" || $round -eq $last ]]; then
    judge_setup=1
  fi
  judge "$round" "$@"
  endpoints=$reports/eco_round${round}_endpoints.txt
  count=$(wc -l < "$endpoints")
  echo "eco round $round: $count hold endpoints under ${ECO_ENDPOINT_HOLD_MARGIN_PS} ps in views of their own"
  if [[ $outcome == "eco round $round: met" && $count -eq 0 ]]; then
    break
  fi
  if [[ $round -eq $last ]]; then
    echo "eco_rounds: $count hold endpoints under the margin after the last round, see $endpoints" >&2
    exit 1
  fi
done
for round_summary in $(seq 1 "$round"); do
  echo "round $round_summary"
  sed 's/^/  /' "$reports/eco_round$round_summary.txt"
done > "$reports/eco.txt"
for kind in setup hold electrical; do
  cp "$reports/eco_round${round}_$kind.rpt" "$reports/eco_$kind.rpt"
done
cp "$BUILD/eco_round$round.odb" "$BUILD/eco.odb"
