#!/usr/bin/env bash
# rounds of clock skew repair on the routed database, each against a fresh extraction,
# since the swapped cells' nets are routed again and their new wires are only seen once extracted
set -euo pipefail

build=${BUILD_DIR:-build/delavan}
rounds=2
input=$build/5_2_route.odb
rm -f $build/5_3_skew_round*.odb $build/5_3_skew_round*.spef
for round in $(seq 1 $rounds); do
  echo "== clock skew round $round"
  EXTRACT_ODB=$input EXTRACT_SPEF=$build/5_3_skew_round$round.spef \
    openroad -no_init -exit flow/scripts/extract.tcl
  SKEW_INPUT=$input SKEW_SPEF=$build/5_3_skew_round$round.spef SKEW_OUTPUT=$build/5_3_skew_round$round.odb \
    openroad -no_init -exit flow/scripts/clock_skew.tcl
  if [ ! -f $build/5_3_skew_round$round.odb ]; then
    break
  fi
  input=$build/5_3_skew_round$round.odb
done
cp $input $build/5_3_skew.odb
