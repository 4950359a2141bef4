#!/bin/bash
# ECO rounds on the routed database (flow/scripts/eco.tcl). Each round
# extracts and times the current database in one session and, where anything
# is short of the ECO margins, repairs and routes it in a second. After the
# last round the result is checked once more, and the newest database
# becomes 6_4_eco.odb, unchanged where nothing was short.
# Usage: eco.sh OPENROAD-COMMAND, with the level's environment and
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and ECO_ROUNDS set.
set -euo pipefail
build=$LEVEL_BUILD
db=$build/6_3_detail_route.odb
rm -f "$build"/6_4_eco.round*
for round in $(seq 1 $((ECO_ROUNDS + 1))); do
  echo "ECO round $round: check $db"
  ECO_PHASE=check ECO_ROUND=$round ECO_DB=$db ECO_SPEF=$build/6_4_eco.round$round.spef \
    ECO_STATUS=$build/6_4_eco.round$round.status "$@" flow/scripts/eco.tcl
  short=$(cat "$build/6_4_eco.round$round.status")
  if [[ ! $short =~ ^[0-9]+$ ]]; then
    echo "ECO round $round: no count of shortfalls in $build/6_4_eco.round$round.status" >&2
    exit 1
  fi
  if ((short == 0)); then
    echo "ECO round $round: nothing short"
    break
  fi
  if ((round > ECO_ROUNDS)); then
    echo "ECO: $short shortfalls left after $ECO_ROUNDS rounds"
    break
  fi
  echo "ECO round $round: repair $short shortfalls"
  ECO_PHASE=repair ECO_ROUND=$round ECO_DB=$db ECO_SPEF=$build/6_4_eco.round$round.spef \
    ECO_OUT=$build/6_4_eco.round$round.odb "$@" flow/scripts/eco.tcl
  db=$build/6_4_eco.round$round.odb
done
cp "$db" "$build/6_4_eco.odb"
