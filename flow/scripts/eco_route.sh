#!/bin/bash
# Routes the ECO's changed nets (eco_route.tcl), splices their wiring into
# the patched DEF (eco_splice.py), builds the database from it
# (eco_database.tcl) and runs the router's checker on the changed nets
# (eco_drc.tcl). The held wires near a marker on a changed net are held
# wider in the next try, up to three tries; markers left after the third
# are printed, and sign-off judges the layout.
# Usage: eco_route.sh OPENROAD-COMMAND PYTHON, with ECO_BUILD and the
# level's environment set.
set -euo pipefail
openroad_command=$1
python=$2
build=$ECO_BUILD
rm -f "$build/eco_widened.txt"
for try in 1 2 3; do
  echo "ECO route try $try"
  $openroad_command flow/scripts/eco_route.tcl > "$build/2_route.try$try.log" 2>&1 \
    || { tail -n 20 "$build/2_route.try$try.log"; exit 1; }
  grep -h '^ECO route\|Number of violations' "$build/2_route.try$try.log" | tail -n 3
  if [[ -s $build/2_route.drc.rpt ]]; then
    echo "ECO route try $try left router violations in $build/2_route.drc.rpt"
    exit 1
  fi
  $python flow/scripts/eco_splice.py "$build/1_patch.def" "$build/2_route.def" "$build/eco_nets.txt" "$build/3_spliced.def"
  $openroad_command flow/scripts/eco_database.tcl > "$build/3_database.try$try.log" 2>&1 \
    || { tail -n 20 "$build/3_database.try$try.log"; exit 1; }
  $openroad_command flow/scripts/eco_drc.tcl > "$build/3_drc.try$try.log" 2>&1 \
    || { tail -n 20 "$build/3_drc.try$try.log"; exit 1; }
  grep -h '^ECO DRC' "$build/3_drc.try$try.log"
  markers=$(sed -n 's/^ECO DRC: \([0-9]*\) markers.*/\1/p' "$build/3_drc.try$try.log")
  if [[ ! $markers =~ ^[0-9]+$ ]]; then
    echo "ECO route try $try: no marker count in $build/3_drc.try$try.log"
    exit 1
  fi
  if ((markers == 0)); then
    echo "ECO route: clean after try $try"
    exit 0
  fi
  cut -d' ' -f1-5 "$build/eco_drc_markers.txt" >> "$build/eco_widened.txt"
done
echo "ECO route: $markers markers on the changed nets after three tries, see $build/eco_drc_markers.txt"
