#!/usr/bin/env bash
# rounds of repair on stepping A's routed database in each mode, each against a fresh extraction
set -euo pipefail

start=${A_FINAL:-build/delavan/6_final.odb}
build=build/delavan_b
rounds=${ECO_ROUNDS:-4}
mkdir -p $build/reports
rm -f $build/5_eco_round*.odb $build/5_eco_round*.spef
: > $build/reports/eco_changes.txt
CELLS_ODB=$start CELLS_FILE=$build/start_cells.txt openroad -no_init -exit eco/stepping_b/cells.tcl

input=$start
for round in $(seq 1 $rounds); do
  echo "== eco round $round"
  EXTRACT_ODB=$input EXTRACT_SPEF=$build/5_eco_round$round.spef \
    openroad -no_init -exit flow/scripts/extract.tcl
  changed=0
  for mode in func shift; do
    output=$build/5_eco_round${round}_$mode.odb
    ECO_MODE=$mode ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$build/5_eco_round$round.spef ECO_OUTPUT=$output \
      ECO_START_CELLS=$build/start_cells.txt openroad -no_init -exit eco/stepping_b/eco.tcl
    if [ -f $output ]; then
      input=$output
      changed=1
      break
    fi
  done
  if [ $changed = 0 ]; then
    break
  fi
  if [ $round = $rounds ]; then
    echo "repairs may still be wanted after $rounds rounds: the last round is unchecked"
  fi
done
cp $input $build/5_eco.odb
