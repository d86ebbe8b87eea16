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
: "${BUILD:?}" "${FLOW_DIR:?}" "${ECO_ROUNDS:?}"
reports=$BUILD/reports
rm -f "$BUILD"/eco_round*.odb "$BUILD"/eco_round*.spef "$reports"/eco_round*
rm -f "$BUILD/eco.odb" "$reports/eco.txt"
last=$((ECO_ROUNDS + 1))
for round in $(seq 1 "$last"); do
  echo "== eco round $round"
  ECO_ROUND=$round "$@" "$FLOW_DIR/eco.tcl"
  summary=$reports/eco_round$round.txt
  if [[ ! -f $summary || ! -f $BUILD/eco_round$round.odb ]]; then
    echo "eco_rounds: round $round wrote no summary or database" >&2
    exit 1
  fi
  outcome=$(tail -n 1 "$summary")
  echo "$outcome"
  case $outcome in
    "eco round $round: repaired") continue ;;
    "eco round $round: met"|"eco round $round: off"|"eco round $round: missed after"*) break ;;
    *) echo "eco_rounds: unknown outcome of round $round: $outcome" >&2; exit 1 ;;
  esac
done
for round_summary in $(seq 1 "$round"); do
  echo "round $round_summary"
  sed 's/^/  /' "$reports/eco_round$round_summary.txt"
done > "$reports/eco.txt"
for kind in setup hold electrical; do
  cp "$reports/eco_round${round}_$kind.rpt" "$reports/eco_$kind.rpt"
done
cp "$BUILD/eco_round$round.odb" "$BUILD/eco.odb"
