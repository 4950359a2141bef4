#!/bin/bash
# ECO rounds on the routed database (flow/scripts/eco.tcl). Each round
# extracts and times the current database in one session and, where anything
# is short of the ECO margins, repairs and routes it in a second, which routes
# the changed nets and keeps the other nets' wires. Where the router stops on
# a pin without an access point (DRT-1231), the repair session runs again with
# that pin's net routed anew too, up to three tries; where that route still
# fails, the session runs once more with every signal net routed anew. A
# repair session that fails then leaves the database of its round's check in
# place, and the log says so (REPAIR FAILED); sign-off then judges that
# database.
# After the last round the result is checked once more, and the newest
# database becomes 6_4_eco.odb, unchanged where nothing was short.
# Usage: eco.sh OPENROAD-COMMAND, with the level's environment and
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and ECO_ROUNDS set, and
# ECO_LATER_HOLD_MARGIN for the rounds after the first.
set -euo pipefail
build=$LEVEL_BUILD
db=$build/6_3_detail_route.odb
rm -f "$build"/6_4_eco.round*
for round in $(seq 1 $((ECO_ROUNDS + 1))); do
  # However small, each repair costs the router's pin access and four passes
  # over the whole layout (982 s at 4 threads on the tile with nothing
  # changed), so the rounds after the first mend only setup that sign-off
  # would fail and hold under ECO_LATER_HOLD_MARGIN (0 unless set).
  if ((round > 1)); then
    export ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=${ECO_LATER_HOLD_MARGIN:-0}
  fi
  echo "ECO round $round: check $db, margins $ECO_SETUP_MARGIN ps setup and $ECO_HOLD_MARGIN ps hold"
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
  pins=""
  route=incremental
  failed=0
  for try in 1 2 3 4; do
    log=$build/6_4_eco.round$round.try$try.log
    status=0
    ECO_PHASE=repair ECO_ROUND=$round ECO_DB=$db ECO_SPEF=$build/6_4_eco.round$round.spef \
      ECO_OUT=$build/6_4_eco.round$round.odb ECO_ROUTE=$route ECO_REROUTE_PINS="$pins" "$@" flow/scripts/eco.tcl 2>&1 \
      | tee "$log" || status=$?
    if ((status == 0)); then
      break
    fi
    new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [[ $route == incremental && -n $new && $try -lt 3 ]]; then
      echo "ECO round $round: try $try stopped on DRT-1231 at $new; trying again with its net routed anew"
      pins="$pins $new"
    elif [[ $route == incremental ]]; then
      echo "ECO round $round: INCREMENTAL ROUTE FAILED on try $try, see $log; trying again with every signal net routed anew"
      route=full
    else
      echo "ECO round $round: REPAIR FAILED on try $try, see $log; the database checked in this round stands"
      failed=1
      break
    fi
  done
  if ((failed)); then
    break
  fi
  db=$build/6_4_eco.round$round.odb
done
echo "ECO result: $db"
cp "$db" "$build/6_4_eco.odb"
